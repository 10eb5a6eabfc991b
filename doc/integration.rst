==================================
Goldcrest-DBE integration notes
==================================

1 Block
=======

Goldcrest-DBE is delivered as one hard block, ``goldcrest_dbe``, with five
channels. The receiver die places it between the modulators on its west side
and the baseband fabric on its east side. The hand-off views are built by
``make handoff`` into ``build/goldcrest_dbe/handoff`` and are listed in the
table below.

==================  ==========================================================
View                Use
==================  ==========================================================
GDS                 Layout of the block, SRAM macros included
LEF                 Abstract for placement and routing at the top
Liberty             Timing view at the slow, typical and fast corners
Netlist             Routed Verilog netlist with scan
SPEF                Parasitics of the routed block at each corner
SDC                 Constraints of the ``func`` and ``shift`` modes
==================  ==========================================================

2 Pins and edges
================

The pins lie on three edges, as the specification's floorplan section draws
them. The modulator pins are on the west edge in channel order from north to
south, with ``clk_mod`` and ``rst_mod_n`` at the southern end beside the
modulators' divider. The baseband link is on the east edge with ``clk_bb`` in
the middle, and the test pins and ``clk_scan`` are on the south edge. Signals
use Metal1 to Metal5 only, so the top may route over the block on TopMetal1 and
TopMetal2 only where it keeps clear of the block's grid.

The receiver die carries four modulators. The block's fifth channel has its own
72 modulator pins (``mod_code1[159:128]``, ``mod_code2[119:96]``,
``mod_dither[39:32]`` and ``mod_level[39:32]``). Its inputs must be driven or
tied at the top, and its channel can be switched off through CHANNEL_ENABLE,
which stops its clock.

3 Clocks and resets
===================

``clk_mod`` must reach the block's pin from the modulators' divide-by-8 with the
modulator interface timed at that pin: phase data valid at most 2.4 ns after the
clock edge at the pin and held at least 0.5 ns, dither and level outputs valid
2.4 ns after it with 0.4 ns of hold at the modulator. The block's clock tree
places its interface registers in an early group so that these budgets hold
against the clock at the pin. The baseband link is timed against the mean
arrival of ``clk_bb`` at the block's registers, with 4.5 ns of input delay and
5.0 ns of output delay. ``clk_scan`` drives both trees while ``scan_mode`` is 1.

``rst_mod_n`` and ``rst_bb_n`` are asynchronous and may be asserted alone or
together, at any time. Each must stay low for at least two cycles of its clock
for the flush of the link to start. ``bb_in_ready`` shows when the block takes
configuration packets again.

4 Power
=======

The block's supply pins are its core ring and top straps on TopMetal1 and
TopMetal2, where the chip grid lands. VDD and VSS are the only supplies, and
the SRAM array supply joins VDD inside the block. The specification's limit of
3% static IR drop per rail covers the block from its pins inward. The chip grid
up to the block's pins adds its own drop, so the top must keep the supply at the
pins within the block's operating range.

5 Scan
======

The block has sixteen scan chains from ``scan_in[i]`` to ``scan_out[i]``,
balanced within 10%. Shift runs on ``clk_scan`` at 50 MHz with ``scan_mode`` and
``scan_en`` both 1. In functional mode both must be held at 0. The chains are
stitched by location, so their order follows the layout and is read from the
scan report of the flow.
