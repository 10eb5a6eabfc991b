==================================
Run 007: mutants in three draws
==================================

The sign-off draws 30 mutants over all modules and 20 more in control logic.
Its default draw left four survivors on the first testbench: a stuck bit in one
correlator's negated sample, a stuck bit in the dither-alignment shifter, a
channel's correlator bank enable stuck at 1, and the scan-clock input of the
``clk_mod`` root multiplexer stuck at 1. The correlator run and the scan run
were added for them (commit ``545fe00``), and the default draw then caught
every mutant. Two further draws, with seeds 2 and 3, were run as a probe of the
testbench's strength.

Two survivors of the seed-2 draw (a clk_bb side that resumed early and a flush
that ended too soon) and one of the seed-3 draw (the second stage of the
``clk_bb`` reset synchronizer without reset) were caught by checks added to the
reset runs, and the delay run now sets delays of 64 to 200 on every channel.
That left seven survivors on the testbench of commit ``b12c11b``.

Completion checks
=================

The twelve runs were repeated on the RTL with each of seed-2 mutants 9 and 14
switched on, and the link was traced at every ``clk_bb`` edge. Both change
what the link shows. With mutant 9 the request acknowledge toggles while a read
waits for its data, so the request handshake ends early. In 205 of 1,466 reads
``bb_in_ready`` then rose one edge sooner after the read header than in any
read of the unmutated RTL, and two of 497 writes completed in 8 edges instead
of 9. With mutant 14 the capture memory control runs on the falling edge, so a
capture read returns one ``clk_mod`` cycle sooner. In one capture read
``bb_in_ready`` then rose two edges after the response was accepted. The
unmutated RTL gave 9 edges for every write and 0 or 1 edges from the response
for every read, over all twelve runs.

The testbench now times the completion of every request that no reset
interrupts, in every run. A write must raise ``bb_in_ready`` exactly 9
``clk_bb`` edges after its data word, which is the figure of the interface's
section 3.4. A read must raise it at the edge that accepts its response or at
the next one, a row that was added to that table. The logs of the seed-2 draw
give the line that caught each mutant::

    mutant 9   test=correlator  BENCH FAIL 3741.3 ns: bb_in_ready rose 8 clk_bb cycles after a write data word, not 9
    mutant 14  test=capture     BENCH FAIL 113161.3 ns: bb_in_ready low for more than 1 clk_bb cycle after the read response

Results
=======

The three draws were run again with ``signoff run --only mutants`` (default,
``--seed 2`` and ``--seed 3``) on the testbench with the completion checks.
The results before and after are given in the table below.

============  ===========  ===========  ==================  ===========  ===========  ==================
Draw          All before   Control      Survivors before    All after    Control      Survivors after
                           before                                        after
============  ===========  ===========  ==================  ===========  ===========  ==================
default       30 of 30     20 of 20     none                30 of 30     20 of 20     none
seed 2        27 of 30     20 of 20     9, 14, 29           29 of 30     20 of 20     29
seed 3        28 of 30     18 of 20     0, 2, 91, 99        28 of 30     18 of 20     0, 2, 91, 99
============  ===========  ===========  ==================  ===========  ===========  ==================

With the same testbench the sign-off's design, bench and coverage checks pass.
All twelve runs end in BENCH PASS, also under the project's own simulator, and
together they cover 775 of 779 lines (99.5%) and 315 of 318 branches (99.1%).

Survivors that stay
===================

The five survivors below stay listed, because no port and no register can
show them. Each was run through all twelve runs on the RTL and passed. A check
at the memory wrappers would see mutants 0 and 91, but the sign-off's design
check rejects a testbench that reaches inside the design, and the netlists that
the same testbench runs on have no such names.

- Seed 2, mutant 29: ``even_line[1]`` of channel 3's half-band filter loses its
  reset. ``decim_phase`` is 0 in reset, so the line shifts at e1 and the entry
  takes the reset value of ``even_line[0]`` before the datapath leaves reset.
- Seed 3, mutant 2: ``odd_line[3]`` of channel 4's half-band filter loses its
  reset. The line holds in reset and shifts first at e4, so the stale entry
  reaches only the first half-band outputs, s[-5] to s[-1], which never enter
  the delay line.
- Seed 3, mutant 0: channel 3's delay-line read strobe also fires on idle
  cycles. It reads the address of the last true read, or next to the fill
  point an address not yet written, and ``read_data`` is loaded again with the
  next true read before the output register takes it.
- Seed 3, mutant 91: channel 0's delay-line write enable is stuck at 1. The
  memory is written on idle cycles with the address and data of the last
  write, and in reset at address 0, which the fill count keeps from being read
  before the first sample overwrites it.
- Seed 3, mutant 99: bit 6 of channel 4's fill count is inverted at every edge.
  Delay-line samples arrive on every second edge, and the first 12 edges after
  each reset carry none, so the bit is right at every edge that uses the count.

These mutants change only the number of memory accesses or state that is
overwritten before it is used. The sign-off replaces such a mutant when its
proof or its analysis of memory pins decides it, and on this design neither
decided these five in its time.

Checks and gaps
===============

The sign-off's gate-level check also passes with the completion checks, on the
synthesized and final netlists of run 008, from three random starts and from
all ones (24 of 24 items). The five survivors above were only argued and run,
not proved, and the lock and the layout checks were not part of these runs.
