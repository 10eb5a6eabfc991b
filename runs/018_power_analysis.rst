===================================================
Run 018: where release 1.1's workload power goes
===================================================

The sign-off's power check was run alone on release 1.1's final layout
(``make ECO=eco1``, commit 8626d26), with the workload run of the testbench
between ``steady_start_ns`` and ``steady_end_ns`` at the typical corner. It
gives 219.87 mW, the figure that ``runs/signoff.csv`` holds for release 1.1
(219.866 mW). The per-instance table of that run was then summed by
``scripts/power_breakdown.py`` with the workload's pin activity and the final
netlist. Every combinational cell is counted with the unit whose registers it
feeds, so the 35.6 mW of flat-named gates are all assigned.

Sign-off figures
================

The sign-off's own split is given in the table below.

==========================  ========
Figure                      mW
==========================  ========
``power_mw``                219.87
``internal_power_mw``       155.29
``switching_power_mw``      64.54
``leakage_power_mw``        0.03
``sequential_power_mw``     122.92
``clock_power_mw``          35.44
``combinational_power_mw``  46.27
``macro_power_mw``          15.24
==========================  ========

By kind
=======

The instances are summed by cell kind in the table below (mW).

=================  ======  ========  =========  =======  ======
Kind                Cells  Internal  Switching  Leakage   Total
=================  ======  ========  =========  =======  ======
flip-flop           15608    112.57      10.33     0.01  122.91
clock gate             15      0.06       0.04     0.00    0.10
clock buffer         2648     10.34      25.04     0.00   35.38
SRAM macro             12     15.20       0.04     0.00   15.24
hold buffer          1759      0.83       0.27     0.00    1.10
repair buffer       10830      1.47       7.85     0.00    9.33
other logic         90767     14.81      20.97     0.01   35.80
total              239591    155.29      64.54     0.03  219.87
=================  ======  ========  =========  =======  ======

The scan lockup latch (0.01 mW) and the physical cells (none) are left out of
the table. A flop draws 6.6 uW when its data never changes (the weights) and
7 to 12 uW when it does, so about 6.6 uW of every flop is its clock pin. The
clock trees are split into their buffers and their sinks in the next table.

=======  =======  ==========  =====  ========  =========  ============  =====  ========
Clock    Buffers  Buffers mW  Gates  Gates mW  Registers  Registers mW  SRAMs  SRAMs mW
=======  =======  ==========  =====  ========  =========  ============  =====  ========
clk_mod     2539       33.33     15      0.10      15026        119.90     10      6.43
clk_bb        99        2.01      0      0.00        583          3.02      0      0.00
=======  =======  ==========  =====  ========  =========  ============  =====  ========

The FIFO's two SRAMs are clocked by both trees (8.81 mW) and ``clk_scan``'s
ten cells draw 0.04 mW. The two SRAM types draw 1.29 mW (delay line, 256x16)
and 4.41 mW (FIFO half, 256x32) each; the capture SRAMs (256x64) are idle in
the workload.

By unit
=======

The units are summed over the five channels in the table below (mW). The
delay lines and the capture memories are units of their own.

=======================  =====  ========  ========  =====
Unit                     Flops  Flops mW  Logic mW  Total
=======================  =====  ========  ========  =====
comb-integrator           3195     31.82     16.53  48.35
half-band tap lines       3220     23.63      5.72  29.35
half-band pipeline        1760     13.83     11.26  25.09
recombination             1400     12.58      3.14  15.72
correlator accumulators   1400     10.45      4.76  15.22
FIFO                       486      2.79      9.65  12.44
delay lines                496      3.86      7.20  11.07
dither generator           830      8.71      0.30   9.01
modulator input registers  320      2.90      1.32   4.22
correlator weights         480      3.19      0.04   3.22
registers                  461      3.09      0.01   3.11
packer                     328      1.82      0.17   1.99
link, baseband side        211      1.17      0.47   1.64
channel outputs             85      0.64      0.53   1.17
level detectors             80      0.66      0.27   0.93
link, modulator side       140      0.93      0.00   0.93
capture memories           700      0.74      0.09   0.82
clk_mod tree                                   33.43  33.43
clk_bb tree                                     2.01   2.01
=======================  =====  ========  ========  =====

The logic column of a unit holds its SRAMs (delay lines 6.43 mW, FIFO
8.81 mW), and the reset synchronizers, top-level registers, scan tree and
``clk_scan`` cells together draw 0.15 mW.

By register group
=================

The largest register groups are listed in the table below. The load share is
the toggles of a flop's output per clock cycle, a lower bound of the share of
cycles in which it takes a new value. The enable share is the share of cycles
in which the group's RTL enable is active on the workload: 1 for a group
without a hold condition, and for the others the duty of the enable from the
workload's activity (``decim_phase`` 0.500) or its count in the window.

========================  =====  =====  =======  ======  ======
Register group            Flops     mW  uW/flop    Load  Enable
========================  =====  =====  =======  ======  ======
u_halfband.odd_line        2100  15.62      7.4   0.193   0.500
u_correlator.accumulator   1280   9.48      7.4   0.191   1
u_halfband.pair            1160   8.96      7.7   0.219   1
u_halfband.even_line       1120   8.00      7.1   0.193   0.500
u_cic.integral              700   7.55     10.8   0.474   1
u_prbs.window               675   7.03     10.4   0.500   1
u_recombine.product_q       600   5.78      9.6   0.398   1
u_recombine.samples         640   5.68      8.9   0.291   1
u_halfband.partial          460   3.84      8.3   0.288   1
u_correlator.weight         480   3.19      6.6   0.000   0
u_capture.capture_word      320   2.90      9.1   0.303   1
u_cic.term4_half_q          280   2.42      8.6   0.278   1
u_cic.term3_half_q          260   2.40      9.2   0.340   1
u_cic.term2_half_q          220   2.06      9.4   0.360   1
u_packer.words              320   1.74      5.5   0.050   0.125
u_cic.term1_half_q          190   1.72      9.0   0.327   1
u_cic.result                140   1.57     11.2   0.372   1
u_registers (written)       165   1.11      6.8   0.000   0
u_registers.channel_value   160   1.07      6.7   0.000   1
u_delay (on sample_valid)   245   1.66      6.8   0.125   0.500
========================  =====  =====  =======  ======  ======

The channel groups are summed over the five channels. The correlator
accumulators run on the bank clock, whose gate is open throughout the
workload because calibration is on. The weights load at a write or when the
correlator's 16-bit count wraps (once in 65,536 bank clocks, longer than the
window), and the registers that only a write changes see no write in the
window. The full table, 178 groups, is written by the script with
``--tsv``.

Ranking and candidates
======================

The clock pins of the flops and the clock trees that drive them draw 155 mW,
72% of the block, and nearly all of it is spent at every edge whether or not a
register loads. The lines below rank what the function does not need, and
each later change names its line.

A1. Half-band tap lines, 3,220 flops, 29.35 mW. Each line shifts in one phase
    of two, yet every flop is clocked at 150 MHz and holds through a
    multiplexer on ``decim_phase`` in the other phase. A gate per line halves
    its clock pins' power and removes 3,220 hold multiplexers, whose select
    toggles at every edge. About 10 mW is expected.

A2. Correlator weights, 480 flops, 3.22 mW, never loaded in the window. A gate
    opened by a weight write or the end of a period removes nearly all of it.

A3. Registers that only a write changes, 165 flops (scratch, channel enable,
    level limit, calibration, delay, weight index and data), about 1.1 mW,
    never loaded in the window.

A4. Packer lanes, 320 flops, 1.74 mW. Each lane loads once in eight cycles,
    and the lanes of one sample time load together, so four gates serve all
    of them.

A5. The clk_mod tree, 33.3 mW in 2,539 cells, 24 mW of it switching. The
    leaves behind the gates of A1 to A4 switch only when their gate opens.
    The leaf buffers drive clusters of at most 8 sinks (2,005 leaves for
    14,990 sinks), so a larger cluster could remove buffers.

A6. Half-band pipeline, 1,760 flops, 25.09 mW. The pairs and the centre tap
    are read only after the odd phase and the partial sums only after the
    even phase. Gating them on the lines' gates was rejected, because it is
    not the same function: revision 0x02 holds the whole half-band state when
    a channel is disabled, and the pipeline's held values then depend on the
    phase of the last enabled cycle, so the first sample after a channel is
    enabled again would differ.

A7. Smaller hold groups: the delay lines' pointers, addresses and write data
    (245 flops, 1.66 mW, enable share 0.5), the link payload registers
    (about 1 mW) and the channel output registers (80 flops, 0.58 mW). Each
    saves under 1 mW for a gate per channel or per register.

A8. Repair buffers, 9.33 mW, and other logic, 35.80 mW. Part of the repair
    buffers drive the ``decim_phase`` selects of A1, which the gates remove.

Not candidates: the modulator input registers load every cycle and form the
early clock group; the dither generator and its history shift every cycle;
the comb-integrator, the recombination and the correlator accumulators take
new values every cycle; the SRAM enables are asserted only on an access; the
read-value registers of ``u_registers`` load a zero at every edge where no
read hits them and have no reset, so a gate would change their value from a
random start.

The estimate for A1 to A4 is 18 to 22 mW with the tree's share, against the
22 mW that the target asks for, so A5 is taken too.
