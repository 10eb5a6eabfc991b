# ----------------------------------------------------------------------------
# die_timing.tcl  Modulator interface timing at one die corner
# ----------------------------------------------------------------------------

foreach name {CORNER NETLIST SPEF VIEW_DIR SDC_DIE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set corner_variables [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
if {![dict exists $corner_variables $corner]} {
    error "unknown corner $corner"
}
set variable [dict get $corner_variables $corner]
if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "$variable is not set, so the $corner corner can't be read"
}
foreach lib $::env($variable) {
    if {![file readable $lib]} {
        error "$lib can't be read"
    }
    read_liberty $lib
}

# The modulator has a late view for setup and an early one for hold.
foreach side {max min} {
    set lib [file join $::env(VIEW_DIR) smash_modulator_${corner}_$side.lib]
    if {![file readable $lib]} {
        error "$lib can't be read"
    }
    read_liberty -$side $lib
}

# ----------------------------------------------------------------------------
# Die netlist and block parasitics
# ----------------------------------------------------------------------------

set settings [file join $::env(VIEW_DIR) die_settings.tcl]
set die_netlist [file join $::env(VIEW_DIR) die_top.v]
foreach file [list $settings $die_netlist $::env(NETLIST) $::env(SPEF) $::env(SDC_DIE)] {
    if {![file readable $file]} {
        error "$file can't be read"
    }
}
source $settings

read_verilog $::env(NETLIST)
read_verilog $die_netlist
link_design -hier $die_top

# The block's tie cells and scan enable tree have nets named as their
# driving instances, which the parasitics name as missing pins or as repeated
# entries of a constant net. Both warnings are silenced.
suppress_message STA 1652
suppress_message STA 3280
read_spef -path $block_instance $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The baseband budgets take their reference pin from the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIE)

# ----------------------------------------------------------------------------
# Wire allowance
# ----------------------------------------------------------------------------

# Every wire between a modulator pin and the block, clk_mod included, may be
# late by the allowance. The top-level wires carry no parasitics, so the
# allowance is added to the late delay of each wire edge and the early delay
# is left as extracted. The wires are not derated, like the views. Every
# extracted delay is read before the first one is set, because each setting
# invalidates the delays.
set modulator_output_pins {}
set modulator_input_pins {}
foreach instance $modulator_instances {
    foreach bus $modulator_outputs {
        lappend modulator_output_pins {*}[get_pins $instance/$bus\[*\]]
    }
    foreach bus $modulator_inputs {
        lappend modulator_input_pins {*}[get_pins $instance/$bus\[*\]]
    }
}

set wire_edges {}
foreach pin $modulator_output_pins {
    lappend wire_edges {*}[get_timing_edges -from $pin]
}
foreach pin $modulator_input_pins {
    lappend wire_edges {*}[get_timing_edges -to $pin]
}
lappend wire_edges {*}[get_timing_edges -from [get_pins [lindex $modulator_instances 0]/$modulator_clock_pin]]

set allowances {}
foreach edge $wire_edges {
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    if {[get_cells -of_objects $from] eq [get_cells -of_objects $to]} continue
    foreach transition {rise fall} {
        lappend allowances [list $from $to $transition \
            [expr {[get_property $edge delay_max_$transition] + $modulator_wire}]]
    }
}
set allowance_nets {}
foreach allowance $allowances {
    lassign $allowance from to transition delay
    set_assigned_delay -net -max -$transition -from $from -to $to $delay
    lappend allowance_nets [get_nets -of_objects $from]
}
set_timing_derate -early 1.00 -net_delay $allowance_nets
set_timing_derate -late  1.00 -net_delay $allowance_nets
puts [format "wire allowance: %.3f ns on %d wire edges" $modulator_wire [expr {[llength $allowances] / 2}]]

# A divider output has no arc in its view, so its slew at the block's pin is
# set here, equal to that of the data pins.
set divider_pins [lmap instance $modulator_instances { string cat $instance / $modulator_clock_pin }]
set_assigned_transition [dict get $modulator_transition $corner] [get_pins $divider_pins]

# ----------------------------------------------------------------------------
# Interface slack
# ----------------------------------------------------------------------------

# Worst slack of the paths from or to one pin, or "" if none is timed
proc path_slack {side pin delay} {
    set paths [find_timing_paths -$side $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# Delays of the view's arcs from the divider output to one pin
proc arc_delays {pin role field} {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set values {}
    foreach edge [get_timing_edges -from [get_pins $instance/$::modulator_clock_pin] -to $pin] {
        if {![string match "* $role" [get_full_name $edge]]} continue
        foreach transition {rise fall} {
            lappend values [get_property $edge ${field}_$transition]
        }
    }
    return $values
}

# Slack against the budgets at the block's pins, from the arcs as read and
# the allowance alone. The block's own wires from its pins inward belong to
# its paths, which the path slack covers.
proc budget_slack {pin check} {
    set wire $::modulator_wire
    switch $check {
        output_setup {
            set arcs [arc_delays $pin "Reg Clk to Q" delay_max]
            set slack [expr {[llength $arcs] ? $::code_valid - [tcl::mathfunc::max {*}$arcs] - $wire : ""}]
        }
        output_hold {
            set arcs [arc_delays $pin "Reg Clk to Q" delay_min]
            set slack [expr {[llength $arcs] ? [tcl::mathfunc::min {*}$arcs] - $wire - $::code_hold : ""}]
        }
        input_setup {
            set arcs [arc_delays $pin setup delay_max]
            set slack [expr {[llength $arcs] ? $::level_valid - 2 * $wire - [tcl::mathfunc::max {*}$arcs] : ""}]
        }
        input_hold {
            set arcs [arc_delays $pin hold delay_max]
            set slack [expr {[llength $arcs] ? $::level_hold - [tcl::mathfunc::max {*}$arcs] : ""}]
        }
    }
    if {$slack eq ""} {
        return ""
    }
    return [expr {round($slack * 1e4) / 1e4}]
}

set directions [list \
    [list "modulator to block" output from $modulator_output_pins $modulator_output_bits] \
    [list "block to modulator" input  to   $modulator_input_pins  $modulator_input_bits]]

set misses 0
puts [format "%-8s %-19s %-6s %8s %10s %10s  %-28s %s" \
          corner direction check timed "path (ns)" "budget" "worst path pin" verdict]
foreach row $directions {
    lassign $row direction kind side pins expected
    if {[llength $pins] != $expected} {
        puts "$direction: [llength $pins] modulator pins found, $expected expected"
        incr misses
    }
    foreach {check delay} {setup max hold min} {
        set timed 0
        set worst_path ""
        set worst_pin ""
        set worst_budget ""
        set untimed {}
        foreach pin $pins {
            set name [get_full_name $pin]
            set budget [budget_slack $pin ${kind}_$check]
            set slack [path_slack $side $pin $delay]
            if {$slack eq "" || $budget eq ""} {
                lappend untimed $name
                continue
            }
            incr timed
            if {$worst_path eq "" || $slack < $worst_path} {
                set worst_path $slack
                set worst_pin $name
            }
            if {$worst_budget eq "" || $budget < $worst_budget} {
                set worst_budget $budget
            }
        }

        set verdict PASS
        if {$timed != $expected || $worst_path eq "" || $worst_path < 0 || $worst_budget < 0} {
            set verdict FAIL
            incr misses
        }
        set shown {}
        foreach value [list $worst_path $worst_budget] {
            if {$value eq ""} {
                lappend shown none
            } else {
                lappend shown [format %.4f $value]
            }
        }
        puts [format "%-8s %-19s %-6s %3d/%-4d %10s %10s  %-28s %s" $corner $direction $check \
                  $timed $expected {*}$shown $worst_pin $verdict]
        foreach pin [lrange $untimed 0 9] {
            puts "    not timed: $pin"
        }
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set report [file join $::env(REPORT_DIR) die_paths_$corner.rpt]
    file delete $report
    foreach {side pins} [list -from $modulator_output_pins -to $modulator_input_pins] {
        foreach delay {max min} {
            report_checks $side $pins -path_delay $delay -format full_clock_expanded -digits 4 >> $report
        }
    }
}

if {$misses} {
    puts "die timing $corner: FAIL"
    exit 1
}
puts "die timing $corner: PASS"
