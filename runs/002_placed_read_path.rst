==========================================
Run 002: placed timing at four channels
==========================================

The flow ran through scan stitching and detailed placement at four channels on
the RTL of commit ``78d3729``, with ideal clocks, 5% OCV and the
specification's uncertainties. Placed slow-corner timing is given in the table
below.

===========================  =========  =========  ==========
Group                        WNS (ns)   TNS (ns)   Failing
===========================  =========  =========  ==========
clk_mod                      -1.961     -11.389    15
clk_bb                       +2.432     0          0
Recovery                     +1.066     0          0
Bounded crossings            +4.361     0          0
===========================  =========  =========  ==========

Every failing endpoint was ``u_registers.access_read_data``. The path started
at the link's receive state on the ``clk_mod`` side and ran through the address
decode and the read multiplexer of every channel's weights and settings, across
the die in one cycle, with 1.2 to 1.9 ns of slew on its long nets. A register
read has no fixed latency, so a register stage was added that splits the read
into a per-channel multiplexer and the final select (commit ``1b57e7b``). The
next group, the half-band adders at -0.3 to -0.46 ns, was left to timing
repair.
