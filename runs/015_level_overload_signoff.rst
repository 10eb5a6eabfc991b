=======================================================
Run 015: level-overload ECO, closure and clean sign-off
=======================================================

Run 015 closes the level-overload ECO of release 1.1, which run 014 left open
(``runs/014_level_overload_eco.rst``), and signs off both releases from a
clean checkout. It is ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS="--release --record" SIGNOFF_CORES=12`` on a clean clone of
commit ``8638bbc`` (whose layout and sign-off inputs are those of ``62f44ad``;
the later commit adds notes to ``tools/README.rst``), with an empty build
folder and an empty home folder. Those two commits did not reach the
repository; commits ``cddf877`` and ``ba7d8a4`` hold the same files again, and
run 016 repeats the clean sign-off on them. That
command rebuilds release 1.0 from its RTL, runs its own checks and its whole
sign-off, then synthesizes the patched RTL, applies the ECO to release 1.0's
final database, runs the own checks on the ECO's database, its whole sign-off
with ``--record``, the views' checks and the port-slack check with its fault
case.

1 Causes and changes since run 014
==================================

Each change below was judged on the working build, at the flow's extracted
timing or by parts of the sign-off, before the clean run. The letters carry on
from run 014's attempts a to g.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - No.
     - Change
     - Result
     - Cause found and next change
   * - h
     - New registers and nets named with escaped brackets, as the release's
       database names them
     - Partial parasitics gone (0 of 122,291 nets), power and IR drop run;
       the new comparator paths now read +0.21 ns at the slow corner
     - With plain names the timer found no parasitics for 205 nets and 144
       drivers, which hid the new paths' wires. The copied gates, sized for
       synthesis's short wires, drove wires of up to 0.2 pF.
   * - i
     - Comparators pinned beside their channel's copy registers; repair at
       normal effort
     - -0.14 ns on ``u_registers.overload[3]``
     - Repair sized 16 cells and added no buffer. A trial with
       ``repair_design -max_wire_length 250`` strung buf_1 cells along the
       long nets, 1.3 ns worse.
   * - j
     - Repair at high effort, margin 0.35 ns in place of 0.6 ns
     - 119 buffers, new paths above the release's worst (+0.304 ns flow)
     - At a margin of 0.6 ns about 800 held release paths counted as misses.
   * - k
     - Leaf buffers sg13g2_buf_8 at the middle of groups no wider than 40 um
     - ``clk_mod`` skew 0.615 ns at the slow corner (limit 0.6)
     - The feed wires from the tree to the groups' middles slowed every leaf
       on those feed nets by up to 40 ps.
   * - l
     - Leaf buffers beside the leaf that shares their feed
     - Channel 2's copies 650 um from their buffer
     - The only leaves looked at were those of the registers' own module, and
       the main group's lie far from the level registers in the die's corner.
   * - m
     - Copies clocked from new leaves beside the early-group leaf of their
       level register; the other new registers from the nearest main-group
       leaf of the same root, polarity and depth, from any module
     - ``clk_mod`` skew 0.592 ns (release 0.582)
     - The copy's data input is the level register's, so its timing is that
       register's; the comparators gain the early group's 0.4 ns.
   * - n
     - Modulator output buffers sized up where a port group falls below its
       release 1.0 slack, first at the slow corner, then at all three
     - ``mod_dither`` at the typical and fast corners 17 and 15 ps below the
       release with the slow corner alone guarded
     - Coupling on the tree's trunk and on the level registers' nets (below).
   * - o
     - Start cells of unchanged size that repair shifted go back to their
       places; the frozen list names only moved cells
     - 8 start cells moved, 16 resized
     - The repair shifts the neighbours of the cells that it grows even
       when it is told to move no placed cell; the frozen placement counts
       moves, and names of cells sized in place matched no change.

Why the modulator outputs lost slack
------------------------------------

Run 014's layout was read against run 013's at the slow corner, path by path,
with the sign-off's parasitics. Every ``mod_dither`` and ``mod_level`` port lost
7 to 20 ps, a few up to 130 ps, and no wire of those paths had changed. The
trunk nets of the ``clk_mod`` tree gained 2.4 to 6 fF each from new neighbours
(``clknet_0``, ``clknet_3_0_0``, ``clknet_leaf_0`` and others), all of them new
comparator, scan and copy nets, which the extraction's coupling, grounded
below 0.1 fF, adds to the trunk; the early group's clock came 5 to 10 ps later.
The level registers' output nets gained up to 16 fF where the rerouted data
input of a level register and its copy now runs beside them. The copy's data
net has to change, since the copy shares it, so the loss is repaired at the
ports rather than avoided.

2 Verdicts
==========

Three clean runs were started. The first was stopped by hand when the
frozen check of the working build showed that its except list named cells
sized in place, which the frozen placement does not count. The second found
its release sign-off folder holding files that it had not written: a
sign-off process of the first run had outlived the stop and written into the
new folder. The third, on an emptied folder with no process left, is run 015.

In run 015 release 1.0's part rebuilt the layout in 7 minutes, and its final
DEF is byte for byte release 1.0's (run 013). Its own checks and views'
checks passed, and its sign-off with the release bars ended as follows.

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's workspace, where
the sign-off finds no lock to compare; run 013 counted it as passed. The ECO's
part then rebuilt release 1.1 and ran its own checks, which all passed, and
stopped at its sign-off: ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, because the command asked for
``--release`` and ``--record`` together. In the same checkout, with every
result in place, ``make ECO=eco1 signoff SIGNOFF_FLAGS=--record`` then ran the
ECO's own checks again, its whole sign-off, the views' checks and
``make port-slack`` with its fault case. The sign-off ended as follows, and
wrote the ECO's 16 rows of ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 316 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  corners      12 of 12 items passed, 338 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  macros       15 of 15 items passed, 375 s
   PASS  crossings    6 of 6 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  frozen       7 of 7 items passed, 936 s
   PASS  gatesim      24 of 24 items passed, 936 s
   PASS  constrained  19 of 19 items passed, 996 s
   PASS  exceptions   3 of 3 items passed, 996 s
   PASS  clocks       10 of 10 items passed, 996 s
   PASS  sdc          22 of 22 items passed, 1059 s
   PASS  power        5 of 5 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1569 s
   PASS  routing      6 of 6 items passed, 1927 s
   PASS  lvs          12 of 12 items passed, 2139 s
   PASS  rtl          7 of 7 items passed, 2367 s
   PASS  drc          3 of 3 items passed, 2379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS goldcrest_dbe_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its main figures are 121,642 placed cells and 2,014,898 um2 of cell area
(release 1.0: 121,232 and 2,007,875), 219.9 mW (219.0), a static drop of
0.153% (0.153%), ``clk_mod`` skew 0.592 ns and clock slew 117 ps at the
sign-off's worst (release 0.574 ns and 115 ps), worst setup +0.305 ns and
worst hold +0.020 ns.

In the same checkout, with every result in place, the ECO's configuration was
then signed off with the release bars (``signoff run
signoff/goldcrest_dbe_eco1.toml -D build=build/goldcrest_dbe_eco1 -j 14
--release``), which compares its figures with the record just written. It
ended as follows.

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

3 Figures of the ECO
====================

The frozen check held the ECO's final DEF to release 1.0's and passed all
seven kinds (ports, pins, pin order, outline, placement, clock tree, and the
except list, every name of which matched a change). Its figures are 437 cells
added, 27 removed, 16 resized, 8 moved and 990 nets rerouted, each within its
goal. The added cells are the 53 registers and 230 gates of the patch, 17 leaf
clock buffers and the buffers of the repair; the removed ones the 27 gates of
the old cones; the resized ones seven link registers that drive the patch
(``u_link_mod.access_address[11:14]``, ``access_write``,
``receive_state[1:0]``) and nine buffers of modulator outputs; the moved ones
the eight of these that grew out of their sites.

The sign-off's worst slack per mode and corner, setup and hold in ns, against
release 1.0's in run 013, is given in the table below.

============  =================  =================
Mode, corner  Release 1.0        Release 1.1
============  =================  =================
func slow     +0.305 / +0.050    +0.305 / +0.023
func typ      +1.760 / +0.099    +1.766 / +0.087
func fast     +2.561 / +0.021    +2.562 / +0.022
shift slow    +8.213 / +0.223    +8.219 / +0.206
shift typ     +8.839 / +0.084    +8.849 / +0.080
shift fast    +9.198 / +0.021    +9.204 / +0.020
============  =================  =================

The worst setup path at the slow corner is release 1.0's own
(``g_channel[0].u_channel.u_cic.term3[25]``), and the new logic's paths lie
above it. ``make port-slack`` compared the modulator outputs' worst slack per
port group with run 013's in the same way at each corner:

.. code-block:: text

   corner             ports        check    release       eco   change
   slow_1p08V_125C    mod_dither   hold      +2.321    +2.337   +0.016 ok
   slow_1p08V_125C    mod_dither   setup     +0.337    +0.373   +0.037 ok
   slow_1p08V_125C    mod_level    hold      +2.298    +2.310   +0.012 ok
   slow_1p08V_125C    mod_level    setup     +0.374    +0.383   +0.009 ok
   typ_1p20V_25C      mod_dither   hold      +1.294    +1.307   +0.012 ok
   typ_1p20V_25C      mod_dither   setup     +1.760    +1.766   +0.006 ok
   typ_1p20V_25C      mod_level    hold      +1.297    +1.308   +0.010 ok
   typ_1p20V_25C      mod_level    setup     +1.780    +1.784   +0.005 ok
   fast_1p32V_m40C    mod_dither   hold      +0.719    +0.725   +0.006 ok
   fast_1p32V_m40C    mod_dither   setup     +2.561    +2.562   +0.001 ok
   fast_1p32V_m40C    mod_level    hold      +0.724    +0.732   +0.009 ok
   fast_1p32V_m40C    mod_level    setup     +2.581    +2.580   -0.000 ok
   port-slack: PASSED, no port group lost more than 0.008 ns

The project's own checks on the ECO's database gave the results in the table
below.

==========================  ===================================================
Check                       Result
==========================  ===================================================
Floorplan and scan          Passed, 16 chains of 972 to 1,025 flops (5.2%)
Hold buffers                1.23% of cell area (limit 2%); hold at the
                            typical corner +0.094 ns in func, +0.081 ns in
                            shift, none negative
Clocks                      Passed: ``clk_mod`` insertion 1.949 to 2.541 ns
                            and skew 0.592 ns at the slow corner (limits 3.0
                            and 0.6; release 0.582), early group 0.459 ns
                            ahead of the main group
SRAM read slack             Worst +0.604 ns
Scan shift                  Passed through all 16 chains
Four-state                  Passed on the patched RTL and the ECO's netlist
Die-level interface         Passed at three corners, and its fault case found
Equivalence                 Synthesis equal to the patched RTL, the ECO's
                            layout equal to that synthesis
ECO stage again             Nothing to change
Views                       Built; LEF against the DEF, Liberty against the
                            sign-off's port slacks (0 of 884 to 889 paths
                            beyond 0.02 ns), SDC against the netlist passed
==========================  ===================================================

The ECO took 14 minutes from the patched RTL to GDS on eight layout threads:
synthesis under 1 minute, the comparison of register inputs 2.5 minutes, and
the patch, its three repair rounds with their extractions, the release's ECO
stage, the final stage and the GDS 10.5 minutes. Release 1.0 took 7 minutes
from its RTL to GDS in the same run, so the ECO saves no time on this block;
its gain is that every start cell outside the except list keeps its place,
size and clock.

The final DEF of the ECO in run 015 is byte for byte that of the working build
of the same flow, from which ``runs/layout_eco1.png`` is drawn
(``scripts/picture.tcl``, generated).

4 Open
======

- The ECO costs the modulator outputs' paths coupling from the new wires,
  which the timing stage repairs by sizing nine output buffers; it does not
  keep the new wires away from the tree's trunk or the level registers' nets.
- The ECO takes longer than a rebuild of release 1.0 (14 against 7 minutes),
  because it extracts the layout four times.
- CI's times for the ECO's steps are not on record (CI keeps no output of a
  passing run).
