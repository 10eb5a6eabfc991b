==================================
Goldcrest-DBE integration notes
==================================

1 Block
=======

Goldcrest-DBE is delivered as one hard block, ``goldcrest_dbe``, with five
channels, an outline of 2,664.00 x 1,776.60 um and the supplies VDD and VSS.
The receiver die places it between the modulators on its west side and the
baseband fabric on its east side. The figures of these notes come from the
layout of run 012 (flow of commit ``4db3cad``, RTL of commit ``1b57e7b``) and
its full sign-off, and are refreshed when the layout changes.

The hand-off views are built from the final database by ``make views`` into
``build/goldcrest_dbe/views``. They are listed in the table below.

==========================  ==========================================  ==============
File                        Use                                         Make target
==========================  ==========================================  ==============
``goldcrest_dbe.gds``       Layout of the block, SRAM macros included   ``views``
``goldcrest_dbe.lef``       Abstract for placement and routing          ``lef``
``goldcrest_dbe_*.lib``     Timing view at the slow, typical and fast   ``liberty``
                            corners, functional mode
``goldcrest_dbe.v``         Routed netlist with scan, without fill      ``netlist``
``goldcrest_dbe_*.spef``    Parasitics of the routed block per corner   ``spef``
``goldcrest_dbe_*.sdc``     Constraints of the ``func`` and ``shift``   ``sdc``
                            modes
``goldcrest_dbe_pins.rst``  Pin and supply tables of sections 2 and 4   ``views``
==========================  ==========================================  ==============

Each corner's Liberty view is written in a session that has only that corner's
libraries loaded, from the functional constraints without their
``set_driving_cell`` lines, because the timing model would otherwise count the
driving cell of every input, the clock ports' included, into its arcs. That copy
of the constraints is made by ``make`` at build time. Each corner reads the
parasitics named by the make variable ``VIEW_SPEF_slow``, ``VIEW_SPEF_typical``
or ``VIEW_SPEF_fast``, by default the final stage's copy of the extraction
with that corner's capacitance.

The timer that writes the views drives each input pin with an ideal edge and
counts, at a multiplexer, only the edge of the input that case analysis
selects. The sign-off drives the pin through the constraints' driving cell
and counts the edges of every input. The two agree where the wire between a
pin and its port buffer is short and the inputs of each clock root that case
analysis deselects have sharp edges, as releases 1.2 and 2.0 are laid out
(*Goldcrest-DBE specification*, sections 8.3 and 9.1).

2 Pins and edges
================

The pins lie on three edges, as *Goldcrest-DBE specification*, section 8,
draws them. The modulator pins are on the west edge in channel order from north to
south, with ``clk_mod`` and ``rst_mod_n`` at the southern end beside the
modulators' divider. The baseband link is on the east edge with ``clk_bb`` in
the middle, and the test pins and ``clk_scan`` are on the south edge. Every
signal pin is a Metal3 shape of 0.72 x 0.20 um at the west and east edges and a
Metal2 shape of 0.20 x 0.72 um at the south edge, each reaching 0.72 um into the
block from the outline.

The pins of run 012 are summarized by edge and bus in the table below, which
``scripts/pin_table.py`` generates from the final DEF (``make views`` writes it
as ``goldcrest_dbe_pins.rst``). Positions are the pin centres along the edge,
from the block's south-west corner.

=====  =======  ======================  ====  =========  ======  =========  =======
Edge   Channel  Port                    Pins  Direction  Layer   From (um)  To (um)
=====  =======  ======================  ====  =========  ======  =========  =======
west   0        ``mod_code1[31:0]``     32    input      Metal3  1465.80    1747.62
west   0        ``mod_code2[23:0]``     24    input      Metal3  1451.52    1728.72
west   0        ``mod_dither[7:0]``     8     output     Metal3  1446.90    1714.44
west   0        ``mod_level[7:0]``      8     output     Metal3  1408.68    1442.28
west   1        ``mod_code1[63:32]``    32    input      Metal3  1122.24    1404.06
west   1        ``mod_code2[47:24]``    24    input      Metal3  1107.96    1384.74
west   1        ``mod_dither[15:8]``    8     output     Metal3  1102.92    1370.46
west   1        ``mod_level[15:8]``     8     output     Metal3  1064.70    1098.30
west   2        ``mod_code1[95:64]``    32    input      Metal3  778.26     1060.08
west   2        ``mod_code2[71:48]``    24    input      Metal3  763.98     1041.18
west   2        ``mod_dither[23:16]``   8     output     Metal3  759.36     1026.48
west   2        ``mod_level[23:16]``    8     output     Metal3  721.14     754.32
west   3        ``mod_code1[127:96]``   32    input      Metal3  434.70     716.10
west   3        ``mod_code2[95:72]``    24    input      Metal3  420.42     697.20
west   3        ``mod_dither[31:24]``   8     output     Metal3  415.38     682.92
west   3        ``mod_level[31:24]``    8     output     Metal3  377.16     410.76
west   4        ``mod_code1[159:128]``  32    input      Metal3  90.72      372.54
west   4        ``mod_code2[119:96]``   24    input      Metal3  76.44      353.22
west   4        ``mod_dither[39:32]``   8     output     Metal3  71.82      338.94
west   4        ``mod_level[39:32]``    8     output     Metal3  33.60      66.78
west   -        ``rst_mod_n``           1     input      Metal3  28.56      28.56
west   -        ``clk_mod``             1     input      Metal3  23.94      23.94
east   -        ``bb_out_data[63:0]``   64    output     Metal3  28.98      1747.62
east   -        ``bb_out_valid``        1     output     Metal3  980.28     980.28
east   -        ``bb_out_ready``        1     input      Metal3  956.34     956.34
east   -        ``bb_out_first``        1     output     Metal3  932.40     932.40
east   -        ``bb_out_resp``         1     output     Metal3  908.46     908.46
east   -        ``clk_bb``              1     input      Metal3  888.30     888.30
east   -        ``rst_bb_n``            1     input      Metal3  868.14     868.14
east   -        ``bb_in_valid``         1     input      Metal3  855.54     855.54
east   -        ``bb_in_ready``         1     output     Metal3  842.94     842.94
east   -        ``bb_in_data[31:0]``    32    input      Metal3  435.96     830.34
south  -        ``scan_in[15:0]``       16    input      Metal2  120.00     2472.48
south  -        ``scan_out[15:0]``      16    output     Metal2  191.52     2544.00
south  -        ``scan_en``             1     input      Metal2  1260.48    1260.48
south  -        ``clk_scan``            1     input      Metal2  1332.00    1332.00
south  -        ``scan_mode``           1     input      Metal2  1403.52    1403.52
=====  =======  ======================  ====  =========  ======  =========  =======

The block routes on every layer from Metal1 to TopMetal2, and the LEF obstructs
each of them over the whole outline. The top therefore routes no signal across
the block and reaches each pin at the edge.

3 Clocks
========

Each clock enters at one pin and drives its own tree, as listed in the table
below. ``clk_mod`` and ``clk_bb`` are asynchronous to each other, and
``clk_scan`` drives both trees through the root multiplexers while
``scan_mode`` is 1.

===============  ===========  ========================================  =========
Clock            Period       Entry pin                                 Layer
===============  ===========  ========================================  =========
``clk_mod``      6.666 ns     West edge, 23.94 um from the south edge   Metal3
``clk_bb``       10.0 ns      East edge, 888.30 um from the south edge  Metal3
``clk_scan``     20.0 ns      South edge, 1,332.00 um from the west     Metal2
===============  ===========  ========================================  =========

The insertion delay from the pin to the registers and the skew between them are
given in the table below for the layout of run 012, as ``make check-clocks``
reported them with extracted parasitics, one corner a scene. The modulator
interface registers of ``clk_mod`` form an early group that is clocked about
0.46 ns ahead of the main group at the slow corner, so the ``clk_mod`` skew
includes that offset. The mean arrival is the reference of the port budgets in
section 5, as the full sign-off of run 012 found it.

======================  ===========  ===========  ===========
Figure                  Slow         Typical      Fast
======================  ===========  ===========  ===========
clk_mod insertion       2.525 ns     1.686 ns     1.202 ns
clk_mod skew            0.582 ns     0.452 ns     0.364 ns
clk_bb insertion        1.112 ns     0.722 ns     0.503 ns
clk_bb skew             0.140 ns     0.105 ns     0.082 ns
clk_bb mean arrival     1.033 ns     0.657 ns     0.448 ns
clk_scan mean arrival   3.188 ns     2.010 ns     1.345 ns
======================  ===========  ===========  ===========

The Liberty views carry the insertion of each tree as the arcs
``min_clock_tree_path`` and ``max_clock_tree_path`` of its clock pin, so a top
that balances its own tree against the block can read it there.

4 Power
=======

VDD and VSS are the only supplies, and both SRAM supplies (``VDD!`` and
``VDDARRAY!``) join VDD inside the block. The supply pins are the block's core
ring and its top straps on TopMetal1 and TopMetal2. The pin shapes of run 012
are given in the table below, generated with the signal pins of section 2.
Positions are strap centres, x for vertical and y for horizontal shapes.

===  =========  ======  =====  ==========  ==========  ==========  ==========  =========  ================
Net  Layer      Shape   Count  Direction   Width (um)  Pitch (um)  First (um)  Last (um)  Extent (um)
===  =========  ======  =====  ==========  ==========  ==========  ==========  =========  ================
VDD  TopMetal1  straps  52     vertical    2.20        50.40       57.96       2628.36    2.40 to 1774.20
VDD  TopMetal1  ring    2      vertical    5.00        -           6.16        2657.84    2.40 to 1774.20
VDD  TopMetal2  straps  34     horizontal  2.20        50.40       56.70       1719.90    3.66 to 2660.34
VDD  TopMetal2  ring    2      horizontal  5.00        -           4.90        1771.70    3.66 to 2660.34
VSS  TopMetal1  straps  52     vertical    2.20        50.40       32.76       2603.16    2.40 to 1774.20
VSS  TopMetal1  ring    2      vertical    5.00        -           13.16       2650.84    9.40 to 1767.20
VSS  TopMetal2  straps  35     horizontal  2.20        50.40       31.50       1745.10    3.66 to 2660.34
VSS  TopMetal2  ring    2      horizontal  5.00        -           11.90       1764.70    10.66 to 2653.34
===  =========  ======  =====  ==========  ==========  ==========  ==========  =========  ================

The die grid lands on the block's TopMetal2 straps. Its own TopMetal2 straps
must run east and west across the block on the block's positions, VSS at
31.50 um plus a multiple of 50.40 um from the block's south edge and VDD
25.20 um above each VSS strap, each at least 2.2 um wide and overlapping the
block's strap over its whole length. The block must therefore be placed with
its south edge on the die grid's 50.40 um pitch. The LEF obstructs TopMetal2
over the outline, so the die's straps over the block must come from its power
grid script and not from the router. The block's own
TopMetal1 straps join its TopMetal2 straps inside the block and need no
connection from the die.

The specification's limit of 3% static IR drop per rail covers the whole path
from the die's supply pads to every cell, so the drops of the die grid and of
the block add. The block's share is 0.5% of the supply on each rail, which
leaves 2.5% to the die grid up to the block's TopMetal2 straps. The full
sign-off of run 012 computed 0.153% on VDD and 0.104% on VSS for the block, with
ideal supplies on all 36 VDD and 37 VSS TopMetal2 pin shapes. The die must feed
every one of these straps, because a strap left unfed raises the block's own
drop above that figure.

5 Interface timing
==================

The port budgets are the specification's and are given, with the reference of
each, in *Goldcrest-DBE interface*, section 2.3. They are summarized
in the table below together with what they leave to each side within one
period, less the clock uncertainty (0.2 ns setup on ``clk_mod``, 0.3 ns on
``clk_bb``, 0.05 ns hold on both).

=============================  ============  =====================  ==================================
Ports                          Budget        Reference              Left to the block
=============================  ============  =====================  ==================================
``mod_code1``, ``mod_code2``   2.4 ns valid  ``clk_mod`` edge at    4.07 ns to the capture register,
                               0.5 ns hold   the block's pin        0.45 ns of hold
``mod_dither``, ``mod_level``  2.4 ns setup  ``clk_mod`` edge at    4.07 ns from the clock pin to the
                               0.4 ns hold   the block's pin        output, no change before 0.45 ns
``bb_*`` inputs                4.5 ns        Mean ``clk_bb``        5.2 ns to the capture register
                                             arrival (section 3)
``bb_*`` outputs               5.0 ns        Mean ``clk_bb``        4.7 ns from the edge to the pin
                                             arrival (section 3)
=============================  ============  =====================  ==================================

The block's functional constraints set the minimum input delay of the codes to
0.4 ns, because the timer adds the delay of the port's driving cell (up to
0.09 ns at the slow corner) to it, so the codes are timed as held 0.5 ns after
the edge at the pin. The modulator interface is timed against the clock at the
block's own ``clk_mod`` pin, because the modulators launch and capture on the divider's
edge. The die must route ``clk_mod`` and the modulator signals so that the
divider's edge reaches the modulators and the block's pin together. Any delay of
the edge at the block's pin behind its arrival at a modulator moves the phase
data window earlier by as much, which costs hold on the inputs, and moves the
outputs later at the modulator, which costs their setup. The baseband link is
timed against the mean arrival of ``clk_bb`` at the block's registers, so the
die's clock tree must deliver ``clk_bb`` to the baseband fabric's registers at
that same time, which the Liberty views give as the clock tree path of
``clk_bb``.

The worst port slacks that the full sign-off of run 012 found against these
budgets are given in the table below, as setup and hold in each column.

=============================  ================  ================  ================
Ports                          Slow              Typical           Fast
=============================  ================  ================  ================
``mod_code1``, ``mod_code2``   +3.360 / +0.050   +3.712 / +0.099   +3.850 / +0.124
``mod_dither``, ``mod_level``  +0.337 / +2.298   +1.760 / +1.294   +2.561 / +0.719
``bb_*`` inputs                +2.532 / +0.500   +3.569 / +0.289   +4.143 / +0.175
``bb_*`` outputs               +3.092 / +1.061   +3.744 / +0.615   +4.108 / +0.373
=============================  ================  ================  ================

In shift mode every port is timed against the mean arrival of ``clk_scan`` with
8 ns of input and output delay in its 20 ns period.

6 Resets
========

``rst_mod_n`` and ``rst_bb_n`` are asynchronous and active low, and may be
asserted alone or together at any time. Each is released through a two-stage
synchronizer in its own domain. The sequence of each domain is as follows:

1. The reset pin falls. The domain's registers are reset at once, and the
   other domain learns of it through a two-stage synchronizer.
2. Either reset starts a flush of the packer, the output FIFO and both halves
   of the link's request and response handshakes. ``bb_in_ready`` is 0 during
   either reset and during the flush. A word that the block presents on
   ``bb_out`` when ``rst_mod_n`` falls stays until it is accepted, while
   ``rst_bb_n`` clears ``bb_out_valid`` at once.
3. The reset pin rises. The domain leaves reset at the second edge of its own
   clock after the pin rises, and ``rst_mod_n`` must rise more than a setup
   time before the first of these ``clk_mod`` edges. The phase data captured at
   the third ``clk_mod`` edge is input cycle 0.
4. The flush completes once both domains are out of reset, and
   ``bb_in_ready`` rises again, after the latency that *Goldcrest-DBE
   interface* gives in section 3.4.

A reset of ``clk_mod`` alone returns the registers to their reset values and
restarts the datapath and the sample times at s[0]. A reset of ``clk_bb`` alone
keeps the registers and the datapath running. A request in flight when either
reset is asserted does not complete. Each reset must stay low for at least two
cycles of its clock for the flush to start. While ``scan_mode`` is 1 both
internal resets are held inactive. *Goldcrest-DBE interface*, section 7, gives
the full behaviour at the ports.

7 Link protocol
===============

Both baseband streams use a valid and ready handshake on ``clk_bb``, with a word
transferred on an edge at which both are high. The inbound stream
(``bb_in_data[31:0]``) carries configuration packets, a 32-bit header with the
operation, a tag and a register address, followed by one data word for a write.
Only one request is in flight at a time, and ``bb_in_ready`` is low from the
last word of a request until it has completed. The outbound stream
(``bb_out_data[63:0]``) carries the sample groups, marked by ``bb_out_first``,
and read responses, marked by ``bb_out_resp``, which are placed between groups.
Once the block asserts ``bb_out_valid`` it holds the word until it is accepted,
unless ``rst_bb_n`` is asserted.
*Goldcrest-DBE interface* gives the packet and response formats and the
latencies in section 3 and the register map in section 4. A sender must wait
on ``bb_in_ready`` and on the response rather than count cycles, because each
crossing of the link can add a cycle of its destination clock.

8 Fifth channel
===============

The receiver die carries four modulators, and the block has five channels. The
fifth channel (channel 4) has its own 72 modulator pins at the southern end of
the west edge (``mod_code1[159:128]``, ``mod_code2[119:96]``,
``mod_dither[39:32]`` and ``mod_level[39:32]``). Its 56 inputs must be tied to
0 at the top so that no input floats, and its 16 outputs are left open.

CHANNEL_ENABLE (address 0x0002) resets to 0x1F, with every channel enabled.
After each ``clk_mod`` reset the die's controller should write 0x0F to it,
which stops the gated clock of channel 4 and holds its filters and correlators.
The channel's input registers, dither generator and capture path keep running,
so ``mod_dither[39:32]`` keeps toggling. Its samples enter its delay line as 0,
so its lanes carry 0 from d sample times later. The lanes stay in place, so the
packing of the stream and its rate do not change.

9 Scan
======

The block has sixteen scan chains from ``scan_in[i]`` to ``scan_out[i]``,
balanced within 10%. Shift runs on ``clk_scan`` at 50 MHz with ``scan_mode`` and
``scan_en`` both 1. In functional mode both must be held at 0. The chains are
stitched by location, so their order follows the layout and is read from the
scan report of the flow.

10 Views and their checks
=========================

Each view is checked by a make target of its own, listed in the table below.
``make check-views`` runs the three checks, and ``make check-views-fault`` feeds
each check a faulty input that it must reject: the LEF with ``clk_mod`` moved by
10 um, the functional SDC with one pin name changed, the project's own
functional SDC, which sources a helper, and the fast corner's Liberty view
checked at the slow corner.

=======================  ========================================================================
Target                   Check
=======================  ========================================================================
``check-views-lef``      The LEF loads in the layout tool, and its outline, every pin's name,
                         direction, layers and shapes, and an obstruction over the outline on
                         every layer that the block routes on agree with the final DEF
``check-views-liberty``  Each corner's view, with only that corner's libraries loaded, is timed
                         inside a top of its own against the budgets of the functional hand-off
                         SDC. Every port slack must agree with the full sign-off's at that corner
                         within 20 ps
``check-views-sdc``      Each hand-off SDC is read on the hand-off netlist in a plain session. It
                         must source no script, define no command and name no object that the
                         netlist lacks
=======================  ========================================================================

The Liberty check reads the sign-off's port slacks from its run folder
(``SIGNOFF_TIMING``). The link budgets count from a register inside the block,
which the view does not have, so the check moves them onto the clock at the
port by the sign-off's mean ``clk_bb`` arrival, derated as the timer derates the
clock path. Sign-off gives an input the slack of the endpoints at which it
starts the worst path, which can be above the input's own worst slack, so an
input fails only where the view is the more optimistic. The tolerance of 20 ps
covers the interpolation of the view's tables.

The checks were run on views written from the final database of run 012
(commit ``4db3cad``), against the port slacks of its full sign-off. Their
results are given in the table below.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
``check-views-lef``            Passed, 503 pins with 682 shapes, obstructions on Metal1
                               to TopMetal2
``check-views-sdc``            Passed for both modes, every object in the netlist
``check-views-liberty``        Passed at every corner, 884 to 889 port paths compared,
                               none beyond 20 ps
``check-views-fault``          Passed, each fault found
=============================  ==========================================================

On the layouts of releases 1.2 and 2.0 of run 026 (commit ``dc680be``), the
Liberty check compared 865 to 879 and 739 to 744 port paths at the three
corners against the sign-off's port slacks, with every modulator port within
4 ps and none beyond 20 ps.

The views leave out the following:

- The Liberty views model the functional mode only. Shift mode is timed from
  the netlist, the SPEF and the shift-mode SDC.
- The Liberty views leave out the path exceptions with ``-through`` or ``-to``,
  so the bounds on the crossings and on ``scan_out`` are not in them.
  They carry no internal power.
- The SPEF files are the one extraction of the final layout with the
  capacitance scaled to each corner (1.12, 1.00 and 0.88), as the sign-off
  reads it. Coupling is grounded.
- The hand-off SDCs are written by the flow's final stage from the
  constraints as committed. Their driving cells name the slow corner's
  library, which must be loaded to read them.
- The netlist has no supply connections and no fill cells.

11 Modulator timing views
=========================

The receiver die times each modulator as a black box, ``smash_modulator``,
whose Liberty views describe its digital interface as the block sees it.
``make modulator-views`` writes them into ``build/die/views`` together with a
die netlist of the block and four modulators and the names and numbers that
the die constraints read. One generator holds every figure of this section.

11.1 Pins
---------

The pins of one modulator are listed in the table below. Modulator c drives
channel c of the block, with the bit order that *Goldcrest-DBE interface*
gives in section 2.2.

===========  =====  =====  ============================  ========================================
Pin          Dir    Width  Block port                    Function
===========  =====  =====  ============================  ========================================
``clk_div``  out    1      ``clk_mod``, modulator 0      Divide-by-8 output, source of ``clk_mod``
``code1``    out    32     ``mod_code1[32c+31:32c]``     First-stage codes, 4 bits per phase
``code2``    out    24     ``mod_code2[24c+23:24c]``     Second-stage codes, 3 bits per phase
``dither``   in     8      ``mod_dither[8c+7:8c]``       Dither, one bit per phase
``level``    in     8      ``mod_level[8c+7:8c]``        Level word
===========  =====  =====  ============================  ========================================

``clk_div`` is modelled as the source of the clock, with no arc into it, so
the die's SDC creates ``clk_mod`` on it, and every data arc is related to its
rising edge. The divider output of modulator 0 drives the block's ``clk_mod``
pin. The other dividers are left open, and each modulator launches and
captures on its own divider's edge. The inputs are taken as 5 fF each.

11.2 Wire allowance
-------------------

Every wire between a modulator and the block, ``clk_mod`` included, is allowed
0.2 ns of delay and 15 fF of load. With the 5 fF of a modulator input, the
block's outputs then drive the 20 fF that they were built for. The allowance
also bounds how far the edge at the block's ``clk_mod`` pin may trail the
divider edge of any modulator, so it is counted once on the data wire and once
on the clock. The die must route and buffer these wires within it and deliver
at the block's pins a slew no slower than the transition given in section 11.3.

11.3 Arcs and corners
---------------------

The arcs follow from the budgets of section 5 and the allowance W, as the table
below shows. Each value holds at the modulator's pins against its own divider
edge.

=================================  ===============  ======  ==================================
Arc                                Timing type      Value   Derivation
=================================  ===============  ======  ==================================
``clk_div`` to codes, late view    rising_edge      2.2 ns  2.4 ns valid at the block, less W
``clk_div`` to codes, early view   rising_edge      0.7 ns  0.5 ns hold at the block, plus W
Setup of ``dither`` and ``level``  setup_rising     2.0 ns  2.4 ns output delay, less 2W
Hold of ``dither`` and ``level``   hold_rising      0.4 ns  Modulator hold requirement
=================================  ===============  ======  ==================================

A Liberty arc carries one delay, so each corner has a late view
(``smash_modulator_CORNER_max.lib``) and an early view
(``smash_modulator_CORNER_min.lib``), which are read with ``read_liberty -max``
and ``read_liberty -min``. The arcs are the same at every corner because the
budgets are. Only the operating point and the output transition change, as
listed in the table below. The transition is that of the kit's
``sg13g2_buf_2`` into 20 fF, rounded up, which is the driver that the block's
constraints assume on its modulator inputs. ``clk_div`` has no arc, so the die
timing gives it the same slew. OpenSTA warns that the arcs start at an output
pin and reads them as written.

=========  =======  ===========  ==========
Corner     Voltage  Temperature  Transition
=========  =======  ===========  ==========
slow       1.08 V   125 C        0.09 ns
typical    1.20 V   25 C         0.06 ns
fast       1.32 V   -40 C        0.04 ns
=========  =======  ===========  ==========

11.4 Die timing check
---------------------

``make die-check`` times the die netlist at each corner in a session of its own,
with that corner's libraries and the block's routed netlist and SPEF. Its
constraints create ``clk_mod`` on every divider output and ``clk_bb`` on the
die's port, keep the block's uncertainties and derates, and give the baseband
ports the block's own budgets against the mean ``clk_bb`` arrival. The views
and the allowance are not derated. The fifth channel's code inputs are tied to
0 and its outputs are left open, as section 8 asks. For each corner and
direction the check reports two slacks:

- The path slack is that of the worst die path through the routed block, with
  the allowance on every wire.
- The budget slack sets the views' arcs and the allowance against the budgets
  at the block's pins. It is 0 when the views are exact.

It fails when either slack is negative, or when any of the 224 modulator
outputs or 64 inputs has no timed path. ``make die-check-fault`` reads views
whose late arcs are 0.3 ns later than the budget allows and must see the check
fail.

The path slacks on the layout of run 012 (commit ``4db3cad``) are given in the
table below as setup and hold. Every budget slack was 0.000 ns. In the fault
case the typical corner gave a budget slack of -0.300 ns on the codes' setup,
while their path slack stayed positive, because the block has margin that its
budget does not promise.

==================  ================  ================  ================
Direction           Slow              Typical           Fast
==================  ================  ================  ================
Modulator to block  +3.383 / +0.128   +3.709 / +0.186   +3.848 / +0.220
Block to modulator  +0.371 / +2.308   +1.782 / +1.294   +2.572 / +0.716
==================  ================  ================  ================

These slacks rest on the flow's extraction of the final layout, scaled to each
corner as the sign-off scales it. On run 011 the check failed by 0.028 ns of
code hold at the slow corner, because the block's constraints then added the
delay of their driving cell to a minimum input delay of 0.5 ns, while the views
hold the codes exactly 0.5 ns after the edge at the pin. The constraints now
give 0.4 ns (section 5).

12 Revision 0x02
================

Release 1.1 is revision 0x02 of the block. It adds the level-overload flags
(LEVEL_LIMIT at 0x0005 and OVERLOAD at 0x0006, *Goldcrest-DBE interface*
section 4.5) as an ECO on the layout of release 1.0, and it is built with
``make ECO=eco1`` into ``build/goldcrest_dbe_eco1``. For the receiver die the
two revisions differ as the table below gives.

=========================  ===================================================
Item                       Revision 0x02 against revision 0x01
=========================  ===================================================
Ports, pins and pin order  Unchanged, checked by the ECO's sign-off
Outline, LEF               Unchanged outline and pins. The LEF is written
                           again from the ECO's database, with the same pins
                           and obstructions.
Power and grid             Unchanged grid. Power and static drop as the
                           ECO's sign-off gives them in the README's
                           release 1.1 table (run 015)
Clocks                     Unchanged tree. The new registers hang on new
                           leaf buffers fed as existing leaves: the level
                           copies as the early group's, the others as the
                           main group's. ``clk_mod`` skew 0.592 ns at the
                           slow corner (0.582 ns in revision 0x01)
Liberty views              Written again from the ECO's database. Port
                           arcs move as the next row says
Modulator interface        Nine output buffers behind ``mod_dither`` and
                           ``mod_level`` are one size larger, so that no
                           port group ends below its revision 0x01 setup
                           slack by more than 8 ps at any corner; the
                           output hold at the pins rises by up to 16 ps.
                           The die-level interface check passes at three
                           corners (run 015)
Registers                  ID reads 0x4744_0502, and 0x0005 and 0x0006 are
                           mapped
Scan                       16 chains. Chain 0 holds 1,025 flops and the
                           others 972 or 973
=========================  ===================================================

The die's integration of revision 0x01 carries over. Its software must read
the ID's revision before it uses the flags, since revision 0x01 answers 0x0005
and 0x0006 as unmapped.


13 Release 1.2
==============

Release 1.2 is revision 0x02 in a new layout that draws less power. Its
function, register map and ID (0x4744_0502) are release 1.1's, and it is built
with ``make LP=1`` into ``build/goldcrest_dbe_lp``. It replaces release 1.1 in
the receiver die's floorplan without change to the die. For the receiver die
the two layouts of revision 0x02 differ as the table below gives.

=========================  ===================================================
Item                       Release 1.2 against release 1.1
=========================  ===================================================
Ports, pins and pin order  Unchanged; the pins of the final DEF, supply pins
                           included, are release 1.0's
Outline, LEF               Unchanged outline (2,664.00 by 1,776.60 um). The
                           LEF is written from release 1.2's database, with
                           the same pins and obstructions
Power and grid             Unchanged grid. 197.5 mW on the workload at the
                           typical corner against 219.9 mW (run 021)
Clocks                     A new tree with 35 clock gates instead of 15.
                           ``clk_mod`` skew 0.558 ns and insertion 2.276 ns at
                           the slow corner (run 021)
Liberty views              Written from release 1.2's database
Modulator interface        Timed against the sign-off's port budgets and by
                           the die-level check at three corners. The change
                           of each port group's slack against release 1.1 is
                           given by ``make LP=1 port-change``
Registers                  Unchanged
Scan                       16 chains of 975 to 976 flops
=========================  ===================================================

The two layouts of revision 0x02 answer the same ID, so software can't tell
them apart and need not. A die's bill of materials names the layout by its
release and GDS, and the GDS of release 1.2 holds 35 cells of
``sg13g2_slgcp_1`` where release 1.1's holds 15.

14 Release 2.0
==============

Release 2.0 is ``goldcrest_dbe4``, the four-channel derivative of release
1.2 for this die. It carries revision 0x02 with release 1.2's clock gates at
N = 4, so its ID reads 0x4744_0402 and CHANNEL_ENABLE resets to 0x0F, and it
has no fifth channel to tie off. It is built with ``make CHANNELS=4`` into
``build/goldcrest_dbe4``, and its views name the cell ``goldcrest_dbe4``
(GDS, LEF, Liberty in the libraries ``goldcrest_dbe4_slow``, ``_typical`` and
``_fast``, netlist, SPEF and SDC), so it and the five-channel block can stand
in one library. The four-modulator receiver die should take release 2.0. It
drops the 56 tied inputs and 16 open outputs of section 8, two SRAMs and
about a fifth of the cells, and needs no write of CHANNEL_ENABLE after reset.
For the die the two blocks differ as the table below gives.

=========================  ===================================================
Item                       Release 2.0 against release 1.2
=========================  ===================================================
Ports                      Same names. ``mod_code1[127:0]``,
                           ``mod_code2[95:0]``, ``mod_dither[31:0]`` and
                           ``mod_level[31:0]``, 429 signal pins
Outline, LEF               2,398.56 by 1,602.72 um (3.844 mm2) against
                           2,664.00 by 1,776.60 um. Pins by interface on the
                           same edges, at new positions (section 14.1)
Power and grid             Same layers, widths and pitch, new strap positions
                           (section 14.1)
Clocks                     New trees, with the roots beside the clock pins
Registers                  ID 0x4744_0402, CHANNEL_ENABLE resets to 0x0F,
                           channel registers of channels 0 to 3 only
Link                       Same protocol. A read response waits in its slot
                           until its request's handshake has returned, so
                           ``bb_in_ready`` rises at the edge that takes it
                           (``dbe4/link_ready.patch``)
Scan                       16 chains of 793 to 794 flops
Spare cells                96 groups for metal-only changes (section 14.2)
=========================  ===================================================

The request rows of section 3.4 of the interface document were measured at
N = 5 and were not measured again at N = 4. The testbench holds the
derivative to the write row, to 0 cycles from a read response to
``bb_in_ready`` and to the reset rows.

14.1 Pins and supplies
----------------------

The signal pins of the final layout are given in the table below, which
``scripts/pin_table.py`` generates from the final DEF (``make CHANNELS=4
views`` writes it as ``goldcrest_dbe4_pins.rst``). Positions are pin centres
along the edge from the block's south-west corner, and the shapes are those of
section 2.

=====  =======  =====================  ====  =========  ======  =========  =======
Edge   Channel  Port                   Pins  Direction  Layer   From (um)  To (um)
=====  =======  =====================  ====  =========  ======  =========  =======
west   0        ``mod_code1[31:0]``    32    input      Metal3  1257.48    1573.74
west   0        ``mod_code2[23:0]``    24    input      Metal3  1241.52    1552.32
west   0        ``mod_dither[7:0]``    8     output     Metal3  1236.06    1536.36
west   0        ``mod_level[7:0]``     8     output     Metal3  1193.22    1230.60
west   1        ``mod_code1[63:32]``   32    input      Metal3  871.08     1187.76
west   1        ``mod_code2[47:24]``   24    input      Metal3  855.12     1166.34
west   1        ``mod_dither[15:8]``   8     output     Metal3  849.66     1149.96
west   1        ``mod_level[15:8]``    8     output     Metal3  806.82     844.62
west   2        ``mod_code1[95:64]``   32    input      Metal3  485.10     801.36
west   2        ``mod_code2[71:48]``   24    input      Metal3  469.14     779.94
west   2        ``mod_dither[23:16]``  8     output     Metal3  463.68     763.98
west   2        ``mod_level[23:16]``   8     output     Metal3  420.84     458.22
west   3        ``mod_code1[127:96]``  32    input      Metal3  99.12      415.38
west   3        ``mod_code2[95:72]``   24    input      Metal3  82.74      393.96
west   3        ``mod_dither[31:24]``  8     output     Metal3  77.70      378.00
west   3        ``mod_level[31:24]``   8     output     Metal3  34.44      72.24
west   -        ``rst_mod_n``          1     input      Metal3  29.40      29.40
west   -        ``clk_mod``            1     input      Metal3  23.94      23.94
east   -        ``bb_out_data[63:0]``  64    output     Metal3  28.98      1573.74
east   -        ``bb_out_valid``       1     output     Metal3  885.78     885.78
east   -        ``bb_out_ready``       1     input      Metal3  864.36     864.36
east   -        ``bb_out_first``       1     output     Metal3  842.94     842.94
east   -        ``bb_out_resp``        1     output     Metal3  821.52     821.52
east   -        ``clk_bb``             1     input      Metal3  801.36     801.36
east   -        ``rst_bb_n``           1     input      Metal3  781.20     781.20
east   -        ``bb_in_valid``        1     input      Metal3  769.86     769.86
east   -        ``bb_in_ready``        1     output     Metal3  758.52     758.52
east   -        ``bb_in_data[31:0]``   32    input      Metal3  393.54     747.18
south  -        ``scan_in[15:0]``      16    input      Metal2  120.00     2214.72
south  -        ``scan_out[15:0]``     16    output     Metal2  183.84     2278.56
south  -        ``scan_en``            1     input      Metal2  1135.68    1135.68
south  -        ``clk_scan``           1     input      Metal2  1199.52    1199.52
south  -        ``scan_mode``          1     input      Metal2  1262.88    1262.88
=====  =======  =====================  ====  =========  ======  =========  =======

The supply pins are given in the table below, generated with the signal pins.
The die grid lands on the TopMetal2 straps as in section 4, VSS at 31.50 um
plus a multiple of 50.40 um from the block's south edge and VDD 25.20 um above
each VSS strap, so the block is placed with its south edge on the die grid's
pitch.

===  =========  ======  =====  ==========  ==========  ==========  ==========  =========  ================
Net  Layer      Shape   Count  Direction   Width (um)  Pitch (um)  First (um)  Last (um)  Extent (um)
===  =========  ======  =====  ==========  ==========  ==========  ==========  =========  ================
VDD  TopMetal1  straps  47     vertical    2.20        50.40       57.96       2376.36    2.40 to 1600.32
VDD  TopMetal1  ring    2      vertical    5.00        -           6.16        2392.40    2.40 to 1600.32
VDD  TopMetal2  straps  31     horizontal  2.20        50.40       56.70       1568.70    3.66 to 2394.90
VDD  TopMetal2  ring    2      horizontal  5.00        -           4.90        1597.82    3.66 to 2394.90
VSS  TopMetal1  straps  47     vertical    2.20        50.40       32.76       2351.16    2.40 to 1600.32
VSS  TopMetal1  ring    2      vertical    5.00        -           13.16       2385.40    9.40 to 1593.32
VSS  TopMetal2  straps  31     horizontal  2.20        50.40       31.50       1543.50    3.66 to 2394.90
VSS  TopMetal2  ring    2      horizontal  5.00        -           11.90       1590.82    10.66 to 2387.90
===  =========  ======  =====  ==========  ==========  ==========  ==========  =========  ================

14.2 Spare cells
----------------

The base layers carry 96 groups of spare cells, each of two NAND2, two NOR2,
two inverters, an AOI21, a MUX2, a buffer and a scan flip-flop with reset
(``sg13g2_sdfrbpq_1``), with a tie-low and a tie-high cell of its own. Every
point of the standard-cell area lies within 150.5 um of a group. A metal-only
change reconnects a group's cells, whose inputs are tied and outputs open, and
leaves the base layers as they are. The spare flop is clocked from a nearby
``clk_mod`` leaf with D, scan enable and scan data tied low and RESET_B tied
high, so it is timed and can take a register's place. It belongs to no scan
chain. Spare instances are named ``spare_*``. Their mix, grid and reasons are
given in *Goldcrest-DBE specification*, section 14.5.

14.3 Timing and power
---------------------

The modulator interface is timed by the sign-off's port budgets and by the
die-level check (``make CHANNELS=4 die-check``), with the modulator views
written for four modulators and no tied channel. The Liberty views are written
from release 2.0's database, one corner a session, and checked against the
sign-off's port slacks as in section 10. The figures of the release layout,
its power on the workload beside release 1.2's and the run that made each are
given in the README's release 2.0 section.
