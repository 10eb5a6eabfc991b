# ----------------------------------------------------------------------------
# eco_level_overload_timing.tcl  Setup repair of the patched logic alone
# ----------------------------------------------------------------------------

set stage_corners {slow typical fast}
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)
add_mode shift $::env(SDC_SHIFT)
reload_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

read_corner_parasitics $::env(IN_SPEF)
remove_fillers

# The copied gates come sized for synthesis's short wires. They are sized,
# buffered and moved here to the setup margin of the new logic, while the
# cells and nets of release 1.0 are held, so that its paths keep their cells.
# The margin lies just above release 1.0's worst setup slack (+0.305 ns at the
# slow corner), so that the new paths end above every path of the release. With
# 0.6 ns, about 800 held paths of the release counted as misses, and repair
# stopped after sizing a few cells with the new paths 0.14 ns short.
set patch_setup_margin 0.35

set new_cells [dict create]
set stream [open $::env(NEW_CELLS)]
foreach name [split [string trim [read $stream]] \n] {
    dict set new_cells $name 1
}
close $stream

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set cells_before [dict create]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells_before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $new_cells $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set nets_before [dict create]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [dict exists $new_cells [[$driver getInst] getName]]} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# The start cells that drive the new logic's data inputs, and their nets, are
# free, because the new loads cost the release's paths through them.
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || [dict exists $new_cells [[$driver getInst] getName]]} continue
        set index [lsearch -exact $held_nets $net]
        if {$index >= 0} {
            $net setDoNotTouch 0
            set held_nets [lreplace $held_nets $index $index]
        }
        set driver_inst [$driver getInst]
        set index [lsearch -exact $held $driver_inst]
        if {$index >= 0} {
            $driver_inst setDoNotTouch 0
            set held [lreplace $held $index $index]
        }
    }
}

global_route -start_incremental
set_opt_config {*}$::env(ECO_OPT_CONFIG)
repair_design
# Repair moves no placed cell, as in the release's ECO stage: with moves it
# shifted four held start cells by a site beside the cells that it grew.
repair_timing -setup -setup_margin $patch_setup_margin {*}$::env(ECO_REPAIR_OPTIONS)
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Modulator outputs
# ----------------------------------------------------------------------------

# The new wires run beside the clock tree's trunk and the level registers'
# output nets, and on the first layout that cost the modulator outputs 10 to
# 15 ps of setup at the slow corner, all ports alike (runs/014). Release 1.0's
# worst slack per port group and corner (run 013's sign-off; at the slow
# corner doc/integration.rst section 5) may fall by 8 ps. This stage's timing
# read 5 ps above the sign-off's on one such port, so the stage keeps the
# whole 8 ps as a guard: a port below its group's release figure at a corner
# gets the buffers of its worst path there sized up one step at a time, the
# step that gains most first. Each sized cell is a start cell that the ECO
# resizes.
set port_floors {
    func_slow    {mod_dither 0.337 mod_level 0.374}
    func_typical {mod_dither 1.760 mod_level 1.780}
    func_fast    {mod_dither 2.561 mod_level 2.581}
}
set port_guard 0.008

proc port_path {port scene} {
    find_timing_paths -to $port -path_delay max -scenes $scene
}

proc larger_size {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> function size]} {
        return ""
    }
    set next [dict get {1 2 2 4 4 8 8 16 16 ""} $size]
    expr {$next eq "" ? "" : "${function}_$next"}
}

proc repair_port {port scene floor report} {
    for {set step 0} {$step < 4} {incr step} {
        set path [port_path $port $scene]
        set slack [get_property $path slack]
        if {$slack >= $floor} return
        set best ""
        set best_slack $slack
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set larger [larger_size $master]
            if {$larger eq ""} continue
            replace_cell $inst $larger
            set trial [get_property [port_path $port $scene] slack]
            replace_cell $inst $master
            if {$trial > $best_slack} {
                set best [list $inst $master $larger]
                set best_slack $trial
            }
        }
        if {$best eq ""} {
            puts $report [format "%-13s %-16s %+.4f ns, no buffer to size" $scene [get_full_name $port] $slack]
            return
        }
        lassign $best inst master larger
        replace_cell $inst $larger
        puts $report [format "%-13s %-16s %+.4f -> %+.4f ns: %s %s -> %s" $scene [get_full_name $port] $slack \
            $best_slack [get_full_name $inst] $master $larger]
    }
}

set_mode func
set port_report [open $::env(REPORT_DIR)/port_repair.rpt w]
dict for {scene groups} $port_floors {
    foreach {group release} $groups {
        set floor [expr {$release - 0.008 + $port_guard}]
        puts $port_report [format "%-13s %s: release %+.3f ns, floor %+.3f ns" $scene $group $release $floor]
        foreach port [get_ports ${group}*] {
            repair_port $port $scene $floor $port_report
        }
    }
}
close $port_report

# ----------------------------------------------------------------------------
# Legal places and wires for what changed
# ----------------------------------------------------------------------------

# Repair's own legalising shifts neighbours of the cells that it grows by a
# site (four start cells on the first layout of this stage). A start cell of
# unchanged size goes back to its place, and the grown cells are legalised
# around it below.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts "timing: $restored start cells back in their places"

set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts "timing: [llength $changed_cells] cells changed, [dict size $changed_nets] nets to route"

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[dict size $changed_nets]} {
    detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
stage_done eco_level_overload_timing
