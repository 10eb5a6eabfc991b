# ----------------------------------------------------------------------------
# goldcrest_dbe_eco1.toml  Sign-off of release 1.1, the level-overload ECO
# ----------------------------------------------------------------------------

include = "signoff/goldcrest_dbe_eco1.limits.toml"
design   = "eco/level_overload/design.json"
patience = 3

# A snapshot of a build can be judged with -D build=FOLDER
[vars]
build = "build/goldcrest_dbe_eco1"

[files]
synth = "$build/synth/goldcrest_dbe.v"
def   = "$build/final/goldcrest_dbe.def"
gds   = "$build/final/goldcrest_dbe.gds"

# ----------------------------------------------------------------------------
# Release 1.0's layout, which the ECO starts from
# ----------------------------------------------------------------------------

# The start is the DEF of release 1.0's final database, since the sign-off's
# tools read no database of the layout tool. The cells that the change needs
# to move are listed by class.
[frozen]
start  = "build/goldcrest_dbe/final/goldcrest_dbe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # New registers, which are new sinks of the clk_mod tree
    "u_registers.level_limit*",
    "u_registers.overload*",
    "g_channel*.u_channel.u_level.level_copy*",
    # Gates of the old cones of the nine changed read registers, which nothing
    # reads once the copied cones drive those registers
    "_149165_", "_149166_", "_149174_", "_149177_", "_149178_", "_149179_", "_149180_",
    "_149181_", "_149182_", "_149183_", "_149184_", "_149185_", "_156771_", "_157610_",
    "_157611_", "_157612_", "_157613_", "_157614_", "_157615_", "_157616_", "_157617_",
    "_157618_", "_157680_", "_161502_", "_161503_", "_162247_", "rebuffer2290",
    # Leaf buffers of the new registers, since the leaves of the tree are full
    "eco1_clock_*",
    # Start cells that the repair grew and that moved as they grew. The
    # frozen placement counts a move, not a new size in place: the repair
    # sized up 16 start cells (cells_resized), seven link registers that
    # drive the patch and nine buffers of modulator outputs whose setup
    # slack at a corner the new wires beside them took below release 1.0's.
    "u_link_mod.access_address[12]$_DFFE_PP_", "u_link_mod.access_address[13]$_DFFE_PP_",
    "u_link_mod.access_address[14]$_DFFE_PP_", "u_link_mod.access_write$_DFFE_PP_",
    "u_link_mod.receive_state[0]$_DFFE_PP0P_", "u_link_mod.receive_state[1]$_DFFE_PP0P_",
    "rebuffer711", "rebuffer713",
]
reason = "the ECO adds the level-overload logic to release 1.0's routed layout and keeps every other cell in its place, size and clock"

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
from   = ["u_fifo.read_gray", "u_fifo.write_gray", "u_link_bb.flush_ack", "u_link_bb.request", "u_link_bb.response_ack", "u_link_mod.flush_request", "u_link_mod.request_ack", "u_link_mod.response_request"]
reason = "FIFO pointers cross in Gray code, and the request, response and flush handshakes cross as four-phase levels, each through a two-stage synchronizer"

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
# Targets of the ECO
# ----------------------------------------------------------------------------

# Release 1.0's worst setup slack, +0.305 ns at the slow corner, may fall by
# no more than the 8 ps by which the flow's timing and the sign-off's agree.
[[goal]]
figure = "setup_slack_ns"
min    = 0.297

# Hold keeps the release's ECO margin of 0.01 ns
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# The ECO's size against release 1.0's 105,000 logic cells and 122,000 nets.
# It adds the 53 registers and 230 gates of the patch, their leaf buffers and
# the buffers of its repair, under 0.5% of the cells; it removes only the 27
# gates of the old cones; it resizes only drivers of the patch and buffers of
# the modulator outputs, and moves only those of them that grew out of their
# sites (the except list above); and it reroutes under 1% of the nets. The
# working build of run 015 gave 437, 27, 16, 8 and 990.
[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "cells_removed"
max    = 27

[[goal]]
figure = "cells_resized"
max    = 16

[[goal]]
figure = "cells_moved"
max    = 8

[[goal]]
figure = "nets_rerouted"
max    = 1200

