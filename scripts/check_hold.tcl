# ----------------------------------------------------------------------------
# check_hold.tcl  Hold cells by pin class, and hold slack
# ----------------------------------------------------------------------------

set check_modes [list $::env(MODE)]
set check_corners {slow typical fast}
source [file join [file dirname [info script]] load_layout.tcl]

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "."}]
set area_limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 2.0}]
set misses 0

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Hold repair names its buffers and delay cells hold<N>. Delay cells under any
# other name (port buffers that repair resized) serve hold alone too, so they
# are counted with them. Fill and decap cells are left out of the cell area.
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set hold_kinds [dict create]
set hold_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]

    set name [$inst getName]
    set delay_cell [string match sg13g2_dlygate* $master_name]
    if {[regexp {^hold\d+$} $name]} {
        set kind [expr {$delay_cell ? "hold<N> delay cells" : "hold<N> buffers"}]
    } elseif {$delay_cell} {
        regsub {\d+$} $name {<N>} prefix
        set kind "$prefix delay cells"
    } else {
        continue
    }
    dict incr hold_kinds "$kind count"
    dict set hold_kinds "$kind area" [expr {([dict exists $hold_kinds "$kind area"] \
        ? [dict get $hold_kinds "$kind area"] : 0.0) + $area}]
    dict set hold_cells $name [list $master_name $area]
}
if {$cell_count == 0} {
    error "no standard cells in $::env(DB)"
}

set hold_count 0
set hold_area 0.0
puts [format "\n%-28s %8s %12s" "hold cells" count "area (um2)"]
foreach key [lsort [dict keys $hold_kinds "* count"]] {
    set kind [string range $key 0 end-6]
    set count [dict get $hold_kinds "$kind count"]
    set area [dict get $hold_kinds "$kind area"]
    puts [format "%-28s %8d %12.0f" $kind $count $area]
    incr hold_count $count
    set hold_area [expr {$hold_area + $area}]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-28s %8d %12.0f" total $hold_count $hold_area]
puts [format "%-28s %8d %12.0f" "standard cells" $cell_count $cell_area]
if {$hold_count == 0} {
    error "no hold cells found, so the naming of hold repair has changed"
}
set verdict [expr {$share <= $area_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr misses
}
puts [format "hold-buffer area: %.2f %% of standard-cell area, limit %.2f %%  %s" $share $area_limit $verdict]

# ----------------------------------------------------------------------------
# Pin classes
# ----------------------------------------------------------------------------

# Endpoints are classed by structure, not by the paths of one scene, so that
# a cell falls in the same class in every mode. The arcs that case analysis
# disables are followed too.
proc endpoints_from {pins} {
    set found [dict create]
    if {[llength $pins]} {
        foreach pin [get_fanout -from $pins -endpoints_only -trace_arcs all] {
            dict set found [get_full_name $pin] 1
        }
    }
    return $found
}

proc output_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    return $pins
}

# Registers and macro ports by tree. A macro's port is named by the letter
# before the underscore of its pins (A_CLK, A_DIN).
set register_tree [dict create]
set tree_outputs [dict create clk_mod {} clk_bb {}]
set macro_port_tree [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [get_full_name [get_cells [$inst getName]]] 1
    }
}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set tree [tree_of $pin]
    if {[dict exists $macros $cell_name]} {
        set port [lindex [split [get_property $pin lib_pin_name] _] 0]
        dict set macro_port_tree $cell_name $port $tree
        foreach output [output_pins $cell] {
            if {[string match ${port}_* [get_property $output lib_pin_name]]} {
                dict lappend tree_outputs $tree $output
            }
        }
    } else {
        dict set register_tree $cell_name $tree
        dict lappend tree_outputs $tree {*}[output_pins $cell]
    }
}

# Early group: the registers on the modulator ports and the SRAM ports on the
# clk_mod tree
set modulator_ports [get_ports {mod_code1[*] mod_code2[*]}]
set modulator_endpoints [endpoints_from $modulator_ports]
set interface_cells [get_cells -of_objects [concat [get_fanout -from $modulator_ports -endpoints_only] \
    [get_fanin -to [get_ports {mod_dither[*] mod_level[*]}] -startpoints_only]]]
set early_cells [dict create]
set early_outputs [output_pins $interface_cells]
foreach cell $interface_cells {
    dict set early_cells [get_full_name $cell] 1
}
dict for {cell_name ports} $macro_port_tree {
    dict for {port tree} $ports {
        if {$tree ne "clk_mod"} continue
        foreach output [output_pins [get_cells $cell_name]] {
            if {[string match ${port}_* [get_property $output lib_pin_name]]} {
                lappend early_outputs $output
            }
        }
    }
}
set early_endpoints [endpoints_from $early_outputs]

# Scan: the chain inputs and the lockup latches between the trees
set scan_endpoints [endpoints_from [get_ports {scan_in[*]}]]
set lockup_cells [dict create]
foreach cell [get_cells -quiet scan_lockup_*] {
    dict set lockup_cells [get_full_name $cell] 1
}
set lockup_endpoints [endpoints_from [output_pins [get_cells -quiet scan_lockup_*]]]

# Crossings: endpoints on one tree that a register of the other tree reaches
set crossing_endpoints [dict create]
foreach {launch capture} {clk_mod clk_bb clk_bb clk_mod} {
    dict for {endpoint -} [endpoints_from [dict get $tree_outputs $launch]] {
        set cell_name [file dirname $endpoint]
        if {[dict exists $register_tree $cell_name] && [dict get $register_tree $cell_name] eq $capture} {
            dict set crossing_endpoints $endpoint 1
        }
    }
}

set classes {
    modulator "modulator inputs"
    early     "early group to main group"
    sram      "SRAM inputs"
    chain     "shift, scan chains"
    lockup    "shift, lockup crossings"
    crossing  "clk_mod and clk_bb crossings"
    other     "other"
}

# Pins of the macros and of the scan path are classed by pin first, then
# the rest by where their paths start.
proc class_of {endpoint} {
    set cell_name [file dirname $endpoint]
    set pin_name [file tail $endpoint]
    if {[dict exists $::macros $cell_name]} {
        return sram
    }
    if {[dict exists $::lockup_cells $cell_name] || [dict exists $::lockup_endpoints $endpoint]} {
        return lockup
    }
    if {$pin_name eq "SCD" || [dict exists $::scan_endpoints $endpoint]} {
        return chain
    }
    if {[dict exists $::modulator_endpoints $endpoint]} {
        return modulator
    }
    if {[dict exists $::crossing_endpoints $endpoint]} {
        return crossing
    }
    if {[dict exists $::early_endpoints $endpoint] && ![dict exists $::early_cells $cell_name]} {
        return early
    }
    return other
}

# ----------------------------------------------------------------------------
# Hold cells by class
# ----------------------------------------------------------------------------

# A cell is traced forward through buffers, delay cells and logic to the
# endpoints that it serves. A cell that serves several classes is counted in
# the first of them in the order of the table.
set class_order [dict keys $classes]
set class_cells [dict create]
set class_area [dict create]
set shared 0
set listing [open [file join $report_dir hold_cells_$::env(MODE).rpt] w]
puts $listing [format "%-16s %-24s %8s  %-10s %s" cell master "area" class "endpoints"]
dict for {name attributes} $hold_cells {
    lassign $attributes master_name area
    set output [output_pins [get_cells $name]]
    set endpoints [dict keys [endpoints_from $output]]
    if {![llength $endpoints]} {
        error "hold cell $name reaches no endpoint"
    }
    set served [lsort -unique [lmap endpoint $endpoints { class_of $endpoint }]]
    foreach class $class_order {
        if {$class in $served} break
    }
    if {[llength $served] > 1} {
        incr shared
    }
    dict incr class_cells $class
    dict set class_area $class [expr {([dict exists $class_area $class] ? [dict get $class_area $class] : 0.0) \
        + $area}]
    puts $listing [format "%-16s %-24s %8.2f  %-10s %s" $name $master_name $area $class [lsort $endpoints]]
}
close $listing

# ----------------------------------------------------------------------------
# Hold slack
# ----------------------------------------------------------------------------

# Every endpoint's worst hold slack in one listing per scene, from which the
# worst of each class and the failing ones are taken.
set class_worst [dict create]
set class_endpoints [dict create]
foreach scene $check_scenes {
    set listing [file join $report_dir hold_$scene.rpt]
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 -endpoint_path_count 1 \
        -digits 4 > $listing

    set endpoints 0
    set failing {}
    set worst ""
    set worst_endpoint ""
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s.*\s(-?\d+\.\d+) \((VIOLATED|MET)\)} $line -> endpoint slack]} continue
        incr endpoints
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_endpoint $endpoint
        }
        if {$slack < 0} {
            lappend failing [list $slack $endpoint]
        }
        set class [class_of $endpoint]
        if {![dict exists $class_worst $class $scene] || $slack < [dict get $class_worst $class $scene]} {
            dict set class_worst $class $scene $slack
        }
        dict incr class_endpoints "$class $scene"
    }
    close $handle
    if {$endpoints == 0} {
        error "no hold checks in scene $scene, see $listing"
    }

    # Only the typical corner has a limit.
    if {[string match *_typical $scene]} {
        set verdict [expr {[llength $failing] == 0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr misses
        }
    } else {
        set verdict "no limit"
    }
    puts [format "hold slack %s: worst %.4f ns at %s, %d of %d endpoint checks negative  %s" \
              $scene $worst $worst_endpoint [llength $failing] $endpoints $verdict]
    foreach row [lrange [lsort -real -index 0 $failing] 0 9] {
        puts [format "    %9.4f  %s" {*}$row]
    }
}

# ----------------------------------------------------------------------------
# Table by class
# ----------------------------------------------------------------------------

set typical_scene $::env(MODE)_typical
puts [format "\n%-30s %6s %10s %8s %9s   %-26s" class cells "area um2" "share %" endpoints \
          "worst hold, ns: slow  typical  fast"]
set rows [dict create]
dict for {class label} $classes {
    set count [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : 0}]
    set area [expr {[dict exists $class_area $class] ? [dict get $class_area $class] : 0.0}]
    set endpoints [expr {[dict exists $class_endpoints "$class $typical_scene"] \
        ? [dict get $class_endpoints "$class $typical_scene"] : 0}]
    set slacks {}
    foreach corner $check_corners {
        set scene $::env(MODE)_$corner
        if {[dict exists $class_worst $class $scene]} {
            lappend slacks [format %.3f [dict get $class_worst $class $scene]]
        } else {
            lappend slacks -
        }
    }
    puts [format "%-30s %6d %10.0f %8.2f %9d   %21s %8s %6s" $label $count $area [expr {100.0 * $area / $cell_area}] \
              $endpoints {*}$slacks]
}
puts [format "%-30s %6d %10.0f %8.2f" total $hold_count $hold_area $share]
puts "$shared hold cells serve endpoints of more than one class"

if {$misses} {
    puts "check-hold $::env(MODE): FAILED"
    exit 1
}
puts "check-hold $::env(MODE): PASSED"
