# ----------------------------------------------------------------------------
# sram_slack.tcl  SRAM read-path setup slack at the slow corner
# ----------------------------------------------------------------------------

set check_modes {func}
set check_corners {slow}
source [file join [file dirname [info script]] load_layout.tcl]

set scene [lindex $check_scenes 0]
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [get_cells [$inst getName]]
        dict set macros [get_full_name $macro] $macro
    }
}
if {[info exists ::env(NUM_CHANNELS)]} {
    set expected [expr {2 * $::env(NUM_CHANNELS) + 2}]
    if {[dict size $macros] != $expected} {
        error "[dict size $macros] macros in $::env(DB), not $expected"
    }
}
if {![dict size $macros]} {
    error "no macros in $::env(DB)"
}

# ----------------------------------------------------------------------------
# Worst read path of each macro
# ----------------------------------------------------------------------------

set rows {}
set missing {}
foreach name [lsort [dict keys $macros]] {
    set macro [dict get $macros $name]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    with_output_to_variable text [list report_checks -path_delay max -scenes $scene -through $outputs \
                                      -format full -digits 3]
    if {![regexp {Endpoint: (\S+)} $text -> endpoint] || ![regexp {(-?\d+\.\d+)\s+slack} $text -> slack]} {
        lappend missing $name
        continue
    }
    regexp {(-?\d+\.\d+)\s+data arrival time} $text -> arrival
    set data_pin ""
    foreach output $outputs {
        if {[string first "[get_full_name $output] " $text] >= 0} {
            set data_pin [get_property $output lib_pin_name]
            break
        }
    }
    lappend rows [list $name [get_property $macro ref_name] $data_pin $arrival $slack $endpoint]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set file [file join [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "."}] sram_slack.rpt]
set handle [open $file w]
set header [format "%-44s %-32s %-12s %8s %8s  %s" macro master "data pin" arrival slack endpoint]
puts $handle "SRAM read paths, setup, scene $scene (ns)\n"
puts $handle $header
puts $header
foreach row $rows {
    set line [format "%-44s %-32s %-12s %8.3f %8.3f  %s" {*}$row]
    puts $handle $line
    puts $line
}
close $handle

if {[llength $missing]} {
    puts "sram-slack: FAILED, no read path from [join $missing {, }]"
    exit 1
}
set worst [lindex [lsort -real -index 4 $rows] 0]
puts [format "sram-slack: %d macros, worst %.3f ns at %s, table in %s" [llength $rows] [lindex $worst 4] \
          [lindex $worst 0] $file]
