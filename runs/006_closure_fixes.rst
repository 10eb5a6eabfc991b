================================================
Run 006: hold margin, ties, ports, shift balance
================================================

Four fixes followed run 005. Hold repair now keeps 0.05 ns of margin, and
0.1 ns more at every SRAM clock pin. The tie nets are split by place into 769
tie cells of at most eight loads each. Every port gets a buffer. In shift mode
the ``clk_scan`` input of the ``clk_bb`` root multiplexer gets buffers that
match the two trees' arrivals, measured against the functional offset, so the
functional trees are untouched. The delay-line SRAMs were also moved into
face-to-face pairs (finding R18). The table compares the two runs.

==================================  ==================  ==================
Figure                              Run 005             Run 006
==================================  ==================  ==================
clk_mod setup WNS, slow (ns)        +0.338              +0.461
clk_bb setup WNS, slow (ns)                             +2.072
Worst hold, func fast (ns)          -0.007              +0.057
Worst hold, shift fast (ns)         -0.023              +0.057
Hold cells                                              2,629 (32,028 um2)
Hold-cell share of cell area                            1.58%
Global-route edges over capacity    3                   3 (free tracks)
Router violations                   0                   0
Cells                               125,565             122,996
Standard-cell area (um2)            2,032,416           2,022,610
==================================  ==================  ==================

The clock tree of run 006 is given in the table below, from extracted wires,
late at the slow corner and early at the fast corner.

==========================  ======  ========================  ========================
Group                       Pins    Slow min / mean / max     Fast min / mean / max
==========================  ======  ========================  ========================
Interface registers         360     1.786 / 1.844 / 1.876     0.735 / 0.771 / 0.814
SRAM ``clk_mod`` pins       17      1.789 / 1.858 / 1.904     0.748 / 0.787 / 0.811
Other ``clk_mod``           14,613  2.209 / 2.281 / 2.353     0.900 / 0.959 / 1.000
FIFO ``B_CLK``              2       1.166 / 1.168 / 1.169     0.454 / 0.455 / 0.456
Other ``clk_bb``            583     1.264 / 1.287 / 1.319     0.489 / 0.500 / 0.518
==========================  ======  ========================  ========================

``clk_mod`` insertion is 2.353 ns against 3.0 ns, with 0.567 ns of skew against
0.6 ns, and ``clk_bb`` insertion is 1.319 ns with 0.153 ns of skew. The full
sign-off on this layout had not run when this record was written.
