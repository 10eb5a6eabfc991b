# ----------------------------------------------------------------------------
# spares.tcl  Spare cells for metal-only changes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------------

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]

# Macros with their halos, and a margin for the group's own row
set blocked {}
set macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    lappend macros [list $x0 $y0 $x1 $y1]
    set clear [expr {$macro_halo + $spare_clearance}]
    lappend blocked [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# A grid point that falls on a macro moves to the nearest free point, found
# ring by ring on a 5 um grid.
proc free_spot {x y} {
    set margin $::spare_clearance
    for {set ring 0} {$ring <= 80} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + 5.0 * $dx}]
                set py [expr {$y + 5.0 * $dy}]
                if {$px < $::core_x0 + $margin || $px > $::core_x1 - $margin} continue
                if {$py < $::core_y0 + $margin || $py > $::core_y1 - $margin} continue
                if {[inside $px $py $::blocked]} continue
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $px $py]
                }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "no free place for a spare group near $x $y"
}

# ----------------------------------------------------------------------------
# Clock of the spare flops
# ----------------------------------------------------------------------------

# The flops hang on the clk_mod root net, so that the tree builder gives each
# a nearby leaf and they stay timed and usable.
set root {}
foreach inst [$block getInsts] {
    if {[string match u_clk_mod_mux* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend root $inst
    }
}
if {[llength $root] != 1} {
    error "expected one clk_mod root, found [llength $root]"
}
set clock_net NULL
foreach iterm [[lindex $root 0] getITerms] {
    if {[$iterm isOutputSignal]} { set clock_net [$iterm getNet] }
}
if {$clock_net eq "NULL"} {
    error "the clk_mod root drives no net"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

proc add_cell {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set tie_low  [master_of $tie_low_cell]
set tie_high [master_of $tie_high_cell]
set group    0
set cells    0
set area     0.0
set spots    {}
set report   [open $::env(REPORT_DIR)/spares.rpt w]
puts $report "group  x (um)     y (um)"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        lassign [free_spot $x $y] x y
        lappend spots [list $x $y]
        puts $report [format "%5d  %9.2f  %9.2f" $group $x $y]

        # Gate inputs on the low tie, the flop's reset on the high one
        set low  [add_net spare_${group}_low]
        set high [add_net spare_${group}_high]
        set width 0.0
        foreach name [concat [list $tie_low_cell $tie_high_cell] $spare_cells] {
            set width [expr {$width + [microns [[master_of $name] getWidth]]}]
        }
        set cx [expr {$x - $width / 2}]
        set tie [add_cell spare_${group}_tie_low $tie_low $cx $y]
        [$tie findITerm L_LO] connect $low
        set cx [expr {$cx + [microns [$tie_low getWidth]]}]
        set tie [add_cell spare_${group}_tie_high $tie_high $cx $y]
        [$tie findITerm L_HI] connect $high
        set cx [expr {$cx + [microns [$tie_high getWidth]]}]
        set cells [expr {$cells + 2}]
        set area  [expr {$area + [microns [$tie_low getWidth]] * [microns [$tie_low getHeight]] \
                            + [microns [$tie_high getWidth]] * [microns [$tie_high getHeight]]}]

        set index 0
        foreach name $spare_cells {
            set master [master_of $name]
            set inst [add_cell spare_${group}_$index $master $cx $y]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                switch [$mterm getName] {
                    CLK     { $iterm connect $clock_net }
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            # The flop stays free, because the tree builder stops on a held
            # clock sink.
            if {![string match *df* $name]} {
                $inst setDoNotTouch 1
            }
            set cx [expr {$cx + [microns [$master getWidth]]}]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr cells
            incr index
        }
        [$block findInst spare_${group}_tie_low] setDoNotTouch 1
        [$block findInst spare_${group}_tie_high] setDoNotTouch 1
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr group
    }
}
global_connect

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Distance from the standard-cell area outside the macros' halos, sampled
# every 10 um, to its nearest group
set halos {}
foreach box $macros {
    lassign $box x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                       [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set reach 0.0
set farthest {}
for {set x [expr {$core_x0 + 5}]} {$x < $core_x1} {set x [expr {$x + 10}]} {
    for {set y [expr {$core_y0 + 5}]} {$y < $core_y1} {set y [expr {$y + 10}]} {
        if {[inside $x $y $halos]} continue
        set nearest 1e9
        foreach spot $spots {
            lassign $spot sx sy
            set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [format "%.0f %.0f" $x $y]
        }
    }
}

set standard_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr standard_cells }
}
set summary [format "spares: %d groups on a %d by %d grid, %d cells, %.0f um2, %.2f%% of %d standard cells, reach %.1f um at %s" \
                 $group $columns $rows $cells $area [expr {100.0 * $cells / $standard_cells}] $standard_cells \
                 $reach $farthest]
puts $report $summary
close $report
puts $summary

write_db $::env(OUT_DB)
stage_done spares
