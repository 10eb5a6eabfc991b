==================================
Run 007: mutants in three draws
==================================

The sign-off draws 30 mutants over all modules and 20 more in control logic.
Its default draw left four survivors on the first testbench: a stuck bit in one
correlator's negated sample, a stuck bit in the dither-alignment shifter, a
channel's correlator bank enable stuck at 1, and the scan-clock input of the
``clk_mod`` root multiplexer stuck at 1. The correlator run and the scan run
were added for them (commit ``545fe00``), and the default draw then caught
every mutant. Two further draws were run as a probe of the testbench's
strength. Their results are given in the table below, on the testbench of
commit ``b12c11b``.

============  ===========  ===========  ==============================================
Draw          All          Control      Survivors
============  ===========  ===========  ==============================================
default       30 of 30     20 of 20     none
seed 2        27 of 30     20 of 20     9, 14, 29
seed 3        28 of 30     18 of 20     0, 2, 91, 99
============  ===========  ===========  ==============================================

Two survivors of the seed-2 draw (a clk_bb side that resumed early and a flush
that ended too soon) and one of the seed-3 draw (the second stage of the
``clk_bb`` reset synchronizer without reset) were caught by checks added to the
reset runs, and the delay run now sets delays of 64 to 200 on every channel.
The rest stay as listed weaknesses of the testbench, because none of them
changes what the specification defines at the ports.

- Seed 2, mutant 29, and seed 3, mutant 2: one entry of a half-band delay line
  loses its reset. The line shifts zeros in during the reset synchronizer's
  edges, so no port shows it.
- Seed 2, mutant 14: the capture memory control runs on the falling edge. Only
  the latency of busy, done and read data changes, which the specification
  leaves free.
- Seed 2, mutant 9: a request is acknowledged while its read is still running,
  so ``bb_in_ready`` rises one ``clk_bb`` cycle sooner, still after the response.
- Seed 3, mutant 0: a delay line's read strobe stuck at 1 adds reads of the
  address just read on the idle cycles, which the next true read replaces.
- Seed 3, mutant 91: a delay line's write enable stuck at 1 repeats the last
  write with the same address and data.
- Seed 3, mutant 99: an inverted fill-count bit flips back on every idle cycle,
  and samples alternate with idle cycles, so the count is right whenever it is
  used.
