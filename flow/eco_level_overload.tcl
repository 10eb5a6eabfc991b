# ----------------------------------------------------------------------------
# eco_level_overload.tcl  Level-overload logic patched into release 1.0
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/patch_applied.rpt w]

source $::env(PATCH)
remove_fillers

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] $inst
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    return $iterm
}

# Names as the release's database holds them. Its flattened names escape the
# brackets of bus bits, as in g_channel\[0\].u_channel.u_level.level\[0\],
# and the timer and the power tool find a cell or net of the parasitics and
# netlists by that form alone. The patch gives plain names, which findInst and
# findNet match to the escaped ones of the start.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# A reference is {new NET} or {pin INSTANCE PIN} of the start layout.
proc resolve {reference} {
    lassign $reference kind name pin
    if {$kind eq "new"} {
        set net [$::block findNet [db_name $name]]
    } else {
        set net [[find_iterm $name $pin] getNet]
    }
    if {$net eq "NULL"} {
        error "patch: $reference has no net"
    }
    return $net
}

# Connects a pin to a net, also to one that the flow holds against repair
proc connect {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block [db_name $name]
}

set new_cells {}
foreach {name master_name} $patch_gates {
    set master [$db findMaster $master_name]
    lappend new_cells [odb::dbInst_create $block $master $name]
}

# New registers are made as their scan twins, as the scan stage does.
set scan_twin [dict create {*}$scan_cells]
set new_registers {}
foreach {name master_name} $patch_registers {
    set master [$db findMaster [dict get $scan_twin $master_name]]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_cells $inst
    lappend new_registers $inst
}

foreach connection $patch_connections {
    lassign $connection inst_name pin reference
    connect [find_iterm $inst_name $pin] [resolve $reference]
}

# ----------------------------------------------------------------------------
# Changed registers leave their old cones
# ----------------------------------------------------------------------------

set old_nets {}
foreach connection $patch_roots {
    lassign $connection inst_name pin reference
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
    }
    connect $iterm [resolve $reference]
}

# Removes a net that nothing reads, with its driver and what only that read.
# Antenna diodes are no readers. Registers, memories and clock cells stay.
set removed {}
proc readers {net} {
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} continue
        incr count
    }
    return $count
}

proc sweep {net} {
    if {[readers $net] > 0} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $::antenna_cell} {
            lappend ::removed [$inst getName]
            odb::dbInst_destroy $inst
            continue
        }
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
            error "patch: [$inst getName] would lose every reader"
        }
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {[$pin isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend inputs $input
            }
        }
        lappend ::removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

foreach net [lsort -unique $old_nets] {
    sweep $net
}
puts $report "removed [llength $removed] cells: [lsort $removed]"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the start cells that share its
# nets, and then moves to the mean of all its neighbours a few times, so that
# a gate between two new cells lies between them.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set place [dict create]
foreach inst $new_cells {
    dict set place $inst {}
}

# A new register whose data input is a net of the start, such as a copy of a
# register, stays beside the register that the net already feeds, so that the
# net gains no wire.
set pinned {}
set anchor_of [dict create]
foreach inst $new_registers {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || ![dict exists $nets_before [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[dict exists $place $other] || [[$iterm getMTerm] getName] ne "D"} continue
        if {![[$other getMaster] isSequential]} continue
        dict set place $inst [centre $other]
        dict set anchor_of $inst $other
        lappend pinned $inst
        puts $::report "[$inst getName] beside [$other getName]"
        break
    }
}

# The comparators of a channel, the gates whose inputs come from that
# channel's copy registers and LEVEL_LIMIT alone, stay beside the copies, so
# that each channel sends one flag to the registers' block instead of eight
# level bits, and the limit's eight nets are the only others that cross the
# die. Placed between the two, as the first layouts had them, the copied
# gates, sized for synthesis's short wires, drove long wires themselves and
# missed setup by 0.1 ns at the slow corner.
set fanin_memo [dict create]
proc fanin_registers {inst} {
    if {[dict exists $::fanin_memo $inst]} {
        return [dict get $::fanin_memo $inst]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            lappend found start
            continue
        }
        set source [$driver getInst]
        if {$source in $::new_registers} {
            lappend found [$source getName]
        } elseif {[dict exists $::place $source]} {
            lappend found {*}[fanin_registers $source]
        } else {
            lappend found start
        }
    }
    set found [lsort -unique $found]
    dict set ::fanin_memo $inst $found
    return $found
}

set copies [dict create]
foreach inst $pinned {
    if {[regexp {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_level\.level_copy} [$inst getName] -> channel]} {
        dict lappend copies $channel [dict get $place $inst]
    }
}
set comparators 0
foreach inst $new_cells {
    if {$inst in $new_registers} continue
    set channels {}
    set other 0
    foreach source [fanin_registers $inst] {
        if {[regexp {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_level\.level_copy} $source -> channel]} {
            lappend channels $channel
        } elseif {![string match u_registers.level_limit* $source] && $source ne "start"} {
            set other 1
        }
    }
    set channels [lsort -unique $channels]
    if {$other || [llength $channels] != 1} continue
    set points [dict get $copies [lindex $channels 0]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set place $inst [list $x $y]
    lappend pinned $inst
    incr comparators
}
puts $report "comparators beside the copy registers of their channel: $comparators"

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} { lappend found $neighbour }
        }
    }
    return $found
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {$inst in $pinned} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach neighbour [neighbours $inst] {
            if {[dict exists $place $neighbour]} {
                set point [dict get $place $neighbour]
                if {$point eq ""} continue
            } else {
                set point [centre $neighbour]
            }
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count} {
            dict set place $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}

foreach inst $new_cells {
    set point [dict get $place $inst]
    if {$point eq ""} {
        error "patch: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ----------------------------------------------------------------------------

# The nearest of the registers named whose net at the pin has room for one
# more load under the cells' fanout limit of 8, which binds the clock tree's
# leaves too, or else the nearest
set fanout_limit 8
proc loads {net} {
    expr {[llength [$net getITerms]] + [$net getBTermCount] - 1}
}

proc nearest {inst names pin} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    set fallback ""
    set fallback_distance 0
    foreach name $names {
        set other [find_inst $name]
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$fallback eq "" || $distance < $fallback_distance} {
            set fallback $name
            set fallback_distance $distance
        }
        if {$pin ne "" && [loads [[$other findITerm $pin] getNet]] >= $::fanout_limit} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    expr {$best eq "" ? $fallback : $best}
}

# The leaves of the early clock group, which clock the interface registers
# and the SRAMs about 0.4 ns ahead of the rest, take no new register, and nor
# do the nets into clock gates, so that every new register sees the arrival of
# the flops of the main group.
set early_nets [dict create]
foreach pin [concat [interface_clock_pins] [sram_clock_pins clk_mod]] {
    dict set early_nets [[$block findITerm [get_full_name $pin]] getNet] 1
}
set main_owners [dict create]
foreach entry $patch_shared {
    lassign $entry inst_name pin owners
    set kept {}
    foreach owner $owners {
        set owner_inst [find_inst $owner]
        if {[[$owner_inst getMaster] getName] ni [dict values $scan_twin]} continue
        if {![dict exists $early_nets [[$owner_inst findITerm CLK] getNet]]} {
            lappend kept $owner
        }
    }
    dict set main_owners [list $inst_name $pin] $kept
}

# The leaves of the main group are full, so the new registers are clocked
# from leaf buffers of their own, each fed from the net that feeds the
# nearest leaf of the register's own clock. Reset and scan enable take the
# nearest net with room.
set clock_groups {}
foreach entry $patch_shared {
    lassign $entry inst_name pin owners
    set owners [dict get $main_owners [list $inst_name $pin]]
    set inst [find_inst $inst_name]
    if {$pin eq "CLK"} {
        lassign [centre $inst] x y
        lappend clock_groups [list $inst $x $y $inst_name]
        set owner [nearest $inst $owners SCE]
        connect [find_iterm $inst_name SCE] [resolve [list pin $owner SCE]]
        puts $report "$inst_name SCE: net of $owner"
        continue
    }
    set owner [nearest $inst $owners $pin]
    connect [find_iterm $inst_name $pin] [resolve [list pin $owner $pin]]
    puts $report "$inst_name $pin: net of $owner"
}

# Groups of at most eight registers that lie within the span of a leaf of the
# tree. The first layout grouped by count alone, and groups that took
# registers of two channels 100 um apart gave 178 ps of clock slew at the
# typical corner and 0.12 ns of extra skew. A group wider than the span splits
# at its widest gap, and one with too many registers at its middle.
set leaf_span [expr {40 * $dbu}]
proc clock_groups_of {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {max($span_x, $span_y) > $::leaf_span}]
    if {[llength $items] == 1 || (!$wide && [llength $items] <= $::fanout_limit)} {
        return [list $items]
    }
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set cut [expr {[llength $sorted] / 2}]
    if {$wide} {
        set gap -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set step [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
            if {$step > $gap} {
                set gap $step
                set cut $i
            }
        }
    }
    concat [clock_groups_of [lrange $sorted 0 $cut-1]] [clock_groups_of [lrange $sorted $cut end]]
}

# The net that a clock gate or the clock multiplexer drives above a clock net,
# through buffers and inverters, with the parity of the inverters and the
# number of stages on the way
proc clock_root {net} {
    set inversions 0
    set stages 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list [$net getName] [expr {$inversions % 2}] $stages]
        }
        incr stages
        set net [[$inst findITerm A] getNet]
    }
}

# The leaf buffers of each group (early or main) by the root, polarity and
# stages of their feed
set group_leaves [dict create]
set seen_leaves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $place $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set leaf_net [$clock getNet]
    if {$leaf_net eq "NULL" || [dict exists $seen_leaves $leaf_net]} continue
    dict set seen_leaves $leaf_net 1
    set output [driver_of $leaf_net]
    if {$output eq "NULL"} continue
    set leaf_inst [$output getInst]
    if {![string match sg13g2_buf_* [[$leaf_inst getMaster] getName]]} continue
    set class [expr {[dict exists $early_nets $leaf_net] ? "early" : "main"}]
    dict lappend group_leaves [list $class {*}[clock_root [[$leaf_inst findITerm A] getNet]]] $leaf_inst
}

# Each new leaf buffer drives its group from beside the leaf that shares its
# feed, so it is of the tree's strong leaf size (sg13g2_buf_8) whatever that
# leaf's size
set leaf_buffer sg13g2_buf_8
set index 0
# Copies and the other new registers are grouped apart, since they take
# leaves of different groups of the tree
set copy_items {}
set other_items {}
foreach item $clock_groups {
    if {[dict exists $anchor_of [lindex $item 0]]} {
        lappend copy_items $item
    } else {
        lappend other_items $item
    }
}
set groups {}
foreach items [list $copy_items $other_items] {
    if {[llength $items]} {
        lappend groups {*}[clock_groups_of $items]
    }
}
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # The leaf nearest the group's middle among all main-group leaves under
    # the same root net, with the same polarity and number of stages, as the
    # nearest leaf of its registers' own clock, whose feed net has room for
    # one more load. The first layouts looked only at the leaves of the
    # registers' own module, which for the copies of a channel's level word
    # lay up to 700 um away.
    #
    # A copy of a level register is clocked as that register is, from the
    # early group, whose leaves lie beside it. The main group's nearest leaf
    # lay 650 um from channel 2's copies in the die's corner, and the early
    # clock gives the comparators 0.4 ns more. The timing of its data input
    # is then that of the level register beside it.
    set first [lindex $group 0]
    if {[dict exists $anchor_of [lindex $first 0]]} {
        set own_leaf [[[dict get $anchor_of [lindex $first 0]] findITerm CLK] getNet]
    } else {
        set own [nearest [lindex $first 0] [dict get $main_owners [list [lindex $first 3] CLK]] ""]
        set own_leaf [[[find_inst $own] findITerm CLK] getNet]
    }
    set class [expr {[dict exists $early_nets $own_leaf] ? "early" : "main"}]
    set root [list $class {*}[clock_root [[[[driver_of $own_leaf] getInst] findITerm A] getNet]]]
    set leaf_driver ""
    set owner_distance 0
    foreach candidate [dict get $group_leaves $root] {
        set feed [[$candidate findITerm A] getNet]
        if {[loads $feed] >= $fanout_limit} continue
        lassign [centre $candidate] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$leaf_driver eq "" || $distance < $owner_distance} {
            set leaf_driver $candidate
            set owner_distance $distance
        }
    }
    if {$leaf_driver eq ""} {
        error "clock: no leaf under [lindex $root 0] has a feed net with room"
    }
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] eco1_clock_$index]
    set net [odb::dbNet_create $block eco1_clock_net_$index]
    $net setSigType CLOCK
    connect [$buffer findITerm A] $feed
    [$buffer findITerm X] connect $net
    foreach item $group {
        connect [[lindex $item 0] findITerm CLK] $net
    }
    # Beside the leaf that shares its feed, so that the feed net gains a pin
    # and no wire: placed at the group's middle, the feed wires slowed every
    # leaf on those nets by up to 40 ps at the slow corner, and the tree's
    # skew grew from 0.582 to 0.615 ns
    $buffer setLocation {*}[centre $leaf_driver]
    $buffer setPlacementStatus PLACED
    dict set place $buffer [centre $buffer]
    lappend new_cells $buffer
    puts $report "[$buffer getName] ($leaf_buffer) fed as [$leaf_driver getName] from [$feed getName]\
        ([loads $feed] loads) clocks [llength $group] registers"
    incr index
}

# ----------------------------------------------------------------------------
# Scan: the new registers form one segment at the head of the shortest chain
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twin]

# The chains traced from their inputs, in the scan stage's report format.
# Repair may have put buffers, delay cells or inverter pairs into a hop.
proc next_in_chain {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list out [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && $master in $::scan_masters} {
                lappend found [list flop $inst $inverted]
            } elseif {$pin eq "D" && $master eq $::lockup_cell} {
                lappend found [list lockup $inst $inverted]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    if {[llength $found] != 1 || [lindex $found 0 2]} {
        error "scan: [$net getName] leads to [llength $found] chain members, or to an inverted one"
    }
    lrange [lindex $found 0] 0 1
}

proc write_chains {path} {
    set report [open $path w]
    puts $report [format "%-6s %7s %-16s %s" chain length domains lockup]
    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set lockups 0
        set domains {}
        while 1 {
            lassign [next_in_chain $net] kind member
            if {$kind eq "out"} break
            if {$kind eq "lockup"} {
                incr lockups
            } else {
                incr length
                lappend domains [clock_domain [[$member findITerm CLK] getNet]]
            }
            set net [[$member findITerm Q] getNet]
        }
        puts $report [format "%-6d %7d %-16s %d" $chain $length [join [lsort -unique $domains] ,] $lockups]
        lappend lengths $length
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    puts $report [format "flops %d, chains %d to %d long, spread %.1f%%" [tcl::mathop::+ {*}$lengths] $shortest \
        $longest [expr {100 * $spread}]]
    close $report
    if {$spread > $::scan_balance} {
        error "scan chains differ by [format %.1f [expr {100 * $spread}]]%"
    }
}
# The segment takes the new registers in a nearest-neighbour order from the
# chain's input pin and sits between that pin and the chain's first flop, so
# that no flop of the release gains a load on its output.
proc chain_length {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        lassign [next_in_chain $net] kind member
        if {$kind eq "out"} break
        if {$kind eq "flop"} { incr length }
        set net [[$member findITerm Q] getNet]
    }
    return $length
}

set shortest 0
set shortest_length 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [chain_length $chain]
    if {$chain == 0 || $length < $shortest_length} {
        set shortest $chain
        set shortest_length $length
    }
}
set head_net [[$block findBTerm "scan_in\[$shortest\]"] getNet]
lassign [next_in_chain $head_net] kind first
if {$kind ne "flop"} {
    error "scan: chain $shortest does not start on a flop"
}
set first_scan [$first findITerm SCD]
set feed [$first_scan getNet]

set left $new_registers
set point [centre $first]
set previous_net $feed
set order {}
while {[llength $left]} {
    set best_index 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [centre [lindex $left $index]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_index $index
            set best_distance $distance
        }
    }
    set inst [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    connect [$inst findITerm SCD] $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set point [centre $inst]
    lappend order [$inst getName]
}
$first_scan disconnect
connect $first_scan $previous_net
puts $report "scan: chain $shortest of $shortest_length flops takes [llength $order] new registers ahead of [$first getName]: $order"

write_chains [file dirname $::env(OUT_DB)]/scan_chains.rpt

# ----------------------------------------------------------------------------
# Legal places for the new cells alone
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $place $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "placed %-50s %-22s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
puts "patch: [llength $new_cells] cells added, [llength $removed] removed, [dict size $changed_nets] nets to route"
puts $report "nets routed [dict size $changed_nets]: [lsort [dict keys $changed_nets]]"

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt
close $report

set stream [open $::env(REPORT_DIR)/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
        puts $stream [$inst getName]
    }
}
close $stream

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
stage_done eco_level_overload
