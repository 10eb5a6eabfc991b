# ----------------------------------------------------------------------------
# settings_lp.tcl  Settings of release 1.2 that differ from release 1.0's
# ----------------------------------------------------------------------------

# Release 1.0's core, 2,623.68 by 1,738.80 um in a die of 2,664.00 by
# 1,776.60 um, so that release 1.2 takes release 1.1's place on the die with
# the same pins. Derived again at 62% from revision 0x02's cell area, the
# outline would exceed the specification's die-area bound.
set core_outline       {2623.68 1738.80}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaf clusters of up to 20 sinks instead of 8. In the first layout the tree
# builder still made 1,979 leaves against release 1.0's 2,005.
set cts_cluster_size   20

# The SRAM clock pins' lead. With the link mend and the early group 0.40 ns
# ahead, the tree gave a clk_mod skew of 0.617 ns at the slow corner, and
# its three earliest sinks were SRAM clock pins, up to 0.09 ns ahead of the
# interface registers. A smaller lead for the interface registers (0.35 ns
# gave 0.498 ns) adds hold buffers on the modulator inputs, which toggle
# every cycle and took release 1.2 over its power target. The SRAM clock pins
# therefore lead by 0.30 ns, which their read slack of about 0.9 ns affords,
# and the interface registers keep 0.40 ns.
set sram_offset        0.30

# ----------------------------------------------------------------------------
# Port buffers and clock roots
# ----------------------------------------------------------------------------

# Port buffers held beside their pins, and buffers on the root multiplexers'
# select and scan clock inputs, so that the timing views and sign-off see the
# same edges at the ports and at the roots (place_detail.tcl).
set port_buffers_at_pins 1
set root_input_buffer  sg13g2_buf_4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The SRAM inputs' gate areas count on Metal1 and Metal2 too, as the
# sign-off counts them (common.tcl).
set macro_gate_layers  {Metal1 Metal2}
