=========================================
Run 008: final layout of this release
=========================================

Run 008 was built from commit ``b63e0d3`` (RTL of commit ``1b57e7b``) by
``make gds picture``, in about 13 minutes on eight layout threads. It carries
the fixes that the full sign-off of run 006 called for. The tie cells and the
scan-enable buffers no longer share their nets' names, which had stopped the
sign-off's netlist reader and left 3,108 nets without parasitics. A second
antenna repair on the detailed routes removed a Metal2 wire at a ratio of 321
into an SRAM address pin. The scan-enable buffers are held against resizing,
after later repair had sized them down to buf_1 with 2.96 ns of slew. The
registers driven by the early group get 0.05 ns more hold uncertainty in repair,
because the sign-off's RC corners read those paths up to 0.07 ns worse than the
flow.

The sign-off's slack check on run 006 and on run 008 is compared in the table
below.

=================================  ==============  ==============
Sign-off item                      Run 006         Run 008
=================================  ==============  ==============
hold/func/slow                     -0.040 ns       met
hold/func/fast                     -0.006 ns       met
hold/shift/fast                    -0.006 ns       met
slew (scan-enable tree), slow      not extracted   met
parasitics                         3,108 nets      complete
antenna                            1 net           0
=================================  ==============  ==============

The project's own checks on run 008 gave the figures below.

=================================  ======================================
Check                              Result
=================================  ======================================
Hold cells (check-hold)            2,888 cells, 34,749 um2, 1.78%
Typical-corner hold, both modes    +0.176 ns
clk_mod insertion, slow            2.324 ns, skew 0.524 ns
Early group ahead of main, slow    0.426 ns
clk_bb insertion, slow             1.052 ns, skew 0.117 ns
Placed utilization                 62.9%, die 2,664.00 x 1,776.60 um
Scan chains                        16 of 972 to 973 flops
Equivalence                        RTL to synthesis, synthesis to layout
=================================  ======================================

The slow-corner read-path slack of each SRAM (finding R11) is listed in the
table below. The channel-4 macros, farthest from the clock root, have the
least.

============  ==================  ==================
Channel       Capture (ns)        Delay line (ns)
============  ==================  ==================
0             +0.972              +1.049
1             +1.031              +1.016
2             +0.920              +1.059
3             +0.996              +0.996
4             +0.735              +0.626
FIFO          +3.204 (low half)   +3.458 (high half)
============  ==================  ==================

Global routing ends with 2 gcell edges one track over the adjusted capacity, at
the corners of channel 2's capture SRAM, each with free tracks. The detailed
router reports 0 violations.
