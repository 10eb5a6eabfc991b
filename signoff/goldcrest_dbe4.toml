# ----------------------------------------------------------------------------
# goldcrest_dbe4.toml  Sign-off of release 2.0, the four-channel derivative
# ----------------------------------------------------------------------------

include = "signoff/goldcrest_dbe4.limits.toml"
design   = "dbe4/design.json"
patience = 3

# A snapshot of a build can be judged with -D build=FOLDER
[vars]
build = "build/goldcrest_dbe4"

[files]
synth = "$build/synth/goldcrest_dbe4.v"
def   = "$build/final/goldcrest_dbe4.def"
gds   = "$build/final/goldcrest_dbe4.gds"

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

# The block's share of the 3% static drop, since the receiver die's grid adds
# its own drop up to the block's supply pins
[[goal]]
figure = "ir_drop_pct"
max    = 0.5

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray", "u_fifo.write_gray", "u_link_bb.flush_ack", "u_link_bb.request", "u_link_bb.response_ack", "u_link_mod.flush_request", "u_link_mod.request_ack", "u_link_mod.response_request", "u_link_mod.flush_done"]
reason = "FIFO pointers cross in Gray code, the request, response and flush handshakes cross as four-phase levels, and the flush-done flag as a level that changes only after the flush handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_bb_n", "rst_mod_n"]
reason = "both resets are asynchronous pins, released through a two-stage reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "qualified"
from   = ["u_link_bb.request_write", "u_link_bb.request_tag", "u_link_bb.request_data", "u_link_bb.request_address"]
to     = ["u_link_mod.access_write", "u_link_mod.access_tag", "u_link_mod.access_data", "u_link_mod.access_address"]
reason = "the request payload is held stable while its request is raised and is copied only after the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_link_mod.response_payload"]
to     = ["u_link_bb.slot_data"]
reason = "the response payload is held stable while its request is raised and is copied only after the synchronized response request arrives"

# ----------------------------------------------------------------------------
# Pin timing of the modulator interface
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["g_channel*.u_channel.u_capture.capture_word*", "g_channel*.u_channel.u_prbs.dither*", "g_channel*.u_channel.u_level.level*"]
reason = "the modulator interface registers form the early group of the clk_mod tree, about 0.4 ns ahead of the main group at the slow corner, because input hold against the clock at the pin and the 2.4 ns output budget both gain from an earlier clock"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# No target: the derivative's power is recorded beside release 1.2's.
