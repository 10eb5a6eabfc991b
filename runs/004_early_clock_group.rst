=====================================
Run 004: clock tree and early group
=====================================

A plain tree balanced the early group with the rest of ``clk_mod``: the
interface registers and the main group both arrived at 2.26 ns at the slow
corner, which leaves the modulator input hold and the SRAM input hold with no
help from the clock. The early group (the 360 interface registers, found from
the ``mod_`` ports, and the 17 SRAM clock pins on the ``clk_mod`` tree) was then
given a latency 0.40 ns below the rest, which the tree builder turns into
skew. The figures below are the slow corner's, with extracted wires.

=======================  =============  ==============
Group                    Plain tree     Early group
=======================  =============  ==============
Interface registers      2.26 ns        1.80 ns
Main group               2.26 ns        2.20 ns
=======================  =============  ==============

An apparent drop of 0.9 ns in latency after extraction was traced to wires that
the timer still took as ideal. Parasitics now reach the timer only through
extraction for timing, and the clock report reads them so.
