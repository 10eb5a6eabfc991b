# ----------------------------------------------------------------------------
# common.tcl  Settings, libraries and constraints for every stage
# ----------------------------------------------------------------------------

set stage_start [clock milliseconds]

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $::env(THREADS)

# Stages up to placement time the functional mode at the slow corner alone.
# Later stages set stage_corners before they source this file, and time
# each mode that they add at every corner, one scene each.
if {![info exists stage_corners]} {
    set stage_corners {slow}
}
set corner_libraries [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
foreach corner $stage_corners {
    foreach lib $::env([dict get $corner_libraries $corner]) {
        read_liberty $lib
    }
}
set stage_scenes {}

# Reads a database, with the constraints of one mode (functional by default)
# in one scene per corner.
proc load_stage {db {mode func}} {
    read_db $db
    complete_macro_gate_areas
    set sdc $::env([string toupper SDC_$mode])
    if {[llength $::stage_corners] > 1} {
        add_mode $mode $sdc
    } else {
        read_sdc $sdc
        set ::stage_scenes [list {}]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set_dont_use $::env(DONT_USE)
}

# The SRAMs' LEFs give the gate area of each input for Metal3 alone, and the
# layout tool's antenna check then leaves the Metal1 and Metal2 wires into
# those pins unchecked, while the sign-off counts the gate area on every
# layer. Where macro_gate_layers names layers, each macro input that lacks a
# gate area on one of them gets the one that its LEF gives, so that the
# antenna repair treats those wires as the sign-off does.
proc complete_macro_gate_areas {} {
    if {![info exists ::macro_gate_layers] || ![llength $::macro_gate_layers]} {
        return
    }
    set tech  [[ord::get_db] getTech]
    set added 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} continue
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT"} continue
                set model [$mterm getDefaultAntennaModel]
                if {$model eq "NULL" || ![llength [$model getGateArea]]} continue
                set entries [$model getGateArea]
                set layers [lmap entry $entries { [lindex $entry 1] getName }]
                foreach layer $::macro_gate_layers {
                    if {$layer ni $layers} {
                        $model addGateAreaEntry [lindex $entries 0 0] [$tech findLayer $layer]
                        incr added
                    }
                }
            }
        }
    }
    puts "macro gate areas: $added added on [join $::macro_gate_layers {, }]"
}

# Adds a constraint mode, timed at every corner of the stage.
proc add_mode {mode sdc} {
    read_sdc -mode $mode $sdc
    foreach corner $::stage_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([dict get $::corner_libraries $corner])
        lappend ::stage_scenes ${mode}_$corner
    }
}

# Reads every mode's constraints again once the tree stands, so that port
# delays against the mean clock arrival find their reference pin.
proc reload_constraints {} {
    set ::clock_tree_built 1
    set first ""
    foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
        if {[llength [get_modes $mode]]} {
            read_sdc -mode $mode $sdc
            if {$first eq ""} { set first $mode }
        }
    }
    set_mode $first
}

# Repairs hold to a margin over the constraints' uncertainty. The margin is
# added to the clocks' hold uncertainty and repair aims just under zero,
# because with a margin of its own repair also pads the ends that meet it
# narrowly (946 cells after global routing for an unchanged worst slack).
proc repair_hold {margin args} {
    set modes {}
    foreach mode {func shift} {
        if {[llength [get_modes $mode]]} { lappend modes $mode }
    }
    foreach mode $modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
    }
    repair_timing -hold -hold_margin -0.001 {*}$args
    foreach mode $modes {
        set_mode $mode
        set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
    }
    set_mode [lindex $modes 0]
}

# Reads the copy of an extracted SPEF that the extraction wrote for each
# corner into the scenes of that corner.
proc read_corner_parasitics {spef} {
    foreach scene $::stage_scenes {
        set corner [expr {$scene eq "" ? [lindex $::stage_corners 0] : [lindex [split $scene _] end]}]
        set file [file rootname $spef]_$corner.spef
        if {![file exists $file]} {
            error "no parasitics of the $corner corner: $file"
        }
        if {$scene eq ""} {
            read_spef $file
        } else {
            read_spef -corner $scene $file
        }
    }
}

# Register clock pins of a list of cells.
proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Clock pins of the SRAMs, found by master, of one tree or of both.
proc sram_clock_pins {{tree ""}} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [clock_pins_of [get_cells [$inst getName]]] {
            if {$tree eq "" || [tree_of $pin] eq $tree} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Tree (clk_mod or clk_bb) of a clock pin, by its net.
proc tree_of {pin} {
    clock_domain [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
}

# Clock pins of the registers that the modulator ports reach in one step:
# the input registers and the dither and level output registers.
proc interface_clock_pins {} {
    set inputs  [get_fanout -from [get_ports {mod_code1[*] mod_code2[*]}] -endpoints_only]
    set outputs [get_fanin -to [get_ports {mod_dither[*] mod_level[*]}] -startpoints_only]
    clock_pins_of [get_cells -of_objects [concat $inputs $outputs]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Follows a clock net back through gates and buffers to the root multiplexer.
proc clock_domain {net} {
    if {[dict exists $::domain_of_net $net]} {
        return [dict get $::domain_of_net $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *clk_mod_mux* $name]} {
        set domain clk_mod
    } elseif {[string match *clk_bb_mux* $name]} {
        set domain clk_bb
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set domain [clock_domain [[$inst findITerm A] getNet]]
    } else {
        error "clock net [$net getName] is driven by $name ($master)"
    }
    dict set ::domain_of_net $net $domain
    return $domain
}

set domain_of_net [dict create]

# Splits items {object x y} into groups of at most eight that lie together,
# halving along the longer side each time.
proc group_by_place {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [group_by_place [lrange $sorted 0 $half-1]] [group_by_place [lrange $sorted $half end]]
}

proc stage_done {name} {
    puts [format "stage %-14s %8.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
