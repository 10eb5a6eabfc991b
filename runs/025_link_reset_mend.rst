=================================================
Run 025: releases 1.2 and 2.0 with the link mend
=================================================

Three faults of the link and the registers are in the RTL of every release
(review findings R39 to R41). A write cut by ``rst_mod_n`` between its header
and its data word was applied with the header as its data, a second
``rst_mod_n`` early in the flush of a first one let ``bb_in_ready`` rise before
the repeated flush and lost the write taken then, and DROP_COUNT, reset by
``rst_mod_n`` alone, took the FIFO's drop flag, which ``rst_bb_n`` clears at
any point of the cycle. ``link_reset/rtl.patch`` mends all three in the
copies of releases 1.2 and 2.0: the parser returns to PARSE_IDLE on any flush,
the ``clk_mod`` flush controller raises a flush-done flag that either reset
clears at once and without which the ``clk_bb`` side takes no word, the drop
flag reaches DROP_COUNT through a synchronizer, and the parser takes words by
a copy of ``bb_in_ready`` that only ``rst_bb_n`` clears. Both releases were
laid out again from synthesis and signed off with ``--record`` in the
project's build folder. Releases 1.0 and 1.1 keep the faults and were not
laid out again.

Tests
=====

``link_reset/tb.patch`` adds three testbench runs, which follow ``reset_bb``
in one simulation when ``+link`` is given, because the sign-off takes twelve
runs at most. The runs and their results on the earlier and the mended RTL
are given in the table below, at N = 5 and N = 4 (the simulator, seed 1).

===============  ==============================================  ==============  ==========
Run              Checks                                          Earlier RTL     Mended RTL
===============  ==============================================  ==============  ==========
link_cut         22 writes cut by ``rst_mod_n`` after the        fails, 30       passes
                 header, resent whole and read back; data        errors
                 words that would parse as requests
reset_repeat     385 second ``rst_mod_n`` pulses across the      fails, 30 to    passes
                 first one's flush, each followed at once by a   32 errors
                 write and its read; ``bb_in_ready`` must stay
                 high once risen until the last word is taken
reset_latency    40 resets of each domain at random points,      fails (6 to     passes
                 ``bb_in_ready`` counted from the rising edge    9 edges)
===============  ==============================================  ==============  ==========

The first errors on the earlier RTL were the ones reported against it::

   BENCH FAIL 1771.3 ns: bb_in_ready fell after a write header or a no-operation word
   BENCH FAIL 1821.3 ns: bb_in_ready rose 7 clk_bb cycles after a write data word, not 9
   SCRATCH reads 40110001 status 0 after a write of 00000123 sent again, cut 2 edges after its header
   SCRATCH reads 00000000 status 0 after a write of 22000001, second reset 27.00 ns after the first

Over 960 resets of each domain (``reset_latency`` with seeds 1 to 24) the
mended RTL gives 10 to 12 ``clk_bb`` edges from ``rst_bb_n`` and 10 to 13 from
``rst_mod_n`` to ``bb_in_ready``, at N = 5 and N = 4, and the run's bounds and
the interface document say so. The read monitor's bound from a read response
to ``bb_in_ready`` was one edge; the link runs' reads meet the interface
document's 2 at five channels, so the bound is 2 there and 0 at four.

The simulator runs with zero delay, so no run can show the DROP_COUNT fault.
``scripts/check_reset_crossing.py`` elaborates the RTL and lists every
register cleared by one reset input that takes its next state through logic
alone from a flop that another reset input clears, synchronizer inputs
aside. On release 1.0's RTL it finds four such paths (``make
check-reset-crossing-fault``)::

   request (rst_bb_n) <- bb_in_ready (rst_bb_n,rst_mod_n)
   u_link_bb.parse_state (rst_bb_n) <- bb_in_ready (rst_bb_n,rst_mod_n)
   u_link_bb.response_seen (rst_bb_n) <- bb_in_ready (rst_bb_n,rst_mod_n)
   u_registers.drop_count (rst_mod_n) <- drop (rst_bb_n,rst_mod_n)
   RESET CROSSING FAIL

and none on releases 1.2 and 2.0 (``RESET CROSSING PASS``). Registers with no
reset are not checked.

The mutant draw of release 2.0 on the mended RTL left a new survivor, number
14: channel 2's comb-integrator delay line without its reset. A reset of the
minimum width, two ``clk_mod`` cycles, holds the datapath in reset for four
edges, and such a line then keeps its oldest value, which reaches
``mod_level`` and samples s[0] to s[11]. The ``reset_mod`` run now pulses
``rst_mod_n`` at that width four times. A copy of the RTL with that line
written without its reset fails there in both simulators, but the sign-off's
own mutant 14 still passes every run, and the difference between the two was
not found.

Layouts
=======

The flow's figures are given in the table below. Release 2.0 keeps its
settings. Release 1.2's first layout of the mended RTL gave a ``clk_mod`` skew
of 0.617 ns at the slow corner against the 0.6 ns limit, with its three
earliest sinks SRAM clock pins up to 0.09 ns ahead of the interface registers.
A lead of 0.35 ns for the whole early group gave 0.498 ns but 198.14 mW
against release 1.2's target of 197.9 mW, with more hold buffers on the
modulator inputs. The final layout gives the SRAM clock pins a lead of
0.30 ns and keeps 0.40 ns for the interface registers
(``flow/settings_lp.tcl``).

=================================  ====================================  ====================================
Figure                             Release 1.2                           Release 2.0
=================================  ====================================  ====================================
Synthesized cells (sign-off)       99,958                                80,943
Placed cells, cell area (flow)     113,893, 1,945,323 um2                92,859, 1,597,392 um2
Outline                            2,664.00 x 1,776.60 um (release       2,398.56 x 1,602.72 um (3,844,220
                                   1.0's)                                um2, bound 3,846,000)
Global routing overflow            5 tracks on 5 edges                   63 tracks on 34 edges
Detailed routing                   no violation                          no violation
Scan chains                        975 to 976 flops                      793 to 794 flops
Spare cells                        none                                  96 groups, 1,152 cells, 14,806 um2,
                                                                         reach 150.5 um
Final DEF MD5                      ``5bd9d71a68a5074d5ebb829d3824691f``  ``8da2f33d23124b96665f46c6536ff7ef``
=================================  ====================================  ====================================

Release 2.0's global-routing overflow lies, as in run 023, in the margin
between the core's east edge and the die's in front of the FIFO halves;
detailed routing closed it. Its outline follows its own synthesis, which grew
by 137 cells, and is 1,780 um2 under the die-area bound. The spare groups'
reach is 1.2 um more than run 023's on this outline.

Figures
=======

The sign-off's and the own checks' figures are given in the table below,
setup and hold in ns.

=====================================  ===============================  ===============================
Figure                                 Release 1.2                      Release 2.0
=====================================  ===============================  ===============================
Setup func, slow / typical / fast      +0.222 / +1.794 / +2.593         +0.368 / +1.861 / +2.637
Hold func, slow / typical / fast       +0.029 / +0.074 / +0.027         +0.030 / +0.081 / +0.030
Setup shift, slow / typical / fast     +7.765 / +8.579 / +9.030         +8.097 / +8.729 / +9.106
Hold shift, slow / typical / fast      +0.171 / +0.076 / +0.026         +0.125 / +0.081 / +0.030
clk_mod insertion, slow/typ/fast       2.363 / 1.531 / 1.084 ns         2.187 / 1.431 / 1.012 ns
clk_mod skew, slow/typ/fast            0.539 / 0.349 / 0.275 ns         0.534 / 0.374 / 0.294 ns
Early group ahead of main, slow        0.393 ns                         0.412 ns
clk_bb insertion, slow/typ/fast        1.117 / 0.717 / 0.496 ns         1.060 / 0.690 / 0.482 ns
clk_bb skew, slow/typ/fast             0.140 / 0.103 / 0.081 ns         0.137 / 0.100 / 0.079 ns
Hold buffers                           1.19% of standard-cell area      1.05% of standard-cell area
SRAM read slack, worst                 +0.807 ns                        +0.926 ns
Die-level interface, worst             +0.008 ns (code hold, slow)      +0.116 ns (code hold, slow)
IR drop                                0.187%                           0.108%
Power on the workload                  195.93 mW (target 197.9)         159.09 mW
Throughput per channel                 75.007 MS/s                      75.007 MS/s
Sign-off                               SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
=====================================  ===============================  ===============================

The verdicts, as the runs printed them:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS goldcrest_dbe4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A second sign-off of each database with the release bars (``signoff run
... --release``), which also compares the recorded figures, ended:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of ``make signoff``'s release step passed on both databases,
with the fault cases and the reset crossing check and its fault case, but
for release 1.2's Liberty view at the slow corner. Its hold arc at
``mod_code1[55]`` gives 0.073 ns of slack where the sign-off gives 0.052 ns,
0.5 ps beyond the check's 20 ps tolerance, so ``make LP=1 check-views``
fails::

   mod_code1[55]          min       0.073      0.052     +0.020 FAIL
   liberty slow: 868 port paths compared, 1 beyond 0.020 ns, FAILED

The typical and fast views pass, and so do release 2.0's three. Release 1.2's module proofs against release 1.1
(``make LP=1 equiv-lp``) compare the clock-gated copy without the mend, and
its netlist is proved against the mended RTL. The power by kind is given in
the table below (mW, typical corner, on the workload), from
``scripts/power_breakdown.py`` on each run's per-instance table.

=================  ======================  ======================
Kind               Release 1.2             Release 2.0
=================  ======================  ======================
Flip-flops         109.77                  89.25
Clock buffers      30.47                   26.90
Other logic        34.11                   27.83
SRAM macros        15.25                   10.80
Repair buffers     5.18                    3.43
Hold buffers       0.93                    0.69
Clock gates        0.22                    0.17
Total              195.93                  159.09
=================  ======================  ======================

Not checked
===========

- Release 1.2's slow Liberty view is 20.5 ps more optimistic than the
  sign-off on one input hold arc (above); the cause was not traced.

- Release 1.2's die-level interface passes with 8 ps of margin on the code
  hold at the slow corner, against 98 ps in run 021. The cause was not
  traced.
- The stream checker of the testbench loses track when the link runs follow
  runs other than ``reset_bb``: appended to ``workload``, ``reset_mod``,
  ``reset_write``, ``delay``, ``calibration``, ``level`` or ``scan`` at one
  channel count or both, they end with stream errors, and after ``scan``
  with the watchdog. This was not traced to the checker or to the RTL.
- Survivor 14 of release 2.0's draw, above.
- The request rows of the interface document's latency table were not
  measured again on the mended RTL.
- ``make signoff`` of the four releases was not run on a clean checkout.
