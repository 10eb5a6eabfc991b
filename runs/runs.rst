==================
Goldcrest-DBE runs
==================

Each run that decided something has a record beside this table. Timing is the
slow corner's setup WNS and TNS on ``clk_mod`` and the worst hold over both
modes and all corners that the run timed. The area is the standard-cell area.
The runs are listed in the table below.

=====  =========  =========  ==========  =========  ==========  =========  =====  =========  ==========  ========
Run    Commit     Channels   Stage       WNS (ns)   TNS (ns)    Hold (ns)  Over-  DRC        Cells       Area
                                                                           flow                          (um2)
=====  =========  =========  ==========  =========  ==========  =========  =====  =========  ==========  ========
001    78d3729    4 and 5    synthesis   +0.15      0                                        87,892 /    1,334,156 /
                                                                                             109,134     1,653,362
002    78d3729    4          placement   -1.961     -11.389     +0.693                       101,017     1,611,813
003    1b57e7b    5          placement   +0.322     0           -0.58                        119,430     1,949,257
004    1b57e7b    5          clock tree  +0.40
005    1b57e7b    5          routed      +0.338     0           -0.023     3      0          125,565     2,032,416
006    9232fdf    5          GDS         +0.461     0           +0.057     3      0          122,996     2,022,610
008    b63e0d3    5          sign-off    +0.293     0           +0.027     2      0          122,429     2,017,889
009    ccf1ce1    5          ECO         +0.259     0           +0.018     2      0          122,940     2,021,684
010    ccf1ce1    5          ECO         +0.217     0           +0.018     2      0          121,970     2,013,599
011    ccf1ce1    5          ECO         +0.329     0           +0.022     2      0          121,216     2,014,904
012    4db3cad    5          sign-off    +0.305     0           +0.021     2      0          121,232     2,007,875
013    4a23517    5          release     +0.305     0           +0.021     2      0          121,232     2,007,875
014    06eb5f6    5          ECO         +0.305     0           -0.005            0          121,504     2,013,342
015    8638bbc    5          release     +0.305     0           +0.020     0      0          121,642     2,014,898
016    54728e8    5          release     +0.305     0           +0.020     0      0          121,642     2,014,898
017    5539089    5          function
018    8626d26    5          power
019    d0163c2    5          sign-off    +0.062     0           +0.032     1      0          113,477     1,946,254
020    fae3fcb    5          release
021    0b0d341    5          release     +0.100     0           +0.026     1      0          113,279     1,945,539
022    917d89e    4          sign-off    +0.275     0           +0.028     7      0          94,149      1,611,474
023    d6742ab    4          sign-off    +0.227     0           +0.028     27     0          92,763      1,590,822
024    363253e    4 and 5    release
025    990f282    5          sign-off    +0.222     0           +0.026     5      0          113,893     1,945,323
025    990f282    4          sign-off    +0.368     0           +0.030     63     0          92,859      1,597,392
026    dc680be    5          sign-off    +0.271     0           +0.014     3      0          113,316     1,943,593
026    dc680be    4          sign-off    +0.145     0           +0.021     110    0          92,911      1,594,379
=====  =========  =========  ==========  =========  ==========  =========  =====  =========  ==========  ========

``signoff.csv`` beside this table is written by the sign-off command's
``--record`` option from the full sign-off of run 012, and every full sign-off
compares its main figures with it. The hold of runs 002 and 003 is with ideal
clocks. Run 013 is the clean rebuild
of run 012 with the release sign-off, and its layout equals run 012's. The
figures of runs 008, 012 and 013 are the sign-off's, at its RC corners, and those of runs 009 to 011 the
flow's after the ECO, on the same parasitics. Runs 009 to 011 were built from
the working tree on the way to commit ``ccf1ce1`` and differ from it in margins
only, as ``009_eco_and_margins.rst`` lists. Run 007 is the record of the mutant draws. Run 014 is the level-overload ECO of
release 1.1 on run 013's layout, with the sign-off's figures of its working
build, and its hold is the shift-mode miss that its record lists. Run 015 is
the clean ``make signoff`` of both releases, with the level-overload ECO's
layout closed; its figures are the ECO's sign-off's, and its final DEF equals
that of the working build of the same flow. Run 017 adds tests to the
testbench and runs the function group of both releases on the layouts of
run 015; it times nothing. Run 018 breaks release 1.1's workload power down
and times nothing. Run 019 is release 1.2, the clock-gated layout of revision
0x02, with the flow's cells and area and the sign-off's slack, and run 020 is
the clean ``make signoff`` of all three releases, in which release 1.2's RTL
check failed, and run 021 is release 1.2 built and signed off again with the
fix. Runs 022 and 023 are the layouts of release 2.0, the four-channel
derivative ``goldcrest_dbe4``, whose figures are the flow's cells and area
and the sign-off's slack; run 022's RTL lacked the link fix. Run 024 is the clean ``make signoff`` of all
four releases. Run 025 is releases 1.2 and 2.0 laid out again with the mend
of the link's reset handling and signed off, one row each, and run 026 is
both laid out again with their port buffers at their pins and buffered clock
roots and signed off, one row each. Overflow counts gcell edges
one track over the adjusted capacity, each with free tracks left.

RTL freeze
==========

The RTL was frozen at commit ``1b57e7b`` once the full sign-off of run 008 had
passed coverage (90% of lines and branches). Runs from 006 on are built from
it. At the freeze the synthesized netlist holds 108,332 cells at five channels,
and the outline is 2,664.00 by 1,776.60 um.
