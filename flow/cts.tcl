# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, scan enable tree and repair on propagated clocks
# ----------------------------------------------------------------------------

set stage_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set_routing_layers -signal $signal_layers -clock $clock_layers
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The buffers that placement repair left on scan_en give way to a tree. Its
# sinks are grouped by place, eight at most, each group gets a buffer at its
# centre, and the buffers are grouped the same way, level by level, so that
# every sink sits as deep in the tree.
# Collects the sinks of a net behind the buffers and inverters that earlier
# repair put on it, and removes those cells.
proc enable_sinks {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            set sinks [concat $sinks [enable_sinks $out [expr {$inverted ^ [string match sg13g2_inv* $master]}]]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lassign [$inst getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    return $sinks
}

set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set items [enable_sinks $enable_net 0]
foreach item $items {
    [lindex $item 0] disconnect
}
set sink_count [llength $items]
set level 0
set buffers 0
while {[llength $items] > 8} {
    set master [$db findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3)}]]]
    set drivers {}
    foreach group [group_by_place $items] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        # Buffers and nets take different names, since parasitics and
        # netlists map one name to one object.
        set name "scan_enable_${level}_$buffers"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set items $drivers
    incr level
}
# A root buffer beside the pin drives the top level, so that the port sees
# one load and the long top wires a strong driver.
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm X] connect $root_net
foreach item $items {
    [lindex $item 0] connect $root_net
}
[$root findITerm A] connect $enable_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
$root setLocation [$pin_box xCenter] [$core yMin]
$root setPlacementStatus PLACED
incr buffers
puts "scan enable tree: $sink_count sinks, $buffers buffers in [expr {$level + 1}] levels"

# Later repair would buffer the tree again and size its buffers down, since
# scan_en is constant in both modes and its edges are not timed.
foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_enable_*_buffer [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
$enable_net setDoNotTouch 1
global_connect

# ----------------------------------------------------------------------------
# Early clock group
# ----------------------------------------------------------------------------

# The modulator interface registers and every clk_mod pin of the SRAMs are
# clocked early_offset ahead of the other registers. This eases input hold
# against the clock at the pin, SRAM input hold and the SRAM read paths.
set interface_pins [interface_clock_pins]
set sram_pins      [sram_clock_pins clk_mod]
puts "early group: [llength $interface_pins] interface registers, [llength $sram_pins] SRAM clock pins"
if {![llength $interface_pins] || ![llength $sram_pins]} {
    error "the early clock group is incomplete"
}

# The tree builder turns these latencies into skew on purpose and then
# removes them. A layout may give the SRAM clock pins a lead of their own
# (sram_offset), which their read paths can afford.
if {[info exists sram_offset]} {
    set_clock_latency -$early_offset $interface_pins
    set_clock_latency -$sram_offset $sram_pins
} else {
    set_clock_latency -$early_offset [concat $interface_pins $sram_pins]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

detailed_placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$::env(CTS_TOOL_OPTIONS)
report_cts -out_file $::env(REPORT_DIR)/cts.rpt
detailed_placement

# ----------------------------------------------------------------------------
# Shift-mode balance of the two trees
# ----------------------------------------------------------------------------

# In shift, clk_scan drives both trees through their root multiplexers, and
# the clk_bb tree is about 1 ns shorter than the clk_mod tree. Buffers on the
# clk_scan input of the clk_bb multiplexer delay that tree in shift alone, so
# that the registers on the link ports stay near the mean clock arrival of
# the shift mode, as they are in the functional mode.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc root_input {tree pin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_${tree}_mux* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
            return [get_pins "[$inst getName]/$pin"]
        }
    }
    error "no root multiplexer for $tree"
}

estimate_parasitics -placement
set tree_pins [dict create clk_mod {} clk_bb {}]
foreach pin [all_registers -clock_pins] {
    dict lappend tree_pins [tree_of $pin] $pin
}
set func_offset [expr {[mean_arrival [dict get $tree_pins clk_mod]] \
                       - [get_property [root_input clk_mod A0] arrival_max_rise] \
                       - [mean_arrival [dict get $tree_pins clk_bb]] \
                       + [get_property [root_input clk_bb A0] arrival_max_rise]}]

add_mode shift $::env(SDC_SHIFT)
estimate_parasitics -placement
set scan_input [root_input clk_bb A1]
set target [expr {[get_property [root_input clk_mod A1] arrival_max_rise] + $func_offset}]
lassign [[[$block findITerm [get_full_name $scan_input]] getInst] getLocation] root_x root_y
set delays 0
while {[get_property $scan_input arrival_max_rise] < $target - 0.05} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $scan_input -buffer_name scan_delay -net_name scan_delay_net \
        -location [list [expr {$root_x / $dbu - 10.0 * ($delays + 1)}] [expr {$root_y / $dbu}]]
    estimate_parasitics -placement
    incr delays
}
puts [format "shift balance: clk_bb tree %.3f ns later in shift by %d buffers" $func_offset $delays]

# ----------------------------------------------------------------------------
# Repair on propagated clocks in both modes
# ----------------------------------------------------------------------------

# The shift mode has joined, so that the shift paths, the tester ports and
# the crossings that shift clocks alike get hold repair too.
reload_constraints
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_reports
write_area_report

write_db $::env(OUT_DB)
stage_done cts
