# ----------------------------------------------------------------------------
# check_views_lef.tcl  Outline, pins and obstructions of the abstract
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "goldcrest_dbe"}]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) has no macro $design"
}
set scale [expr {1.0 / [[ord::get_db] getDbuPerMicron]}]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value * $::scale}]
    }
}

set stream [open $::env(OUT) w]
puts $stream "size [format %.3f [expr {[$master getWidth] * $scale}]] [format %.3f [expr {[$master getHeight] * $scale}]]"

foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $stream "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}

foreach box [$master getObstructions] {
    puts $stream "obstruction [[$box getTechLayer] getName] [microns $box]"
}
close $stream
