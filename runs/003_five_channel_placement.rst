==========================================
Run 003: first placement at five channels
==========================================

The flow ran through placement at five channels on the RTL of commit
``1b57e7b``, with the reviewed five-channel floorplan and the pipelined
register read. Before repair the placed slow corner missed clk_mod by
0.519 ns at 21 endpoints, the worst at
``g_channel[3].u_channel.u_halfband.partial[1][45]``. The failing paths were
half-band adder chains, which synthesis had mapped as ripple carries, and SRAM
read data. Setup repair at placement closed them.

=============================  =============  ============
Figure                         Before repair  After repair
=============================  =============  ============
clk_mod WNS, slow (ns)         -0.519         +0.322
Failing endpoints              21             0
Placed cells                   119,430        119,430
Standard-cell area (um2)       1,949,257      1,949,257
=============================  =============  ============

Hold with ideal clocks read -0.58 ns at the SRAM inputs, which the clock tree's
early group and hold repair after the tree were planned to answer. No RTL path
stopped the flow at five channels.
