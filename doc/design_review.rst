==============================
Goldcrest-DBE design review
==============================

1 Findings
==========

The plan was checked case by case before design work began, and every fault
that could be shown with a failing case was fixed in it. Findings R1 to R13 come
from the review of the first plan, R14 and R15 from a second review of the
changed plan, R16 from the trial synthesis that set the channel count to
five, R17 to R20 from a review of the five-channel floorplan, R21 to R25 from a
reading of the level-overload change of release 1.1 against the documents and
the RTL, R26 from a testbench run that cuts a read with a reset at every
edge of its life, and R27 to R32 from a reading of release 1.2's power change
against the documents, the RTL, the flow and release 1.1's per-instance
power, R33 to R37 from a reading of the four-channel derivative
against the documents, RTL, testbench, model, flow and floorplan check, and
R38 from the derivative's testbench, and R39 to R41 from cases of the link's
reset handling that the testbench did not reach. The findings are given in the table below. Severity is high where
the block would give wrong data or fail a limit, medium where a margin or a
corner case fails, and low where only the project's process is at risk.

The last column gives the stage that first covers the finding. The trial
netlist stage has the reference model, the RTL, the testbench, the constraints,
the floorplan and placement. The full pass adds clock trees, routing and
sign-off. Testbench runs are named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Stage
   * - R1
     - The comb-integrator has a gain of 8^4 = 2^12 on a 16-bit input and
       needs 28 bits. At 26 bits a steady input of 10,000 gives 40,960,000,
       which reads as -26,148,864, so every input above 8,192 (-12 dBFS)
       wraps.
     - High
     - States and combs are 28 bits wide.
     - A full-scale step and a full-scale tone, compared bit-exact with the
       model (``test=workload``, ``test=level``).
     - Trial
   * - R2
     - A level word taken as the comb-integrator output saturated to 8 bits
       reads 255 for any mean input above 1 LSB, so the gain control always
       sees full scale.
     - High
     - The level word is bits 26 to 19 of the 28-bit magnitude, with the
       overflow code saturated to 255.
     - ``test=level`` sweeps the input over 40 dB, compares ``mod_level`` with
       the model and asserts the latency of eight edges.
     - Trial
   * - R3
     - A PRBS seeded with the channel number starts channel 0 at the all-zero
       state, which it never leaves, so its weights walk to a rail with the
       input offset. Seeds 1 and 2 are one step apart, so channels 1 and 2
       send the same dither one phase apart.
     - High
     - Non-zero seeds about 2^23 / 5 steps apart from a table computed by the
       model, and an assertion that no state is zero.
     - Every run checks that each channel's dither toggles after reset.
       ``test=calibration`` checks that the channels' dither sequences are
       uncorrelated over 2^16 samples and converges on channel 0.
     - Trial
   * - R4
     - With a modulator round trip of 8a + 3 samples, the dither of phase p
       returns in phase (p + 3) mod 8, and for p = 5 to 7 in the next cycle.
       An alignment in whole cycles pairs each phase with its own dither, the
       expected correlation is zero and the weights never converge.
     - Medium
     - The alignment is counted in samples, 0 to 127, from a 128-sample
       dither history across the cycle boundary.
     - ``test=calibration`` with a round trip of 19 samples (8 x 2 + 3),
       converging from the reset weight, in the model and the testbench.
     - Trial
   * - R5
     - At 3 or 5 channels a sample time is not a whole word, and the stream
       had no framing. One word dropped on a full FIFO moves every later
       sample into another channel's lane until reset. At 5 channels the
       samples load the link to 94%.
     - High
     - Groups of four sample times in N words, written or dropped whole and
       marked by ``bb_out_first``. The link load for each channel count is
       derived in the specification, section 5.
     - ``test=overflow`` forces drops by back-pressure at N = 5 and checks the
       lane order and DROP_COUNT after them.
     - Trial
   * - R6
     - After a reset of ``clk_bb`` alone, a toggle handshake whose halves both
       read 1 sees a change on the ``clk_mod`` side and runs a request that was
       never sent. After a reset of ``clk_mod`` alone the last request runs
       again.
     - High
     - Either reset clears both halves of the request and response handshakes,
       and ``bb_in_ready`` stays low until both are idle.
     - ``test=reset_bb`` and ``test=reset_mod`` assert each reset alone with a
       request in flight and access the link in the first cycle after the
       reset ends.
     - Trial
   * - R7
     - ``bb_out_valid`` is high and ``bb_out_ready`` low when ``rst_mod_n``
       is asserted alone. An asynchronous flush of the read side changes valid
       and data at any point of the ``clk_bb`` cycle and withdraws a word that
       was never accepted.
     - Medium
     - The read side flushes on a clocked request taken between words, the
       presented word stays until accepted, and the write side waits for the
       flush to be acknowledged.
     - ``test=reset_mod`` holds ``bb_out_ready`` low across the reset and
       checks that the presented word arrives unchanged and that no word
       follows until the flush completes.
     - Trial
   * - R8
     - Output n of a delay line reads input n - d. Holding the output for only
       d samples lets the first output at d = 255 read address 255 before it
       is written, which is unknown from a random start.
     - Medium
     - The output is 0 until d + 1 samples have been written since the reset
       or the last write of DELAY.
     - ``test=delay`` at d = 0 and d = 255 and with a delay change in
       mid-traffic, from a random start state.
     - Trial
   * - R9
     - Two capture and two delay-line SRAMs on one edge take 2 x 784.48 +
       2 x 419.95 = 2,409 um before halos, and 3,112 um with a FIFO half, on
       a core about 2,550 um wide.
     - High
     - Rows of two capture SRAMs and one FIFO half (2,351.79 um with 40 um
       gaps) on the north and south edges, and the delay lines apart from
       them in the east-middle column (R16 gives the arrangement at five
       channels).
     - The floorplan script and the floorplan check in CI. Global routing with
       no overflow.
     - Trial, routing in the full pass
   * - R10
     - With the interface registers near 2.0 ns of insertion at the slow
       corner, two delay cells per modulator input meet the fast corner and
       miss the slow one by about 0.18 ns. SRAM input hold is 0.84 to 1.02 ns
       at the slow corner. With a balanced tree the hold buffers reach about
       1.4% of the cell area before shift paths, near the 2% limit.
     - Medium
     - Each pin class is sized at its binding corner, the SRAM clock pins and
       interface registers are in an early clock group, and the write masks
       are tied.
     - The hold report (hold-buffer area and typical-corner hold) on the
       routed database, and sign-off hold at the slow and fast corners in both
       modes.
     - Full
   * - R11
     - Clock-to-output at the slow corner is 5.1 to 5.4 ns, and 5.26 x 1.05 +
       0.32 + 0.2 leaves about 0.6 ns of the 6.666 ns cycle for skew, wire
       and logic. A read multiplexer or a long wire after the pins fails.
     - Medium
     - Read data is registered beside the macro pins with no logic in front,
       and the SRAMs are clocked early.
     - Slow-corner timing of every SRAM read path after routing, listed in the
       run records.
     - Full
   * - R12
     - Eight operands through four 3:2 levels and a 28-bit carry-propagate add
       take about 6.1 ns at the slow corner, and about 6.4 ns with 5% OCV,
       which with 0.2 ns of uncertainty does not fit the 6.666 ns cycle.
     - Medium
     - The integrator states are kept in carry-save form, so the loop holds
       compressors only.
     - Placed slow-corner timing of the state registers, and random input
       through the integrator compared with the model (``test=workload``).
     - Trial
   * - R13
     - Only the locked ceiling of twice the estimate was quoted, but one
       sign-off run on this machine fits about 150,000 synthesized cells at
       130 nm, and a change of synthesis settings after the channel count is
       fixed can move the count by a third.
     - Low
     - The channel count is fixed at a trial synthesis with the final
       settings, and the synthesized count stays under 150,000.
     - The cell count of every synthesis in the run table.
     - Trial
   * - R14
     - A reset of ``clk_bb`` during a configuration write can leave a
       half-loaded request payload that the ``clk_mod`` side then applies, so a
       register that the reset does not touch is corrupted.
     - High
     - The request and response payload registers are not reset. The
       ``clk_mod`` side copies the request payload only for a request raised
       after any flush has finished, and the response payload is loaded only
       with a new response after any flush has finished.
     - ``test=reset_write`` asserts ``rst_bb_n`` at several points of a write,
       from between its header and data word to after its completion, and
       checks that the register holds either its old or its new value.
     - Trial
   * - R15
     - A channel whose clock is gated for an odd number of cycles keeps its own
       half-band phase, which then lags the other channels by half an output
       sample.
     - High
     - One decimation phase register at block level, outside every channel
       clock gate, drives every channel, delay line and the packer.
     - ``test=gating`` gates one channel for stretches of different lengths,
       odd ones among them, and checks that its samples match the other
       channels' after each stretch.
     - Trial
   * - R16
     - At five channels the rows of R9 hold three capture SRAMs and a FIFO
       half, 3 x 784.48 + 702.83 + 3 x 40 = 3,176.27 um. With its halo that
       row forces a die of 3,256.80 x 2,173.50 um, 7.08 mm2, over the 7 mm2
       limit and at 41% utilization against 62%.
     - High
     - The rows keep two capture SRAMs each, the middle channel's capture SRAM
       stands alone at mid-height in the west-middle column, and the five delay
       lines stand in the east-middle with every pin edge facing open core
       (R18). The die is 4.71 mm2 at 62.0%.
     - The floorplan script and the floorplan check in CI. Global routing with
       no overflow.
     - Trial, routing in the full pass
   * - R17
     - A core sized from the area before scan replacement misses 62%. Scan
       adds 15,364 x 15 um2 = 0.23 mm2, so 1.88 mm2 of cells and 0.946 mm2 of
       macros in a 4.20 mm2 core give 67.3% before any clock or hold buffer.
     - High
     - The floorplan counts every flop at its scan twin's area when it sizes
       the core.
     - The floorplan check in CI holds placed utilization to 62%.
     - Trial
   * - R18
     - Every pin of the delay-line SRAM lies on one long edge. In a column of
       five with 40 um gaps at least three pin edges face a gap that the halos
       fill, so the read-data flops can't sit beside the pins and about 54
       nets a macro escape sideways under the grid.
     - Medium
     - The delay-line SRAMs are placed so that every pin edge faces open core,
       with at least 150 um of placeable space in front of it.
     - The floorplan script and its check. Routed slow-corner slack on the
       delay-line read paths (R11).
     - Trial, routing in the full pass
   * - R19
     - The early clock group was counted as one clock pin a macro. The
       delay-line SRAMs have two clock pins on ``clk_mod``, so 17 pins belong
       to it, and a read port left in the main group loses 0.4 ns on a path
       with about 0.9 ns of slack.
     - Low
     - The early group takes every SRAM clock pin on the ``clk_mod`` net (5
       capture, 10 delay-line, 2 FIFO write).
     - The clock-tree report of insertion by group at every corner.
     - Full pass
   * - R20
     - The receiver die carries four modulators, so at five channels one
       channel's 72 modulator pins have no source on that die.
     - Low
     - None in the block. The statement of work accepts two to five channels
       and sizes the block by the channel count, and five comes nearest the
       planned 105,000 cells. The integration notes state that the fifth
       channel's pins need a source or a tie at the top.
     - Integration notes.
     - Trial
   * - R21
     - The release's start-up and unmapped-address tests expect revision 0x01
       and 0x0005 unmapped, so they fail on revision 0x02.
     - Low
     - The patched testbench copy changes exactly those expectations, the ID's
       revision and one unmapped address (0x0005 becomes 0x0007), and adds
       the test ``overload``.
     - The ECO's bench in its sign-off, every release run passing on the
       patched copy (runs 014 and 015).
     - Release 1.1
   * - R22
     - A comparator on the level register's output loads the net that drives
       ``mod_level`` and costs the port's setup, while the block's worst
       slack sits elsewhere at the slow corner.
     - Medium
     - The comparators read a copy of the level register, loaded from the same
       net and placed beside it, so that the port's path gains no load. The
       new wires still cost the ports 10 to 15 ps through coupling on the
       tree's trunk and the level registers' nets (run 014), so the ECO's
       timing stage sizes up the buffers of each port that falls below its
       group's release figure. The port slack is judged by itself.
     - ``make port-slack`` against the release's sign-off (runs 014 and 015).
     - Release 1.1
   * - R23
     - If the ECO configuration's synthesized netlist were the edited
       database, its equivalence check could not fail.
     - High
     - ``files.synth`` is the synthesis of the patched RTL with the release's
       synthesis script, and the equivalence proves the ECO's layout against
       it.
     - The ECO's sign-off check ``equiv`` and ``make ECO=eco1 equiv`` in CI.
     - Release 1.1
   * - R24
     - Repair resizes and moves start cells, which the frozen check counts.
     - Medium
     - The patch's own timing stage holds every start cell and net but the
       drivers of the patch's inputs, and the release's ECO stage may resize
       start cells. Start cells that repair shifts without a new size go back
       to their places. The cells that change are listed under ``except`` by
       class with their reason, and goals bound the counts. In run 015 the
       repair resized 16 start cells, seven link registers that drive the
       patch and nine modulator output buffers; eight of them also moved,
       six link registers and two buffers, and those eight are the start
       cells on the list.
     - The ECO's sign-off check ``frozen``, its figures and goals (runs 014 and
       015).
     - Release 1.1
   * - R25
     - An ECO that leaves the old ID gates in place passes RTL simulation and
       the frozen check.
     - High
     - The patch replaces the cones of every register whose next state
       changed, and CI proves the ECO's netlist equal to the patched RTL and
       times it.
     - ``make ECO=eco1 equiv`` and the ECO's sign-off checks ``equiv`` and
       ``slack`` in CI.
     - Release 1.1
   * - R26
     - The interface document let a read cut by ``rst_mod_n`` complete only
       if its response was on ``bb_out`` when the reset fell, but the
       ``clk_bb`` side learns of the reset two edges later and can present
       a waiting response in between. A sweep of the reset over a read's
       life found one such response.
     - Low
     - The document gives the two-edge window for a response as it does for
       words of the FIFO (interface document, sections 7.2 and 7.3), and the
       testbench counts a response in that window as completing its read.
       The RTL is unchanged.
     - Testbench run ``test=reset_mod`` (run 017).
     - Release 1.1
   * - R27
     - A clock gate that is shut while its registers' reset is asserted
       leaves them at their power-up values in a simulation from a random
       start, since the reset acts only at its falling edge there. The
       weights' enable is 0 throughout reset.
     - High
     - Every new gate whose registers have a reset takes ``~rst_n`` into its
       enable, as the correlator bank's gate does. The packer's lanes have no
       reset.
     - The sign-off's netlist simulation from random starts on release 1.2's
       synthesized and final netlists (check ``gatesim``, runs 020 and 021).
     - Release 1.2
   * - R28
     - Release 1.1 leaves 8 ps of ``clk_mod`` skew, and a gate adds 0.22 to
       0.29 ns at the slow corner, so gated branches that are not matched to
       the others break the 0.6 ns limit.
     - High
     - The tree is derived again with the gates (specification, section
       13.2), every gate takes the free-running clock so that no register
       sits behind two gates, and the clock check runs on a trial tree
       before routing.
     - ``make LP=1 check-clocks`` on the final database at three corners
       (runs 019 and 021). ``make LP=1 check-clocks-trial`` on the trial
       tree passed in run 019 and was 8 ps over in run 021, which stays
       open.
     - Release 1.2
   * - R29
     - ``make port-slack`` fails any loss above 8 ps against release 1.1,
       which a new tree cannot hold, since the modulator outputs launch from
       the early group.
     - Medium
     - The ports are judged by the sign-off's port budgets and by ``make
       die-check``, and ``make LP=1 port-change`` reports the change per
       corner without a bar.
     - The sign-off's check ``slack`` and ``make LP=1 die-check`` on release
       1.2 (run 019).
     - Release 1.2
   * - R30
     - The unit breakdown must come from the per-instance power with the
       delay lines as a unit of their own, and the modulator input
       registers, which load every cycle, are no candidate.
     - Low
     - ``scripts/power_breakdown.py`` assigns every instance, flat-named gates
       by the registers that they feed, with the delay lines and capture
       memories apart.
     - The analysis record (run 018).
     - Release 1.2
   * - R31
     - An outline derived again at 62% from revision 0x02's larger cell area
       exceeds the locked die-area bound, which release 1.0's outline meets by
       138 um2.
     - High
     - Release 1.2 keeps release 1.0's core (``core_outline`` in
       ``flow/settings_lp.tcl``), and its utilization follows its own cell
       area.
     - The sign-off's die area on release 1.2 and ``make LP=1
       check-floorplan`` (run 019).
     - Release 1.2
   * - R32
     - Gating the half-band's pipeline registers by phase would change what
       they hold while a channel is disabled, so the first sample after the
       channel is enabled again would differ from revision 0x02's.
     - High
     - The pipeline keeps the channel clock; only the tap lines, whose
       gated and multiplexed forms load in the same cycles, are gated.
     - The equivalence proof of release 1.2's netlist against release 1.1's
       RTL (``make LP=1 equiv-lp``, run 019).
     - Release 1.2
   * - R33
     - The locked testbench holds five-channel constants (the level-overload
       test's five offsets for an array of N, OVERLOAD expectations with bit
       4 set, the zero-sum correlator period on channel 4, cases loaded by
       fixed name with rows of 32N + 1 bits), so at N = 4 it does not
       elaborate and the correlator run finds no weight step of that kind.
     - High
     - ``dbe4/tb.patch`` derives each from N, deals the five offsets over two
       rounds so that every timed write meets all five, computes the OVERLOAD
       expectations from the offsets and reads the four-channel cases. No
       check is removed or eased.
     - The sign-off's bench, netlist simulation, coverage and mutant draw on
       ``signoff/goldcrest_dbe4.toml`` (runs 023 and 024).
     - Release 2.0
   * - R34
     - ``model/generate.py`` writes five channels under the locked names and
       rewrites ``rtl/dbe_pkg.sv``; run at four channels it would break the
       lock, and a change of ``MAX_CHANNELS`` would move the PRBS seeds and so
       revision 0x02's dither.
     - High
     - ``--channels 4`` writes the four-channel set into
       ``tests/cases/four_channel`` and leaves the package alone, the default
       outputs stay byte for byte, and ``model/check.py`` compares both sets.
     - The sign-off's lock check and the model check in CI (run 024).
     - Release 2.0
   * - R35
     - At the 62% outline the core is about 2,360 um wide, while release
       1.0's macro rows need 2,391.79 um. The floorplan stage would widen the
       core past the die-area bound, release 1.2's settings would force
       release 1.0's core, and the floorplan check wants a FIFO half at the
       east end of each row.
     - High
     - A four-channel arrangement of its own (``doc/plan.rst`` section 14.3),
       a misfit stops the stage, the derivative takes no ``core_outline``,
       and the check holds it to rules of its own with three fault cases.
     - ``make CHANNELS=4 check-floorplan check-floorplan-fault`` and the
       sign-off's ``die_area_um2`` goal (runs 022 and 023).
     - Release 2.0
   * - R36
     - A spare flop with no clock may show as an unclocked register or a
       constant output in the constraint and structure checks, and silencing
       it would need a timing exception.
     - Medium
     - The spare flops hang on the ``clk_mod`` root before the tree is built,
       with D, scan enable and scan data tied low and the reset inactive,
       and join no chain.
     - The sign-off's constrained, structure, equivalence and LVS checks and
       the scan check on the derivative (runs 022 and 023).
     - Release 2.0
   * - R37
     - The README gives no MD5 of the final DEFs, release 1.2's recorded one
       belongs to a superseded layout, and no clean three-release ``make
       signoff`` had passed after the packer fix.
     - Low
     - ``runs/def_md5.txt`` holds the baseline of the clean release run of
       commit ``7c5e4bf``, and ``make def-baseline`` compares the rebuilt
       final DEFs with it after ``make signoff`` and in CI.
     - The clean ``make signoff`` of the four releases (run 024) and CI.
     - Release 2.0
   * - R38
     - At four channels a read response can reach a group boundary before
       its request's acknowledgement has returned, and ``bb_in_ready`` then
       rises two ``clk_bb`` cycles after the response, against 0 for release
       2.0 in the interface document. The five-channel block also answers a
       read of CAPTURE_DATA before the acknowledgement has returned, so its
       ``bb_in_ready`` can rise up to two cycles after the response, as the
       interface document gives for release 1.2.
     - Medium
     - ``dbe4/link_ready.patch`` holds the response until the handshake has
       returned, so that ``bb_in_ready`` rises at the edge that takes it.
     - The testbench's capture run, which failed without the patch (run 022)
       and passes with it (run 023).
     - Release 2.0
   * - R39
     - A write cut by ``rst_mod_n`` between its header and its data word is
       applied with the header as its data. The parser keeps PARSE_DATA across
       the flush, takes the resent header as the data word, and then parses
       the data word as a header.
     - High
     - ``link_reset/rtl.patch`` returns the parser to PARSE_IDLE on any flush,
       so the sender resends the whole write.
     - The testbench's link_cut run, which fails on the earlier RTL and
       passes on the mended RTL (run 025).
     - Releases 1.2 and 2.0
   * - R40
     - A second ``rst_mod_n`` 2 to 5 ``clk_bb`` edges into the flush of a
       first one lets ``bb_in_ready`` rise before the repeated flush, and a
       write taken then is lost. The ``clk_mod`` flush controller sees its
       own reset two edges late and can drop its request just after that
       reset starts, and the ``clk_bb`` side runs as soon as the request
       falls.
     - High
     - The controller raises a flush-done flag one edge after it runs, which
       either reset clears at once, and the ``clk_bb`` side takes no word
       until it sees that flag.
     - The testbench's reset_repeat run (385 second resets), which fails on
       the earlier RTL and passes on the mended RTL (run 025).
     - Releases 1.2 and 2.0
   * - R41
     - DROP_COUNT, which only ``rst_mod_n`` resets, takes the FIFO's drop
       flag, which ``rst_bb_n`` clears at any point of the cycle, so a
       ``rst_bb_n`` can corrupt the count. The ``clk_bb`` parser likewise
       takes its next state from ``bb_in_ready``, which ``rst_mod_n`` clears
       at once.
     - High
     - The drop flag reaches the count through a synchronizer, and the parser
       takes words by a copy of ``bb_in_ready`` that only ``rst_bb_n``
       clears.
     - ``make check-reset-crossing``, which finds these four paths in release
       1.0's RTL and none in releases 1.2 and 2.0. The simulator runs with zero
       delay and cannot show the fault.
     - Releases 1.2 and 2.0

2 Coverage by stage
===================

At the trial netlist stage R1 to R8, R12, R14 and R15 are covered by the model,
the RTL and the testbench, R9, R16, R17 and R18 by the floorplan, R20 by the
integration notes, R12 also by placement, and R13 by synthesis. The first full
pass covers the rest. R10 needs the clock trees and the routed database for the
early group's offset, the insertion and skew at every corner, the hold-buffer
area and the early group's 17 SRAM clock pins (R19). R11 needs routed
slow-corner slack on the SRAM read paths, and R9 and R16 need global routing without
overflow. R21 to R25 are covered by the ECO's bench, its own checks and its
sign-off (runs 014 and 015), R26 by the testbench of both releases
(run 017), R30 by the analysis record (run 018) and R27 to R29, R31 and R32
by release 1.2's layout, own checks and sign-off (run 019). R33 to R38 are
covered by release 2.0's layouts, own checks and sign-off (runs 022 and 023)
and by the clean ``make signoff`` of the four releases (run 024). R39 to
R41 are covered by the testbench and the reset crossing check of releases 1.2
and 2.0 and by their new layouts and sign-off (run 025).
