============================================================
Run 017: the level word's saturation and two closed branches
============================================================

Release 1.1's default mutant draw has one survivor, row 13 of its
``mutants.csv``::

    dbe_level.sv:19: g_channel[2].u_channel.u_level.magnitude[27] stuck at 0
    as the condition of 'magnitude[27] ? 8'hff : magnitude[26:19]'

The mutant removes the saturation of the level word (review finding R2).
Release 1.0's RTL holds the same test as an ``if`` at line 20 of
``rtl/dbe_level.sv``; its draw does not pick that site, and its coverage lists
the line as not reached. This run works out whether any input reaches it,
closes the other branches that no run reached, and repeats the function group
of both configurations on the routed databases.

The survivor cannot be reached
==============================

The level detector forms ``magnitude = cic_out[27] ? -cic_out : cic_out`` in
28 bits. For a positive ``cic_out`` bit 27 of the magnitude is 0. For a
negative one from -1 to -(2^27 - 1) the magnitude lies between 1 and
2^27 - 1, so bit 27 is again 0. Only ``cic_out`` = -2^27 (-134,217,728),
whose negation wraps to itself, sets bit 27. The guard and the mutant differ
for that one value only.

The number formats of the specification (sections 2, 3.3 and 3.5) bound the
comb-integrator output as follows:

1. Every recombined sample is x = c1 * 2^11 + w_p * c2, with c1 from -8 to 7
   and c2 from -4 to 3 for any code on the pins, and w_p from 0 to 4095 for
   any weight that a register write or the calibration can set (12 bits,
   saturating). Its least value is -8 * 2,048 - 4,095 * 4 = -32,764 and its
   greatest 7 * 2,048 + 4,095 * 3 = 26,621.
2. Output k of the comb-integrator is u[k] = sum of h_i * x[8k + 7 - i] over
   the 29 coefficients of (1 + z^-1 + ... + z^-7)^4, which are all positive
   and sum to 4,096. Hence -4,096 * 32,764 = -134,201,344 <= u[k] <=
   4,096 * 26,621 = 109,039,616.
3. The least value lies 16,384 above -2^27, so no output equals -2^27. The
   specification's section 3.6 says as much: the saturated case is kept only
   as a guard.

The RTL gives exactly u[k]. The recombination registers, the feed-forward
terms, the four integrator states, the comb delays and the output register of
``dbe_cic`` all run on the channel's gated clock and clear with the same
asynchronous reset, so a gated channel stops all of them in the same edge and
resumes with a consistent state, and ``scan_en`` opens the gate for all of
them together. The states wrap modulo 2^28, and the fourth difference of the
last state is exact because the magnitude of u stays below 2^27
(specification, section 3.5). The comb-integrator
takes its samples from the recombination alone. Only a scan load, which the
netlist has and the RTL that the testbench runs has not, could place -2^27 in
the output register.

The largest reachable magnitude is already driven and checked: the level run
sets every weight to 4,095 and holds the codes at 0 and 0 (x = -32,764) for
150 cycles, so u = -134,201,344 and the level word is 255 from bits 26 to 19
alone (134,201,344 / 2^19 = 255.97), which the testbench compares with its
reference at every edge. With the mutant on, that word is the same. The mutant
therefore changes no output for any input from the pins. The sign-off's proof
did not decide it within its time, so by the sign-off's rule it stays a
survivor, listed with the five of ``runs/007_mutant_draws.rst``. The same
arithmetic is the reason that the guard's branch stays uncovered in both
configurations.

Two branches closed
===================

The coverage of release 1.0's testbench (commit ``0291c55``) left three
branches: the guard above, the positive arm of the half-band saturation
(``rtl/dbe_halfband.sv``, line 127, ``16'h7fff``) and the flush of the link's
parser while a read waits for its response (``rtl/dbe_link_bb.sv``, line 289).
Both of the last two are reached by short tests, added in commit
``5539089``.

Half-band saturation at +32,767
-------------------------------

A steady input gives at most 26,621 at the output, and the level run's tones
and steps overshoot only below -32,768. The model's filters give the
combined response from x to the half-band output; a search over pulse trains
of full-scale codes found that 38 samples of 26,621 in every 54, the rest at
-32,764, reach 34,851 before saturation, for any alignment to the decimation
phase. The level run now plays that train for 300 cycles at the largest
weight, with a different alignment in each channel, and fails unless every
channel's reference clips above 32,767 at least ten times. Every word is
compared on ``bb_out`` as before.

A read cut by ``rst_mod_n`` at every edge
-----------------------------------------

The reset_mod run now sends 24 reads of CHANNEL_ENABLE and asserts
``rst_mod_n`` 0 to 23 ``clk_bb`` edges after each header is accepted, then
reads the register again. The reset lands before the request crosses, while
the parser waits for the response, and after the response. In the run with
nominal clocks, 12 reads were answered before the reset, 1 at the first
``clk_bb`` edges after it and 11 not at all.

The first version of the sweep failed at the eleventh read::

    BENCH FAIL 24851.3 ns: unexpected read response 5f0000020000001f (waiting 0, tag 5f, address 0002)

The response came 16.6 ns after ``rst_mod_n`` fell, before the ``clk_bb``
side's synchronizer showed the reset, and carried the right data. The
interface document allowed that window for words of the FIFO only, and said
that a read whose response was not on ``bb_out`` at the reset gets none. The
document now gives a waiting response the two-edge window of the FIFO's words
(section 7.3 and the table of corner cases), the testbench counts a response in
that window as the read's completion, and review finding R26 records it. The
RTL is unchanged.

Each test fails on a bad input
------------------------------

Each branch was mutated by hand, in a copy of the RTL, and built with the
sign-off's bench command line:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutation
     - Testbench of ``0291c55``
     - Testbench of ``5539089``
   * - ``16'h7fff`` read as ``16'h7ffe`` in the half-band saturation
     - 12 of 12 runs pass
     - level fails: ``bb_out channel 3 time 1117: expected 32767, seen 32766``
   * - Flush term of the parser's release state tied to 0 (line 289)
     - 12 of 12 runs pass
     - reset_mod fails: ``bb_in_ready low for 2000 cycles after a request``

Neither mutation is in a sign-off draw, so no sign-off command repeats
them; they were run with the bench binary and ``+test=level`` or
``+test=reset_mod``.

The level-overload patch of the testbench was regenerated on the new
testbench, and all 13 runs of release 1.1 pass on the patched RTL. The model
and its generated cases are unchanged, and ``model/check.py`` passes.

Function group of both configurations
=====================================

Both configurations' function groups were run on the routed databases of the
working build, whose final DEFs are byte for byte run 015's (MD5
``7c25b6db...`` and ``9099ed45...``), with
``signoff run CONFIG --only design,bench,gatesim,coverage,mutants`` and an
``--out`` folder of their own. Both ended in SIGNOFF PARTIAL, the verdict of
``--only``, with every check run passing:

.. code-block:: text

   goldcrest_dbe       design 14/14, bench 17/17, coverage 3/3, gatesim 24/24, mutants 2/2
   goldcrest_dbe_eco1  design 14/14, bench 17/17, coverage 3/3, gatesim 24/24, mutants 2/2

The gate-level runs pass on the synthesized and the final netlists from three
random starts and from all ones. The mutant draws and coverage before and
after the new tests are given in the table below. The "before" figures of
release 1.0 are from a run of design, bench, coverage and mutants on commit
``0291c55``'s testbench in the same build; those of release 1.1 from the same
group on a worktree of commit ``0291c55``.

===============  ==========  ===========  ===========  ==========  ==========================
Configuration    Testbench   All          Control      Survivors   Coverage, lines / branches
===============  ==========  ===========  ===========  ==========  ==========================
Release 1.0      0291c55     30 of 30     20 of 20     none        775 of 779 / 315 of 318
Release 1.0      5539089     30 of 30     20 of 20     none        777 of 779 / 317 of 318
Release 1.1      0291c55     29 of 30     20 of 20     13          796 of 798 / 327 of 330
Release 1.1      5539089     29 of 30     20 of 20     13          798 of 798 / 329 of 330
===============  ==========  ===========  ===========  ==========  ==========================

Release 1.0's draw also proved 4 and 2 mutants equivalent and set one aside;
release 1.1's proved 2 and 2 equivalent and set one aside. The draws are the
same before and after, because they depend on the RTL alone. What stays
uncovered is the level guard alone, in both configurations.

The draws with seeds 2 and 3 of ``runs/007_mutant_draws.rst`` were run
again on release 1.0 with the new testbench (``signoff run ... --only mutants
--seed 2`` and ``--seed 3``, each with its own ``--out``). They give run 007's
figures: seed 2 catches 29 of 30 and 20 of 20 with mutant 29 surviving, and
seed 3 catches 28 of 30 and 18 of 20 with mutants 0, 2, 91 and 99 surviving.

The bench figures came out as recorded (``bench_channel_msps`` 75.007,
``bench_steady_start_ns`` 22,424 and ``bench_steady_end_ns`` 222,404 in both
configurations), so ``runs/signoff.csv`` was not renewed.

Checks and gaps
===============

- The unreachability of the level guard is the arithmetic above, not a
  machine proof; the sign-off's proof did not decide it.
- The layout, timing and the rest of the sign-off were not run again: no RTL,
  constraint or layout input changed.
