===========================================
Run 013: clean rebuild and release sign-off
===========================================

Run 013 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` on a clean
checkout of commit ``4a23517`` with an empty build folder and an empty home
folder. It rebuilt the design from the RTL of commit ``1b57e7b`` to GDS on
eight layout threads, ran the project's own checks, ran the whole sign-off with
the release bars, and checked the Liberty views against the sign-off's port
slacks. It took 3,536 s: about 10 minutes to GDS, 5 minutes of own checks and
views, and 43 minutes of sign-off. Every step passed.

The final DEF of run 013 is byte for byte that of run 012, which was built on
six layout threads, and so is the DEF of a ``make ci`` run on four threads at
commit ``f383157``. The flow therefore repeats exactly, and every figure of the
record (``runs/signoff.csv``, written by the full sign-off of run 012) was
reproduced. The later commits up to the release change the Makefile's CI steps,
the layout picture's width and the documents, and no input of the layout or of
the sign-off.

The verdicts of the sign-off were as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  bench        17 of 17 items passed, 76 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  antenna      1 of 1 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  crossings    6 of 6 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 349 s
   PASS  electrical   19 of 19 items passed, 349 s
   PASS  macros       15 of 15 items passed, 361 s
   PASS  corners      12 of 12 items passed, 362 s
   PASS  slack        36 of 36 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  gatesim      24 of 24 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1062 s
   PASS  exceptions   3 of 3 items passed, 1204 s
   PASS  clocks       10 of 10 items passed, 1207 s
   PASS  constrained  19 of 19 items passed, 1210 s
   PASS  sdc          22 of 22 items passed, 1226 s
   PASS  power        5 of 5 items passed, 1470 s
   PASS  ir           2 of 2 items passed, 1794 s
   PASS  routing      6 of 6 items passed, 2194 s
   PASS  lvs          12 of 12 items passed, 2327 s
   PASS  rtl          7 of 7 items passed, 2581 s
   PASS  drc          3 of 3 items passed, 2604 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS goldcrest_dbe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures of the sign-off are given in the table below, with the worst
slack of each mode and corner.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Synthesized cells                108,320 (the sign-off's count)
Placed cells, cell area          121,232, 2,007,875 um2
Die, core                        4,732,862 um2, 4,562,055 um2
Wire length                      5,517,152 um
Power on the workload            219.0 mW
Static IR drop                   0.153% VDD, 0.104% VSS
Setup, func slow/typical/fast    +0.305 / +1.760 / +2.561 ns
Hold, func slow/typical/fast     +0.050 / +0.099 / +0.021 ns
Setup, shift slow/typical/fast   +8.213 / +8.839 / +9.198 ns
Hold, shift slow/typical/fast    +0.223 / +0.084 / +0.021 ns
Timed endpoints, exceptions      76,667, 16 covering 390 endpoints
===============================  ==========================================

The project's own checks in the same run gave the figures below.

======================================  ==================================================
Check                                   Result
======================================  ==================================================
``check-floorplan``                     Passed, 62.9% placed, 16 chains of 972 to 973 flops
``check-hold``                          Passed, 1.23% of cell area, typical hold +0.105 ns
                                        (func) and +0.085 ns (shift)
``check-clocks``                        Passed, ``clk_mod`` 2.525 ns and 0.582 ns of skew
                                        at the slow corner, ``clk_bb`` 1.112 and 0.140 ns
``sram-slack``                          Passed, worst read slack +0.615 ns (channel 4
                                        delay line)
``eco-rerun``                           Passed, nothing to change
``equiv``                               RTL to synthesis and synthesis to layout proved
``scan-sim``, ``four-state``            Passed, 16 chains, no unknown after reset
``check-views``                         Passed, Liberty within 20 ps of the sign-off at
                                        every port path and corner
======================================  ==================================================

The die-level check of the modulator interface was not yet a prerequisite of
``make signoff`` at commit ``4a23517``. It ran on the same layout in run 012
and in the ``make ci`` run of commit ``f383157``, and passed at the three
corners with +0.128 ns of code hold at the slow corner as its least slack. Its
fault case failed as it must. It is a prerequisite of ``make signoff`` from the
release commit on.
