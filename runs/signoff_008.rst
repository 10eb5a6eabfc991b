=================================
Run 008: full sign-off excerpt
=================================

The full sign-off ran on the layout of run 008 (commit ``b63e0d3``, RTL of
commit ``1b57e7b``) in both modes at the slow, typical and fast corners, with
the kit's main DRC rules (the extra rules are left out above 10,000 cells, as
at a release). Every check of the design passed. The run ended in SIGNOFF FAIL
on its record check alone, because ``runs/signoff.csv`` did not yet hold the
figures that it compares; they were then written by recording runs on the same
layout. The verdicts were as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  bench        17 of 17 items passed, 118 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  structure    7 of 7 items passed, 186 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  antenna      1 of 1 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  crossings    6 of 6 items passed, 421 s
   PASS  macros       15 of 15 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  parasitics   3 of 3 items passed, 549 s
   PASS  electrical   19 of 19 items passed, 550 s
   PASS  slack        36 of 36 items passed, 566 s
   PASS  corners      12 of 12 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  gatesim      24 of 24 items passed, 1036 s
   PASS  exceptions   3 of 3 items passed, 1276 s
   PASS  clocks       10 of 10 items passed, 1280 s
   PASS  constrained  19 of 19 items passed, 1281 s
   PASS  sdc          22 of 22 items passed, 1292 s
   PASS  power        5 of 5 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  routing      6 of 6 items passed, 2208 s
   PASS  lvs          12 of 12 items passed, 2362 s
   PASS  drc          3 of 3 items passed, 2621 s
   PASS  rtl          7 of 7 items passed, 3266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       5 of 6 items passed, 0 s
           fail listed: 12 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL goldcrest_dbe (not signed off): 29 passed; failed: record

The main figures of the run are given in the table below.

===========================  ================
Figure                       Value
===========================  ================
Setup slack, worst           +0.293 ns
Hold slack, worst            +0.027 ns
Power, workload              219.29 mW
Static IR drop, VDD / VSS    0.15% / 0.10%
Wire length                  5.55 m
Synthesized cells            108,320
Cell area                    2,017,890 um2
Core area                    4,562,050 um2
Timed endpoints              76,669
Exceptions                   16 (394 endpoints)
===========================  ================

The power is taken over the steady window of the workload run (22.4 to
222.4 us), from activity without cell delays, so glitch power is left out.
The static drop is computed with ideal supplies over the 36 VDD and 37 VSS pin
shapes on TopMetal2. The rtl check compared the final netlist with the RTL in
the functional mode only, with ``scan_en`` held at 0.
