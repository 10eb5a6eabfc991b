# ----------------------------------------------------------------------------
# check_hold.tcl  Hold-buffer area and typical-corner hold slack
# ----------------------------------------------------------------------------

set check_modes [list $::env(MODE)]
set check_corners {typical}
source [file join [file dirname [info script]] load_layout.tcl]

set area_limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 2.0}]
set misses 0

# ----------------------------------------------------------------------------
# Hold-buffer area
# ----------------------------------------------------------------------------

# Hold repair names its buffers and delay cells hold<N>. Delay cells under any
# other name (port buffers that repair resized) serve hold alone too, so they
# are counted with them. Fill and decap cells are left out of the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set hold_kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]

    set name [$inst getName]
    set delay_cell [string match sg13g2_dlygate* $master_name]
    if {[regexp {^hold\d+$} $name]} {
        set kind [expr {$delay_cell ? "hold<N> delay cells" : "hold<N> buffers"}]
    } elseif {$delay_cell} {
        regsub {\d+$} $name {<N>} prefix
        set kind "$prefix delay cells"
    } else {
        continue
    }
    dict incr hold_kinds "$kind count"
    dict set hold_kinds "$kind area" [expr {([dict exists $hold_kinds "$kind area"] \
        ? [dict get $hold_kinds "$kind area"] : 0.0) + $area}]
}
if {$cell_count == 0} {
    error "no standard cells in $::env(DEF)"
}

set hold_count 0
set hold_area 0.0
puts [format "%-28s %8s %12s" "hold cells" count "area (um2)"]
foreach key [lsort [dict keys $hold_kinds "* count"]] {
    set kind [string range $key 0 end-6]
    set count [dict get $hold_kinds "$kind count"]
    set area [dict get $hold_kinds "$kind area"]
    puts [format "%-28s %8d %12.0f" $kind $count $area]
    incr hold_count $count
    set hold_area [expr {$hold_area + $area}]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-28s %8d %12.0f" total $hold_count $hold_area]
puts [format "%-28s %8d %12.0f" "standard cells" $cell_count $cell_area]
if {$hold_count == 0} {
    error "no hold cells found, so the naming of hold repair has changed"
}
set verdict [expr {$share <= $area_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr misses
}
puts [format "hold-buffer area: %.2f %% of standard-cell area, limit %.2f %%  %s" $share $area_limit $verdict]

# ----------------------------------------------------------------------------
# Hold slack at the typical corner
# ----------------------------------------------------------------------------

# Every endpoint's worst hold slack in one listing, from which the worst and
# the failing ones are taken.
set scene [lindex $check_scenes 0]
set listing [file join [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "."}] hold_$scene.rpt]
report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 4 > $listing

set endpoints 0
set failing {}
set worst ""
set worst_endpoint ""
set handle [open $listing]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s.*\s(-?\d+\.\d+) \((VIOLATED|MET)\)} $line -> endpoint slack]} continue
    incr endpoints
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_endpoint $endpoint
    }
    if {$slack < 0} {
        lappend failing [list $slack $endpoint]
    }
}
close $handle
if {$endpoints == 0} {
    error "no hold checks in scene $scene, see $listing"
}

set verdict [expr {[llength $failing] == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr misses
}
puts [format "hold slack %s: worst %.4f ns at %s, %d of %d endpoint checks negative  %s" \
          $scene $worst $worst_endpoint [llength $failing] $endpoints $verdict]
foreach row [lrange [lsort -real -index 0 $failing] 0 9] {
    puts [format "    %9.4f  %s" {*}$row]
}

if {$misses} {
    puts "check-hold $::env(MODE): FAILED"
    exit 1
}
puts "check-hold $::env(MODE): PASSED"
