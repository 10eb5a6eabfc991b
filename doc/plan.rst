==============================
Goldcrest-DBE specification
==============================

1 Design
========

Goldcrest-DBE is the digital back end of a SMASH sigma-delta ADC on IHP SG13G2.
Each channel's modulator delivers eight phases per 150 MHz ``clk_mod`` cycle,
each phase a 4-bit first-stage code and a 3-bit second-stage code. The block
recombines the two codes with a calibrated weight per phase, decimates by 16 in
two stages, aligns the channels in time and streams 16-bit samples at 75 MS/s
per channel to baseband over a 64-bit link on ``clk_bb``. A background
correlator per phase keeps the weights calibrated against a PRBS dither that
the block sends back to the modulators, and an 8-bit level word per channel
feeds the front end's gain control. From revision 0x02 (release 1.1) the block
also compares each level word with a programmable limit and keeps a sticky
overload flag per channel. Revision 0x01 (release 1.0) has no flags.

The block has five channels and is implemented flat as one level,
``goldcrest_dbe``, with twelve SRAM macros. The ports, registers, packets and the outcome of
colliding requests are given in the Goldcrest-DBE interface document, which
this specification does not repeat.

1.1 Channel count
-----------------

The parameter ``NUM_CHANNELS`` (N) is the only sizing parameter. Its legal
range is 2 to 5, and it is fixed at a trial synthesis with the final synthesis
settings (register policy, mapping and clock gating) to the value whose cell
count comes nearest 105,000, because a later change of settings can move the
count by a third. The synthesized count must stay under 150,000 cells. The
trial synthesis at the mission clock and the slow corner gives the figures in
the table below.

==================================  ==============  ==============
Figure                              N = 4           N = 5
==================================  ==============  ==============
Synthesized cells                   87,892          108,608
Registers                           12,469          15,344
Standard-cell area (um2)            1,334,156       1,646,851
SRAM macros                         10              12
==================================  ==============  ==============

About 21,100 cells go with each channel and 3,600 with the block. N = 5 comes
nearest 105,000, so N is 5. The rest of this specification gives its figures
at N = 5, and the functional sections hold for every N.

2 Number formats
================

Every datapath quantity is an integer. The formats are given in the table
below.

===================  ============  ========  ===========================================
Quantity             Format        Width     Range
===================  ============  ========  ===========================================
code1 (pin)          unsigned      4         0 to 15, offset binary
code2 (pin)          unsigned      3         0 to 7, offset binary
c1 = code1 - 8       signed        4         -8 to 7 (the MSB of code1 inverted)
c2 = code2 - 4       signed        3         -4 to 3 (the MSB of code2 inverted)
weight w_p           unsigned      12        0 to 4095, reset value 256
dither d             one bit       1         1 means +1, 0 means -1
recombined x         signed        16        -32,764 to 26,621
accumulator acc_p    signed        32        below 2^31 in magnitude
CIC output u         signed        28        magnitude at most 134,201,344 (< 2^27)
level word           unsigned      8         0 to 255
half-band tap g_i    signed        18        g_15 = 65,536
sample s             signed        16        saturated to -32,768 to 32,767
===================  ============  ========  ===========================================

3 Function
==========

All datapath logic of a channel runs on ``clk_mod``. The edges of ``clk_mod``
after ``rst_mod_n`` rises are numbered e1, e2 and so on. The datapath leaves
reset at e3, and the phase data captured at e(3 + j) is input cycle j. Sample
m = 8j + p is phase p of input cycle j, and every sequence below is 0 for a
negative index.

3.1 Phase capture
-----------------

The input registers take the 56 code bits of a channel at every edge, ungated.
Conversion to two's complement inverts the MSB of each code, which gives c1 and
c2 (section 2). The input registers feed the recombination and the capture
memory.

3.2 Dither
----------

Each channel has one PRBS-23 (x^23 + x^18 + 1) in Fibonacci form. One step is:

.. code-block:: text

   b = s[22] ^ s[17]
   s = {s[21:0], b}

and the bit of the step is b. The state advances eight steps per cycle, and
phase p of the cycle gets the bit of step p (step 0 first). The state resets to
the channel's seed SEED[c]. SEED[0] is the all-ones state, and SEED[c] lies
1,677,721 c steps further along the sequence, which is about 2^23 / 5. The
reference model computes the seeds and generates them into the package
``dbe_pkg`` (``rtl/dbe_pkg.sv``, array ``PRBS_SEED``), which names its
generator. The RTL asserts that no state is ever all zero.

``mod_dither`` is 0 in reset. After each edge from e3 on, the state advances
eight steps and ``mod_dither`` takes the eight new bits. The dither index
n = 8j + p names phase p of the word presented after edge e(3 + j), so d[n] is
defined for n >= 0 and d[n] = 0 for n < 0.

3.3 Recombination
-----------------

For phase p of input cycle j the recombined sample is

.. code-block:: text

   x[m] = c1 * 2^11 + w_p * c2,        m = 8j + p

in 16-bit two's complement. The sum never overflows, because its range is
-32,764 to 26,621.

3.4 Background correlator
-------------------------

Each phase p has its own correlator. Over a calibration period of 2^16 cycles it
accumulates

.. code-block:: text

   acc_p = acc_p + (d[m - ALIGN] ? x[m] : -x[m])

in 32 bits, where ALIGN is the 7-bit alignment in samples (0 to 127). The
alignment is counted in samples, so the dither bit for a phase can come from
another phase of an earlier cycle, which a modulator round trip that is not a
multiple of eight needs. The magnitude of acc_p stays below 2^16 * 32,764,
which is less than 2^31.

At the end of each period, if calibration is enabled and not frozen, every
weight steps against the sign of its accumulator:

.. code-block:: text

   w_p = w_p - STEP   if acc_p > 0
   w_p = w_p + STEP   if acc_p < 0
   w_p unchanged      if acc_p = 0

saturating to 0 and 4095, after which every accumulator is cleared. The period
counter and accumulators are reset by the ``clk_mod`` reset and run only while
the correlator bank's clock runs, that is while the channel and its calibration
are both enabled. A register write to a weight in the cycle of a step wins, and
the step of that phase is lost.

In the RTL the bank edge at e(6 + j) accumulates input cycle j. A 16-bit count
numbers the bank edges of a period. The edge with count 0, which is the first
edge of a period, steps the weights by the previous period's sums and restarts
every accumulator with its own term in the same edge, which is the behaviour
above. The first period after reset ends with sums of 0, so it steps nothing.
ALIGN is read at the accumulating edge, so a new value applies from the next
bank edge after the register write. A write of CHANNEL_ENABLE or CAL_CTRL
applied at edge W acts from edge W + 1, where the bank's clock stops or runs
again with the channel's CHANNEL_ENABLE bit and its CAL_CTRL enable. When a
stopped channel runs again, the bank's first terms take the recombined values
held in the pipeline, each with the dither of the edge that accumulates it.

The reference model's behavioural modulator injects the dither so that this sign
convention converges. A dither bit of 1 raises the first-stage decision levels
(it is subtracted from the quantizer's input), so it lowers c1. The dither
returns after a round trip of 19 samples (8 x 2 + 3), so ALIGN = 19 is the
correct alignment for the model's stimulus.

3.5 Comb-integrator decimator
-----------------------------

The fourth-order comb-integrator decimates by 8 and yields one output per cycle.
Output k is exactly

.. code-block:: text

   u[k] = sum over i = 0..28 of h_i * x[8k + 7 - i]

where h_i are the coefficients of (1 + z^-1 + ... + z^-7)^4, which sum to 4096.
u is 28 bits wide and never wraps. The four integrator states advance eight
samples per cycle in one block update. The input terms are summed in a
feed-forward pipeline, and only the state update closes the loop. The states
are held in carry-save form, so the loop contains compressors only and the
28-bit carry-propagate add sits in the output pipeline. The four combs then run
at one sample per cycle.

The RTL keeps four scaled states instead of the plain integrator states I1 to
I4, as listed below. Each adds only the state below it, shifted by 3, 4 or
2 bits, and one feed-forward term, so the loop is three full-adder levels deep.
The output is the fourth difference of the last state, which is exactly u[k].

.. code-block:: text

   sigma1 = I1                          19 bits
   sigma2 = I2 + 9 I1                   22 bits
   sigma3 = 2 I3 + 9 I2 + 30 I1         26 bits
   sigma4 = I4                          28 bits

3.6 Level detector
------------------

The level word of CIC output k is

.. code-block:: text

   lvl[k] = 255                     if |u[k]| >= 2^27
   lvl[k] = (|u[k]| >> 19) & 255    otherwise

that is bits 26 to 19 of the magnitude. Note that the magnitude stays below 2^27 for
every input (section 2), so the saturated case is unreachable and is kept only
as a guard. The level word for CIC output k, whose last sample x[8k + 7] was
captured at edge e(3 + k), is presented on ``mod_level`` after edge
e(3 + k + 8). ``mod_level`` is 0 in reset.

3.6.1 Overload flags
~~~~~~~~~~~~~~~~~~~~

In revision 0x02 each channel compares the word on ``mod_level``, taken from the
output register itself, with the 8-bit LEVEL_LIMIT at every ``clk_mod`` edge.
The flag register of channel c takes

.. code-block:: text

   flag_c = (flag_c & ~clear_c) | (enable_c & (lvl_c >= LEVEL_LIMIT))

where clear_c is bit c of a write to OVERLOAD applied at that edge and enable_c
is bit c of CHANNEL_ENABLE. A set therefore wins over a clear at the same edge.
The word of CIC output k, presented after e(3 + k + 8), sets its flag at
e(3 + k + 9), one edge later. A new LEVEL_LIMIT or CHANNEL_ENABLE applies to
the comparisons from the edge after the one that applies its write. A disabled
channel holds its word and sets nothing, and when it is enabled again its held
word is compared at the first edge after the enabling write. The registers and
their timing at the ports are given in the interface document, section 4.5.

3.7 Half-band decimator
-----------------------

The half-band filter has 31 taps g_0 to g_30. They are symmetric, g_15 is 2^16,
every other odd tap is 0, and the even taps are signed integers of at most 18
bits, designed by the reference model so that the taps sum to exactly 2^17.
That leaves nine distinct values. Taps g_0 to g_14 are -40, 0, 189, 0, -574,
0, 1389, 0, -2946, 0, 5873, 0, -12278, 0, 41155, and g_(30-i) = g_i. The taps
are generated into ``dbe_pkg`` beside the seeds. They are a least-squares
design with a passband to 0.175 of the 150 MS/s input rate (26.25 MHz), where
the gain lies between -0.0021 and +0.0013 dB, and a stopband from 0.325
(48.75 MHz) below -72.5 dB. Output m is

.. code-block:: text

   s[m] = sat16((sum over i = 0..30 of g_i * u[2m + 1 - i] + 2^28) >>> 29)

which rounds half up and saturates to 16 bits. The gain from x to s is exactly
1 at DC, because 4096 * 2^17 = 2^29. One output is produced every second cycle.

3.8 Channel enable and decimation phase
---------------------------------------

Bit c of CHANNEL_ENABLE stops the gated clock of channel c, which holds the
recombination, correlators, comb-integrator and half-band state. The input
registers, the dither generator and the capture path are not gated. A write of
CHANNEL_ENABLE applied at edge W acts from edge W + 1. There the channel's gated
clock (both recombination register stages, the comb-integrator and the
half-band) stops or runs again with its bit, and a disabled channel's sample
register loads 0, so its samples to its delay line are 0.

The half-band decimation phase is one toggle register at block level, outside
every channel clock gate and reset by the ``clk_mod`` reset. Every channel, every
delay line and the packer take the output cycle from it, so a channel that is
gated for an odd number of cycles is never shifted by half an output sample
against the others. Each channel's ``sample_valid`` pulse comes from this
register and is present in every channel, enabled or not.

3.9 Delay line
--------------

Each channel has a 256 x 16 two-port SRAM. Port A writes on the cycle at which
the half-band output appears, and port B reads on the other cycle, so the two
ports never meet in one cycle. The delay d is 0 to 255 samples. Output n is
s[n - d] once d + 1 samples have been written since the reset or the last write
of DELAY, and 0 before that, so no unwritten word is ever read.

3.10 Capture memory
-------------------

Each channel has a 256 x 64 single-port SRAM on ``clk_mod``. A capture writes
one word per cycle for 256 consecutive input cycles, 2,048 samples of both
codes with the dither. The word format, arming and reads are given in the
interface document, section 6.

3.11 Packer, FIFO and link
--------------------------

The packer packs four consecutive sample times of all channels into a group of
N 64-bit words and writes whole groups into a 256 x 64 asynchronous FIFO,
built from two 256 x 32 two-port SRAMs with port A writing on ``clk_mod`` and
port B reading on ``clk_bb``, followed by a read queue of four words and the
output register. A group is written only if N of the FIFO's 256 words are free
at its first word, and is otherwise dropped whole and counted. The link parses
configuration packets from ``bb_in``, crosses each request to ``clk_mod``, and
returns read responses on ``bb_out`` between groups. One request is in flight
at a time. The formats and ordering rules are given in the interface document,
sections 3 and 5.

4 Pipeline and latency
======================

Every datapath path is single-cycle and no multicycle path is used in
functional mode. The level word is presented eight edges after the capture
edge, through nine register stages counting the input registers. The
front end's gain control allows 12, which leaves three cycles. The planned
stages are listed in the table below.

=======  =====================  ==================================================
Stage    Edge                   Content
=======  =====================  ==================================================
1        e(3 + k)               Input registers (capture edge of cycle k)
2        e(3 + k + 1)           Code conversion and weight product
3        e(3 + k + 2)           Recombined samples x
4, 5     e(3 + k + 3), + 4      Integrator input terms
6        e(3 + k + 5)           Integrator state update (carry-save)
7, 8     e(3 + k + 6), + 7      Carry-propagate add and combs
9        e(3 + k + 8)           Level word, output register of ``mod_level``
=======  =====================  ==================================================

The split between stages 4 to 8 may move in the RTL. The latency of eight edges
is exact and is asserted by the testbench.

The half-band output s[m] leaves the channel after edge e(14 + 2m), with a
``sample_valid`` pulse in that cycle. The first five pulses after reset, after
e4 to e12, carry s[-5] to s[-1], which are exactly 0. The top does not pass
them to the packer, so sample time 0 carries s[0] and groups are aligned to it.
The first group sent is the first whole group that starts after the link flush
of the reset has completed.

5 Throughput
============

Each channel takes eight samples per cycle, 1.2 GS/s, and the two decimation
stages divide by 16, which gives one 16-bit sample every second cycle, 75 MS/s.
A group of four sample times takes eight ``clk_mod`` cycles and N words, so
sample words need 18.75 N million words per second. The link moves one word per
``clk_bb`` cycle, 100 million words per second. The load and the time for which
``bb_out_ready`` can stay low before the first drop from an empty FIFO are
given in the table below.

=====  ===============  =========  ==================================
N      Sample words     Load       Empty FIFO to first drop
=====  ===============  =========  ==================================
2      37.5 M/s         37.5%      6.9 us
3      56.25 M/s        56.25%     4.6 us
4      75 M/s           75%        3.5 us
5      93.75 M/s        93.75%     2.8 us
=====  ===============  =========  ==================================

Read responses use the spare words. At N = 5 the link has 6.25% to spare, so it
tolerates almost no back-pressure and a full FIFO drains slowly.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed in the table below. ``clk_mod`` and ``clk_bb`` are
asynchronous to each other.

==============  ===========  =========================  ==============================================
Clock           Period       Entry                      Domain
==============  ===========  =========================  ==============================================
``clk_mod``     6.666 ns     West edge, southern end    Capture, datapath, memories, FIFO write,
                                                        registers
``clk_bb``      10.0 ns      East edge, middle          FIFO read, link, response path
``clk_scan``    20.0 ns      South edge                 Both trees in shift mode
==============  ===========  =========================  ==============================================

At each tree root a clock multiplexer (``dbe_clock_mux``, instances
``u_clk_mod_mux`` and ``u_clk_bb_mux``) selects ``clk_scan`` when
``scan_mode`` is 1. The clock gates are ``dbe_clock_gate`` around the kit cell
``sg13g2_slgcp_1``, with the test enable on ``scan_en``. They are listed in the
table below.

==========================  ======================  ===============================================
Gate                        Count                   Enable
==========================  ======================  ===============================================
Channel                     one per channel         CHANNEL_ENABLE bit
Correlator bank             one per channel         Channel enable and calibration enable
Capture memory control      one per channel         Capture busy or read pending
==========================  ======================  ===============================================

6.2 Clock-domain crossings
--------------------------

Every crossing between ``clk_mod`` and ``clk_bb`` goes through a two-stage
synchronizer (``dbe_sync``), whose first-stage instance names contain ``sync``.
Each crossing is bounded by a ``set_max_delay`` of one ``clk_mod`` period
(6.666 ns) in both directions, with the hold check cut. The bound keeps the bits
of a Gray pointer within one code step of each other and a payload ahead of its
request. The crossings are listed in the table below.

================================  ================  ==========================================
Crossing                          Direction         Form
================================  ================  ==========================================
FIFO write pointer                mod to bb         Gray code
FIFO read pointer                 bb to mod         Gray code
Request and acknowledgement       bb to mod, back   Four-phase, payload held stable
Response and acknowledgement      mod to bb, back   Four-phase, payload held stable
Flush and acknowledgement         both ways         Four-phase
Reset of each domain              both ways         Level
================================  ================  ==========================================

6.3 Resets
----------

``rst_mod_n`` and ``rst_bb_n`` are asynchronous and active low. Each is released
through a two-stage reset synchronizer (``dbe_reset_sync``, asynchronous assert,
synchronous release) in its own domain, at the second edge after the pin rises.
While ``scan_mode`` is 1 the synchronized resets are held inactive.

Each domain's reset is also synchronized into the other domain, so a reset of
either domain flushes the packer, the output FIFO and both halves of the link's
request and response handshakes. The handshakes are four-phase, with a level
request and a level acknowledgement. The flush runs as follows:

1. The flush controller on the ``clk_mod`` side is reset by ``rst_bb_n`` and
   sees the ``clk_mod`` reset through a synchronizer. Either reset raises its
   flush request, and the packer and the FIFO write side stop.
2. The ``clk_bb`` side takes the flush at the first word boundary, when no word
   is presented or the presented word is being accepted. It empties the FIFO
   read side and the response slot, drops the packet that it is parsing and
   loads no further word. It also stops loading words as soon as it sees the
   ``clk_mod`` reset itself.
3. Once the ``clk_mod`` side is out of reset, the ``clk_bb`` side acknowledges.
4. The ``clk_mod`` side drops its request, and the ``clk_bb`` side drops the
   acknowledgement. The ``clk_mod`` side runs when it sees the acknowledgement
   fall, and one edge later raises a flush-done flag unless its domain is in
   reset. The packer starts at the next group boundary.
5. The ``clk_bb`` side runs again when it sees the flush-done flag.

The controller sees its own domain's reset two edges late, so it can drop the
request just after a ``clk_mod`` reset has started. It then sees the reset
before the handshake ends and raises the request again, so a ``clk_mod`` reset
during a flush repeats it. Either reset clears the flush-done flag at once, and
the flag is raised only after the last flush, so the ``clk_bb`` side takes no
word before the repeated flush has ended. ``bb_in_ready`` is high only while
the ``clk_bb`` side runs and no request is in flight, so it is low during
either reset and during the flush.

A request crosses as follows. The ``clk_bb`` side holds the request payload in
registers that are not reset and raises the request. The ``clk_mod`` side, only
while it runs, copies the payload and performs the register access, then
acknowledges. A read's response payload is loaded into registers that are not
reset, again only while the link runs, and crosses back by its own handshake
into a response slot on the ``clk_bb`` side, which sends it at the next group
boundary. The request receiver on the ``clk_mod`` side is reset by ``rst_mod_n``
alone. A write in flight when ``rst_bb_n`` asserts is therefore either
completed with the held payload or never started, and a reset arriving during a
configuration write cannot corrupt a register that it does not reset.

Either reset clears some flops at once, at any point of the clock cycle. No
register that the other reset alone clears takes its next state directly from
such a flop, so a clear can never fall inside its setup and hold window. Where
a value must pass, it passes through a synchronizer. DROP_COUNT counts the
FIFO's drop flag, which ``rst_bb_n`` clears, two ``clk_mod`` edges late through
one, so a ``rst_bb_n`` can at most lose the drop of the cycle in which it is
asserted. The parser of the ``clk_bb`` side takes words by a copy of
``bb_in_ready`` that only ``rst_bb_n`` clears. A word that this copy takes
while a ``clk_mod`` reset has already cleared ``bb_in_ready`` is dropped by the
flush that follows.

A reset of ``clk_mod`` alone resets the registers, the datapath and the capture
control, flushes the link and the FIFO, and restarts the sample times at s[0]. A
reset of ``clk_bb`` alone keeps the registers and the datapath running, and
flushes the link and the FIFO. What each case looks like at the ports is given
in the interface document, section 7.

6.4 Modes
---------

The block has two modes, both timed at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners. They are listed in the table
below.

=========  ==============  ============  ===================================================
Mode       ``scan_mode``   ``scan_en``   Clocks
=========  ==============  ============  ===================================================
func       0               0             ``clk_mod`` and ``clk_bb``, set by case analysis
shift      1               1             ``clk_scan`` on both trees, nothing else defined
=========  ==============  ============  ===================================================

7 Memories
==========

Every memory is an IHP SG13G2 macro behind a wrapper. In the wrappers
``A_DLY`` and ``B_DLY`` are tied high, the BIST inputs are tied inactive, the
byte masks are tied to ones, and the memory enables are forced low when
``scan_mode`` is 1. Read data is registered in flops beside the macro pins with
no logic in front, because clock-to-output at the slow corner is 5.1 to 5.4 ns
of the 6.666 ns cycle. The macros are listed in the table below.

==================  ===================================  ============================  =====  ===========================
Use                 Macro                                Wrapper                       Count  Ports and clocks
==================  ===================================  ============================  =====  ===========================
Delay line          RM_IHPSG13_2P_256x16_c2_bm_bist      ``dbe_sram_2p_256x16``        N      A write, B read, clk_mod
Capture memory      RM_IHPSG13_1P_256x64_c2_bm_bist      ``dbe_sram_1p_256x64``        N      clk_mod
Output FIFO         RM_IHPSG13_2P_256x32_c2_bm_bist      ``dbe_sram_2p_256x32``        2      A write clk_mod, B read
                                                                                              clk_bb
==================  ===================================  ============================  =====  ===========================

The FIFO's low half holds bits [31:0] and its high half bits [63:32].

8 Floorplan
===========

8.1 Outline
-----------

The core follows from 62% utilization over cells and macros at an aspect ratio
of 1.5 to 1, long side east-west. The macro area is taken from the LEF sizes,
given in the table below for N = 5.

==================  ==================  ================  =====  ================
Macro               Size (um)           Area (um2)        Count  Total (mm2)
==================  ==================  ================  =====  ================
Capture 1P 256x64   784.48 x 118.78     93,181            5      0.4659
Delay 2P 256x16     419.95 x 136.97     57,521            5      0.2876
FIFO 2P 256x32      702.83 x 136.97     96,267            2      0.1925
Total                                                     12     0.9460
==================  ==================  ================  =====  ================

The aspect ratio applies to the die, which adds a margin of 20.16 um on the east
and west sides and 18.90 um on the north and south sides to the core. The core
width is rounded up to the 0.48 um site and the height to the 3.78 um row, and
it must hold the longer macro row (section 8.2) with a 40 um halo at its west
end. The flops are counted at the size of their scan versions. The derivation
is given below for the plan's estimate at four channels and for the synthesis
at N = 5 that the layout is built from (run 006 in the run records).

.. code-block:: text

                           Estimate, N = 4   Synthesis, N = 5
   cell area               1.900 mm2         1.881 mm2
   macro area              0.795 mm2         0.946 mm2
   core area at 62%        4.347 mm2         4.560 mm2
   die width W from        (W - 40.32) * (W / 1.5 - 37.80) = core area
   core width              2,562.24 um       2,623.68 um
   macro row + halo        2,391.79 um       2,391.79 um
   core height             1,701.00 um       1,738.80 um
   rows of 3.78 um         450               460
   die                     2,602.56 x        2,664.00 x
                           1,738.80 um       1,776.60 um
   die area                4.53 mm2          4.73 mm2
   utilization             62.0%             62.0%

The macro row fits with 232 um to spare, so the utilization sets the width. The
die stays well under the 7 mm2 limit. After placement the layout holds about
119,000 cells at 62.9% utilization, and the clock trees, hold buffers and repair
bring the routed layout to 64.9%.

8.2 Placement of units and macros
---------------------------------

The data flow runs west to east in the four columns given in the table below.

================  ===============================================================================
Column            Contents
================  ===============================================================================
West, 250 um      Interface registers, input hold delay cells, dither and level outputs,
                  ``clk_mod`` root
West-middle       Recombination, correlators, comb-integrators and level detectors, with the
                  capture SRAMs on the north and south edges and the middle channel's at
                  mid-height
East-middle       Half-band decimators, delay-line column, packer, FIFO write side, registers
East              FIFO SRAMs, FIFO read side, link, ``clk_bb`` root
================  ===============================================================================

The channels lie north to south in the order of their west-edge pins. Channels
0 and 1 lie in the north band, channel 2 in the middle band and channels 3 and 4
in the south band. In general the north band holds channels 0 to N div 2 - 1,
the south band the last N div 2 channels, and an odd count leaves one channel
in the middle. The macros are drawn from the LEF sizes and placed as given in
the table below.

==========  ===============================================  ===========  ==================
Group       Macros                                           Orientation  Size (um)
==========  ===============================================  ===========  ==================
North row   Capture ch0, capture ch1, FIFO low half          R0           2,351.79 long
South row   Capture ch4, capture ch3, FIFO high half         MX           2,351.79 long
Middle      Capture ch2                                      R0           784.48 x 118.78
Delay       Column of delay lines ch0 to ch4, ch0 on top     R0 and MX    419.95 x 1,224.85
==========  ===============================================  ===========  ==================

Each row is 2 x 784.48 + 702.83 um of macros with two 40 um gaps, listed from
west to east. It ends flush with the east edge of the core, so the FIFO halves
sit beside the ``clk_bb`` entry. The pins lie on a macro's lower edge in R0, so
the north row in R0 and the south row in MX both face the core. The capture
SRAM of the middle channel stands at mid-height with its halo just east of the
250 um west column, facing south. All pins of a delay-line SRAM lie on one long edge, so the delay lines form
one column of face-to-face pairs, centred in height west of the FIFO's east
end. Channels 0, 2 and 4 are in R0 with their pins facing south, channels 1 and
3 in MX with their pins facing north. A pair faces 230 um apart (150 um of rows
between the halos), backs are 40 um apart, and channel 4 faces open core, so
every pin edge has room for its read-data flops. Every macro has a 40 um halo, and soft placement
blockages cover the gaps between macros.

8.3 Pins
--------

Pins are placed by interface, as given in the table below.

==========  ==========================================================================
Edge        Pins
==========  ==========================================================================
West        ``mod_*`` in channel order from north to south, ``rst_mod_n``, and
            ``clk_mod`` at the southern end beside the divider
East        ``bb_*``, ``clk_bb`` and ``rst_bb_n``
South       ``scan_*`` and ``clk_scan``
==========  ==========================================================================

Signals route on Metal1 to Metal5.

Every signal port meets one buffer first. In releases 1.2 and 2.0 each port
buffer stands in the row at its pin, at the core's edge, and is held there
wherever that edge has room within 40 um of the pin, so that the wire which
the outside driver sees is short. A pin in front of an SRAM that stands on
the core's edge has no such room, and placement sets its buffer.

9 Clock trees
=============

9.1 Structure
-------------

Each tree has one root buffer beside its entry. The ``clk_mod`` tree has two
groups. The early group holds the modulator interface registers and every SRAM
clock pin on ``clk_mod``. The main group holds every other register and is
balanced within 0.2 ns. The early group arrives about 0.4 ns before the main
group at the slow corner, because input hold against the pin, SRAM input hold
and SRAM read setup all gain from an earlier clock. The interface registers'
offset from the mean arrival is listed as a pin-timing offset with this reason.
The ``clk_bb`` tree is balanced as one group and holds the FIFO's port B clock.
The root of each tree is a multiplexer beside its entry, which passes
``clk_scan`` while ``scan_mode`` is 1. In releases 1.2 and 2.0 its select and
``clk_scan`` inputs are each driven by a buffer beside it. A timer may count
the edges of all three inputs into the output edge, which then sets the clock
arrival at every register of the tree, and without these buffers those edges
reach up to 1 ns on the select and 0.3 ns on ``clk_scan``.

9.2 Insertion and skew budgets
------------------------------

The limits and the design targets at the slow corner are given in the table
below.

===============================  ============  =================  =================================
Quantity                         Limit         Design target      Reason for the margin
===============================  ============  =================  =================================
``clk_mod`` insertion            3.0 ns        2.4 ns (main)      0.6 ns for OCV and detours
``clk_mod`` early group          inside skew   main - 0.4 ns      Input and SRAM hold, read setup
``clk_mod`` main group spread    inside skew   0.2 ns             Balanced group
``clk_mod`` early group spread   inside skew   0.1 ns             Sinks near the root and in rows
``clk_mod`` skew                 0.6 ns        0.55 ns            0.05 ns
``clk_bb`` insertion             2.7 ns        2.0 ns             0.7 ns
``clk_bb`` skew                  0.6 ns        0.2 ns             0.4 ns
===============================  ============  =================  =================================

The ``clk_mod`` insertion target follows from the longest route. From the
southwest root to the FIFO in the northeast corner is about 2.62 + 1.74 =
4.36 mm on the trial outline, and 2.4 ns at the slow corner leaves 0.6 ns to
the limit. The skew
target adds the early offset to half of each group's spread:

.. code-block:: text

   skew = 0.4 + 0.2 / 2 + 0.1 / 2 = 0.55 ns      limit 0.6 ns

9.3 Interface budget at the pin
-------------------------------

The modulator interface is timed against the ``clk_mod`` edge at the pin. At the
slow corner with 0.2 ns setup uncertainty and the 2.4 ns output delay, the time
from the clock edge at the pin to the output pin is

.. code-block:: text

   6.666 - 0.2 - 2.4 = 4.07 ns

and the launch insertion, the register's clock-to-output and the output path
must fit in it. With the early group at about 2.0 ns, 2.07 ns remains for the
flop and the path to the pin. For output hold, the same sum at the fast corner
must exceed 0.4 ns plus the 0.05 ns hold uncertainty.

At the fast corner, input hold requires

.. code-block:: text

   0.5 + t_input_path  >  L_capture + t_hold + 0.05

where L_capture is the insertion at the interface register. The same inequality
is checked at the slow corner, where the insertion grows faster than the delay
cells' delay and which binds for the chosen delay cells (section 10). Input
setup is not at risk, because the capture clock is late by the insertion:
2.4 ns plus the input path must fit in 6.666 - 0.2 + L_capture - t_setup.

9.4 SRAM read path
------------------

At the slow corner the macros' clock-to-output is 5.1 to 5.4 ns. With 5% OCV
and a typical 5.26 ns,

.. code-block:: text

   6.666 - 5.26 * 1.05 - 0.32 - 0.2 = 0.62 ns

remains for skew, wire and logic, where 0.32 ns is the capture flop's setup and
0.2 ns the uncertainty. Read data is therefore registered beside the pins, and
the early SRAM clock adds 0.4 ns to this margin. Paths into the SRAM inputs lose
the same 0.4 ns, which they can afford at up to 1.0 ns of setup. The FIFO's read
port is on the 10 ns ``clk_bb`` and is not critical.

10 Hold budget
==============

Hold must be met in both modes at all three corners, with hold buffers under 2%
of the standard-cell area. Each class of pin is sized at the corner that binds
it, which is often the slow corner because insertion grows there faster than
the hold time shrinks. The estimated hold buffers are given in the table below,
with the delay cell ``sg13g2_dlygate4sd3_1`` at 16.33 um2 and shares of the trial
standard-cell area at N = 5 (1.870 mm2). The SRAM input pins that are not tied
are 75 per capture SRAM, 38 per delay line and 54 per FIFO half.

===================================  ==========================  ============  ===========
Pin class                            Basis                       Area (um2)    Share
===================================  ==========================  ============  ===========
Modulator inputs                     56N = 280 inputs, 3 cells   13,717        0.73%
SRAM inputs, balanced tree           673 pins                    19,200        1.03%
SRAM inputs, early group             673 pins                    under 4,800   under 0.26%
Shift paths                          neighbouring flops          small
Total with the early group                                       under 20,000  under 1.1%
Budget, 2% of the cell area                                      37,397        2%
===================================  ==========================  ============  ===========

Three delay cells per modulator input are needed because at the slow corner
each gives about 0.6 ns, against about 0.26 ns at the fast corner, while the
interface registers sit near 2.0 ns of insertion. The early group is therefore
part of the plan and not an option. The project's hold report (``make
check-hold``) gives the hold-buffer area by pin class and the worst hold of each
class on every routed database.

10.1 Measured hold cells
------------------------

The hold report of run 012 (flow of commit ``4db3cad``, RTL ``1b57e7b``) counts
1,759 hold cells of 24,728 um2, 1.23% of the standard-cell area, against the
estimates as listed in the table below. A cell that serves endpoints of several
classes is counted in the first of them.

====================================  =========  ==========  ========  =========
Pin class                             Cells      Area (um2)  Share     Estimate
====================================  =========  ==========  ========  =========
Modulator inputs                      709        11,258      0.56%     0.73%
Early group to main group             198        2,508       0.12%     none
SRAM inputs                           568        7,457       0.37%     0.26%
Shift paths along the chains          150        1,753       0.09%     small
``clk_mod`` and ``clk_bb`` crossings  66         905         0.05%     none
Other (baseband ports in shift)       68         847         0.04%     none
Total                                 1,759      24,728      1.23%     1.1%
====================================  =========  ==========  ========  =========

The SRAM inputs exceed their estimate because the early clock gains less than
the planned 0.4 ns once derates and common-path pessimism are counted (a median
of 0.35 ns at the slow corner and 0.15 ns at the fast one), while the macros'
hold times are large (a median of 0.95 ns at the slow corner and 0.37 ns at the
fast one). Both corners bind, so the estimate is corrected to the measured
0.37%. The paths from the early group into the main group are launched by the
280 capture registers of the modulator codes, whose loads are clocked 0.24 ns
(fast) to 0.51 ns (slow) later. Their cells are the price of the early group
and were not estimated. The shift paths, the crossings between the trees and
the baseband ports in shift mode come from the ``clk_bb`` tree arriving 0.24 to
0.50 ns before ``clk_mod`` under ``clk_scan``, and from chain hops between
neighbouring flops on different clock leaves. Together they take 0.18%. The
total of 1.23% leaves 0.77% of the cell area to the 2% limit.

Up to run 008 the hold cells took 1.78%. Three changes of the flow removed the
excess: the registers driven by the early group lost their extra 0.05 ns of
hold uncertainty and the SRAM and interface pins their extra 0.10 ns, because
the ECO now repairs on the sign-off's parasitics (section 10.2), and hold
repair no longer pads ends that already meet their margin. Run 010 showed the
last effect, where repair after global routing added 946 cells for an
unchanged worst slack.

10.2 Margins of the flow
------------------------

Each repair aims at the constraints' uncertainty (0.05 ns for hold, 0.2 ns and
0.3 ns for setup) plus a margin that covers only what the later steps change.
The margins are given in the table below.

==================  ==============================  ===========  ============
Stage               Parasitics                      Hold margin  Setup margin
==================  ==============================  ===========  ============
Placement           Placement estimates             none         0
Clock trees         Placement estimates             0.04 ns      0
Global routing      Global-route estimates          0.04 ns      0
ECO                 Extracted, each RC corner       0.01 ns      0
==================  ==============================  ===========  ============

The ECO times every mode at the slow, typical and fast corners on the
parasitics that the sign-off uses there. The routed DEF is extracted in
OpenROAD with the kit's extraction rules and the technology LEF's cut
resistances, and each corner reads a copy with the capacitance scaled by 1.12
(slow, maximum RC), 1.00 (typical) and 0.88 (fast, minimum RC). On the layout
of run 008 this extraction equalled the sign-off's file line for line, and the
flow's timer read the sign-off's worst fast-corner hold within 0.2 ps. The ECO's
hold margin of 0.01 ns therefore covers only the rounding of repair. Setup needs
none.

The hold margin of 0.04 ns at the clock trees and global routing covers what
detailed routing changes. In run 012 the worst fast-corner hold fell from
+0.047 ns on global-route estimates to -0.025 ns on the extracted wires, and
the ECO mended the ends below its margin with 52 changed cells. A smaller
margin moves more of the repair into the ECO, where each cell costs routing.
After the ECO of run 012 the flow's worst setup and hold in each mode and at
each corner lay within 8 ps of the sign-off's on the same layout
(``runs/009_eco_and_margins.rst``).

11 Power grid
=============

The grid uses Metal5, TopMetal1 and TopMetal2, and signals keep Metal1 to
Metal5. Its parts are given in the table below.

=====================  ===========  ==========  ==========  ==========================================
Part                   Layer        Width (um)  Pitch (um)  Connection
=====================  ===========  ==========  ==========  ==========================================
Core ring              TopMetal1,   5.0                     4.5 um outside the core, 2.0 um spacing
                       TopMetal2
Cell rails             Metal1       0.44        3.78        Follow the rows, vias to TopMetal1
Vertical straps        TopMetal1    2.2         50.4        Offset 12.6 um, to the ring
Horizontal straps      TopMetal2    2.2         50.4        Offset 12.6 um, to the ring
SRAM straps            Metal5       1.8         12.6        Across the SRAMs' Metal4 supply bars, vias
                                                            up to TopMetal1
=====================  ===========  ==========  ==========  ==========================================

The ring and the top straps are the block's supply pins, where the chip grid
lands on it, and the block is fed at its boundary rather than over every strap.
Both SRAM supplies (``VDD!`` and ``VDDARRAY!``) join VDD. Static IR drop must
stay within 3% of the supply on each rail, from the receiver die's supply pads
to every cell. The drops of the die's grid and of the block add, so the limit is
shared out: the block's share is 0.5% on each rail, measured from its own supply
pins, and the die's grid has the remaining 2.5% up to those pins. The sign-off
holds the block to the whole 3% and to its 0.5% share as a goal.

12 Scan
=======

The design has full scan with sixteen chains of equal length, balanced within
10%. In the trial placement at N = 5 the 15,344 flops form chains of 958 to 960
flops, a spread of 0.2%. Every flop is replaced by its scan version after the floorplan, and the
chains are stitched by location after a first global placement. The flops are
ordered in columns 60 um wide, walked up one column and down the next, and the
chains are numbered west to east by their mean position to match the pin order
on the south edge. The ``clk_bb`` flops are walked from west to east and the
``clk_mod`` flops from east to west, so the one chain that joins the two domains
does so where they meet. It has a lockup latch (``sg13g2_dllrq_1``) at the
change, open while the launching clock is low, which gives the capture in the
other tree half a cycle of hold.

The first stage of a synchronizer is followed in its chain by its own second
stage, so no chain ends on a first stage. While ``scan_mode`` is 1 the
asynchronous resets are held inactive, the memory enables are forced low, and
the clock multiplexers select ``clk_scan`` at both tree roots. In the RTL
``scan_out`` is tied low, and the stitching connects the last flop of each chain
to its port. ``scan_en`` reaches every scan flop through a buffer tree.

13 Release 1.2: clock gating and power
======================================

Release 1.2 is a new layout of revision 0x02 with the same function, ports,
outline and pins as release 1.1, built to draw at most 197.9 mW on the
workload at the typical corner, 10% below release 1.1's 219.9 mW. The
breakdown of release 1.1's power (run 018) puts 72% of it in the flops' clock
pins and the clock trees, most of which is spent on registers that hold their
value through a multiplexer. Release 1.2 gives those registers clock gates.

13.1 Clock gates
----------------

The gates are ``dbe_clock_gate`` around ``sg13g2_slgcp_1``, with the test
enable on ``scan_en``, as in release 1.1. They are added by a patch of their
own, ``lp/rtl.patch``, applied after the level-overload patch. Every gate whose
registers have a reset takes ``~rst_n`` into its enable, so that it is open
while the reset is asserted. A simulation from a random start applies an
asynchronous reset only at its falling edge, and a register behind a shut
gate would keep its power-up value. The new gates are listed in the table
below, with the share of workload cycles in which each is open.

=============================  =====  ======  ==========================================  =====
Gate                           Count  Flops   Enable                                      Open
=============================  =====  ======  ==========================================  =====
Half-band odd line             5      420     Channel enable and ``decim_phase``          0.500
Half-band even line            5      224     Channel enable and not ``decim_phase``      0.500
Correlator weights             5      96      Weight write or end of period               0.000
Written registers              1      165     Write strobe                                0.000
Packer lanes                   4      80      Sample valid, taking, sample time k         0.125
=============================  =====  ======  ==========================================  =====

The line gates take the free-running clock, not the channel's gated clock,
and the channel enable is part of their enable, so that no register sits
behind two gates in series. Each gate stands for exactly the enable of the
registers behind it, and the hold multiplexers go. The half-band's pairs,
centre tap and partial sums are read only every second cycle too, but they
keep the channel clock. Revision 0x02 holds the whole half-band state while a
channel is disabled, and gating the pipeline by phase would change the values
held there, so the first sample after the channel is enabled again would
differ.

13.2 Clock tree with gates
--------------------------

A gate is a sink of the tree above it and the root of a subtree below it. In
the first layout (run 019) each gate sits at the depth of the main group less its subtree's
delay, so that the gated registers arrive with the ungated ones, and the
gate's own delay, 0.22 to 0.29 ns at the slow corner, lies inside that
subtree delay. At the slow corner the
new gates' clock pins arrive at 1.54 to 1.81 ns, and their registers at 2.27
to 2.34 ns, inside the main group's 2.23 to 2.38 ns. The skew budget of
section 9.2 holds unchanged:

.. code-block:: text

   skew = early offset + main spread / 2 + early spread / 2
        = 0.4 + 0.15 / 2 + 0.10 / 2 = 0.53 ns      limit 0.6 ns

The trial tree of the clock tree stage, with wires estimated from the
placement, gave 0.566 ns at the slow corner in run 019 and 0.608 ns in run
021 (``make LP=1 check-clocks-trial``), and the final layouts gave 0.516 and
0.558 ns (``make LP=1 check-clocks``). The estimate runs up to 0.05 ns above
the extraction, so the trial check is a warning before routing, and the limit
is judged on the final layout. The layout of the mended link (run 025) gave
0.617 ns with the early group 0.40 ns ahead, and its three earliest sinks were
SRAM clock pins, up to 0.09 ns ahead of the interface registers. A lead of
0.35 ns for the whole group gave 0.498 ns, but it added hold buffers on the
modulator inputs, which toggle every cycle, and took the power to 198.14 mW.
Release 1.2 therefore gives the SRAM clock pins a lead of their own of
0.30 ns (``sram_offset`` in ``flow/settings_lp.tcl``), which their read slack
of about 0.9 ns affords, and keeps 0.40 ns for the interface registers. The
layout with its port buffers at their pins (run 026) gives 0.568 ns at the
slow corner, with the early group 0.420 ns ahead, and 196.55 mW. A gate's clock
arrives 0.5 to 0.8 ns ahead of its registers, so its enable has that much less
time than a register path. The enables come from one register through one or
two gates (``decim_phase``, the write strobe, the packer's sample time), and
the worst setup slack at a new gate's enable is +1.23 ns at the slow corner.
The clock-gating checks are part of the sign-off's slack check in both modes.

The leaf clusters may hold up to 20 sinks instead of release 1.0's 8
(``cts_cluster_size``), to take leaf buffers out of the tree. The tree builder
still found 1,979 leaves against 2,005, so the count is not what bounds the
clusters in this placement, and the tree's saving comes from the gates.

13.3 Power
----------

The power before and after is given in the table below, from the sign-off's
figures at the typical corner on the workload (release 1.2's first layout,
run 019).

==========================  ===========  ===========
Figure                      Release 1.1  Release 1.2
==========================  ===========  ===========
Total                       219.87 mW    196.83 mW
Flip-flops                  122.91 mW    109.96 mW
Clock buffers               35.38 mW     31.24 mW
Repair buffers              9.33 mW      4.79 mW
Other logic                 35.80 mW     34.36 mW
SRAM macros                 15.24 mW     15.25 mW
==========================  ===========  ===========

The outline is release 1.0's (``core_outline`` in ``flow/settings_lp.tcl``).
Derived again at 62% from revision 0x02's cell area it would exceed the
specification's die-area bound, and the smaller cell area of release 1.2 puts
the placed utilization at 61.5%, inside the floorplan check's window of 61 to
70%.

14 Release 2.0: the four-channel derivative
===========================================

Release 2.0 is ``goldcrest_dbe4``, a derivative block for the four-modulator
receiver die. It carries release 1.2's function, revision 0x02 with its clock
gates, at N = 4, so the ID reads 0x4744_0402 and CHANNEL_ENABLE resets to
0x0F. It has the ten SRAM macros of the statement of work: four delay lines,
four capture memories and the two FIFO halves. Its outline, floorplan, pins,
grid and trees are its own, and its base layers carry spare cells for
metal-only changes. The ports keep their names and take the widths of N = 4
(``mod_code1[127:0]``, ``mod_code2[95:0]``, ``mod_dither[31:0]``,
``mod_level[31:0]``).

14.1 Build
----------

The RTL is release 1.2's copy with two more patches. ``dbe4/rtl.patch``
names the top ``goldcrest_dbe4`` and sets its default channel count to 4.
``dbe4/link_ready.patch`` holds a read response in its slot until the
request's handshake has returned, so that ``bb_in_ready`` rises at the edge
that takes the response. Without it a response can leave at a group boundary
before the acknowledgement has returned, and ``bb_in_ready`` then rises two
``clk_bb`` cycles after the response, as it can in release 1.2 (interface
document, section 3.4). The cell name is given to the build's copy of the top,
without a level of
hierarchy, so that the flow and the sign-off find the tree roots
(``u_clk_mod_mux*``), crossings and offsets under the same instance names as in
the five-channel block. The testbench is the locked bench with
``dbe4/tb.patch``, which derives its channel constants from N and reads the
four-channel cases of ``tests/cases/four_channel``. The flow is release 1.2's
with the settings of ``flow/settings_dbe4.tcl`` and a spare-cell stage after
global placement (``make CHANNELS=4 gds`` into ``build/goldcrest_dbe4``).

14.2 Outline
------------

The outline is derived as in section 8.1, from the derivative's synthesized
cell area with the flops at their scan size and from its ten macros, at 62%
utilization and a die of 1.5 to 1, long side east-west. The spare cells count
in the utilization as 1% of the synthesized cell area. The derivation is given
below beside the estimate that sets the specification's die-area bound
(release 1.2's synthesis scaled by the trial synthesis at four and five
channels, with the same 1%).

.. code-block:: text

                           Bound's estimate    Synthesis, N = 4
   cell area, scan size    1.489 mm2           1.472 mm2
   spare share, 1%         included            0.015 mm2
   macro area              0.795 mm2           0.795 mm2
   core area at 62%        3.684 mm2           3.681 mm2
   die width W from        (W - 40.32) * (W / 1.5 - 37.80) = core area
   core width              2,359.20 um         2,358.24 um
   core height             1,564.92 um         1,564.92 um
   rows of 3.78 um         414                 414
   die                     2,399.52 x          2,398.56 x
                           1,602.72 um         1,602.72 um
   die area                3.846 mm2           3.844 mm2

The derivative's own synthesis with the link mend (80,953 cells, 12,697
registers, run 025) gives a core 0.96 um narrower than the bound's and as
tall, so the outline is the derived one and the bound holds with 1,750 um2 to
spare.
A derived core beyond the bound would be cut back to it
(``core_outline_max``), with the utilization rising instead. The derivative
does not take release 1.2's ``core_outline``.

14.3 Placement of units and macros
----------------------------------

At this outline the core is 2,358 um wide, while release 1.0's macro rows (two
capture memories and a FIFO half, with their gaps and the west halo) need
2,391.79 um. The floorplan is therefore drawn again from the data flow at
N = 4 (``macro_arrangement`` set to ``four_channel``), and a macro that does
not fit stops the floorplan stage with an error. The macros are placed as
given in the table below, with the lower-left corners of the final layout.

==========  =================================  ===========  ======================  ==========================
Group       Macros                             Orientation  Lower left (um)         Pins face
==========  =================================  ===========  ======================  ==========================
North row   Capture ch0, capture ch1           R0           310.56 and 1,135.04,    South, into the core
                                                            1,465.04
South row   Capture ch3, capture ch2           MX           310.56 and 1,135.04,    North, into the core
                                                            18.90
FIFO        Low half (bits 31:0)               R0           1,675.20, 918.54        South, to the link
FIFO        High half (bits 63:32)             MX           1,675.20, 547.21        North, to the link
Delay       Column of ch0 to ch3, ch0 on top   R0 and MX    1,005.60, 279.72 to     Face to face in pairs
                                                            1,190.63 (top)
==========  =================================  ===========  ======================  ==========================

The rows start at the east side of the 250 um west column and its halo, so the
interface registers and the ``clk_mod`` root keep the west edge, and each
channel's capture memory lies near its pins: channels 0 and 1 in the north
band, channels 3 and 2 from west to east in the south band. The rows end at
1,919.52 um, which leaves the northeast and southeast corners to the logic
around the FIFO's write side. The FIFO halves stand flush with the east edge
beside the ``clk_bb`` entry, face to face about the middle with 230 um between
their pin edges (150 um of rows and two halos), so the link and the FIFO's
read side lie between them next to the ``bb_*`` pins. The delay lines form
one column of face-to-face pairs as in release 1.0 (ch0 and ch2 in R0 facing
south, ch1 and ch3 in MX facing north, 230 um between facing pin edges, 40 um
between backs). It stands 250 um west of the FIFO halves
(``delay_column_space``, 249.65 um after snapping to the site), so the packer
and the paths into the FIFO's write pins have a channel of their own instead
of routing around the macros. Its top clears the north row's halo by 57 um. Every macro has a 40 um halo, and
soft placement blockages cover the gaps between macros in a row and between
the backs in the column.

14.4 Pins and grid
------------------

Pins are placed by interface as in section 8.3: ``mod_*`` on the west edge in
channel order from north to south with ``rst_mod_n`` and ``clk_mod`` at the
southern end, ``bb_*``, ``clk_bb`` and ``rst_bb_n`` on the east edge, and
``scan_*`` and ``clk_scan`` on the south edge. Signals route on Metal1 to
Metal5. The grid is the one of section 11, on Metal5, TopMetal1 and TopMetal2,
with the Metal5 straps over every SRAM.

14.5 Spare cells
----------------

The base layers carry groups of spare cells, so that a later functional fix
can be made in the metal layers alone. Each group holds the mix given in the
table below, at drive 1 or 2, with a tie-low and a tie-high cell of its own.

====================  =====  ====================================================
Cell                  Count  Use in a metal-only change
====================  =====  ====================================================
``sg13g2_nand2_1``    2      Any two-input function with the inverters
``sg13g2_nor2_1``     2      Any two-input function with the inverters
``sg13g2_inv_1``      2      Polarity, small delay
``sg13g2_a21oi_1``    1      Enable or set term into an existing condition
``sg13g2_mux2_1``     1      Hold or select path of a register
``sg13g2_buf_2``      1      Repeater on a rerouted net
``sg13g2_sdfrbpq_1``  1      Pipeline or state bit, with reset
====================  =====  ====================================================

The groups stand on a grid of 12 by 8 over the core, 196.4 by 195.1 um apart,
and a grid point that falls on a macro or its halo moves to the nearest free
place 10 um clear of the halo. The stage reports the distance from every point
of the standard-cell area, sampled every 10 um, to its nearest group, and on
this outline it is at most 150.5 um (run 025). The 96 groups hold 960 spare cells and
192 tie cells, 14,806 um2, about 1.0% of the block's standard cells by count
and 0.9% by area. The spare share of section 14.2 covers them.

Every spare input is tied through the group's tie cells, and every spare
output is open. The spare gates are held from repair (dont_touch). The spare
flop takes its clock from the ``clk_mod`` root net before the tree is built,
so that the tree builder gives it a nearby leaf, with D, SCD and SCE tied low
and RESET_B tied high. It is then timed and usable by a metal-only change at
the cost of its clock pin, about 6.6 uW each. A flop with a tied clock would
need no tree, but it would show as an unclocked register with a constant
output, and the constraint and structure checks would then need an exception.
A held flop stops the tree builder, so the spare flops are left free. The
spares join no scan chain, because a chain through them would move with every
metal-only change that uses one, and the sixteen chains stay balanced without
them. Every spare instance is named ``spare_*``, so that a later frozen-layout
check can name them. The layout's equivalence proof takes them out of the
netlist first, since they drive nothing.

14.6 Clock trees
----------------

The trees are built as in sections 9 and 13.2, with leaf clusters of up to 20
sinks. The early group's offset is derived again from the budget of section
9.2, with the spreads that the derivative's trial tree gave at the slow
corner (main group 0.20 ns, early group 0.11 ns, run 023):

.. code-block:: text

   skew = early offset + main spread / 2 + early spread / 2
        = 0.40 + 0.20 / 2 + 0.11 / 2 = 0.56 ns      limit 0.6 ns

An offset of 0.44 ns would use the whole limit with these spreads. The smaller
outline shortens the longest route from the southwest root to the FIFO's
write side to about 2.36 + 0.80 = 3.16 mm, against 4.36 mm in release 1.0, so
the insertion has more room to the 3.0 ns limit than the offset needs, and
the hold budget of section 10 still rests on an early group about 0.4 ns
ahead. The offset therefore stays at 0.40 ns. The final layout gives a
``clk_mod`` skew of 0.599 ns and an insertion of 2.242 ns at the slow corner,
with the early group 0.439 ns ahead (``make CHANNELS=4 check-clocks``,
run 026), 1 ps under the limit: the early group came out 0.039 ns further
ahead than its offset, and the main group's latest registers, in the link's
``clk_mod`` side, 0.118 ns after its mean.
