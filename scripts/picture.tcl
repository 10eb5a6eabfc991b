# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of the final DEF for the README
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps and their pins are taken out of the copy in memory,
# because at this size they would hide the macros and the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

save_image -width 800 $::env(OUT_PNG)
