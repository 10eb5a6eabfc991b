# ----------------------------------------------------------------------------
# eco.tcl  Post-route timing ECO on extracted parasitics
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and nets are recorded before the repair, so that only new, resized
# and moved cells are placed and only the nets that they touch are routed.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
repair_hold $eco_hold_margin {*}$::env(ECO_REPAIR_OPTIONS)
repair_timing -setup -setup_margin $eco_setup_margin {*}$::env(ECO_REPAIR_OPTIONS)
repair_design

# Cells that kept their master and place are locked while the others are
# legalized around them.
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
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
puts "eco: [llength $changed_cells] cells changed, [dict size $changed_nets] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# Decap cells are left out because they break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt
write_area_report

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
stage_done eco
