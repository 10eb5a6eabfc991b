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
set patch_setup_margin 0.6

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
repair_timing -setup -setup_margin $patch_setup_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legal places and wires for what changed
# ----------------------------------------------------------------------------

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
