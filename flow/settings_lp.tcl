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
