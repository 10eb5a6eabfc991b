# ----------------------------------------------------------------------------
# goldcrest_dbe.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/goldcrest_dbe.limits.toml"
design   = "design.json"
patience = 3

# A snapshot of a build can be judged with -D build=FOLDER
[vars]
build = "build/goldcrest_dbe"

[files]
synth = "$build/synth/goldcrest_dbe.v"
def   = "$build/final/goldcrest_dbe.def"
gds   = "$build/final/goldcrest_dbe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the chain crosses from the clk_bb tree to the clk_mod tree"

# ----------------------------------------------------------------------------
# Power and decks
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

[decks]
extra_rules = false
