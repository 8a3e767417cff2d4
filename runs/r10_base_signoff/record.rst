.. ============================================================================
.. record.rst  R10: floorplan from the data flow, planned tree, sign-off
.. ============================================================================

=========================================================
R10 Floorplan from the data flow and planned tree, base
=========================================================

R10 is ``make signoff NUM_CORES=8`` in a clean clone of commit 9deafad with an
empty HOME (90.1 minutes). It is the first complete run with the one-hot
twiddle select, full scan, candidate P's floorplan (west 10.8 um, engine
31.24 um, east 21 um, macros one M4 pitch apart), the planned clock tree (SRAM
lead 25 ps, steps rounded to the nearest), SS, TT and FF loaded in the flow,
and hold repaired after the tree (10 ps) and at global route (5 ps). Its
``make signoff`` had no ECO stage yet.

Sign-off ended SIGNOFF FAIL with 23 checks passing. Routing, clocks and
electrical failed only because their pending rows from R07 had nothing left
to cover: the router's checker found no violation, the slowest flip-flop or
SRAM clock pin was 36.2 ps at TT (limit 60 ps), and no pin was over its slew
limit. The slack that remained is given below::

    fail setup/func/SS: -0.001426 ns, u_engine.u_sequencer.output_pass$_DFF_P_/QN
         to u_engine.u_output_transpose.column[190]$_DFF_P_/D; 1 of 14950 endpoints miss
    fail hold/func/FF: -0.006479 ns, u_ir1.addr_q[6]$_DFF_P_/QN
         to u_ingress.g_skid[1].data_q[3]$_DFF_P_/SI; 10 of 14943 endpoints miss
    fail hold/func/TT: -0.001277 ns, same path; 2 of 14943 endpoints miss

The figures against R07 are given below.

=================================== ===================== =====================
Figure                              R07                   R10
=================================== ===================== =====================
Setup at SS                         -13.4 ps, 5 endpoints -1.4 ps, 1 endpoint
Hold at FF                          -23.0 ps, 55          -6.5 ps, 10
Hold at TT                          -5.3 ps, 7            -1.3 ps, 2
Router violations                   9 (M4 at joints)      0
Clock-pin slew at TT (sign-off)     99.4 ps, 28 pins      36.2 ps, none over
Port skew, core_clk at SS           45.2 ps               38.8 ps (limit 47.05)
core_clk skew at SS (clock-report)  150.0 ps              94.1 ps (target 47)
core_clk mean insertion at SS       346.3 ps              555.1 ps
Slowest tree pin at SS              153.2 ps              65.1 ps (one pin)
Hold buffers after the tree         about 6,000           4,137
Wire length (sign-off)              \-                    352,151 um
Placed cells, cell area             49,018, 7,304 um2     47,517, 7,181 um2
Static IR drop, VDD and VSS         2.14%, 1.68%          1.53%, 1.70%
Power (workload)                    100.4 mW              100.8 mW
=================================== ===================== =====================

The own checks passed but the clock report: bumps, scan shift (8 chains,
6,894 flip-flops), four-state reset (5 of 5) and the floorplan check on the
routed database (52.1%, 9 macro joints at 0.048 um or more, full scan, SLVT
4.6%). ``clock-report`` failed at SS in func with 94.1 ps of ``core_clk``
skew against its 47 ps target, and at one tree pin, the input of the first
split buffer below the port buffer (65.1 ps at SS, 60.5 ps at TT). The
tree was balanced on placement parasitics to 66.4 ps. Routed, the SRAMs came
out earliest (512.6 ps, 25 ps of lead and 14 ps short of their target, since
the step count rounded down) and the ingress skid registers of
``u_ingress.g_skid[1]`` latest (606.8 ps), 20 ps past the next. The split
step placed the root's buffers at their loads' centre, so the long wire from
the port's buffer stayed on one net. R11 takes a lead of 10 ps and a step
counted at 0.7 of its delay (``runs/r10_floorplan_candidates/record.rst``).

The worst paths, the congestion report and map and the layout picture are
in this folder, written by ``flow/scripts/run_record.py``. Not run: the ECO
stage, which ``make signoff`` runs from R11 on.
