=================================================
Run 023: release 2.0 built and signed off
=================================================

Release 2.0, ``goldcrest_dbe4``, was built again from synthesis with the RTL
patch of commit ``d6742ab`` (``dbe4/link_ready.patch``, run 022) and signed
off with ``--record`` in the project's build folder (``signoff run
signoff/goldcrest_dbe4.toml --record``, the flow and the sign-off's inputs of
commit ``d6742ab``, record written in commit ``eff0355``). Every own check
ran on the same database (``make CHANNELS=4`` with the targets of ``make
signoff``'s release step and the fault cases). The verdict, as the run printed
it:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Layout
======

The patch adds 30 cells to synthesis and changes the outline by one site
(core 2,356.80 by 1,561.14 um, die 2,397.12 by 1,598.94 um, 3.833 mm2). The
flow's figures by stage are given in the table below (setup and hold on
``clk_mod`` at the slow and fast corners, hold cells as the flow counts them).

==================  ======  ===============  ===============  ===============  ==========
Stage               Cells   Cell area (um2)  Setup slow       Hold slow /      Hold cells
                                                                fast
==================  ======  ===============  ===============  ===============  ==========
Placement           87,109  1,519,930        +0.474           ideal clocks     1
Clock trees         92,603  1,593,787        +0.314           +0.181 / +0.063  1,212
Global routing      92,754  1,590,752        +0.287           +0.150 / +0.060  1,212
Final, after ECO    92,763  1,590,822                                          1,219
==================  ======  ===============  ===============  ===============  ==========

The placed utilization is 64.9% of the core with the macros, against the
derivation's 62%, as for release 1.0 (the tree, repair and hold cells add
about 7% of cell area). The ECO on the extracted wires changed 18 cells and
rerouted 35 nets, and run on its own result it changes nothing. Detailed
routing ended with no violation. Global routing left 46 tracks of overflow on
27 gcell edges, every one in the gcell column between the core's east edge
and the die's, in front of the two FIFO halves, which stand flush with the
core's east edge. The link pins in front of them reach the open core around
the macros along that 20 um margin. Each edge had free tracks left, and the
router closed them; pins kept clear of the FIFO halves' span would remove the
overflow in a later layout.

Figures
=======

The sign-off's and the own checks' figures are given in the table below,
setup and hold in ns.

=====================================  ===============================
Figure                                 Run 023
=====================================  ===============================
Setup func, slow / typical / fast      +0.227 / +1.688 / +2.515
Hold func, slow / typical / fast       +0.060 / +0.058 / +0.028
Setup shift, slow / typical / fast     +8.278 / +8.862 / +9.196
Hold shift, slow / typical / fast      +0.239 / +0.107 / +0.028
clk_mod insertion, slow/typ/fast       2.453 / 1.613 / 1.133 ns
clk_mod skew, slow/typ/fast            0.541 / 0.378 / 0.287 ns
clk_bb insertion, slow/typ/fast        1.181 / 0.763 / 0.529 ns
clk_bb skew, slow/typ/fast             0.146 / 0.125 / 0.110 ns
Early group ahead of main, slow        0.423 ns
Trial tree, clk_mod skew, slow         0.586 ns (limit 0.6), PASS
Hold buffers                           1.07% of standard-cell area
Scan chains                            16 of 793 to 794 flops, 0.1%
Spare cells                            96 groups, 1,152 cells, 14,806 um2
SRAM read slack, worst                 +0.765 ns
Die-level interface, worst             +0.068 ns (code hold, slow)
IR drop, VDD / VSS                     0.112% / 0.106%
Power on the workload                  157.63 mW
Throughput per channel                 75.007 MS/s
=====================================  ===============================

The worst setup in the functional mode is the output path of ``mod_dither``
at the slow corner (+0.227 ns), and the worst hold is +0.028 ns at the fast
corner in both modes. The hold cells break down by class as given in the
table below (``make CHANNELS=4 check-hold``). A cell that serves endpoints of
several classes is counted in the first of them.

==============================  =====  ==========  =======
Class                           Cells  Area (um2)  Share
==============================  =====  ==========  =======
Modulator inputs                480    7,466       0.47%
Early group to main group       151    1,762       0.11%
SRAM inputs                     457    5,989       0.38%
Shift, scan chains              77     869         0.05%
Clock-domain crossings          36     343         0.02%
Other                           66     631         0.04%
Total                           1,267  17,061      1.07%
==============================  =====  ==========  =======

The spare flops are timed. Each takes its clock from a leaf net of the
``clk_mod`` tree (71 leaves for the 96 flops in the final netlist), and the
constrained, structure, equivalence and LVS checks passed with no entry for
the spares. The spare cells draw 0.62 mW, all of it in the 96
flops' clock pins (6.5 uW each).

Power
=====

The workload power is given by kind in the table below beside release 1.2's
(run 021), from ``scripts/power_breakdown.py`` on each run's per-instance
table (mW, typical corner).

=================  ======================  ======================
Kind               Release 1.2 (run 021)   Release 2.0 (run 023)
=================  ======================  ======================
Flip-flops         109.91                  89.10
Clock buffers      32.25                   25.59
Other logic        34.52                   27.59
SRAM macros        15.24                   10.81
Repair buffers     4.46                    3.65
Hold buffers       0.92                    0.71
Clock gates        0.22                    0.18
Total              197.53                  157.63
=================  ======================  ======================

The derivative draws 39.9 mW (20.2%) less, close to one channel's share. The
power by unit is given in the table below (mW). Channel units are summed over
the channels and every combinational cell is counted with the unit whose
registers it feeds; the clock trees hold their buffers and gates.

=======================  ===========  ===========  ===========  ===========
Unit                     Release 1.2  Per channel  Release 2.0  Per channel
=======================  ===========  ===========  ===========  ===========
capture                  3.91         0.78         3.24         0.81
prbs                     9.12         1.82         7.16         1.79
recombine                15.66        3.13         12.71        3.18
correlator weights       0.12         0.02         0.15         0.04
correlator accumulators  15.11        3.02         12.16        3.04
cic                      48.49        9.70         38.66        9.67
level                    0.90         0.18         0.66         0.16
halfband tap lines       16.10        3.22         12.88        3.22
halfband pipeline        24.87        4.97         19.62        4.90
delay line               11.08        2.22         8.93         2.23
capture memory           0.82         0.16         0.60         0.15
channel registers        1.18         0.24         1.02         0.25
packer                   0.71                      0.59
fifo                     12.38                     8.69
link mod                 0.94                      0.90
link bb                  1.49                      1.42
registers                2.06                      1.75
reset synchronizers      0.07                      0.07
top-level registers      0.04                      0.04
spare cells              none                      0.62
clock tree clk_mod       30.28                     23.79
clock tree clk_bb        2.14                      1.94
=======================  ===========  ===========  ===========  ===========

Per channel the units draw what they draw in release 1.2 within 0.07 mW. The
FIFO (its two SRAMs included) draws 30% less, because it carries four
channels' samples instead of five, and the other block-level units 4 to 17%
less. The tables come from ``scripts/power_breakdown.py`` with ``--channels 4``
on run 023's per-instance table and with its default on run 021's.

Not checked
===========

The link latencies of the interface document were not measured again at four
channels; the testbench holds the derivative to the same bounds after a
write and a read. The trial clock check passed in this run and is recorded,
not a bar.
