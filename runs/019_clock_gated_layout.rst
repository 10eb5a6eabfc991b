=================================================
Run 019: release 1.2, the clock-gated layout
=================================================

Release 1.2 is a new layout of revision 0x02, built by ``make LP=1 gds`` from
release 1.1's RTL with ``lp/rtl.patch`` and release 1.0's flow with
``flow/settings_lp.tcl``. It is the first layout of the change, and it met
the power target of 197.9 mW at its first sign-off, so no other attempt at
the power was made. The sign-off's RTL check later failed on this layout's
RTL (run 020), and run 021 is the same design built again after the fix. The layout was built from the inputs of commit ``d0163c2``, and
rebuilt after a comment of ``flow/settings_lp.tcl`` changed, with the same
final DEF (MD5 ``986b6d45a823...``).

Changes
=======

Each change names the line of the analysis (``runs/018_power_analysis.rst``)
that called for it and gives the power of its registers, with the logic that
feeds them, before and after, from the sign-off's per-instance power on the
workload.

==============================================  ========  ==========  ==========
Change                                          Analysis  Before, mW  After, mW
==============================================  ========  ==========  ==========
Gate per half-band tap line, hold mux removed   A1        29.35       16.19
Gate on the correlator weights                  A2        3.22        0.11
Gate on the registers that only a write sets    A3        1.11        0.06
Gate per packer sample time, hold mux removed   A4        1.99        0.71
Leaf clusters of up to 20 sinks                 A5        33.43       29.44
==============================================  ========  ==========  ==========

The clk_mod tree row is the whole tree's buffers: the cluster setting left
1,979 leaves against 2,005, and the tree's saving comes from the leaves behind
the gates, which switch only when their gate opens. The share of workload
cycles in which each new gate is open, from the activity of its enable pin,
is 0.500 for the tap lines, 0.125 for the packer's lanes and 0 for the
weights and the written registers. Nothing else was changed. The half-band
pipeline (A6) keeps the channel clock, for the reason given in run 018.

Power
=====

The sign-off's power on the workload at the typical corner is given by kind
in the table below (mW). Release 1.1 is run 018's figure on run 015's layout.

=================  ===========  ===========  ========
Kind               Release 1.1  Release 1.2  Change
=================  ===========  ===========  ========
Flip-flops         122.91       109.96       -12.95
Clock buffers      35.38        31.24        -4.14
Repair buffers     9.33         4.79         -4.53
Other logic        35.80        34.36        -1.43
SRAM macros        15.24        15.25        +0.01
Hold buffers       1.10         1.00         -0.10
Clock gates        0.10         0.22         +0.12
Total              219.87       196.83       -23.04
=================  ===========  ===========  ========

The repair buffers fell by 4.5 mW because the 3,220 hold multiplexers of the
tap lines went, and with them the buffer trees that drove ``decim_phase`` to
their selects. The units that changed are given in the table below (mW,
summed over the five channels).

=======================  ===========  ===========
Unit                     Release 1.1  Release 1.2
=======================  ===========  ===========
Half-band tap lines      29.35        16.19
Correlator weights       3.22         0.11
Packer                   1.99         0.71
Registers                3.11         2.03
clk_mod tree             33.43        29.44
Every other unit         148.77       148.35
Total                    219.87       196.83
=======================  ===========  ===========

Layout
======

The layout's figures against release 1.1's are given in the table below.
Setup and hold are the sign-off's worst at each mode and corner, in ns
(release 1.1's from its sign-off in run 020, equal to run 015's), and the
clock figures come from ``make check-clocks`` (release 1.1's in run 020).

=====================================  ==========================  ==========================
Figure                                 Release 1.1 (run 015)       Release 1.2
=====================================  ==========================  ==========================
Outline, core                          2,664.00 x 1,776.60 um,     the same
                                       2,623.68 x 1,738.80 um
Synthesized cells                      108,562                     100,304
Placed cells, cell area (flow)         121,642, 2,014,898 um2      113,477, 1,946,254 um2
Placed utilization                     62.9% (release 1.0)         61.5%
Clock gates                            15                          35
Setup func, slow / typical / fast      +0.305 / +1.766 / +2.562    +0.062 / +1.784 / +2.568
Hold func, slow / typical / fast       +0.023 / +0.087 / +0.022    +0.037 / +0.055 / +0.032
Setup shift, slow / typical / fast     +8.219 / +8.849 / +9.204    +7.924 / +8.681 / +9.097
Hold shift, slow / typical / fast      +0.206 / +0.080 / +0.020    +0.246 / +0.119 / +0.032
clk_mod insertion, slow/typ/fast       2.541 / 1.699 / 1.211 ns    2.377 / 1.576 / 1.127 ns
clk_mod skew, slow/typ/fast            0.592 / 0.459 / 0.370 ns    0.516 / 0.359 / 0.288 ns
clk_bb insertion, slow/typ/fast        1.112 / 0.722 / 0.503 ns    1.131 / 0.744 / 0.532 ns
clk_bb skew, slow/typ/fast             0.140 / 0.105 / 0.082 ns    0.138 / 0.108 / 0.093 ns
Hold buffers                           1.23%                       1.23%
Scan chains                            972 to 1,025 flops          975 to 976 flops, 0.1%
=====================================  ==========================  ==========================

The worst setup path is a half-band partial sum at the slow corner, as in
release 1.0's first layouts; the ECO stage keeps setup to a margin of 0 ns,
and release 1.1's +0.305 ns was not a target. The worst setup at a new gate's
enable is +1.23 ns at the slow corner. The trial tree of the clock tree stage
gave a ``clk_mod`` skew of 0.566 ns and an insertion of 2.516 ns at the slow
corner with wires estimated from the placement (``make LP=1
check-clocks-trial``). In this run the check was written while the build's
routing was already under way, so it did not gate the routing; ``make
signoff`` runs it before the sign-off.

Own checks
==========

Every own check of release 1.0 passed on release 1.2's database: the
floorplan and scan check (61.5% utilization, 16 chains of 975 to 976 flops),
the hold share with its classes (1.23%), the clock check at three corners,
the SRAM read slack (worst +0.729 ns), the scan shift through every chain, the
four-state simulation, the die-level interface at three corners with its
fault case, and the equivalence of the final netlist to release 1.2's RTL.
The changed modules were proved equal to release 1.1's from the reset on
(``make LP=1 equiv-lp``): the five channels, the registers and the packer,
with the tops differing only by the ``scan_en`` connections. Its fault case,
a tap line's gate held open, was found not equal.
