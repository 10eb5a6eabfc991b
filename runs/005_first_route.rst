=================================================
Run 005: first routed layout and partial sign-off
=================================================

The first routed layout at five channels (commit ``1b57e7b`` RTL) met setup
with +0.338 ns on clk_mod at the slow corner and had 0 router violations. Hold
read -0.007 ns at the fast corner on clk_bb and -0.023 ns in shift. Global
routing ended with 3 gcell edges one track over the adjusted capacity, at the
corners of channel 2's lone capture SRAM, and with free tracks on each.

The sign-off's slack, clocks and electrical checks on that DEF failed on the
items below.

.. code-block:: text

    fail hold/func/slow_1p08V_125C: -0.02777 ns, mod_code1[107] to ...u_capture.capture_word[17]/D
    fail hold/func/fast_1p32V_m40C: -0.028324 ns, ...capture_word[27]/Q to ...u_cic.carry3[25]/SCD
    fail slew/func/slow_1p08V_125C: 7 pins over; worst ...u_delay.u_memory.u_macro/B_BIST_REN 0.9062 ns (at most 0.5952)
    fail port_buffers: 45 ports meet logic with no buffer or pad between
    fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.0119 ns (at most 0.6)

The causes were as follows. Sign-off reads the slow corner with maximum RC and
the fast corner with minimum RC, while the flow repaired hold on nominal RC with
no margin. Synthesis left one tie cell for about 4,300 pins, and placement then
drove the SRAM test pins through inverter chains up to 620 um long. No port had
a buffer. In shift mode both trees hang off ``clk_scan``, and the ``clk_bb`` tree
was 1 ns shorter than the ``clk_mod`` tree, so the tester ports saw 1 ns of skew
across their registers.
