# ----------------------------------------------------------------------------
# check_views_sdc.tcl  Hand-off SDC against the hand-off netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "goldcrest_dbe"}]

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# Every query records the patterns that match nothing, so that a name
# missing from the netlist fails here and not only as a warning. Queries
# with -quiet are the timer's own probes.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query netlist_$query
    proc $query {args} [string map [list QUERY $query] {
        set objects [netlist_QUERY {*}$args]
        if {[llength $objects] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $objects
    }]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc $::env(SDC)
set stream [open $sdc]
set text [read $stream]
close $stream

# A hand-off SDC must stand alone, without the project's helpers.
set sourced [regexp -all -line -inline {^\s*source\s+\S+} $text]
set commands_before [info commands]
set status [catch {read_sdc $sdc} message]
set added [lmap command [info commands] {
    expr {$command in $commands_before ? [continue] : $command}
}]

set faults {}
if {$status} {
    lappend faults "read_sdc stopped: $message"
}
foreach line $sourced {
    lappend faults "sources a script: [string trim $line]"
}
if {[llength $added]} {
    lappend faults "defines commands: [lrange $added 0 4]"
}
foreach query [lrange $unmatched 0 9] {
    lappend faults "matches nothing: $query"
}
if {[llength $unmatched] > 10} {
    lappend faults "and [expr {[llength $unmatched] - 10}] more queries that match nothing"
}

set lines [llength [split [string trim $text] \n]]
if {[llength $faults]} {
    puts "sdc $sdc: $lines lines, FAILED"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "sdc $sdc: $lines lines, [llength [all_clocks]] clocks, every object in the netlist, PASSED"
