==============================================
Runs 009 to 012: ECO stage and derived margins
==============================================

Runs 009 to 012 were built from the RTL of commit ``1b57e7b`` by ``make gds
eco-reports`` on six to eight layout threads, each in about 17 minutes. They
moved the last repair of hold onto the sign-off's parasitics and removed the
margins that had covered the difference between the flow and the sign-off.

Cause
=====

Run 008 passed the sign-off with hold slack +0.027 ns, but only because the
registers driven by the early group carried 0.05 ns of extra hold uncertainty
and the SRAM and interface pins 0.10 ns. Its hold cells took 1.78% of the cell
area against an estimate under 1.1%. Three causes were found.

- The layout tool's extraction is not the sign-off's. On the layout of run 008
  it read the worst fast-corner hold 0.030 ns better than the sign-off's file,
  while the tool's timer on the sign-off's file agreed with the sign-off
  within 0.2 ps (tools/README.rst, section 4).
- The last hold repair ran inside detailed routing on that extraction, so the
  margins had to cover the difference.
- Hold repair with a margin of its own also pads ends that already meet it.
  After global routing in run 010 it added 946 cells while the worst slack
  stayed at +0.040 ns.

Fix
===

The routed DEF is now extracted in OpenROAD with the kit's rules and the
technology LEF's cut resistances, which gave a SPEF equal to the sign-off's
typical file line for line. Each corner reads a copy with the capacitance
scaled by 1.12, 1.00 and 0.88. A new ECO stage (``flow/eco.tcl``) repairs hold to
0.01 ns and then setup, slew and capacitance on these parasitics, legalizes
only new and resized cells, reroutes only the nets that they touch and places
fill. Every repair adds its hold margin to the clocks' hold uncertainty and
aims just under zero, so that only the ends under the margin get cells. The
extra uncertainties were removed one at a time, as the table below shows.

=====  ===================================================  =========  ==========  ===========
Run    Change                                               ECO cells  Hold cells  Setup slow
=====  ===================================================  =========  ==========  ===========
008    Repair inside detailed routing, extra uncertainty                1.78%       +0.293 ns
009    ECO stage, hold margin 0.08 to 0.04 ns, no extra     37         1.47%       +0.259 ns
       uncertainty on the early group's loads
010    No extra uncertainty on SRAM and interface pins      12         1.42%       +0.217 ns
011    Hold repair without padding                          43         1.21%       +0.329 ns
012    Minimum input delay of the codes 0.4 ns              52         1.17%       +0.304 ns
=====  ===================================================  =========  ==========  ===========

The hold cells of runs 009 and 011 are from ``make check-hold``, and those of
runs 010 and 012 from the area report of the ECO stage, which counts the
``hold`` cells only. The setup slack is the flow's after the ECO, at the slow
corner.

Run 011 failed the new die-level check of the modulator interface by
0.028 ns of code hold at the slow corner. The timer adds the delay of the
port's driving cell to the 0.5 ns minimum input delay, while the modulators
hold the codes 0.5 ns after the edge at the pin. Run 012 lowers the minimum
input delay to 0.4 ns.

ECO of run 012
==============

The violations of run 012 before and after its ECO, from ``make
eco-reports``, are given in the table below as the worst slack in ns and the
count of failing ends. The ECO changed 52 cells and rerouted 104 nets.

==============  ==========  ===================  ===================
Mode, corner    Check       Before               After
==============  ==========  ===================  ===================
func, slow      setup       +0.304, 0            +0.304, 0
func, slow      hold        +0.041, 0            +0.055, 0
func, typical   hold        +0.066, 0            +0.105, 0
func, fast      hold        +0.014, 0            +0.021, 0
shift, typical  hold        +0.058, 0            +0.085, 0
shift, fast     hold        -0.025, 14           +0.021, 0
==============  ==========  ===================  ===================

Slew, capacitance and fanout had no violation before or after. A second ECO on
the result changed nothing (``make eco-rerun``).

Flow against sign-off
=====================

The flow's worst slack after the ECO of run 012 (``make eco-reports``, one
session a mode) and the full sign-off's on the same layout are compared in the
table below, in ns as setup and hold. They agree within 8 ps in every mode and
at every corner.

==============  ===================  ===================  ==============
Mode, corner    Flow                 Sign-off             Largest gap
==============  ===================  ===================  ==============
func, slow      +0.304 / +0.055      +0.305 / +0.050      0.005
func, typical   +1.767 / +0.105      +1.760 / +0.099      0.007
func, fast      +2.564 / +0.021      +2.561 / +0.021      0.003
shift, slow     +8.218 / +0.223      +8.213 / +0.223      0.005
shift, typical  +8.847 / +0.085      +8.839 / +0.084      0.008
shift, fast     +9.202 / +0.021      +9.198 / +0.021      0.004
==============  ===================  ===================  ==============

The full sign-off of run 012 (``signoff run --record``, commit ``4db3cad``)
passed every check and wrote the main figures into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS goldcrest_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
