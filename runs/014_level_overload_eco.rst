===================================================
Run 014: level-overload ECO on release 1.0's layout
===================================================

Run 014 builds release 1.1 with ``make ECO=eco1 gds`` from commit ``06eb5f6``
in the working build, starting from release 1.0's final database (run 013's
layout, DEF identical). The RTL, testbench and model changes are the patches
in ``eco/level_overload``. The figures below are the flow's unless they are
marked as the sign-off's.

1 Patch
=======

Synthesis of the patched RTL with the release's script gave 108,632 cells
against the release's 108,332, and renamed and restructured logic throughout,
so that 11,849 registers differed from the release's netlist in structure
alone. ``scripts/eco_patch.py`` therefore compares each register input by
function: 38,223 inputs were alike in structure, 11,404 were proved equal by a
Yosys miter reduced by ABC's SAT sweeping, and 9 differ. On a copy of a part
with one NAND gate swapped for an AND gate the same comparison found the 64
register inputs behind it. The patch's report reads as follows.

.. code-block:: text

   registers added 53, changed 9, removed 0
   gates copied 230, cone inputs 146

The 53 new registers are LEVEL_LIMIT (8), OVERLOAD (5) and the copies of the
level registers (40). The changed ones are ``global_value_held[7:0]`` and
``global_hit_held``, whose cones hold the ID's revision and the two new
addresses. 27 gates of their old cones became dead and were removed. The
patch stage added 291 cells and routed 503 nets with no router violation, and
the chains became 972 to 1,025 flops long (spread 5.2%, limit 10%), because
the new registers form one segment at the head of chain 0.

2 Attempts
==========

Each attempt was read at the flow's extracted timing after the ECO stage, and
the cause of each miss set the next change. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 4 26 30 40

   * - No.
     - Change
     - Result at the slow corner
     - Cause and next change
   * - a
     - Comparators on the level registers' outputs
     - ``mod_level`` setup -0.375 ns before repair, +0.001 ns after (release +0.374 ns)
     - The comparators' wires loaded the port's register. A copy register feeds the comparators.
   * - b
     - Copies placed among their neighbours
     - Level register inputs -0.17 ns before repair
     - The copy hung a long wire on the level's input net. Copies stay beside their level register.
   * - c
     - Repair by the release's ECO stage only
     - +0.001 to +0.03 ns on the clear path
     - The stage repairs to zero slack by sizing. A timing stage repairs the patch to a margin.
   * - d
     - New registers chained after their nearest flop
     - ``mod_level[26]`` +0.231 ns, a CIC register -0.07 ns
     - The scan input loaded a level register and a CIC register. One segment ahead of the shortest chain, fed from the chain's input.
   * - e
     - New registers on any leaf of their own clock
     - Sign-off hold -0.29 ns on a scan hop from an early-group leaf
     - Early-group leaves and clock-gate inputs arrive 0.4 to 1.1 ns early. Both are left out.
   * - f
     - New registers on main-group leaves with room
     - Fanout 15 on two leaves
     - Every main leaf holds eight sinks. New leaf buffers, one per group of up to eight.
   * - g
     - Repair in one and two rounds
     - -0.072 and -0.006 ns
     - Repair estimates the wires that it changes. Three rounds, each on the extraction of the one before.

3 Result
========

The last attempt's layout was judged by the whole sign-off of the ECO's
configuration in the working build (``signoff run
signoff/goldcrest_dbe_eco1.toml``, not the release bars), and by the
project's own checks on the ECO's database. Its verdict was as follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    3 of 3 items passed, 103 s
   PASS  bench        17 of 17 items passed, 130 s
   PASS  structure    7 of 7 items passed, 172 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  antenna      1 of 1 items passed, 332 s
   PASS  crossings    6 of 6 items passed, 475 s
   FAIL  parasitics   0 of 3 items passed, 492 s
   PASS  electrical   19 of 19 items passed, 495 s
   FAIL  slack        35 of 36 items passed, 526 s
   PASS  corners      12 of 12 items passed, 538 s
   PASS  macros       15 of 15 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 636 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  frozen       7 of 7 items passed, 1157 s
   PASS  exceptions   3 of 3 items passed, 1263 s
   FAIL  clocks       8 of 10 items passed, 1265 s
   PASS  constrained  19 of 19 items passed, 1265 s
   PASS  gatesim      24 of 24 items passed, 1323 s
   PASS  sdc          22 of 22 items passed, 1354 s
   ERROR power        0 of 1 items passed, 1536 s
   ERROR ir           0 of 1 items passed, 1536 s
   PASS  routing      6 of 6 items passed, 2230 s
   PASS  lvs          12 of 12 items passed, 2593 s
   PASS  drc          3 of 3 items passed, 2802 s
   PASS  rtl          7 of 7 items passed, 3304 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        3 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL goldcrest_dbe_eco1 (not signed off): 24 passed; failed: power, ir, parasitics, slack, clocks, goals, record; not applicable: rebuilt, levels, faults

The frozen check held the ECO to release 1.0's final DEF with the classes of
``except`` in the configuration, and passed all seven kinds. Without the
list it had found 29 start cells changed in placement (the 27 removed gates
and two resized drivers, each moved one site) and 61 changes to the clock tree
(the 53 new registers and 8 new leaf buffers). Its figures are 299 cells
added, 27 removed, 3 resized, 2 moved and 807 nets rerouted.

The sign-off's worst slack per mode and corner is given in the table below
as setup and hold in ns, against run 013's.

============  =================  =================
Mode, corner  Release 1.0        Release 1.1
============  =================  =================
func slow     +0.305 / +0.050    +0.305 / +0.041
func typ      +1.760 / +0.099    +1.747 / +0.088
func fast     +2.561 / +0.021    +2.553 / +0.023
shift slow    +8.213 / +0.223    +8.220 / -0.005
shift typ     +8.839 / +0.084    +8.848 / +0.010
shift fast    +9.198 / +0.021    +9.204 / +0.012
============  =================  =================

The flow's worst setup after the ECO is +0.101 ns, on a
comparator path at the slow corner, which the sign-off reads above its worst,
and its worst hold +0.020 ns. The flow's and the sign-off's figures differ
here by more than the 8 ps of the release, which the partial parasitics of
the sign-off's extraction (below) may explain; this is not settled.

The modulator outputs' worst slack by port group (``make port-slack``, the
ECO's sign-off against run 013's) is given in the table below in ns.

.. code-block:: text

   corner             ports        check    release       eco   change
   slow_1p08V_125C    mod_dither   setup     +0.337    +0.327   -0.010 FAIL
   slow_1p08V_125C    mod_level    setup     +0.374    +0.359   -0.015 FAIL
   slow_1p08V_125C    mod_dither   hold      +2.321    +2.340   +0.019 ok
   slow_1p08V_125C    mod_level    hold      +2.298    +2.306   +0.008 ok
   typ_1p20V_25C      mod_dither   setup     +1.760    +1.747   -0.013 FAIL
   typ_1p20V_25C      mod_level    setup     +1.780    +1.767   -0.013 FAIL
   fast_1p32V_m40C    mod_dither   setup     +2.561    +2.553   -0.008 ok
   fast_1p32V_m40C    mod_level    setup     +2.581    +2.572   -0.008 FAIL

Both groups lost about as much setup as they gained hold, ``mod_dither`` as
well as ``mod_level``, although no dither path changed. The early group's
clock therefore arrives about 10 ps later than in the release, which the new
leaf buffers' loads on the tree's trunk explain. The copy registers kept the
level registers' output nets free of new load, as intended.

The project's own checks on the ECO's database gave the results in the table
below.

==========================  ===================================================
Check                       Result
==========================  ===================================================
Floorplan and scan          Passed, 16 chains of 972 to 1,025 flops (5.2%)
Hold buffers                1.23% of cell area, typical hold +0.087 ns in func
Clocks                      Failed: ``clk_mod`` skew 0.699 ns at the slow corner
                            against 0.6 (release 0.582), from the new leaves
SRAM read slack             Worst +0.613 ns
Scan shift                  Passed through all 16 chains
Four-state                  Passed on the patched RTL and the ECO's netlist
Die-level interface         Passed at three corners, and its fault case found
Equivalence                 Synthesis equal to the patched RTL, the ECO's
                            layout equal to that synthesis, register by register
ECO stage again             Nothing to change
Views                       Built
==========================  ===================================================

4 Open
======

The ECO is not signed off. The following failed and stands in
``signoff/pending``:

- The sign-off's extraction leaves 205 nets of the ECO with partial
  parasitics, such as ``_041733_``, the input net of ``level[0]`` of channel 0,
  whose copy register now shares it. Its SPEF has no resistor to that
  register's D pin, while the flow's extraction of the same DEF with the same
  rules connects it. The cause is not found yet.
- Hold in shift mode misses by 5 ps at the slow corner on the scan input of
  chain 0 into the head of the new segment, whose input delay is 0 ns. A delay
  cell at the segment's head is the next change.
- Clock slew at the typical corner reaches 178 ps (limit 150) at six new
  registers, and ``clk_mod`` skew at the slow corner 0.699 ns (limit 0.6),
  because each new leaf buffer, of the same cell as the leaf beside it,
  drives a group of six or seven registers that the grouping spreads wider
  than the tree's own leaves. Stronger leaf buffers and tighter groups are the
  next change.
- The modulator outputs lost 10 to 15 ps of setup, against 8 allowed, for
  the reason above. New leaves fed lower in the tree, or from their own
  branch, are the next change.
- Power and IR drop did not run: the power tool finds no net
  ``g_channel\[2\].u_channel.u_level.level_copy\[6\]$_DFF_PP0_``, because
  the patch names its new registers and their output nets with plain
  brackets, where the release's names escape them. Names in the release's
  style are the next change.
- The clean-checkout run of ``make signoff`` over both configurations and the
  recording of the ECO's figures wait for a passing layout.

The ECO took about 15 minutes from the patched RTL to GDS on eight threads
(synthesis 1, the comparison of the register inputs 3, the patch and its three
repair rounds 4, four extractions 6, the ECO, final and GDS stages 2), against
about 10 minutes for release 1.0 from its RTL (run 013). Extraction is most of
it, so the ECO saves no time on this block.

