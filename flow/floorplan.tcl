# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, SRAM rows and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Memories by master name
# ----------------------------------------------------------------------------

# Channel number of a memory, the first index in its instance path.
proc path_index {inst} {
    if {![regexp {\[(\d+)} [$inst getName] -> index]} {
        error "no index in the instance path [$inst getName]"
    }
    return $index
}

# FIFO half, 0 for bits 31:0 and 1 for bits 63:32, from the instance path.
proc fifo_half {inst} {
    set name [$inst getName]
    if {[regexp -nocase {high|upper|_hi\M} $name]} { return 1 }
    if {[regexp -nocase {low|lower|_lo\M} $name]}  { return 0 }
    return [path_index $inst]
}

set capture_srams {}
set delay_srams   {}
set fifo_srams    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch -glob [$master getName] {
        RM_IHPSG13_1P_256x64_* { lappend capture_srams [list [path_index $inst] $inst] }
        RM_IHPSG13_2P_256x16_* { lappend delay_srams   [list [path_index $inst] $inst] }
        RM_IHPSG13_2P_256x32_* { lappend fifo_srams    [list [fifo_half $inst] $inst] }
        default                { error "unexpected macro [$master getName]" }
    }
}
set capture_srams [lmap entry [lsort -integer -index 0 $capture_srams] { lindex $entry 1 }]
set delay_srams   [lmap entry [lsort -integer -index 0 $delay_srams]   { lindex $entry 1 }]
set fifo_srams    [lmap entry [lsort -integer -index 0 $fifo_srams]    { lindex $entry 1 }]
set channels      [llength $capture_srams]
if {[llength $delay_srams] != $channels || [llength $fifo_srams] != 2} {
    error "expected one capture and one delay SRAM per channel and two FIFO halves"
}

proc width_of {inst}  { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# Channels lie north to south in the order of their pins. The northern half
# of them share the north row with the FIFO low half, the southern half the
# south row with the high half, and with an odd count the middle channel's
# capture SRAM stands alone at mid-height in the west-middle column.
set north_count   [expr {$channels / 2}]
set middle        [expr {$channels % 2 ? $north_count : -1}]
set south_first   [expr {$channels - $north_count}]
set north_row     [concat [lrange $capture_srams 0 $north_count-1] [lindex $fifo_srams 0]]
set south_row     [concat [lreverse [lrange $capture_srams $south_first end]] [lindex $fifo_srams 1]]

# In the four-channel arrangement the FIFO halves leave the rows for the east
# edge, because two capture SRAMs and a FIFO half need 2,391.79 um with their
# gaps and the west halo, more than the core that the die-area bound allows.
if {$macro_arrangement eq "four_channel"} {
    if {$channels != 4} {
        error "the four-channel arrangement needs 4 channels, the netlist has $channels"
    }
    set north_row [lrange $capture_srams 0 1]
    set south_row [lreverse [lrange $capture_srams 2 3]]
} elseif {$macro_arrangement ne "rows"} {
    error "unknown macro arrangement $macro_arrangement"
}

proc row_length {row} {
    set length [expr {$::macro_gap * ([llength $row] - 1)}]
    foreach inst $row {
        set length [expr {$length + [width_of $inst]}]
    }
    return $length
}
set macro_row_length [tcl::mathfunc::max [row_length $north_row] [row_length $south_row]]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them after
# this stage.
set scan_twin [dict create {*}$scan_cells]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Spare cells, placed later, count in the utilization as a share of the
# synthesized cell area.
if {[info exists spare_share]} {
    set cell_area [expr {$cell_area * (1 + $spare_share)}]
}

# The die, margins included, takes the aspect ratio: (W - 2 mx)(W / r - 2 my)
# equals the core area, solved for the die width W.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margin_x  [expr {2 * $core_margin_x}]
set margin_y  [expr {2 * $core_margin_y}]
set linear    [expr {$margin_y + $margin_x / $aspect_ratio}]
set constant  [expr {$margin_x * $margin_y - $core_area}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $constant / $aspect_ratio)) * $aspect_ratio / 2}]
set core_width [expr {$die_width - $margin_x}]

# The macro rows must fit with a halo to the west of them.
set row_need [expr {$macro_row_length + $macro_halo}]
if {$macro_arrangement eq "rows" && $core_width < $row_need} {
    puts "WARNING: core width [format %.1f $core_width] um raised to the macro row's [format %.1f $row_need] um"
    set core_width $row_need
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up [expr {($core_width + $margin_x) / $aspect_ratio - $margin_y}] $row_height]

# A core beyond the die-area bound is cut back to the bound, and the
# utilization rises instead.
if {[info exists core_outline_max] && $core_width > [lindex $core_outline_max 0]} {
    puts [format "WARNING: core width %.2f um cut back to the die-area bound's %.2f um" \
              $core_width [lindex $core_outline_max 0]]
    lassign $core_outline_max core_width core_height
}

# A later layout of the block may keep an earlier one's core, so that it
# drops into the same place on the die; the utilization then follows its
# cell area.
if {[info exists core_outline]} {
    lassign $core_outline core_width core_height
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_y}]

puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.3f" \
          $cell_area $macro_area $core_width $core_height \
          [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Routing tracks on the cells' own pin grid, so that pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# SRAM rows, the middle capture SRAM and the delay-line column
# ----------------------------------------------------------------------------

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($::macro_halo * $::dbu)}]
    $inst setHalo $halo $halo $halo $halo
}

set core_middle [expr {($core_y0 + $core_y1) / 2}]
if {$macro_arrangement eq "rows"} {
    # Both rows end flush with the core's east edge, so the FIFO halves sit
    # beside the clk_bb entry. The pins on each macro's lower edge face the
    # core: R0 in the north row, MX in the south row.
    set x [expr {$core_x1 - [row_length $north_row]}]
    foreach inst $north_row {
        place_sram $inst $x [expr {$core_y1 - [height_of $inst]}] R0
        set x [expr {$x + [width_of $inst] + $macro_gap}]
    }
    set x [expr {$core_x1 - [row_length $south_row]}]
    foreach inst $south_row {
        place_sram $inst $x $core_y0 MX
        set x [expr {$x + [width_of $inst] + $macro_gap}]
    }
} else {
    # Both rows of capture SRAMs start east of the interface column, pins
    # facing the core. The FIFO halves stand flush with the east edge beside
    # the clk_bb entry, face to face about the middle, the low half north
    # with R0 and the high half south with MX, so that the link's logic lies
    # between their pin edges.
    set x0 [snap_up [expr {$core_x0 + $west_column + $macro_halo}] $site_width]
    foreach row [list $north_row $south_row] {
        if {$x0 + [row_length $row] + $macro_halo > $core_x1} {
            error "the capture row does not fit in the core's width"
        }
    }
    set x $x0
    foreach inst $north_row {
        place_sram $inst $x [expr {$core_y1 - [height_of $inst]}] R0
        set x [expr {$x + [width_of $inst] + $macro_gap}]
    }
    set x $x0
    foreach inst $south_row {
        place_sram $inst $x $core_y0 MX
        set x [expr {$x + [width_of $inst] + $macro_gap}]
    }
    set fifo_face_gap [expr {$delay_face_space + 2 * $macro_halo}]
    set fifo_x0 [snap_down [expr {$core_x1 - [width_of [lindex $fifo_srams 0]]}] $site_width]
    set fifo_y0 [snap_up [expr {$core_middle + $fifo_face_gap / 2}] $row_height]
    set fifo_y1 [snap_down [expr {$core_middle - $fifo_face_gap / 2}] $row_height]
    set capture_clear [expr {[height_of [lindex $capture_srams 0]] + 2 * $macro_halo}]
    if {$fifo_y0 + [height_of [lindex $fifo_srams 0]] > $core_y1 - $capture_clear
            || $fifo_y1 - [height_of [lindex $fifo_srams 1]] < $core_y0 + $capture_clear} {
        error "the FIFO halves do not fit between the capture rows"
    }
    place_sram [lindex $fifo_srams 0] $fifo_x0 $fifo_y0 R0
    place_sram [lindex $fifo_srams 1] $fifo_x0 [expr {$fifo_y1 - [height_of [lindex $fifo_srams 1]]}] MX
}

# The middle channel's capture SRAM stands east of the interface column, its
# halo clear of it, with its pins facing south.
if {$middle >= 0} {
    set inst [lindex $capture_srams $middle]
    set x [snap_up [expr {$core_x0 + $west_column + $macro_halo}] $site_width]
    set y [snap_up [expr {$core_middle - [height_of $inst] / 2}] $row_height]
    place_sram $inst $x $y R0
}

# Delay lines in one column, channel 0 at the top, centred in height, west of
# the FIFO column. Every pin edge lies on one long side of the macro, so the
# macros stand in face-to-face pairs, even channels R0 facing south and odd
# channels MX facing north, with delay_face_space of rows between facing pin
# edges for the read-data flops and 40 um between backs. A last odd-count
# macro faces south into open core.
set delay_width  [width_of [lindex $delay_srams 0]]
set delay_height [height_of [lindex $delay_srams 0]]
set face_gap     [expr {$delay_face_space + 2 * $macro_halo}]
set gaps         {}
for {set channel 0} {$channel < $channels - 1} {incr channel} {
    lappend gaps [expr {$channel % 2 ? $macro_gap : $face_gap}]
}
set column_height [expr {$channels * $delay_height + [tcl::mathop::+ 0 {*}$gaps]}]
set fifo_width   [width_of [lindex $fifo_srams 0]]
# In the four-channel arrangement a channel of delay_column_space lies
# between the column and the FIFO halves, for the packer and the paths into
# the FIFO's pin edges.
if {$macro_arrangement eq "rows"} {
    set column_x0 [snap_down [expr {$core_x1 - $fifo_width - $macro_gap - $delay_width}] $site_width]
    set row_clear [expr {$core_y1 - [height_of [lindex $fifo_srams 0]] - 2 * $macro_halo}]
} else {
    if {$delay_column_space < 2 * $macro_halo} {
        error "the delay-line column's space to the FIFO halves is less than two halos"
    }
    set column_x0 [snap_down [expr {$core_x1 - $fifo_width - $delay_column_space - $delay_width}] $site_width]
    set row_clear [expr {$core_y1 - [height_of [lindex $capture_srams 0]] - 2 * $macro_halo}]
}
set column_y1    [expr {[snap_up [expr {$core_middle - $column_height / 2}] $row_height] + $column_height}]
if {$column_y1 > $row_clear || $column_y1 - $column_height < $core_y0 + $core_y1 - $row_clear} {
    error "the delay-line column does not fit between the macro rows"
}
set delay_column {}
set y $column_y1
for {set channel 0} {$channel < $channels} {incr channel} {
    set inst [lindex $delay_srams $channel]
    set y [expr {$y - $delay_height}]
    place_sram $inst $column_x0 $y [expr {$channel % 2 ? "MX" : "R0"}]
    lappend delay_column $inst
    if {$channel < $channels - 1} {
        set y [expr {$y - [lindex $gaps $channel]}]
    }
}

# Soft blockages over the gaps between neighbouring macros keep logic out of
# them, because the macros' own pin wires crowd these gaps.
proc gap_blockages {row} {
    for {set index 1} {$index < [llength $row]} {incr index} {
        set left  [[lindex $row $index-1] getBBox]
        set right [[lindex $row $index] getBBox]
        set y0 [microns [tcl::mathfunc::min [$left yMin] [$right yMin]]]
        set y1 [microns [tcl::mathfunc::max [$left yMax] [$right yMax]]]
        create_blockage -soft -region [list [microns [$left xMax]] $y0 [microns [$right xMin]] $y1]
    }
}
gap_blockages $north_row
gap_blockages $south_row
# Only the gaps between backs are blocked. The gaps between pin edges hold
# the read-data flops.
for {set index 1} {$index < $channels} {incr index} {
    if {[lindex $gaps $index-1] != $macro_gap} continue
    set upper [[lindex $delay_column $index-1] getBBox]
    set lower [[lindex $delay_column $index] getBBox]
    create_blockage -soft -region [list [microns [$upper xMin]] [microns [$lower yMax]] \
                                       [microns [$upper xMax]] [microns [$upper yMin]]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bit index of a port name, 0 for a scalar.
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
    return 0
}

# Ports that match a pattern, in bit order.
proc port_names {pattern} {
    set names {}
    foreach term [$::block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lsort -command {apply {{a b} { expr {[bit_of $a] - [bit_of $b]} }}} $names
}

# Spreads pins evenly between two points of an edge.
proc spread_pins {names layer x0 y0 x1 y1} {
    set count [llength $names]
    set step [expr {$count > 1 ? 1.0 / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set share [expr {$count > 1 ? $index * $step : 0.5}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# West edge, north to south: each channel's phases with their code and dither
# bits, then its level word. clk_mod takes the southern end, beside the divider.
set code1  [port_names mod_code1*]
set code2  [port_names mod_code2*]
set dither [port_names mod_dither*]
set level  [port_names mod_level*]
set west {}
for {set channel 0} {$channel < $channels} {incr channel} {
    for {set phase 0} {$phase < 8} {incr phase} {
        set sample [expr {8 * $channel + $phase}]
        lappend west {*}[lrange $code1 [expr {4 * $sample}] [expr {4 * $sample + 3}]]
        lappend west {*}[lrange $code2 [expr {3 * $sample}] [expr {3 * $sample + 2}]]
        lappend west [lindex $dither $sample]
    }
    lappend west {*}[lrange $level [expr {8 * $channel}] [expr {8 * $channel + 7}]]
}
lappend west rst_mod_n clk_mod
spread_pins $west $pin_layer_side 0 [expr {$core_y1 - 10}] 0 [expr {$core_y0 + 5}]

# East edge: the FIFO low half's lanes and the stream controls in the north
# half, clk_bb in the middle, the inbound link and high lanes in the south.
set out_data [port_names bb_out_data*]
set east_north [concat [lrange $out_data 0 31] {bb_out_valid bb_out_ready bb_out_first bb_out_resp}]
set east_south [concat {rst_bb_n bb_in_valid bb_in_ready} [port_names bb_in_data*] [lrange $out_data 32 end]]
set middle [expr {($core_y0 + $core_y1) / 2}]
spread_pins $east_north $pin_layer_side $die_x1 [expr {$core_y1 - 10}] $die_x1 [expr {$middle + 20}]
place_pin -pin_name clk_bb -layer $pin_layer_side -location [list $die_x1 $middle] -force_to_die_boundary
spread_pins $east_south $pin_layer_side $die_x1 [expr {$middle - 20}] $die_x1 [expr {$core_y0 + 10}]

# South edge: scan pairs spread west to east, with the scan clock and controls
# in the middle.
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $scan_chains / 2} {
        lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set south [concat $scan_west {scan_en clk_scan scan_mode} $scan_east]
spread_pins $south $pin_layer_bottom [expr {$core_x0 + 100}] 0 [expr {$core_x1 - 100}] 0

# Every port must have a pin by now.
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no pin"
    }
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Each tree's root multiplexer stands in the first row beside its clock pin,
# fixed, so that the tree starts at the entry and not where the placer would
# pull it, at the centre of its loads.
proc place_root {pattern port} {
    set roots {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend roots $inst
        }
    }
    if {[llength $roots] != 1} {
        error "expected one clock root matching $pattern, found [llength $roots]"
    }
    set root [lindex $roots 0]
    set pin [lindex [[$::block findBTerm $port] getBPins] 0]
    set pin_y [microns [[$pin getBBox] yCenter]]
    set pin_x [microns [[$pin getBBox] xCenter]]
    set width [microns [[$root getMaster] getWidth]]
    set x [expr {$pin_x < $::core_x0 ? $::core_x0 : [snap_down [expr {$::core_x1 - $width}] $::site_width]}]
    set row [expr {int(($pin_y - $::core_y0) / $::row_height)}]
    set row [expr {max(0, min($row, int(($::core_y1 - $::core_y0) / $::row_height) - 1))}]
    set y [expr {$::core_y0 + $row * $::row_height}]
    $root setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $root setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $root setPlacementStatus FIRM
    puts [format "clock root %s at %.2f %.2f" [$root getName] $x $y]
}
place_root u_clk_mod_mux* clk_mod
place_root u_clk_bb_mux* clk_bb

write_db $::env(OUT_DB)
stage_done floorplan
