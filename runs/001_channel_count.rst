==========================================
Run 001: first synthesis and channel count
==========================================

The first full-size synthesis ran at the mission clock (6.666 ns at the slow
corner) with the final settings: registers kept, same polarity, the technology
LEF for wires, the kit's dont-use list and plain flops, which the layout later
swaps for scan flops. It ran on the RTL of commit ``78d3729`` (four channels by
default) and again with ``NUM_CHANNELS`` set to 5. The figures are given in
the table below.

==============================  ===============  ===============
Figure                          N = 4            N = 5
==============================  ===============  ===============
Cells, all                      87,892           109,134
Cells without buffers           86,178           107,090
Registers                       12,469           15,364
Standard-cell area (um2)        1,334,156        1,653,362
SRAM macros                     10               12
Synthesis timing estimate       met, +0.15 ns    met, +0.12 ns
==============================  ===============  ===============

About 21,100 cells go with each channel and 3,600 with the shared logic. Five
channels come nearest 105,000 cells (4,134 over, against 16,999 under at four),
so ``NUM_CHANNELS`` is 5.

At five channels the macro rows of the four-channel plan no longer fit the
62% core, because a row would hold three capture SRAMs and a FIFO half
(3,176 um against a core about 2,600 um wide). The floorplan was changed and
reviewed again (findings R16 to R20 of the review table): two capture SRAMs
and a FIFO half in each edge row, channel 2's capture SRAM alone in the
middle band, and the delay lines placed with every pin edge facing open core.
