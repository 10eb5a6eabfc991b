==================================================
Run 016: both releases signed off in one make call
==================================================

Run 016 repeats run 015's clean sign-off on the commits that hold its files
(``runs/015_level_overload_signoff.rst``). It is ``make signoff
SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on a
clean clone of commit ``54728e8``, with an empty build folder and an empty
home folder and no other load. Unlike run 015, the one command passed as a
whole: release 1.0's sign-off takes the release bars and the ECO's takes
``--record``, so no run asks for both. It exited 0 after 2,431 s (41 minutes).

Verdicts, as the run printed them:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   port-slack: PASSED, no port group lost more than 0.008 ns

Release 1.0's part passed its ``record`` check (18 of 18 figures against
``runs/signoff.csv``) and its ``goals``. The ECO's part passed ``frozen`` (7 of
7), ``slack`` (36 of 36) and ``goals`` (10 of 10), and its ``--record`` wrote
the ECO's 16 rows of ``runs/signoff.csv`` again: the clone's file was
unchanged afterwards, so every recorded figure of run 015 was reproduced.
Every own check of both databases passed, as did the views' checks and the
port-slack fault case.

Both final DEFs are byte for byte those of the earlier runs: release 1.0's
(MD5 ``7c25b6db1896...``, runs 013 and 015) and release 1.1's (MD5
``9099ed45e285...``, run 015), so the figures of run 015's record stand for
this commit. The ECO was not signed off again with the release bars in this
run; run 015 did that on the same final DEF.

``lock`` is not applicable in a clone outside the project's workspace, where
the sign-off finds no lock to compare.
