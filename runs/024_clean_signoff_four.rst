=================================================
Run 024: clean sign-off of the four releases
=================================================

A clean checkout of commit ``363253e`` with an empty build folder and an
empty home folder ran ``make signoff SIGNOFF_FLAGS=--release``. It laid out
releases 1.0, 1.2 and 2.0 side by side in 14 minutes and then ran the
sign-offs of releases 1.0, 1.2 and 2.0 beside the layout of release 1.1. Three
sign-offs at once ran the machine out of memory: the kernel killed release
1.0's sign-off (9.4 GB resident), and ``make signoff`` stopped after 4,600 s
with releases 1.2 and 2.0 signed off. In the same checkout and build folder,
with every result kept, the remaining steps were then run by hand: release
1.0's sign-off run and view check (its own checks had passed before the kill),
``make signoff-1.1`` with its own checks and port slacks, ``make
port-change``, and ``make def-baseline def-baseline-fault``. Commit
``eddb94b`` limits ``make signoff`` to two sign-offs at once; that form was not
run whole. The verdicts, as the runs printed them (``lock`` is not applicable
in a clone outside the project's workspace):

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed on the four databases, and so did the Liberty views'
check of each release at three corners, release 1.1's port slacks against
release 1.0 (no group lost more than 8 ps) with their fault case, and release
1.2's port change, which is reported without a bar. The final DEFs are given
in the table below. The three five-channel DEFs equal the baseline of
``runs/def_md5.txt`` (``make def-baseline``, whose fault case was found too),
and release 2.0's equals the project build's of run 023.

=======  =================================  ===================================
Release  Final DEF                          MD5
=======  =================================  ===================================
1.0      ``goldcrest_dbe/final``            ``7c25b6db1896a32c873128228f72ad03``
1.1      ``goldcrest_dbe_eco1/final``       ``9099ed45e285ef4cef60ae3cfde89968``
1.2      ``goldcrest_dbe_lp/final``         ``66880234686261c55f4957d8e82fb795``
2.0      ``goldcrest_dbe4/final``           ``994ff7580bee38eee9e2b2c3019fb532``
=======  =================================  ===================================

The whole took about 3 hours 40 minutes of wall time, which includes the
killed sign-off, a wait for memory before release 1.0's was run again and a
clean ``make ci`` beside the first 33 minutes. It is not a measure of ``make
signoff`` in its committed form.
