# ----------------------------------------------------------------------------
# reports.tcl  Timing, design-rule and area reports of a stage
# ----------------------------------------------------------------------------

# A session with one corner has one unnamed scene.
proc scene_option {scene} {
    if {$scene ne ""} {
        return [list -scenes $scene]
    }
    return {}
}

# Worst and total negative slack, and failing endpoints, of each path group
# (clocks, resets and bounded crossings) at one corner, from the endpoints.
proc slack_rows {path_delay scene_name} {
    set rows {}
    set scene [scene_option $scene_name]
    if {$scene_name ne ""} {
        set_mode [lindex [split $scene_name _] 0]
    }
    set listing [file join $::env(REPORT_DIR) endpoints.tmp]
    foreach group [lsort [sta::path_group_names]] {
        if {$group eq "unconstrained"} continue
        report_checks -path_delay $path_delay -path_group [list $group] {*}$scene -format end \
            -group_path_count 1000000 -endpoint_path_count 1 -digits 4 > $listing
        set worst 0.0
        set total 0.0
        set failing 0
        set found 0
        set handle [open $listing]
        while {[gets $handle line] >= 0} {
            if {![regexp {(-?\d+\.\d+) \((VIOLATED|MET)\)} $line -> slack]} continue
            set worst [expr {$found ? min($worst, $slack) : $slack}]
            set found 1
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        close $handle
        if {$found} {
            lappend rows [list $group $worst $total $failing]
        }
    }
    file delete $listing
    if {$scene_name ne ""} {
        set_mode func
    }
    return $rows
}

# Path reports of the worst paths in every scene, and one summary table.
proc write_timing_reports {{name slack}} {
    set dir $::env(REPORT_DIR)
    set summary [open $dir/$name.rpt w]
    puts $summary [format "%-13s %-6s %-12s %10s %12s %8s" scene check group wns_ns tns_ns failing]
    foreach scene_name $::stage_scenes {
        set scene [scene_option $scene_name]
        set corner [expr {$scene_name eq "" ? [lindex $::stage_corners 0] : $scene_name}]
        report_checks -path_delay max {*}$scene -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > $dir/setup_$corner.rpt
        report_checks -path_delay min {*}$scene -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > $dir/hold_$corner.rpt
        foreach {check path_delay} {setup max hold min} {
            foreach row [slack_rows $path_delay $scene_name] {
                lassign $row group worst total failing
                set line [format "%-13s %-6s %-12s %10.3f %12.3f %8d" $corner $check $group $worst $total $failing]
                puts $summary $line
                puts $line
            }
        }
    }
    set line [format "design rules: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
                  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $summary $line
    puts $line
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
}

# Cells and standard-cell area, fill and decap left out, and the share of the
# delay cells and buffers that hold repair adds.
proc write_area_report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set line [format "cells %d, cell area %.0f um2, hold cells %d (%.0f um2, %.2f%%), core %.0f um2" \
                  $cells $area $hold_cells $hold_area [expr {100 * $hold_area / $area}] $core_area]
    set handle [open $::env(REPORT_DIR)/area.rpt w]
    puts $handle $line
    close $handle
    puts $line
}

# Clock arrival of a group of register and macro clock pins: late at the slow
# corner and early at the fast one, derates included.
proc arrival_row {label pins} {
    set late {}
    set early {}
    foreach pin $pins {
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        if {[string is double -strict $slow] && [string is double -strict $fast] \
                && ![string match -nocase *inf* "$slow $fast"]} {
            lappend late $slow
            lappend early $fast
        }
    }
    if {![llength $late]} {
        error "no clock arrival at the $label pins"
    }
    set count [llength $late]
    format "%-12s %6d   %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f" $label $count \
        [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::max {*}$early]
}

# Arrivals of the named groups and of every other clock pin by tree, then
# latency and skew of each clock at each corner, into one file.
proc write_clock_reports {groups file} {
    set named [dict create]
    dict for {label pins} $groups {
        foreach pin $pins {
            dict set named [get_full_name $pin] 1
        }
    }
    set others [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $named [get_full_name $pin]]} continue
        dict lappend others [tree_of $pin] $pin
    }

    set handle [open $file w]
    puts $handle [format "%-12s %6s   %-20s   %-20s" group pins "slow late min/mean/max" "fast early min/mean/max"]
    dict for {label pins} $groups {
        puts $handle [arrival_row $label $pins]
    }
    dict for {tree pins} $others {
        puts $handle [arrival_row "other $tree" $pins]
    }
    close $handle
    foreach scene $::stage_scenes {
        set handle [open $file a]
        puts $handle "\nScene $scene"
        close $handle
        report_clock_latency {*}[scene_option $scene] -digits 3 >> $file
        report_clock_skew {*}[scene_option $scene] -digits 3 >> $file
    }
    set handle [open $file]
    puts [read $handle]
    close $handle
}
