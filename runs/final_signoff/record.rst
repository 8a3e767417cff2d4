.. ============================================================================
.. record.rst  R15F: first sign-off of revision final
.. ============================================================================

======================================
R15F First sign-off of revision final
======================================

R15F is ``make signoff-final NUM_CORES=7`` with an empty HOME in a clean clone
of commit 060b1ec, whose ``build/flow`` is R15's, so that revision final took
its pins from R15's layout and its sign-off froze them against R15's signed
database. The pin source was given as ``PIN_SOURCE_ODB`` = R15's
``base/2_floorplan.odb``, which has the pins of the signed database, since
revision base's sign-off had not ended when final started. The floorplan
stage counts the source's pin listing, not its name, so the default source
gives the same stamp. Synthesis was taken from an earlier run of the same
inputs; the floorplan and every later stage ran. The scripts are revision
base's (R11's), with final's settings from ``eco/rotator_flow.patch``.

The floorplan took 243 pins and the outline from the source, at 57.9%
starting utilization (floorplan check, 11,391 um2 free core). The tree stage
balanced 7,016 sinks to 40.6 ps on placement parasitics with 4,802 hold
buffers, global route had no overflow, and the router left no violation.
The ECO stage's rounds are given below (``eco_rounds.txt``).

====== ============ ============ ============ ============ ======= ========
Round  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS     Cells   Nets
====== ============ ============ ============ ============ ======= ========
start  -33.8        -146.5       -72.1        -312.0       \-      \-
1      +3.8         0.0          -8.0         -8.8         97      14,657
2      +2.9         0.0          -1.6         -6.8         32      8,628
3      +0.5         0.0          -0.2         -0.2         9       2,912
====== ============ ============ ============ ============ ======= ========

Sign-off ended SIGNOFF FAIL with 27 checks passing (``signoff_summary.txt``)::

    PASS  frozen       3 of 3 items passed, 115 s
    FAIL  slack        34 of 36 items passed, 120 s
            fail hold/func/FF: -0.000165 ns (at least 0), u_ws_a_bank3.wdata_q[12]$_DFF_P_/QN to u_ws_a_bank3.u_macro/wd_in[12]; 1 of 15590 endpoints miss, by 0.000165 ns in all
    SIGNOFF FAIL seimas_fdc_final (not signed off): 27 passed; failed: slack, record; not applicable: lock, antenna, rebuilt, levels, faults

The frozen check found no change of pins, pin order or outline against R15.
Hold misses by 0.165 ps at one SRAM write-data pin at FF in both modes, and
``runs/signoff.csv`` has no row of revision final yet. The figures are given
below.

=================================== =====================
Figure                              R15F
=================================== =====================
Setup at SS                         +0.5 ps
Hold at FF                          -0.165 ps, 1 endpoint
Port skew, core_clk at SS           25.0 ps
Cells synthesized, cell area        46,932, 7,958.6 um2
Static IR drop, VDD and VSS         1.47%, 1.67% (estimate)
Power (workload)                    102.0 mW (estimate)
Block period (bench)                4,407 cycles
=================================== =====================

Of the own checks, bumps, scan shift (8 chains, 7,231 flip-flops), four-state
reset (5 of 5) and the floorplan check passed. ``make pin-compare`` found all
245 pins of the two signed databases equal (``pins_base_final.txt``). The
clock report failed (``clocks.txt``): at TT in func the ``core_clk`` skew was
115.7 ps and nine tree pins were over 60 ps (78.4 ps), at FF five (76.0 ps),
and the two sessions at SS stopped with STA-2204 in ``clock_report.tcl``
without a report, whose cause has not been found. No flip-flop or SRAM clock
pin was over 60 ps at TT or FF.

No layout picture of revision final was made, and its views were not built.
