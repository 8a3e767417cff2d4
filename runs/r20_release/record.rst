.. ============================================================================
.. record.rst  R20: both revisions rebuilt with the tree sized against slew
.. ============================================================================

=====================================================================
R20 Both revisions rebuilt with the tree sized against the slew limit
=====================================================================

R20 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
HOME in a clean clone of commit f36cd72, whose ``build/`` was a new, empty
folder. It ran once, from 20:53 to 23:46 (2 hours 53 minutes). Beside it ran only
single-thread readings of the finish-stage databases and, once base was
signed off, base's views and release run.
``make signoff`` built revision base's floorplan and then both revisions
side by side, base at 8 threads and final at 7: synthesis, floorplan,
placement, tree, global and detailed route, finish, the ECO stage's two
passes, then the whole sign-off with ``--record``, the IR check at both ends
of the bump range, the clock report, scan shift, four-state reset and the
floorplan check of each revision, and the pin comparison. The lock check is
not applicable in a clone; in the project's own folder ``signoff lock``
passes. The changes of the tree and global-route stages against R18 are in
``runs/r20_tree_slew/record.rst``; two earlier runs of those changes were
stopped there and are recorded in it.

Verdicts
========

=================================== ============================== ==============================
Step                                Revision base                  Revision final
=================================== ============================== ==============================
Sign-off                            SIGNOFF PASS, 27 passed        SIGNOFF PASS, 28 passed
                                                                   (frozen pins, order, outline)
Record                              14 figures written             14 figures written
IR at both ends of the range        pass (ir_low, ir_high)         pass (ir_low, ir_high)
Bumps against the floorplan         pass                           pass
Clock report                        fail: skew (pending row)       fail: skew and tree slew
                                                                   (pending row)
Scan shift                          8 chains, 6,894 flip-flops,    8 chains, 7,231 flip-flops,
                                    pass (9 of 9)                  pass (9 of 9)
Four-state reset                    5 of 5 pass                    5 of 5 pass
Floorplan check                     pass, 52.1%                    pass, 57.9%
Pin comparison                      245 and 245 pins, 0 differing
=================================== ============================== ==============================

Figures
=======

=================================== ===================== =====================
Figure                              Base                  Final
=================================== ===================== =====================
Setup at SS                         +32.0 ps              +7.1 ps
Hold, worst corner                  +2.46 ps              +0.88 ps
Setup, hold before the ECO stage    +25.9 ps, -5.2 ps     -46.6 ps, -28.6 ps
ECO rounds, first and second pass   1 and 0               2 and 0
Port skew, core_clk at SS           15.9 ps               38.1 ps
Clock-pin slew at TT (sign-off)     32.0 ps               38.2 ps
Cells synthesized                   41,997                46,932
Cells placed, SLVT share            48,121, 4.5%          53,005, 3.4%
Cell area                           7,242.1 um2           7,938.9 um2
Wire length                         354,620 um            404,568 um
Static IR drop, VDD and VSS         1.56%, 1.63%          1.48%, 1.67%
IR drop, low end of the range       1.41%, 1.58%          1.37%, 1.56%
IR drop, high end of the range      1.77%, 1.73%          1.74%, 1.76%
Power (workload, TT)                100.9 mW              102.0 mW
=================================== ===================== =====================

The IR drop and power are estimates (typical-only SRAM views and the
specification's macro power). "Before the ECO stage" is the ECO stage's
start on OpenRCX extraction (``eco_rounds.txt`` of the stage).

Own clock report
================

The own clock report of each revision (``base/clocks.txt``,
``final/clocks.txt``), mode func, is given below.

======== ======= =========== ============ ============ ============
Revision Corner  core_clk    Mean         Tree slew    Tree pins
                 skew (ps)   arrival (ps) worst (ps)   over 60 ps
======== ======= =========== ============ ============ ============
base     SS      89.8        490.3        47.9         0
base     TT      62.9        363.0        40.3         0
base     FF      47.4        289.7        36.8         0
final    SS      133.7       541.6        113.8        8
final    TT      95.8        400.4        82.1         5
final    FF      74.7        319.4        70.8         4
======== ======= =========== ============ ============ ============

In shift mode base's tree slew is 47.9 ps at SS and under at TT and FF, and
final's is the same as in func. Revision base meets the tree slew limit at
every corner and mode, and misses only the skew target. Revision final
misses both; the pins over 60 ps and their causes are in
``runs/r20_tree_slew/record.rst``. ``make signoff`` exited with make's
status 2 (``signoff: exit 1``), because the clock report of each revision
failed on those targets, which stand in ``signoff/pending``; every other
step passed. Revision final's rows of ``runs/signoff.csv`` are copied from
the copy's ``build/final/runs/signoff.csv``.

Release bars
============

``signoff run --release`` was run on both configurations in the clone after
the recording run (``base/release.txt``, ``final/release.txt``), each with
its own ``--out``. Revision base ended SIGNOFF PASS with 28 checks, its
record check comparing the figures with the ``runs/signoff.csv`` that the
recording run wrote. Revision final ended SIGNOFF PASS with 29 checks,
its record check comparing with the copy's ``runs/signoff.csv``. The own
clock targets in
``signoff/pending`` are the project's rows, which the command does not
judge.

Files
=====

The worst setup and hold paths, the congestion report and map, the clock
report and the layout picture of each revision are in ``base/`` and
``final/`` (``flow/scripts/run_record.py``; the pictures are the flow's
before the ECO stage). ``pins_base_final.txt`` is the pin comparison, and
``base/views_check.txt`` and ``final/views_check.txt`` the read-back of the
views that ``make views`` and ``make views REVISION=final`` built from the
signed databases in the same clone.
