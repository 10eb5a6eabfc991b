# ----------------------------------------------------------------------------
# load_layout.tcl  Routed database, parasitics and constraints for checks
# ----------------------------------------------------------------------------

# The calling script sets check_modes and check_corners first. Every mode is
# timed at every corner, one scene each, named MODE_CORNER.

foreach name {DB SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner_variables [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
foreach corner $check_corners {
    set variable [dict get $corner_variables $corner]
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        error "$variable is not set, so the $corner corner can't be read"
    }
    foreach lib $::env($variable) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {![file readable $::env(DB)]} {
    error "$::env(DB) can't be read"
}
read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getInsts] eq ""} {
    error "$::env(DB) holds no instances"
}

# CELL_SWAPS names a file of instance and master pairs, which the fault cases
# use to spoil a copy of the layout in memory. The new masters have the same
# pins, so every net and its parasitics still fit.
if {[info exists ::env(CELL_SWAPS)] && $::env(CELL_SWAPS) ne ""} {
    set handle [open $::env(CELL_SWAPS)]
    set swaps [read $handle]
    close $handle
    if {[llength $swaps] == 0 || [llength $swaps] % 2} {
        error "$::env(CELL_SWAPS) holds no instance and master pairs"
    }
    foreach {name master_name} $swaps {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "$::env(CELL_SWAPS): no instance $name or master $master_name"
        }
        puts "swapped $name: [[$inst getMaster] getName] -> $master_name"
        $inst swapMaster $master
    }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints are read twice, first with ideal clocks to set up the modes
# and again once the scenes and their parasitics stand, because the port
# delays against the mean clock arrival take their reference pin from the
# propagated tree, and the timer can't replace a reference pin once set.
set ::clock_tree_built 0
set mode_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
foreach mode $check_modes {
    read_sdc -mode $mode [dict get $mode_files $mode]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A trial clock tree before routing is checked with wires estimated from the
# placement (PARASITICS=placement), and reads no SPEF.
set estimated [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]

# Each corner reads SPEF_<corner> where one is given, and every corner must
# then have its own. Otherwise SPEF serves every corner, and per-corner files
# beside it are an error, so that they are never passed over unseen.
set corner_spefs [lmap corner $check_corners { info exists ::env(SPEF_$corner) }]
set spef_of_corner [dict create]
if {$estimated} {
    if {1 in $corner_spefs || ([info exists ::env(SPEF)] && $::env(SPEF) ne "")} {
        error "PARASITICS=placement reads no SPEF, but one is given"
    }
} elseif {1 in $corner_spefs} {
    foreach corner $check_corners {
        if {![info exists ::env(SPEF_$corner)]} {
            error "SPEF_$corner is not set, though another corner has its own SPEF"
        }
        dict set spef_of_corner $corner $::env(SPEF_$corner)
    }
} else {
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
        error "neither SPEF nor SPEF_<corner> is set"
    }
    foreach corner $check_corners {
        set sibling "[file rootname $::env(SPEF)]_$corner.spef"
        if {[file exists $sibling]} {
            error "$sibling exists, so SPEF_$corner must be given"
        }
        dict set spef_of_corner $corner $::env(SPEF)
    }
}

# The tie cells and the clk_mod scan enable tree have nets named as their
# driving instances, so a few internal nodes of those constant nets read as
# missing instance pins. The warning is silenced to keep the log readable.
suppress_message STA 1652
set spef_names [dict create]
dict for {corner file} $spef_of_corner {
    if {![dict exists $spef_names $file]} {
        if {![file readable $file]} {
            error "$file can't be read"
        }
        set name parasitics[dict size $spef_names]
        read_spef -name $name $file
        dict set spef_names $file $name
    }
    puts [format "parasitics %-8s %s" $corner $file]
}

# Each mode has a scene per corner, and commands that name no scene (reading
# constraints, tracing the netlist) need none.
suppress_message STA 1556
set check_scenes {}
foreach mode $check_modes {
    foreach corner $check_corners {
        if {$estimated} {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([dict get $corner_variables $corner])
        } else {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([dict get $corner_variables $corner]) \
                -spef [dict get $spef_names [dict get $spef_of_corner $corner]]
        }
        lappend check_scenes ${mode}_$corner
    }
}

set ::clock_tree_built 1
foreach mode $check_modes {
    read_sdc -mode $mode [dict get $mode_files $mode]
}
set_mode [lindex $check_modes 0]
if {$estimated} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

# Only drivers of unloaded nets (the unused read port outputs of the
# dual-port SRAMs) may lack parasitics.
if {$estimated} {
    set annotation "Found 0 unannotated drivers"
} else {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation count in: $annotation"
}
set loaded {}
foreach line [split $annotation "\n"] {
    set pin_name [string map {\\ ""} [string trim $line]]
    if {$pin_name eq "" || [string match Found* $pin_name]} continue
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set loads 1
    } else {
        set net [$iterm getNet]
        set loads [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    }
    if {$loads} {
        lappend loaded $pin_name
    }
}
if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}
puts "parasitics: $unannotated unloaded drivers without parasitics"

# Every scene must have its clocks.
foreach scene $check_scenes {
    set_mode [lindex [split $scene _] 0]
    if {[llength [all_clocks]] == 0} {
        error "scene $scene has no clocks"
    }
}
set_mode [lindex $check_modes 0]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A clock net is followed back through buffers, inverters and clock gates to
# the root multiplexer of its tree. Each driver passes on the one input pin
# that carries a clock.
set tree_of_net [dict create]
proc tree_of {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $::tree_of_net $name]} {
        return [dict get $::tree_of_net $name]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "clock net $name has [llength $driver] drivers"
    }
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {[string match *clk_mod_mux* $inst_name]} {
        set tree clk_mod
    } elseif {[string match *clk_bb_mux* $inst_name]} {
        set tree clk_bb
    } else {
        set inputs {}
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "clock net $name: $inst_name has [llength $inputs] clock inputs"
        }
        set tree [tree_of [lindex $inputs 0]]
    }
    dict set ::tree_of_net $name $tree
    return $tree
}
