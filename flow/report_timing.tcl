# ----------------------------------------------------------------------------
# report_timing.tcl  Extracted timing of one mode at every corner
# ----------------------------------------------------------------------------

# Each mode is timed in a session of its own, as the sign-off does, because
# port delays against the mean clock arrival are right only for the mode that
# a session reads first.
set stage_corners {slow typical fast}
source $::env(FLOW_DIR)/common.tcl
set mode $::env(MODE)
load_stage $::env(IN_DB) $mode
reload_constraints
read_corner_parasitics $::env(SPEF)
write_timing_reports $::env(NAME)_$mode
stage_done report_timing
