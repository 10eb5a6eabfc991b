# ----------------------------------------------------------------------------
# extract.tcl  Parasitic extraction of a routed DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# The cut resistances are the technology LEF's. The platform's estimate
# values are not sourced here, since they would replace them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# ----------------------------------------------------------------------------
# RC corners
# ----------------------------------------------------------------------------

# Each corner gets a copy with the capacitance unit scaled, as the sign-off's
# RC corners have it.
set handle [open $::env(OUT_SPEF)]
set text [read $handle]
close $handle
dict for {corner scale} $rc_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "$::env(OUT_SPEF) has no capacitance unit of 1 PF"
    }
    set handle [open [file rootname $::env(OUT_SPEF)]_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
