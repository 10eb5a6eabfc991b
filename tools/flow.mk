# ----------------------------------------------------------------------------
# flow.mk  Tool command lines for synthesis and layout
# ----------------------------------------------------------------------------

# Synthesis into folder $(1), with its log there and a summary on the console.
synthesize = THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }; \
    grep -E "FLOW-040|^cells|^area|^cpu" $(1)/synth.log

# One layout stage: script $(1), log $(2).
layout = THREADS=$(LAYOUT_THREADS) laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null \
    || { tail -20 $(2); exit 1; }

# Options of the layout tool's own that the clock tree stage passes on. With
# -latency_as_skew the tree builder turns the set_clock_latency of the early
# group into skew and then removes the latency.
export CTS_TOOL_OPTIONS := -latency_as_skew

# With -skip_cell_moves the ECO's repairs leave every placed cell where it
# stands, so that only new and resized cells need legal places and wires.
export ECO_REPAIR_OPTIONS := -skip_cell_moves

# The patch of an ECO is small, so its timing repair may spend area freely:
# laypnr otherwise stops where 1% of the period costs more than 1.7% of area.
# At the normal effort it only sized cells on the patch's long wires and left
# them 0.14 ns short; -effort high buffers them (146 buffers, new paths above
# the release's worst).
export ECO_OPT_CONFIG := -area_per_period 20 -effort high
