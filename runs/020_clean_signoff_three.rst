=====================================================
Run 020: three releases signed off in one make call
=====================================================

Run 020 is ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
LP_SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on a clean clone of commit
``fae3fcb``, with an empty build folder and an empty home folder. It rebuilt
release 1.0 from its RTL, release 1.1 as the ECO on that layout and release
1.2 from its patched RTL, ran every own check of each and then each
sign-off: release 1.0 and release 1.1 with the release bars, and release 1.2
with ``--record``, which wrote its rows of ``runs/signoff.csv``. It is the
first full sign-off of releases 1.0 and 1.1 with run 017's testbench. It
exited 2 after 9,901 s, at release 1.2's sign-off, so the view checks and the
port report of release 1.2 did not run.

Verdicts, as the run printed them:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   port-slack: PASSED, no port group lost more than 0.008 ns
   SIGNOFF FAIL goldcrest_dbe_lp (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, where
the sign-off finds no lock to compare.

Releases 1.0 and 1.1
====================

Both passed their ``record`` check, so every recorded figure stands: release
1.0 gave 219.01 mW, +0.305 ns setup and +0.021 ns hold, release 1.1 gave
219.87 mW, +0.305 ns and +0.020 ns, as in runs 013 and 015. Their final DEFs
are byte for byte those of runs 013, 015 and 016 (MD5 ``7c25b6db1896...`` and
``9099ed45e285...``). The new testbench runs of run 017 change no figure. The
own checks of both passed, as did the Liberty views' check and ``make
port-slack`` with its fault case on release 1.1.

Release 1.2
===========

Release 1.2's layout is run 019's, rebuilt byte for byte (MD5
``986b6d45a823...``), and every own check passed on it, including the trial
clock check and the module-by-module proof against release 1.1. Its sign-off
passed 27 checks, among them ``power`` (196.83 mW), ``goals`` (power, IR
drop 0.1435%), ``slack``, ``clocks``, ``gatesim`` (24 of 24), ``equiv``,
``drc`` and ``lvs``. The ``rtl`` check ended in error::

   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The sign-off's RTL reader took the packer's lane registers, an unpacked array
that ``lp/rtl.patch`` writes on four gated clocks, for a memory with four
write clocks, which no library maps, and its second reader could not read the
package. Release 1.1 writes the same array on one clock with enables, which
the reader maps to registers. The array is now packed (commit
``72b75a7``), which the reader takes as registers; synthesis gives the same
logic under new register names, so release 1.2 was built and signed off again
(run 021).
