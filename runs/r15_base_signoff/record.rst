.. ============================================================================
.. record.rst  R15: sign-off of revision base
.. ============================================================================

================================
R15 Sign-off of revision base
================================

R15 is ``make signoff-base NUM_CORES=8`` with an empty HOME in the clean clone
of R11, brought to commit 060b1ec and then to 9eebadd. Commit 060b1ec puts the
stage scripts back to R11's, so the stamps of synthesis to finish matched
R11's and only the ECO stage, the sign-off and the own checks ran. R11's flow
stages are therefore what a clean checkout of 060b1ec rebuilds at 8 threads.
The ECO stage's first two rounds repeated R11's exactly (43 and 11 cells,
7,607 and 2,533 nets rerouted), and the third round, which R11 did not run,
met hold.

The rounds are given below (``eco_rounds.txt``, OpenRCX parasitics).

====== ============ ============ ============ ============ ======= ========
Round  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS     Cells   Nets
====== ============ ============ ============ ============ ======= ========
start  +3.6         0.0          -3.8         -27.0        \-      \-
1      -0.2         -0.2         -7.3         -7.3         43      7,607
2      +21.3        0.0          -5.2         -5.2         11      2,533
3      +21.2        0.0          +1.4         0.0          2       586
====== ============ ============ ============ ============ ======= ========

The third round's slew repair stopped with RSZ-0074, as in R11, and was left
out (the stage notes it); the round then repaired hold, and sign-off found no
slew, capacitance or fanout miss.

The first sign-off ended SIGNOFF FAIL only because the pending hold row had
nothing left under it::

    FAIL  slack        36 of 37 items passed, 90 s
            fail pending/hold/*/*: nothing fails under the pending row seimas_fdc:slack:hold/*/*: remove the row
    OPEN  record       0 of 1 items passed, 0 s

Commit 9eebadd removes the hold and record rows, and ``signoff run
signoff/seimas_fdc.toml --record -j 8`` on the same database then wrote
``runs/signoff.csv`` and ended::

    SIGNOFF PASS seimas_fdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no lock beside it.
The figures of the passing run are given below.

=================================== =====================
Figure                              R15 (signed)
=================================== =====================
Setup at SS                         +21.2 ps
Hold, worst corner                  +1.35 ps
Port skew, core_clk at SS           23.7 ps
Clock skew (sign-off figure)        80.0 ps
Router violations                   0
Cell area                           7,237.1 um2
Static IR drop, VDD and VSS         1.46%, 1.63% (estimate)
Power (workload)                    101.0 mW (estimate)
Wire length                         353,167 um
=================================== =====================

Of the own checks, bumps, scan shift (8 chains, 6,894 flip-flops), four-state
reset (5 of 5) and the floorplan check on the signed database passed. The
clock report failed as in R11 (``clocks.txt``): ``core_clk`` skew 89.8 ps at
SS in func against 47 ps, and tree pins over 60 ps at every corner (92.6 ps
at 6 pins at SS, 75.8 ps at 3 at TT, 73.0 ps at 1 at FF), with every
flip-flop and SRAM clock pin under 60 ps. Both stand in ``signoff/pending``
with the figures of the other trees (R10, R12, R13).

The pins of R15 are R11's, so five scan pins stand one M4 track east of the
freeze plan's (``runs/r11_base_signoff/pins_r07_r11.txt``). The commit that
put them back on R07's tracks (c530a05) was undone with the other stage
scripts, since a new floorplan would have needed a whole new run.

The worst paths, the congestion report and map, the clock report and the
layout picture are in this folder (``flow/scripts/run_record.py``). The layout
picture is that of the flow before the ECO stage, which changed 56 cells.
