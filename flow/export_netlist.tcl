# ----------------------------------------------------------------------------
# export_netlist.tcl  Verilog netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)

# Fill and decoupling cells have no logic, so they stay out of the netlist
# that equivalence and simulation read.
set filler_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            lappend filler_masters $name
        }
    }
}

write_verilog -remove_cells $filler_masters $::env(OUT_NETLIST)
