# ----------------------------------------------------------------------------
# check_views_liberty.tcl  Liberty view port slacks against sign-off
# ----------------------------------------------------------------------------

set corner    $::env(CORNER)
set tolerance $::env(TOLERANCE)
set report    $::env(REPORT)

# ----------------------------------------------------------------------------
# Libraries and abstract
# ----------------------------------------------------------------------------

foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(LIBERTY)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "goldcrest_dbe"}]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) has no macro $design"
}

# ----------------------------------------------------------------------------
# Top around the block
# ----------------------------------------------------------------------------

# One top port for each signal pin of the abstract, by bus.
set buses [dict create]
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        if {[dict exists $buses $bus]} {
            lassign [dict get $buses $bus] direction high low
            set high [expr {max($high, $bit)}]
            set low  [expr {min($low, $bit)}]
        } else {
            set high $bit
            set low  $bit
        }
        dict set buses $bus [list $direction $high $low]
    } else {
        dict set buses $name [list $direction {} {}]
    }
}

set declarations {}
set connections {}
dict for {name fields} $buses {
    lassign $fields direction high low
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "    $direction $range$name"
    lappend connections "        .$name\($name\)"
}
set top_file [file join [file dirname $report] views_top.v]
set stream [open $top_file w]
puts $stream "module views_top (\n[join $declarations ",\n"]\n);\n    $design u_block (\n[join $connections ",\n"]\n    );\nendmodule"
close $stream

read_verilog $top_file
link_design views_top

# Every pin of the abstract must be a pin of the timing view.
set linked [llength [get_pins u_block/*]]
if {$linked != $signal_pins} {
    error "the abstract has $signal_pins signal pins and the timing view links $linked"
}

# ----------------------------------------------------------------------------
# Sign-off budgets
# ----------------------------------------------------------------------------

# Sign-off times the link against a register inside the block. The view has
# no such pin, so each delay of that kind is moved onto the clock at the
# port by the reference pin's arrival that sign-off reports, later for an
# input and earlier for an output. The timer derates that arrival like any
# clock path, late for a -max delay and early for a -min one.
set references [dict create]
set stream [open $::env(SIGNOFF_PATHS)]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
        dict set references [lindex $fields 1] [lindex $fields 3]
    }
}
close $stream

set stream [open $::env(CONSTRAINTS)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

set commands {}
set derates [dict create]
foreach command [split $text \n] {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} continue
    lappend commands $command
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)( -cell_delay| -net_delay)?$} $command -> kind value]} {
        if {[dict exists $derates $kind] && [dict get $derates $kind] != $value} {
            error "cells and nets have different $kind derates"
        }
        dict set derates $kind $value
    } elseif {[string match set_timing_derate* $command]} {
        error "unread derate: $command"
    }
}
foreach kind {early late} {
    if {![dict exists $derates $kind]} {
        dict set derates $kind 1.0
    }
}

set applied 0
set margins 0
set inner {}
set budget_ports {}
foreach command $commands {
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
            $command -> name delay head tail]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock] || ![dict exists $references $clock]} {
            error "no reference arrival for: $command"
        }
        set derate [dict get $derates [expr {[string match "*-min *" $head] ? "early" : "late"}]]
        set shift [expr {$derate * [dict get $references $clock]}]
        if {$name eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        set command "$name [expr {$delay + $shift}] $head$tail"
    }
    # The flow's own hold margins on clock pins inside the block stay out.
    if {[regexp {^set_clock_uncertainty -hold [0-9.]+ \[get_pins } $command]} {
        incr margins
        continue
    }
    if {[string match "*get_pins*" $command] || [string match "*get_cells*" $command]} {
        lappend inner $command
        continue
    }

    # The view SDC names the driving cells' library of its own session.
    regsub {^(set_driving_cell) -library \S+} $command {\1} command
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $command -> kind port]} {
        dict set budget_ports $port $kind
    }
    eval $command
    incr applied
}
if {[llength $inner]} {
    error "[llength $inner] constraints name objects inside the block, first: [lindex $inner 0]"
}
puts "applied $applied constraints, left out $margins hold margins, [dict size $budget_ports] ports with budgets"

# ----------------------------------------------------------------------------
# Sign-off port slacks
# ----------------------------------------------------------------------------

# Input ports carry the worst slack of the paths that start there, output
# ports that of their own check.
set signoff [dict create]
set stream [open $::env(SIGNOFF_PATHS)]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - limit type - slack endpoint startpoint
    if {$type in {setup hold} && [dict exists $budget_ports $startpoint]} {
        set port $startpoint
    } elseif {$type in {"output setup" "output hold"} && [dict exists $budget_ports $endpoint]} {
        set port $endpoint
    } else {
        continue
    }
    set key [list $port $limit]
    if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
        dict set signoff $key $slack
    }
}
close $stream
if {[dict size $signoff] == 0} {
    error "$::env(SIGNOFF_PATHS) holds no port slack"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set worst [dict create]
set failures 0
set compared 0
set missing {}
set stream [open $report w]
puts $stream [format "%-22s %-4s %10s %10s %10s" port path view signoff difference]
foreach port [lsort -dictionary [dict keys $budget_ports]] {
    foreach limit {max min} {
        if {![dict exists $signoff [list $port $limit]]} {
            lappend missing "$port $limit"
            continue
        }
        set expected [dict get $signoff [list $port $limit]]
        set measured [get_property [get_ports $port] slack_$limit]
        if {![string is double -strict $measured] || abs($measured) > 1e20} {
            puts $stream [format "%-22s %-4s %10s %10.3f %10s FAIL" $port $limit unconstrained $expected -]
            incr failures
            continue
        }
        # Sign-off gives an input the slack of the endpoints at which it starts
        # the worst path, which can stand above its own worst, so an input
        # fails only where the view is the more optimistic.
        set difference [expr {$measured - $expected}]
        if {[dict get $budget_ports $port] eq "input"} {
            set status [expr {$difference <= $tolerance ? "" : " FAIL"}]
        } else {
            set status [expr {abs($difference) <= $tolerance ? "" : " FAIL"}]
        }
        if {$status ne ""} {
            incr failures
        }
        incr compared
        puts $stream [format "%-22s %-4s %10.3f %10.3f %+10.3f%s" $port $limit $measured $expected $difference $status]
        set group "[regsub {\[\d+\]$} $port {}] $limit"
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $difference $port]
        }
    }
}
close $stream

puts [format "%-20s %-4s %10s  %s" port path difference "at"]
dict for {group fields} $worst {
    puts [format "%-20s %-4s %+10.3f  %s" {*}$group {*}$fields]
}
puts "[llength $missing] port paths have no sign-off figure: [lrange $missing 0 9]"
set verdict [expr {$failures == 0 && $compared > 0 ? "PASSED" : "FAILED"}]
puts "liberty $corner: $compared port paths compared, $failures beyond $tolerance ns, $verdict"
if {$verdict ne "PASSED"} {
    exit 1
}
