# ----------------------------------------------------------------------------
# settings_dbe4.tcl  Settings of release 2.0 that differ from release 1.0's
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The largest core that the specification's die-area bound allows at 1.5:1,
# 2,359.20 by 1,564.92 um in a die of 2,399.52 by 1,602.72 um. A core derived
# from the synthesized area beyond it is cut back to it, and the utilization
# rises instead.
set core_outline_max   {2359.20 1564.92}

# Spare cells for metal-only changes, about 1% of the standard cells, count
# in the utilization from the start.
set spare_share        0.01

# The four-channel arrangement of the macros (doc/plan.rst, release 2.0's
# floorplan): capture memories in rows on the north and south edges, two
# channels a row, the FIFO halves face to face on the east edge about the
# clk_bb entry, and the delay lines in a column of face-to-face pairs west of
# them.
set macro_arrangement  four_channel
set delay_column_space 250.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group of this mix every spare_pitch or less in both directions, moved
# off the macros and their halos by spare_clearance, with its own tie cells
set spare_cells        {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
                        sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1}
set spare_pitch        200.0
set spare_clearance    10.0
set tie_low_cell       sg13g2_tielo

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Release 1.2's leaf clusters of up to 20 sinks.
set cts_cluster_size   20

# ----------------------------------------------------------------------------
# Port buffers and clock roots
# ----------------------------------------------------------------------------

# Port buffers held beside their pins, and buffers on the root multiplexers'
# select and scan clock inputs, so that the timing views and sign-off see the
# same edges at the ports and at the roots (place_detail.tcl).
set port_buffers_at_pins 1
set root_input_buffer  sg13g2_buf_4
