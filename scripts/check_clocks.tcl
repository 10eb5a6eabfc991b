# ----------------------------------------------------------------------------
# check_clocks.tcl  Clock insertion delay and skew at every corner
# ----------------------------------------------------------------------------

set check_modes [list $::env(MODE)]
set check_corners {slow typical fast}
source [file join [file dirname [info script]] load_layout.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set limits [dict create \
    clk_mod {insertion 3.0 skew 0.6} \
    clk_bb  {insertion 2.7 skew 0.6}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The early group is clocked ahead of the rest: the registers on the
# modulator ports and the SRAM clock pins of the clk_mod tree.
set inputs  [get_fanout -from [get_ports {mod_code1[*] mod_code2[*]}] -endpoints_only]
set outputs [get_fanin -to [get_ports {mod_dither[*] mod_level[*]}] -startpoints_only]
set early [dict create]
foreach cell [get_cells -of_objects [concat $inputs $outputs]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            dict set early [get_full_name $pin] 1
        }
    }
}

# Every register and macro clock pin, by clock, tree and group
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [get_full_name [get_cells [$inst getName]]] 1
    }
}
set sinks [dict create]
set interface_count 0
set sram_count 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set tree [tree_of $pin]
    set macro [dict exists $macros [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $early $name]} {
        set group early
        incr interface_count
    } elseif {$macro && $tree eq "clk_mod"} {
        set group early
        incr sram_count
    } else {
        set group main
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [list [get_full_name $clock] $tree $group] $pin
    }
}
if {![dict size $sinks]} {
    error "no clock reaches a register"
}
puts "early group: $interface_count interface register clock pins, $sram_count SRAM clock pins on the clk_mod tree"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the clock edge at a pin (derates included), from the edge
# of its clock. A pin behind an inverter gives its falling transition, and a
# pin that only the falling clock edge reaches (a lockup latch) is taken from
# that edge, half a period after the rise.
proc late_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set number {(-?\d+\.\d+)}
    foreach {edge offset} [list {\^} 0.0 v [expr {[get_property [get_clocks $clock] period] / 2}]] {
        foreach transition {r f} {
            if {[regexp "\\($clock $edge\\)\[^\n\]* $transition -?\[0-9.\]+:$number" $text -> late]} {
                return [expr {$late - $offset}]
            }
        }
    }
    error "no arrival of $clock at [get_full_name $pin] in scene $scene"
}

proc summary {values} {
    set count [llength $values]
    list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
        [tcl::mathfunc::max {*}$values]
}

set misses 0
puts [format "\n%-14s %-9s %-9s %-6s %6s %8s %8s %8s %8s %8s  %s" \
          scene clock tree group pins min mean max skew limits verdict]
foreach scene $check_scenes {
    set by_clock [dict create]
    foreach key [lsort [dict keys $sinks]] {
        lassign $key clock tree group
        set values [lmap pin [dict get $sinks $key] { late_arrival $pin $clock $scene }]
        lassign [summary $values] count low mean high
        puts [format "%-14s %-9s %-9s %-6s %6d %8.3f %8.3f %8.3f" $scene $clock $tree $group $count $low $mean $high]
        dict lappend by_clock $clock {*}$values
        dict set means $scene $clock $tree $group $mean
    }

    # Insertion delay and skew of each clock over every pin that it reaches
    dict for {clock values} $by_clock {
        lassign [summary $values] count low mean high
        set skew [expr {$high - $low}]
        if {[dict exists $limits $clock]} {
            set insertion_limit [dict get $limits $clock insertion]
            set skew_limit [dict get $limits $clock skew]
            set pass [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
            set verdict [expr {$pass ? "PASS" : "FAIL"}]
            set limit_text [format "%.1f/%.1f" $insertion_limit $skew_limit]
            if {!$pass} {
                incr misses
            }
        } else {
            set verdict "no limit"
            set limit_text "-"
        }
        puts [format "%-14s %-9s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8s  %s" \
                  $scene $clock all all $count $low $mean $high $skew $limit_text $verdict]
    }
}

# ----------------------------------------------------------------------------
# Early group against the main group
# ----------------------------------------------------------------------------

puts [format "\n%-14s %-9s %-9s %12s" scene clock tree "main - early"]
dict for {scene clocks} $means {
    dict for {clock trees} $clocks {
        dict for {tree groups} $trees {
            if {[dict exists $groups early] && [dict exists $groups main]} {
                puts [format "%-14s %-9s %-9s %12.3f" $scene $clock $tree \
                          [expr {[dict get $groups main] - [dict get $groups early]}]]
            }
        }
    }
}

if {$misses} {
    puts "\ncheck-clocks $::env(MODE): FAILED, $misses clock and corner pairs over their limits"
    exit 1
}
puts "\ncheck-clocks $::env(MODE): PASSED"
