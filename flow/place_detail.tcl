# ----------------------------------------------------------------------------
# place_detail.tcl  Design repair, setup repair and detailed placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Constant inputs
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole die, with some
# 2,000 SRAM pins on them. Each tie net is split into groups of at most eight
# loads that lie together, each group with its own tie cell at its centre,
# and the nets are kept from repair, which would otherwise drive them with
# inverters from hundreds of microns away.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
set tie_count 0
foreach tie $ties {
    set output NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    if {[string match spare_* [$tie getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
    }
    set master [$tie getMaster]
    set pin [[$output getMTerm] getName]
    $net setDoNotTouch 0
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    foreach group [group_by_place $loads] {
        set name "tie_$tie_count"
        set cell [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm $pin] connect $group_net
        foreach load $group {
            [lindex $load 0] connect $group_net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set_dont_touch [get_nets "${name}_net"]
        incr tie_count
    }
}
global_connect
puts "tie cells: [llength $ties] split into $tie_count"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer first, so that the pins see one
# known load or driver. The tool leaves out the clock inputs, which get
# theirs by hand beside the pin, held so that repair keeps them although
# clk_scan is no clock in the functional mode. scan_en gets its own tree
# later.
buffer_ports -inputs -outputs
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk_mod clk_bb clk_scan} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 10 * $site_width * $dbu) / $dbu}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $row_height * $dbu) / $dbu}]
    set port_net [get_nets [[[$block findBTerm $port] getNet] getName]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $port_net -buffer_name ${port}_port \
                    -net_name ${port}_port_net -location [list $x $y]]
    set_dont_touch $port_net
    set_dont_touch $buffer
}

# ----------------------------------------------------------------------------
# Design repair and legalization
# ----------------------------------------------------------------------------

# Fanout, slew and load limits. This gives the resets their buffer trees. The
# scan enable stays held by case analysis, so that repair leaves it whole for
# the tree that the clock tree stage builds.
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair on ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_reports
write_area_report

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
stage_done place_detail
