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
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells_before_ports [dict create]
foreach inst [$block getInsts] {
    dict set cells_before_ports [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before_ports [$inst getName]]} {
        lappend port_buffers [$inst getName]
    }
}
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

# The port of a port buffer, by the net that joins them, or NULL.
proc port_of {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            foreach bterm [$net getBTerms] {
                return $bterm
            }
        }
    }
    return NULL
}

# The port buffer that the tool gave clk_scan, no clock in the functional
# mode, now stands behind the one placed above and joins no port.
set port_buffers [lmap name $port_buffers {
    if {[port_of [$block findInst $name]] eq "NULL"} continue
    set name
}]

# Where port_buffers_at_pins is set, each port buffer starts in the row at its
# pin, at the core edge nearest the pin, and is held there once it is legal
# within port_buffer_reach of the pin. Placement otherwise draws a buffer
# towards its loads, and the wire from the pin then carries the outside
# driver's edge for up to 300 um. The timing views drive each pin with an
# ideal edge, which such a wire slows more than the driving cell that
# sign-off assumes does, so the two disagree on exactly those ports. A pin in
# front of an SRAM that stands on the core's edge has no room within reach,
# and holding its buffer past the SRAM's halo would only draw its wire along
# the margin between core and die edge, which the router also needs for the
# nets around the SRAM, so that buffer is left to placement.
if {$port_buffers_at_pins} {
    set rows [expr {int(round(([$core yMax] - [$core yMin]) / ($row_height * $dbu)))}]
    foreach name $port_buffers {
        set inst [$block findInst $name]
        set box  [[lindex [[port_of $inst] getBPins] 0] getBBox]
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - $width)}]
        set row [expr {int(([$box yCenter] - [$core yMin]) / ($row_height * $dbu))}]
        set row [expr {max(0, min($row, $rows - 1))}]
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation $x [expr {[$core yMin] + round($row * $row_height * $dbu)}]
    }
}

# Where root_input_buffer is set, the select and scan clock inputs of each
# tree's root multiplexer get a buffer of that cell beside it. Without one the
# select, held by case analysis, arrives over several hundred microns with an
# edge of up to 1 ns, and the scan clock with one of 0.3 ns. Sign-off counts
# those edges into the multiplexer's output edge, which then sets the clock
# arrival at every register of the tree, while the layout tool, and with it
# the timing views, counts only the edge of the input that case analysis
# selects.
if {$root_input_buffer ne ""} {
    foreach tree {clk_mod clk_bb} {
        set root [get_cells u_${tree}_mux.u_mux]
        set box [[[ord::get_db_block] findInst [get_full_name $root]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach pin {S A1} {
            set buffer [insert_buffer -buffer_cell $root_input_buffer -load_pins [get_pins u_${tree}_mux.u_mux/$pin] \
                            -buffer_name ${tree}_root_[string tolower $pin] -net_name ${tree}_root_[string tolower $pin]_net \
                            -location [list $x $y]]
            set_dont_touch $buffer
        }
    }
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
if {$port_buffers_at_pins} {
    set held 0
    set farthest 0.0
    foreach name $port_buffers {
        set inst [$block findInst $name]
        set box [[lindex [[port_of $inst] getBPins] 0] getBBox]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
        if {$distance <= $port_buffer_reach} {
            $inst setPlacementStatus FIRM
            incr held
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    puts [format "port buffers: %d of %d held within %.1f um of their pins, the farthest %.1f um" \
              $held [llength $port_buffers] $port_buffer_reach $farthest]
}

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
