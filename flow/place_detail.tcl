# ----------------------------------------------------------------------------
# place_detail.tcl  Design repair, detailed placement and placed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Fanout, slew and load limits. This gives the scan enable and the resets
# their buffer trees.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

# The sign-off mode holds scan_en low again for the report.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.rpt

# Worst and total negative setup slack of each path group (clocks, resets and
# bounded crossings), from their endpoints.
set summary [open $report_dir/slack.rpt w]
puts $summary [format "%-12s %10s %12s %10s" group wns_ns tns_ns failing]
foreach group [lsort [sta::path_group_names]] {
    if {$group eq "unconstrained"} continue
    set listing $report_dir/endpoints_[string map {" " _} $group].rpt
    report_checks -path_delay max -path_group [list $group] -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 4 > $listing
    set worst 0.0
    set total 0.0
    set failing 0
    set found 0
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
        if {![regexp {(-?\d+\.\d+) \((VIOLATED|MET)\)} $line -> slack]} continue
        set worst [expr {$found ? min($worst, $slack) : $slack}]
        set found 1
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    close $handle
    if {!$found} continue
    puts $summary [format "%-12s %10.3f %12.3f %10d" $group $worst $total $failing]
}
close $summary

set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "placed cells %d, cell area %.0f um2" $cells $area]

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
stage_done place_detail
