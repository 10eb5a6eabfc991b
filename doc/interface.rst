============================
Goldcrest-DBE interface
============================

1 Design
========

Goldcrest-DBE is the digital back end of a SMASH sigma-delta ADC with
``NUM_CHANNELS`` channels (written N below, legal 2 to 5, set to 5). It has
three interfaces. The modulator interface on the west edge takes eight phases of
two codes per channel in every ``clk_mod`` cycle and returns one dither bit per
phase and one level word per channel. The baseband link on the east edge, on
``clk_bb``, carries a stream of 16-bit samples out and configuration packets in,
with read responses returned in the output stream. The test interface on the
south edge carries sixteen scan chains.

This document gives what is seen at the ports and registers. The filter
arithmetic behind the samples, the dither and the level word is defined in the
Goldcrest-DBE specification, section 3.

2 Ports
=======

2.1 Port list
-------------

The ports of ``goldcrest_dbe`` are listed in the table below. Every output
except ``scan_out`` is driven directly by a flip-flop.

==================  =====  =======  ==========  ==============================================
Port                Dir    Width    Clock       Function
==================  =====  =======  ==========  ==============================================
``clk_mod``         in     1                    Modulator clock, 150 MHz
``rst_mod_n``       in     1        async       Reset of the ``clk_mod`` domain, active low
``clk_bb``          in     1                    Baseband clock, 100 MHz
``rst_bb_n``        in     1        async       Reset of the ``clk_bb`` domain, active low
``clk_scan``        in     1                    Scan shift clock, 50 MHz
``mod_code1``       in     32N      clk_mod     First-stage codes, 4 bits per phase
``mod_code2``       in     24N      clk_mod     Second-stage codes, 3 bits per phase
``mod_dither``      out    8N       clk_mod     Dither, one bit per phase
``mod_level``       out    8N       clk_mod     Level word, 8 bits per channel
``bb_out_data``     out    64       clk_bb      Output word
``bb_out_valid``    out    1        clk_bb      Output word valid
``bb_out_ready``    in     1        clk_bb      Output word accepted
``bb_out_first``    out    1        clk_bb      Word is the first of a sample group
``bb_out_resp``     out    1        clk_bb      Word is a read response
``bb_in_data``      in     32       clk_bb      Configuration packet word
``bb_in_valid``     in     1        clk_bb      Packet word valid
``bb_in_ready``     out    1        clk_bb      Packet word accepted
``scan_in``         in     16       clk_scan    Scan chain inputs
``scan_out``        out    16       clk_scan    Scan chain outputs
``scan_en``         in     1                    Scan shift enable, 0 in functional mode
``scan_mode``       in     1                    Scan mode select, 0 in functional mode
==================  =====  =======  ==========  ==============================================

2.2 Modulator bit order
-----------------------

The modulator buses are channel-major and phase-minor. Phase 0 is the oldest
sample of a cycle and phase 7 the newest. The bit positions of channel c
(0 to N-1) and phase p (0 to 7) are given in the table below.

================  =======================  ================================================
Port              Field of channel c        Coding
================  =======================  ================================================
``mod_code1``     ``[(8c+p)*4 +: 4]``      Offset binary, 0 to 15 (8 is zero)
``mod_code2``     ``[(8c+p)*3 +: 3]``      Offset binary, 0 to 7 (4 is zero)
``mod_dither``    ``[8c+p]``               1 means +1, 0 means -1. A 1 raises the
                                           first-stage decision levels (it is subtracted
                                           from the quantizer's input), so it lowers the
                                           first-stage code.
``mod_level``     ``[8c +: 8]``            Unsigned, 0 to 255
================  =======================  ================================================

``mod_dither`` and ``mod_level`` are 0 while the ``clk_mod`` domain is in reset.
After the reset ``mod_dither`` changes first after e3 and ``mod_level`` first
after e11, because every earlier comb-integrator output is 0 (section 7.1 numbers
the edges).
The dither sequence, the level word and its latency of eight ``clk_mod`` edges
from the capture edge are defined in the Goldcrest-DBE specification,
section 3.

2.3 Port timing
---------------

The port budgets are given in the table below. The modulator interface is timed
against the ``clk_mod`` edge at the ``clk_mod`` pin, because the modulators
launch and capture on the divider's edge. The baseband link is timed against the
mean arrival of ``clk_bb`` at the block's registers, and every port in shift
mode against the mean arrival of ``clk_scan``, which drives both trees there. An input is valid from its
maximum delay after the edge until its hold time after the next edge. An output
must be valid its output delay before the next edge and must not change until
its hold time after that edge.

=============================  =====  ===========  ==========  ============  ===========
Ports                          Mode   Input delay  Input hold  Output delay  Output hold
=============================  =====  ===========  ==========  ============  ===========
``mod_code1``, ``mod_code2``   func   2.4 ns       0.5 ns
``mod_dither``, ``mod_level``  func                            2.4 ns        0.4 ns
``bb_*``                       func   4.5 ns       0.0 ns      5.0 ns        0.0 ns
Every port                     shift  8.0 ns       0.0 ns      8.0 ns        0.0 ns
=============================  =====  ===========  ==========  ============  ===========

3 Link protocol
===============

3.1 Handshake
-------------

Both link streams use a valid and ready handshake. A word is transferred on a
rising edge of ``clk_bb`` at which both valid and ready are high. Once the block
asserts ``bb_out_valid``, it holds ``bb_out_valid``, ``bb_out_data``,
``bb_out_first`` and ``bb_out_resp`` unchanged until the word is accepted, in
every case including a reset of ``clk_mod`` alone. The block never withdraws a
presented word except when ``rst_bb_n`` is asserted. ``bb_in_ready`` may be high
or low independently of ``bb_in_valid``. The sender must hold ``bb_in_data``
stable while ``bb_in_valid`` is high and the word has not been accepted.
``bb_in_valid`` may fall before its word is accepted.

3.2 Configuration packets
-------------------------

Every packet starts with a 32-bit header word. The header fields are listed in
the table below.

=========  =========  =====================================================
Bits       Field      Meaning
=========  =========  =====================================================
[31:30]    op         2'b01 write, 2'b10 read, 2'b00 and 2'b11 no operation
[29:24]    reserved   Written 0, ignored by the block
[23:16]    tag        Returned unchanged in a read response
[15:0]     address    Register word address (section 4)
=========  =========  =====================================================

A write is two words, the header and one 32-bit data word. A read is the header
alone. A no-operation header is consumed as a single word and starts nothing.

Only one request is in flight at a time. ``bb_in_ready`` falls at the edge that
accepts the last word of a read or a write, so the next word is not accepted
before the request completes. It stays high between a write header and its data
word, and after a no-operation word, unless a reset is asserted (section 7.3).
``bb_in_ready`` rises again when the request has completed, as follows:

* A write completes when the register write has been applied in the ``clk_mod``
  domain and its acknowledgement has returned to ``clk_bb``. A read sent after a
  write always sees the write.
* A read completes when its response word has been accepted on ``bb_out``.

Writes get no response, including writes to read-only and unmapped addresses.

3.3 Read response
-----------------

A read response is one 64-bit word on ``bb_out`` with ``bb_out_resp`` = 1 and
``bb_out_first`` = 0. Its fields are given in the table below.

=========  =========  =====================================================
Bits       Field      Meaning
=========  =========  =====================================================
[63:56]    tag        The tag of the read header
[55:48]    status     0 OK, 1 BUSY, 2 NO_SUCH_ADDRESS
[47:32]    address    The address of the read header
[31:0]     data       The register value if status is OK, else 0
=========  =========  =====================================================

The value returned is the register's value at one ``clk_mod`` cycle between the
acceptance of the read header and the response. A response is placed between
sample groups, never inside one (section 5.3).

3.4 Latency
-----------

The link latencies are given in the table below in ``clk_bb`` cycles, with
``bb_out_ready`` held high. The request rows were measured in RTL simulation
at N = 5, 150 MHz and 100 MHz, over the 497 writes and 1,466 reads of the
testbench's twelve runs, and the reset rows over 960 resets of each domain at
random points (the run ``test=reset_latency`` with seeds 1 to 24). Each
request passes four synchronizer crossings and each flush five, and in silicon
each crossing can add one cycle of its destination clock, so a sender should
wait on ``bb_in_ready`` and on the response rather than count cycles.

=============================================  ===========  ========================================
Interval                                       Measured     Note
=============================================  ===========  ========================================
Write data word accepted to ``bb_in_ready``    9
Read header accepted to response presented     8 to 13      Includes the wait for a group boundary,
                                                            22 for one read in the capture run.
                                                            Reads of CAPTURE_DATA: 7 to 14 at
                                                            N = 5, 7 to 12 at N = 2
Read header accepted to ``bb_in_ready``        10 to 14     Response accepted at once, 23 for that
                                                            read; up to 15 for reads of
                                                            CAPTURE_DATA at N = 5
Read response accepted to ``bb_in_ready``      0 to 2       Release 1.2. 0 when it rises at the
                                                            accepting edge, 2 when the response
                                                            leaves before the request's
                                                            acknowledgement has returned. Release
                                                            2.0 (N = 4) gives 0
``rst_bb_n`` rising to ``bb_in_ready``         10 to 12
``rst_mod_n`` rising to ``bb_in_ready``        10 to 13
=============================================  ===========  ========================================

The request rows hold at N = 5. In simulation with these clocks the write row
holds for every write that no reset interrupts, also while ``bb_out_ready``
toggles.

4 Registers
===========

4.1 Register map
----------------

Registers are 32 bits wide at 16-bit word addresses and live in the ``clk_mod``
domain. The map is given in the table below. Channel registers are repeated for
every channel c from 0 to N-1 at base 0x0100 * (c + 1), so channel 0 starts at
0x0100 and channel 4 at 0x0500.

==============================  ==================  ==============  ==============
Address                         Name                Access          Reset value
==============================  ==================  ==============  ==============
0x0000                          ID                  RO              0x4744_0N02
0x0001                          SCRATCH             RW              0x0000_0000
0x0002                          CHANNEL_ENABLE      RW              2^N - 1
0x0003                          DROP_COUNT          RO, W clears    0x0000_0000
0x0004                          CAPTURE_STATUS      RO              0x0000_0000
0x0005                          LEVEL_LIMIT         RW              0x0000_00FF
0x0006                          OVERLOAD            RO, W1 clears   0x0000_0000
0x0100 * (c+1) + 0x00           CAL_CTRL            RW              0x0000_0010
0x0100 * (c+1) + 0x01           DELAY               RW              0x0000_0000
0x0100 * (c+1) + 0x02           CAPTURE             W arms, R       0x0000_0000
0x0100 * (c+1) + 0x08 + p       WEIGHT (p = 0..7)   RW              0x0000_0100
0x8000 + 0x0400 * c + 2w + h    CAPTURE_DATA        RO              none
==============================  ==================  ==============  ==============

At N = 5 the ID register reads 0x4744_0502 and CHANNEL_ENABLE resets to 0x1F.
This document describes revision 0x02 (release 1.1). Release 1.0 is revision
0x01, whose ID reads 0x4744_0501 at N = 5. It has no LEVEL_LIMIT or OVERLOAD,
and 0x0005 and 0x0006 are unmapped there.

Every other address is unmapped. This includes the channel offsets 0x03 to 0x07
and 0x10 to 0xFF, the bases of channels N and above, and the capture addresses
0x8000 + 0x0400 * c + 0x200 to 0x3FF. A read of an unmapped address returns
status NO_SUCH_ADDRESS with data 0. A write to an unmapped or read-only address
is ignored, except that any write to DROP_COUNT clears it. Reserved bits read 0
and ignore writes.

4.2 Register fields
-------------------

The fields of every register are given in the table below.

==================  ========  ========  ===================================================
Register            Bits      Field     Function
==================  ========  ========  ===================================================
ID                  [31:16]   code      0x4744
ID                  [15:8]    channels  N
ID                  [7:0]     revision  0x02 (0x01 in release 1.0)
SCRATCH             [31:0]    value     No effect on the block
CHANNEL_ENABLE      [N-1:0]   enable    Bit c enables channel c (section 4.3)
DROP_COUNT          [15:0]    count     Groups dropped on a full FIFO, saturates at 0xFFFF
CAPTURE_STATUS      [N-1:0]   busy      Bit c is the busy bit of channel c
CAPTURE_STATUS      [N+7:8]   done      Bit 8 + c is the done bit of channel c
LEVEL_LIMIT         [7:0]     limit     Level word that sets an overload flag (section 4.5)
OVERLOAD            [N-1:0]   overload  Flag of channel c in bit c, a write of 1 clears it
CAL_CTRL            [0]       enable    Calibration runs
CAL_CTRL            [1]       freeze    Weights are held, periods still run
CAL_CTRL            [7:4]     step      Weight step, 0 to 15, reset value 1
CAL_CTRL            [14:8]    align     Dither alignment ALIGN, 0 to 127 samples
DELAY               [7:0]     delay     Sample delay d, 0 to 255
CAPTURE             [0]       busy      Read as busy. A write of 1 arms a capture
CAPTURE             [1]       done      Capture complete, read only
WEIGHT p            [11:0]    weight    Weight w_p of phase p, unsigned
CAPTURE_DATA        [31:0]    data      Half h of capture word w
==================  ========  ========  ===================================================

4.3 Channel and calibration controls
------------------------------------

A channel whose CHANNEL_ENABLE bit is 0 stops its recombination, correlators,
comb-integrator and half-band filters, which hold their state. Its samples
enter its delay line as 0, so its lanes carry 0 from d sample times later and
stay in place. Its input registers, dither generator
and capture path keep running, so ``mod_dither`` continues and a capture still
records the codes. Its ``mod_level`` word stops changing. When the channel is
enabled again its filters resume from the held state and take new input from
the next cycle. From 32 sample times after the enabling write, plus the
channel's delay d, its samples equal those of a channel that was never disabled,
and they stay aligned in time with the other channels whatever the number of
cycles the channel was stopped.

The correlators of channel c run only while the channel and its CAL_CTRL enable
are both 1. The period counter and the accumulators hold while they are stopped
and continue from there. With freeze = 1 the periods run and the accumulators
are cleared at the end of each period, but the weights are not stepped. A new
step takes effect at the next end of a period, and a new align from the next
sample accumulated. Register reads and writes of the weights work whether
calibration runs or not.

A write of CHANNEL_ENABLE or CAL_CTRL applied at ``clk_mod`` edge W acts from
edge W + 1. There the channel's gated clock (both recombination register
stages, the comb-integrator and the half-band) stops or runs again with its
CHANNEL_ENABLE bit, the correlator bank's clock with that bit and the CAL_CTRL
enable, and a disabled channel's sample register loads 0. When a stopped
channel runs again, the bank's first terms take the recombined values held in
the pipeline, each with the dither of the edge that accumulates it.

4.4 Delay
---------

The delay line of channel c gives output n = s[n - d] once d + 1 samples have
been written since the ``clk_mod`` reset or since the last write of DELAY,
counting s[n]. Before that its output is 0. A write of DELAY takes effect from
the next sample written, and the count restarts there even when the value
written is the old one. If that sample is s[n0], outputs n0 to n0 + d - 1 are 0
and output n0 + d onward is s[n - d].

4.5 Level overload
------------------

Each channel has an overload flag in OVERLOAD. Bit c is set when channel c is
enabled in CHANNEL_ENABLE and presents on ``mod_level`` a level word equal to or
above LEVEL_LIMIT. The bit then stays set until a write clears it. A write to
OVERLOAD clears the bits written as 1 and leaves the others. With the reset
value 0xFF only a full-scale word of 255 sets a flag, and a limit of 0 sets the
flag of every enabled channel at every edge.

A register write is applied at one ``clk_mod`` edge, written W below. The
timing of the flags is given in the table below, with every edge a rising edge
of ``clk_mod``.

==========================================  ===================================================
Event                                       Effect on OVERLOAD
==========================================  ===================================================
Level word presented after edge e           Compared at e + 1, and its bit reads 1 from then
                                            on when the word is at or above the limit. The
                                            latency is exactly one edge.
LEVEL_LIMIT write applied at W              The word compared at W meets the old limit. Words
                                            presented after W, compared from W + 1 on, meet
                                            the new one.
OVERLOAD write applied at W                 The bits written as 1 clear at W, except a bit
                                            that its channel sets at W, which stays set.
CHANNEL_ENABLE write applied at W           The new enables apply to the comparisons from
                                            W + 1 on.
==========================================  ===================================================

The level word of CIC output k is presented after edge e(3 + k + 8)
(Goldcrest-DBE specification, section 3.6), so a word at or above the limit
reads in OVERLOAD from e(3 + k + 9). A
disabled channel sets nothing, even while its held ``mod_level`` word is at or
above the limit. When the channel is enabled again by a write applied at W, the
held word is still presented until W + 1 and is compared there, so a held word
at or above the limit sets the flag at W + 1, before any new word arrives.

5 Sample stream
===============

5.1 Groups
----------

Sample time t is one half-band output index, the same for every channel. At
sample time t channel c contributes its delay-line output n = t, which is
s[t - d] once the delay line has filled (section 4.4). Sample time 0 is the one
that carries s[0], the first half-band output after the ``clk_mod`` reset. Group
g holds sample times 4g to 4g + 3. After a reset of either domain the stream
starts with the first group whose sample time 4g is produced after the link
flush has completed (section 7), so it may start with group 0 or with a later
group. A group is never shifted, and only a reset can cut one short
(section 7.2).

The 4N samples of a group are taken in the order t0 ch0, t0 ch1, ...,
t0 ch(N-1), t1 ch0, and so on, and fill the 16-bit lanes of N words in order.
Lane i of a word is bits [16i+15:16i], and word 0 is sent first with
``bb_out_first`` = 1. Sample q of the group (0 to 4N-1) therefore lies in word
q div 4, lane q mod 4, and belongs to time 4g + q div N and channel q mod N. The
layouts for three, four and five channels are shown in the table below, with
tTcC meaning time 4g + T of channel C.

=====  ======  ======  ======  ======  ======
N      Word    Lane 0  Lane 1  Lane 2  Lane 3
=====  ======  ======  ======  ======  ======
3      0       t0c0    t0c1    t0c2    t1c0
3      1       t1c1    t1c2    t2c0    t2c1
3      2       t2c2    t3c0    t3c1    t3c2
4      0       t0c0    t0c1    t0c2    t0c3
4      1 to 3  tTc0    tTc1    tTc2    tTc3
5      0       t0c0    t0c1    t0c2    t0c3
5      1       t0c4    t1c0    t1c1    t1c2
5      2       t1c3    t1c4    t2c0    t2c1
5      3       t2c2    t2c3    t2c4    t3c0
5      4       t3c1    t3c2    t3c3    t3c4
=====  ======  ======  ======  ======  ======

At N = 4 word T holds time 4g + T. At N = 2 word 0 holds times 4g and 4g + 1,
and word 1 times 4g + 2 and 4g + 3, each in channel order.

Samples are 16-bit two's complement. Sample words have ``bb_out_resp`` = 0.

5.2 Rate and link load
----------------------

Each channel yields one sample every two ``clk_mod`` cycles, 75 MS/s, so a
group is produced every eight ``clk_mod`` cycles (53.3 ns). Sample words need
18.75 N million words per second against the link's 100 million, which is
93.75% at N = 5. The load at each channel count is derived in the Goldcrest-DBE
specification, section 5. Read responses take one word each from the spare
capacity. At N = 5 the spare words carry one response in 16 ``clk_bb`` cycles,
so a long run of reads sent faster than that fills the FIFO and groups are
dropped.

5.3 Output FIFO and drops
-------------------------

Groups pass through a FIFO of 256 words, a read queue of four words and the
output register. A group is written only if N of the 256 words are free when
its first word is due. Otherwise the whole group is dropped and
DROP_COUNT increments at the third ``clk_mod`` edge after the one at which the
first word was due, saturating at 0xFFFF. A drop never moves a sample to
another lane or word, so the next group written starts with ``bb_out_first`` = 1
and channel 0 of its first time in lane 0. No other word comes between the
words of a group, but ``bb_out_valid`` may be low between them. A response is
sent only between groups. When a response is pending at a group boundary, it is
sent before the next group, so it waits at most the rest of one group.

6 Capture memory
================

6.1 Capture word
----------------

Each channel has a capture memory of 256 words of 64 bits. The word for input
cycle j holds the raw pin codes of that cycle and the dither that the modulator
saw during it. Its fields are given in the table below, for phases p from 0
to 7.

==============  =============================================================
Bits            Content
==============  =============================================================
[7p+3:7p]       ``mod_code1`` of phase p, as received (offset binary)
[7p+6:7p+4]     ``mod_code2`` of phase p, as received (offset binary)
[56+p]          ``mod_dither`` bit of phase p presented during the cycle that
                ends with the edge capturing cycle j
==============  =============================================================

In the sequence terms of the Goldcrest-DBE specification, section 3.2, bit
56 + p of the word for input cycle j is d[8(j - 1) + p], which is 0 for j = 0.

6.2 Arming and reading
----------------------

A write to CAPTURE with bit 0 set arms a capture. The codes of the next 256
consecutive input cycles are written to words 0 to 255, starting with the first
cycle captured by the input registers after the write is applied. Busy is 1 from
the write until word 255 is written, then done is 1 until the next arm or reset.
A write with bit 0 clear has no effect. A capture runs whether the channel is
enabled or not.

A read of CAPTURE_DATA returns half h of word w, bits [31:0] for h = 0 and
[63:32] for h = 1. Before the first capture after power-up the memory contents
are undefined, and the block does not mark them. A ``clk_mod`` reset during a
capture ends it with busy and done at 0, and the words not yet written keep
their old contents.

7 Resets
========

7.1 Reset release
-----------------

``rst_mod_n`` and ``rst_bb_n`` are asynchronous and active low. Each is
released through a two-stage synchronizer in its own domain. Numbering the
``clk_mod`` edges after ``rst_mod_n`` rises as e1, e2 and so on, the
synchronized reset is released at e2, and e3 is the first edge with the datapath
out of reset. The phase data captured at e3 is input cycle 0. ``rst_mod_n``
must rise more than a setup time before e1. The ``clk_bb`` reset is released
the same way, at the second ``clk_bb`` edge after ``rst_bb_n`` rises. While ``scan_mode`` is 1 both internal resets are held
inactive.

7.2 Each reset alone
--------------------

The state of the outputs and the stored state during and after each reset is
given in the table below. "Flush" means that the FIFO, the packer and both halves
of the link's request and response handshakes are emptied in both domains.

=====================================  ==========================================  ==========================================
Item                                   ``rst_mod_n`` alone                         ``rst_bb_n`` alone
=====================================  ==========================================  ==========================================
Registers (section 4)                  Reset values                                Kept
Datapath, dither, capture              Reset, restart at input cycle 0             Keep running
``mod_dither``, ``mod_level``          0 during reset (section 2.2)                Unaffected
``bb_in_ready``                        0 during reset and flush                    0 during reset and flush
``bb_out_valid``                       A presented word stays until accepted,      0 while asserted, then 0 until the
                                       then 0 until the flush completes            flush completes
FIFO contents, pending response        Discarded                                   Discarded
Request in flight                      Not completed (section 7.3)                 Not completed (section 7.3)
Sample stream after the flush          Sample time 0 is s[0] again, first whole    Sample times continue, first whole group
                                       group after the flush                       after the flush
DROP_COUNT                             0                                           Kept, groups lost in the flush not counted
                                                                                   (section 7.3)
=====================================  ==========================================  ==========================================

The ``clk_bb`` side learns of a ``clk_mod`` reset through a two-stage
synchronizer, so it can still load a word from the FIFO at the first two
``clk_bb`` edges after ``rst_mod_n`` falls. Such words belong to the stream
before the reset, and the group being sent can therefore end short. The flush of
the ``clk_bb`` side is a clocked request taken between words, so a presented
word is delivered unchanged and no further word follows it until the flush
completes. The next group sent starts with ``bb_out_first`` = 1. The
``clk_mod`` side resumes writing only after the ``clk_bb`` side has acknowledged
the flush, so the samples produced until then are lost. This includes the case
of a word held on ``bb_out`` across the reset, where the flush waits for that
word to be accepted. A reset of ``clk_bb`` clears ``bb_out_valid`` at once and
can likewise cut a group short. Both resets together behave as both columns at
once, with the registers at their reset values.

A ``rst_mod_n`` that starts during the flush of an earlier reset repeats the
flush, whichever phase of the flush it meets. ``bb_in_ready`` stays 0 until the
repeated flush has ended.

7.3 Requests across a reset
---------------------------

A request in flight when either reset is asserted does not complete. A read
gets no response, and a write is either applied intact or not at all, never
with a wrong address or data. A write whose header has been accepted but not
its data word is dropped, and the block expects a header again once
``bb_in_ready`` is high. The fall of ``bb_in_ready`` between the header and the
data word shows the sender that the write was cut, and the sender resends the
whole write. The request and response payload registers are
not reset. The ``clk_mod`` side copies the request payload only for a request
raised after any flush has finished, and the response payload is loaded only
with a new response after any flush has finished. A response word already presented on ``bb_out`` when
``rst_mod_n`` is asserted is delivered like any presented word, and its read
counts as completed. So is a response that the ``clk_bb`` side presents at the
first two ``clk_bb`` edges after ``rst_mod_n`` falls, before its synchronizer
shows the reset, as with words loaded from the FIFO in that window
(section 7.2). The sender must therefore resend any request whose
completion it did not see, once ``bb_in_ready`` is high again. The link does
not show a ``rst_mod_n``, and after it every register holds its reset value, so
the system that drives ``rst_mod_n`` tells the sender, which writes its
configuration again. A word offered on
``bb_in`` from the first cycle after a reset ends is accepted at the first edge
at which ``bb_in_ready`` is high. Once ``bb_in_ready`` has risen after the last
reset, it stays high until the last word of a request is accepted, and every
request accepted then completes.

A ``rst_bb_n`` alone keeps DROP_COUNT. A group dropped in the ``clk_mod`` cycle
in which ``rst_bb_n`` is asserted may be counted or not, and no other count is
lost or added.

8 Concurrent requests
=====================

Requests and internal activity can meet on one register, memory or stream. The
outcome of each case is given in the table below.

=========================================  ==================================================================
Case                                       Outcome
=========================================  ==================================================================
Weight written in the cycle its            The write wins and that phase's step is lost. In any other cycle
correlator steps it                        the write and the step apply in order.
Weight read while its correlator steps     The read returns the value before or after the step.
Capture memory read during a capture       Status BUSY, data 0. The capture is unaffected.
CAPTURE armed while busy                   Ignored. The running capture continues and done stays 0.
CAPTURE armed while done                   Done clears and a new capture starts.
DELAY written while samples flow           Takes effect from the next sample written (section 4.4).
CHANNEL_ENABLE written while samples flow  A write applied at edge W acts from W + 1, and lanes never move
                                           (section 4.3).
CAL_CTRL written during a period           Section 4.3. The accumulators are not cleared by the write.
DROP_COUNT written in a cycle with a drop  The clear wins, and a drop counted at the edge that applies the
                                           write is lost.
OVERLOAD cleared in the cycle a flag sets  The set wins and the flag stays set (section 4.5).
LEVEL_LIMIT written while levels flow      Applies from the edge after the write (section 4.5).
Request in flight across either reset      Not completed, applied intact or not at all. A response presented
                                           by the second ``clk_bb`` edge after ``rst_mod_n`` falls completes
                                           its read (section 7.3).
FIFO full at a group's first word          The group is dropped whole (section 5.3).
Read response and sample words             The response is sent only between groups (section 5.3).
A second request before completion         Not accepted, because ``bb_in_ready`` is low.
Capture arm while the channel is disabled  The capture runs.
=========================================  ==================================================================
