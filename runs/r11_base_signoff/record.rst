.. ============================================================================
.. record.rst  R11: sign-off with the ECO stage in make signoff
.. ============================================================================

==============================================
R11 Strips by demand and the ECO stage, base
==============================================

R11 is ``make signoff NUM_CORES=8`` in a clean clone with an empty HOME. The
flow stages ran from commit c32d167 (west 11.3 um, engine 27.24 um, east
23.5 um, SRAM lead 10 ps, balancing steps counted at 0.7 of their delay
against the first round's latest arrival) in 90.8 minutes. Its ECO stage,
the first in ``make signoff``, stopped twice, and each stop was fixed at its
cause and the same clone brought to the new commit before ``make signoff``
ran again. Only the ECO stage ran again each time, since the stage inputs
of the flow were unchanged.

1. The ECO's first detailed route broke nets (``checkConnectivity break``,
   1,151,156 violations after the first pass) and crashed. OpenRCX rewrites
   the wires of the nets it extracts: on R11's final database the summed
   length and segment count of 3,001 nets went from 1,414,483 to 355,270
   after ``extract_parasitics``. The extraction now runs in a session of its
   own on a copy of the database (commit ee686be).
2. The third round stopped in its slew repair::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_38291_/Y' and net '_10223_' at grid (62415, 108585): found route
       to 1 pins, expected 2

   after the second round's detailed route. The stage now runs two rounds
   at most (commit 73c7ff0).

The rounds are given below, with OpenRCX parasitics (its extraction gave
sign-off's slack exactly at the start, in R10 and R11).

====== ============ ============ ============ ============ ======= ========
Round  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS     Cells   Nets
====== ============ ============ ============ ============ ======= ========
start  +3.6         0.0          -3.8         -27.0        \-      \-
1      -0.2         -0.2         -7.3         -7.3         43      7,607
2      +21.3        0.0          -5.2         -5.2         11      2,533
====== ============ ============ ============ ============ ======= ========

Each round reroutes every changed net and every net on a cell within 3 um of
a changed one, and that rerouting moves a few hold paths of its own, which
the next round repairs.

Sign-off of the layout before the ECO stage (``signoff run`` with
``-D results=build/flow/results/asap7/seimas_fdc/base``, folder
``build/signoff/seimas_fdc_base``) ended SIGNOFF FAIL with 25 checks
passing: hold -3.8 ps at 14 endpoints at FF and -0.7 ps at 1 at TT, and 20
pins over the 320 ps slew limit at SS on the ``scan_en`` network (worst
``u_engine.u_multiplier_gate.u_icg/ENA``, 337 ps). Setup was +3.6 ps, the
router found no violation, the clock-pin slew was 32.9 ps at TT, the port
skew 21.9 ps, the IR drop 1.46% on VDD and 1.63% on VSS, and every other
check passed.

The sign-off of the ECO stage's result (``make signoff`` at 73c7ff0, 60.8
minutes for the ECO stage, the sign-off and the own checks) ended SIGNOFF
OPEN with 26 checks passing and no failure::

    OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.00517 ns (at least 0), u_ws_b_bank1.wdata_q[31]$_DFF_P_/QN
             to u_ws_b_bank1.u_macro/wd_in[31]; 1 of 14943 endpoints miss
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN seimas_fdc (not signed off): 26 passed; open: slack, record

The figures are given below.

=================================== ===================== =====================
Figure                              Before the ECO stage  After it (signed)
=================================== ===================== =====================
Setup at SS                         +3.6 ps               +21.3 ps
Hold at FF                          -3.8 ps, 14 endpoints -5.2 ps, 1 endpoint
Hold at TT                          -0.7 ps, 1            +6.7 ps
Pins over the slew limit at SS      20 (``scan_en`` net)  0
Router violations                   0                     0
Clock-pin slew at TT (sign-off)     32.9 ps               32.9 ps
Port skew, core_clk at SS           21.9 ps               23.8 ps
Placed cells, cell area             48,007, 7,231 um2     48,060, 7,237 um2
Static IR drop, VDD and VSS         1.46%, 1.63%          1.46%, 1.63%
Power (workload)                    101.0 mW              101.0 mW
=================================== ===================== =====================

Of the own checks, bumps, scan shift (8 chains, 6,894 flip-flops), four-state
reset (5 of 5) and the floorplan check on the signed database (52.1%, 9
macro joints at 0.048 um, full scan, SLVT 4.5%) passed. The clock report
failed. The ``core_clk`` skew at SS in func was 89.8 ps against its 47 ps
target (530.4 ps to 620.2 ps; 64.0 ps at TT), and six tree pins at SS were
over 60 ps (92.6 ps at ``clkbuf_0_u_engine.u_output_transpose.last_clk/A``,
the root of a gated subtree behind its ICGx1), three at TT (75.8 ps) and one
at FF. No flip-flop or SRAM clock pin was over 60 ps (38.4 ps at SS). The
tree was balanced to 45.9 ps and split at 45 ps on placement parasitics, and
routing added the rest.

The pins of R11 match R07's but for five scan pins one M4 track east
(``checks/pin_compare.tcl``), from an end point typed as a constant in
``pins.tcl``. The commit after R11 computes it as the freeze plan did, and
run on R07's floorplan database it places all 243 signal pins where R07 has
them; that change has not been through a full run.

The worst paths, the congestion report and map, the clock report and the
layout picture are in this folder (``flow/scripts/run_record.py``). The
layout picture is that of the flow before the ECO stage, which changed 54
cells.

The tree stage took 4,261 hold buffers (R10: 4,137), and the strips after it
stood at 57%, 56% and 80% (west, by thirds from the south), 52% to 56%
(engine) and 68% to 80% (east), with 332 nets across the twiddle column.
The wider east strip held 2,904 um2 against R10's 2,427 um2 and the engine
strip 2,570 um2 against 3,008 um2: global placement spreads cells to its
density target over the free core, so engine logic moved east into the room
that the east strip keeps for the rotator. Revision final's rotator will
take that room, and its placement has not been run.
