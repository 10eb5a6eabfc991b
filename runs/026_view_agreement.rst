=====================================================
Run 026: releases 1.2 and 2.0 with views that agree
=====================================================

Release 1.2's layout of run 025 failed ``make LP=1 check-views``: its Liberty
view at the slow corner gave 0.073 ns of hold slack on the input arc of
``mod_code1[55]``, where the sign-off gave 0.052 ns, 0.5 ps beyond the 20 ps
tolerance, and its die-level code hold had 8 ps of margin, against 98 ps in
run 021. Both came from the same two effects, which were traced as described
below. Releases 1.2 and 2.0 were laid out again with the mends, from the
inputs of commit ``dc680be``, and signed off.

Cause
=====

The path was timed three ways on run 025's database, at the slow corner:
with a plain timer session on the sign-off's own database, parasitics and
constraints, which gave the sign-off's 0.0524 ns; in the session that writes
the view, with the input edges that the view check's top applies set on the
block's ports; and in the view check's top. The figures are given in the
table below (ns).

=====================================  ===============  ===============  ===========
Part of the hold check                 Sign-off         View's session   View check
=====================================  ===============  ===============  ===========
Driving cell into the port             0.1127                            0.1045
Edge at the pin, at the buffer         0.160, 0.163     0.159, 0.186
Port to register D                     1.2185           1.2390
Clock from the pin to the register     1.8852           1.8769
Slack                                  0.0524                            0.0727
=====================================  ===============  ===============  ===========

- The buffer of ``mod_code1[55]`` (``input8459``) stood 280 um from its pin,
  on a port net of 46 fF; 165 port buffers stood more than 100 um from their
  pins. The sign-off drives the pin through ``sg13g2_buf_2``, and the net's
  resistance then slows the edge only from 0.160 to 0.163 ns. The view's
  timer drives the pin with an ideal edge, which the same wire slows to
  0.186 ns, so the buffer and the path behind it are 20.5 ps later in the
  view. The view check's top drives the pin's lumped capacitance, 8 ps
  faster than the sign-off's driving cell.
- At each root multiplexer the sign-off counts the edges of all three inputs
  into the output edge, 0.092 ns: the select, held at 0 by case analysis,
  arrived with 1.008 ns through an ``inv_1`` 700 um away, and ``clk_scan``
  with 0.321 ns. The layout tool, which writes the views, counts only the
  selected input and gives 0.075 ns. Every ``clk_mod`` register is therefore
  about 8 ps later at the sign-off, and every modulator input's hold arc was
  10 to 12 ps optimistic in release 1.2's slow view and about 6 ps in
  release 2.0's. A slow view of release 1.2 written with the driving cells
  of the select, ``scan_en`` and ``clk_scan`` kept came out the same, since
  the layout tool counts no edge of a held net, nor of an input that case
  analysis deselects.
- The die-level check's worst path of run 025 was the same input
  (``u_modulator_1/code1[23]`` to ``capture_word[38]`` of channel 1).

Mend
====

``flow/place_detail.tcl`` gains two steps that releases 1.2 and 2.0 turn on
in their settings. Each port buffer starts in the row at its pin and is held
(FIRM) once it is legal within 40 um of the pin (``port_buffers_at_pins``,
``port_buffer_reach``); pins in front of an SRAM on the core's edge have no
room within reach, and their buffers are left to placement. A
``sg13g2_buf_4`` drives the select and the ``clk_scan`` input of each root
multiplexer from beside it (``root_input_buffer``). Release 1.0's flow is
unchanged, and its final DEF and release 1.1's keep their baseline MD5s.

The first layouts with these steps held every port buffer, also those past
an SRAM's halo. Release 2.0's ``clk_mod`` skew then came out 0.672 ns at the
slow corner against the 0.6 ns limit, its latest sinks 0.23 ns later than in
run 025, and the congested gcell edges in the east margin in front of the
FIFO half carried the port wires of ``bb_in_data[12]`` to ``[16]`` and the
clock nets of those sinks. With the reach, 372 of its 422 port buffers and
444 of release 1.2's 494 are held, the farthest 38.5 and 34.9 um from their
pins.

Release 1.2's first layout with the mend failed the sign-off's antenna
check on one net, a Metal2 wire into ``A_ADDR[3]`` of channel 3's capture
SRAM at a ratio of 517 against 200, while the layout tool's check passed it:
the SRAMs' LEFs give each input's gate area for Metal3 alone, and the layout
tool then leaves the Metal1 and Metal2 wires into those pins unchecked.
``flow/common.tcl`` now gives each macro input a gate area on the layers of
``macro_gate_layers``, Metal1 and Metal2 in release 1.2, and the antenna
repair bridged that wire through Metal3 (Metal2 ratio 56 at the pin).
Release 2.0's final layout has no such wire by the same check, and its flow
leaves the setting empty.

Layouts
=======

The flow's figures are given in the table below. Release 2.0's layout was
first built and signed off from inputs that differ from commit ``dc680be``
in a comment of ``flow/place_detail.tcl`` and in the gate-area step, which
its settings leave off; built again from ``dc680be``, its extracted
parasitics are the same, byte for byte but for the date, and its release
run was made on that build. Releases 1.0 and 1.1 built from ``dc680be``
give the baseline MD5s of ``runs/def_md5.txt``.

=================================  ====================================  ====================================
Figure                             Release 1.2                           Release 2.0
=================================  ====================================  ====================================
Placed cells, cell area (flow)     113,316, 1,943,593 um2                92,911, 1,594,379 um2
Port buffers held at their pins    444 of 494, the farthest 34.9 um      372 of 422, the farthest 38.5 um
Global routing overflow            3 tracks on 2 edges                   110 tracks on 47 edges
Detailed routing                   no violation                          no violation
Scan chains                        975 to 976 flops                      793 to 794 flops
Spare cells                        none                                  96 groups, 1,152 cells, 14,806 um2,
                                                                         reach 150.5 um
Final DEF MD5                      ``04759bced93e68f55e55a9d84b95716d``  ``4feef5afcfe67162ff4fb66bc821208c``
=================================  ====================================  ====================================

A clean ``make ci`` of commit ``7c1ca3d`` with an empty home folder passed
in 1,398 s; its baseline step found the three five-channel final DEFs equal
to ``runs/def_md5.txt``, and its build of release 2.0, on eight layout
threads where the signed-off one had seven, gave the same final DEF.

Release 2.0's overflow lies, as in runs 023 and 025, in the margin between
the core's east edge and the die's in front of the FIFO halves, and
detailed routing closed it.

Figures
=======

The sign-off's and the own checks' figures are given in the table below,
setup and hold in ns.

=====================================  ===============================  ===============================
Figure                                 Release 1.2                      Release 2.0
=====================================  ===============================  ===============================
Setup func, slow / typical / fast      +0.271 / +1.821 / +2.589         +0.145 / +1.799 / +2.595
Hold func, slow / typical / fast       +0.019 / +0.072 / +0.014         +0.047 / +0.070 / +0.021
Setup shift, slow / typical / fast     +7.679 / +8.558 / +9.032         +7.926 / +8.770 / +9.223
Hold shift, slow / typical / fast      +0.231 / +0.097 / +0.014         +0.230 / +0.112 / +0.021
clk_mod insertion, slow/typ/fast       2.335 / 1.541 / 1.092 ns         2.242 / 1.500 / 1.066 ns
clk_mod skew, slow/typ/fast            0.568 / 0.392 / 0.288 ns         0.599 / 0.430 / 0.316 ns
Early group ahead of main, slow        0.420 ns                         0.439 ns
clk_bb insertion, slow/typ/fast        1.047 / 0.692 / 0.494 ns         1.411 / 0.894 / 0.601 ns
clk_bb skew, slow/typ/fast             0.131 / 0.091 / 0.066 ns         0.183 / 0.138 / 0.111 ns
Hold buffers                           1.19% of standard-cell area      1.05% of standard-cell area
SRAM read slack, worst                 +0.904 ns                        +0.966 ns
Die-level interface, worst             +0.127 ns (code hold, slow)      +0.152 ns (code hold, slow)
IR drop                                0.145%                           0.157%
Power on the workload                  196.55 mW (target 197.9)         158.99 mW
Throughput per channel                 75.007 MS/s                      75.007 MS/s
Sign-off                               SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
=====================================  ===============================  ===============================

Release 2.0's ``clk_mod`` skew is 1 ps under the 0.6 ns limit: its early
group came out 0.039 ns further ahead than the 0.40 ns offset, and the main
group's latest registers, in the link's ``clk_mod`` side, 0.118 ns after its
mean. Its ``clk_bb`` tree reaches its registers up to 1.411 ns after the
pin at the slow corner, against 1.060 ns in run 025; why was not traced.

``make LP=1 signoff`` and ``make CHANNELS=4 signoff`` ran with
``SIGNOFF_FLAGS=--record`` and passed as one command each: every own check
with its fault cases, the sign-off, and the views' check. The sign-off
verdicts, as the runs printed them:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS goldcrest_dbe4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A second sign-off of each database with the release bars (``signoff run
... --release``), which also compares the recorded figures, ended:

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS goldcrest_dbe4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The views' check, the largest differences of view against sign-off by port
group (ns; positive where the view is the more optimistic):

=============================  ======================  ======================
Ports, corner                  Release 1.2             Release 2.0
=============================  ======================  ======================
Modulator ports, slow          -0.004 to +0.003        -0.003 to +0.002
Modulator ports, typical       -0.001 to +0.002        -0.001 to +0.001
Modulator ports, fast          -0.001 to +0.001        -0.001 to +0.001
Link ports, slow               -0.090 to +0.002        -0.062 to +0.001
Port paths compared            865, 868, 879           739, 740, 744
=============================  ======================  ======================

.. code-block:: text

   liberty slow: 865 port paths compared, 0 beyond 0.020 ns, PASSED
   liberty typical: 868 port paths compared, 0 beyond 0.020 ns, PASSED
   liberty fast: 879 port paths compared, 0 beyond 0.020 ns, PASSED

The power by kind is given in the table below (mW, typical corner, on the
workload), from ``scripts/power_breakdown.py`` on each run's per-instance
table.

=================  ======================  ======================
Kind               Release 1.2             Release 2.0
=================  ======================  ======================
Flip-flops         109.87                  89.21
Clock buffers      30.91                   27.12
Other logic        34.50                   27.61
SRAM macros        15.24                   10.80
Repair buffers     4.88                    3.40
Hold buffers       0.92                    0.66
Clock gates        0.22                    0.18
Total              196.55                  158.99
=================  ======================  ======================

Not checked
===========

- Link inputs' hold arcs are up to 90 ps more pessimistic in the views than
  at the sign-off (``bb_in_data[12]`` in release 1.2, whose buffer stands
  23 um from its pin); this was not traced.
- Release 2.0's flow leaves the SRAM inputs' gate areas on Metal3 alone. Its
  final layout was checked once with them counted on Metal1 and Metal2 too,
  by the layout tool's antenna check outside the flow, and no net breaks
  the rule.
- Release 2.0's trial clock check was not run.
- ``make signoff`` of the four releases was not run on a clean checkout.
