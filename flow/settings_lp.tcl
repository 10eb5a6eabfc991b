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

# The early group's lead. With the link mend the tree gave a main group
# reaching 0.10 ns past its mean, an early group reaching 0.09 ns before its
# mean, and a lead 0.03 ns above the target, so 0.40 gave a skew of 0.617 ns
# at the slow corner. A target of 0.35 ns gave 0.498 ns, with the early group
# 0.369 ns ahead (run 025).
set early_offset       0.35
