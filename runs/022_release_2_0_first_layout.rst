=================================================
Run 022: release 2.0's first layout
=================================================

The first layout of ``goldcrest_dbe4`` was built with ``make CHANNELS=4 gds``
from the sources of commit ``917d89e`` (release 1.2's RTL at four channels,
with ``dbe4/rtl.patch`` only) and judged by the sign-off's logic, layout,
timing and deck groups (``signoff run signoff/goldcrest_dbe4.toml --only
logic,layout,timing,decks``) and by the project's own checks. The testbench
patch was then run on the same RTL and failed one run, which the RTL patch
of commit ``d6742ab`` fixes. Run 023 is the layout of the fixed RTL.

Layout
======

Synthesis gives 80,846 cells (79,985 as the sign-off counts them), 12,691 of
them registers, and 1.470 mm2 of cells with the flops at their scan size. The
floorplan derives a core of 2,357.28 by 1,561.14 um with the 1% spare share
(``doc/plan.rst`` section 14.2). Each stage's figures are given in the table
below, from the flow's reports.

==================  ======  =========================  ========  ============  ============
Stage               Cells   Cell area (um2)            Setup     Hold (slow /  Hold cells
                                                       (slow)    fast)
==================  ======  =========================  ========  ============  ============
Placement           87,282  1,521,494                  +0.511    ideal clocks  6
Clock trees         93,178  1,606,575                  +0.418    +0.197 /      1,412
                                                                 +0.048
Global routing      94,115  1,611,202                  +0.328    +0.199 /      1,644
                                                                 +0.066
After the ECO       94,149  1,611,474                                          1,671
==================  ======  =========================  ========  ============  ============

The ECO on the extracted wires changed 46 cells and rerouted 90 nets, and
repeated on its own result it changes nothing. Global routing left 8 tracks of overflow on 7 gcell edges at the east edge
beside the link pins, and detailed routing ended with no violation. The spare
stage placed 96 groups, 1,152 cells of 14,806 um2, with every point of the
standard-cell area within 149.7 um of a group. The trial clock check on the
clock tree stage gave a ``clk_mod`` skew of 0.574 ns at the slow corner
(limit 0.6 ns), with the early group 0.439 ns ahead of the main group.

Checks
======

Every sign-off check of the four groups passed except ``rtl``, which was
still running when the bench failure made the layout obsolete and was
stopped::

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed

The sign-off's worst setup was +0.275 ns (functional mode, slow corner) and
its worst hold +0.028 ns (shift mode, fast corner). The spare cells needed no entry in the sign-off's configuration: structure,
equivalence to the synthesized netlist and LVS passed with them. The own
checks passed: floorplan and scan with its three fault cases, equivalence of
the synthesized netlist to the RTL and of the layout netlist to the
synthesized one (spares taken out), scan shift through the 16 chains of 793
to 794 flops, four-state simulation of RTL and netlist, the hold share (1.40%)
and the clocks (``clk_mod`` skew 0.566 / 0.384 / 0.277 ns), the SRAM read
slack (worst +0.975 ns), the die-level interface at three corners (worst
+0.089 ns, code hold at the slow corner) and the views with their fault cases.

Bench
=====

The derivative's testbench passed 16 of its 17 items. The capture run failed
once::

   run/test=capture: BENCH FAIL 10871.3 ns: bb_in_ready low for more than 1 clk_bb cycle after the read response

A read of CAPTURE_DATA was answered at the first group boundary, eight
``clk_bb`` cycles after its header, while the request's acknowledgement was
still high on the ``clk_bb`` side. The parser raises ``bb_in_ready`` only once
the handshake has returned, so it rose two cycles after the response was
taken, where the interface allows one. At five channels the quickest of 903
reads took nine cycles, so the case never arose; at four channels the link
carries 75% of its load and one read of 854 came back in eight.
``dbe4/link_ready.patch`` holds the response in its slot until the handshake
has returned, so that ``bb_in_ready`` rises at the edge that takes it. With the
patch all 17 items pass (``bench_channel_msps`` 75.007). Coverage and mutants
could not be judged on this RTL, because the sign-off refuses both while a run
fails.
