# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------

set scan_masters  [dict values [dict create {*}$scan_cells]]
set flops {clk_mod {} clk_bb {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Columns of scan_column_width, walked up one column and down the next. clk_bb
# runs west to east and clk_mod east to west, so the one chain that joins the
# domains does so where they meet.
proc snake {entries west_to_east} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set column [expr {int($x / $::scan_column_width)}]
        if {!$west_to_east} { set column [expr {-$column}] }
        set along [expr {($column % 2) ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}
set order [concat [snake [dict get $flops clk_bb] 1] [snake [dict get $flops clk_mod] 0]]

# The first stage of a synchronizer is followed in its chain by its own second
# stage, so that no chain ends on it and its output feeds nothing new.
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_q"]
        $iterm connect $net
    }
    return $net
}

# Flops whose D pin a net reaches, through any buffers that placement added.
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "D" && $master in $::scan_masters} {
            lappend loads $inst
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend loads {*}[data_loads $out] }
        }
    }
    return $loads
}

set follower [dict create]
foreach inst $order {
    if {![string match -nocase *sync* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    foreach load [data_loads $net] {
        if {[string match -nocase *sync* [$load getName]]} {
            dict set follower $inst $load
        }
    }
}
set followers [dict values $follower]
set chained {}
foreach inst $order {
    if {$inst in $followers} continue
    lappend chained $inst
    while {[dict exists $follower $inst]} {
        set inst [dict get $follower $inst]
        lappend chained $inst
    }
}
set order $chained
puts "synchronizer first stages kept inside chains: [dict size $follower]"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Equal lengths, but a cut that would end a chain on a first stage moves one on.
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {round(double($total) * ($chain + 1) / $scan_chains) - 1}]
    while {$end < $total - 1 && [dict exists $follower [lindex $order $end]]} {
        incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
}

# Chains are numbered west to east by their mean place, to match the pins.
proc mean_x {chain} {
    set sum 0.0
    foreach inst $chain {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    expr {$sum / [llength $chain]}
}
set chains [lmap entry [lsort -real -index 0 [lmap chain $chains { list [mean_x $chain] $chain }]] { lindex $entry 1 }]

# Removes a net that drives nothing, with its drivers and what only they read.
# A tie net that placement holds keeps its hold once the driver is gone.
proc remove_unloaded {net} {
    if {[$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held {}
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {[$pin isInputSignal] && $input ne "NULL"} {
                lappend inputs $input
                if {[$input isDoNotTouch]} {
                    $input setDoNotTouch 0
                    lappend held $input
                }
            }
        }
        odb::dbInst_destroy $inst
        foreach input $held {
            $input setDoNotTouch 1
        }
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set tie_high  [$db findMaster $tie_high_cell]
set lockup    [$db findMaster $lockup_cell]
set tie_net   NULL
set report    [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %-16s %s" chain length domains lockup]
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set previous_domain ""
    set previous_inst NULL
    set domains {}
    set lockups 0
    foreach inst $members {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Lockup latch, open while the launching clock is low, so that the
            # capture in the other tree gets half a cycle of hold.
            if {$tie_net eq "NULL"} {
                set tie [odb::dbInst_create $block $tie_high scan_lockup_tie]
                set tie_net [odb::dbNet_create $block scan_lockup_high]
                [$tie findITerm L_HI] connect $tie_net
                $tie setLocation {*}[$previous_inst getLocation]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        set previous_domain $domain
        set previous_inst $inst
        if {$domain ni $domains} { lappend domains $domain }
    }

    # The RTL ties scan_out low. Its tie cell and buffer go once they drive
    # nothing, and the last flop of the chain drives the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_unloaded $old
    }
    $scan_out connect $previous

    lappend lengths [llength $members]
    puts $report [format "%-6d %7d %-16s %d" $chain [llength $members] [join $domains ,] $lockups]
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {double($longest - $shortest) / $longest}]
puts $report [format "flops %d, chains %d to %d long, spread %.1f%%" $total $shortest $longest [expr {100 * $spread}]]
close $report
puts [format "scan: %d flops in %d chains, %d to %d long" $total $scan_chains $shortest $longest]
if {$spread > $scan_balance} {
    error "scan chains differ by [format %.1f [expr {100 * $spread}]]%"
}

write_db $::env(OUT_DB)
stage_done scan_stitch
