.. ============================================================================
.. record.rst  R17: recording run of release 1.0, both revisions
.. ============================================================================

=================================================
R17 Recording run of release 1.0, both revisions
=================================================

R17 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
HOME in a clean clone of commit b9c1e09. The clone's ``build/`` was a new
folder holding copies of the stage databases and stamps of R16
(``build/flow``) and R16F (``build/final-build/flow``). Every stamp matched
the commit's stage inputs, so no flow stage ran: the run printed no
``inputs changed`` line, and ``make final-copy`` rebuilt the copy of
revision final in ``build/final`` from the commit's patches. For each
revision it ran the bump check, the whole sign-off with ``--record``, the IR
check at both ends of the bump range, the clock report at SS, TT and FF in
both modes, scan shift, four-state reset and the floorplan check, and then
the pin comparison. The lock check is not applicable in a clone, which has
no lock beside it; in the project's own folder ``signoff lock`` passes.

Verdicts
========

=================================== ============================== ==============================
Step                                Revision base                  Revision final
=================================== ============================== ==============================
Sign-off                            SIGNOFF PASS, 27 passed        SIGNOFF PASS, 28 passed
                                                                   (frozen pins, order, outline)
Record                              14 figures written, equal to   14 figures written
                                    runs/signoff.csv
IR at both ends of the range        pass (ir_low, ir_high)         pass (ir_low, ir_high)
Bumps against the floorplan         pass                           pass
Clock report                        fail (pending rows)            fail (pending row)
Scan shift                          8 chains, 6,894 flip-flops,    8 chains, 7,231 flip-flops,
                                    pass                           pass (9 of 9)
Four-state reset                    5 of 5 pass                    5 of 5 pass
Floorplan check                     pass, 52.1%                    pass, 57.9%
Pin comparison                      245 and 245 pins, 0 differing
=================================== ============================== ==============================

``make signoff`` exited 1 (``signoff: exit 1``), because the clock report of
each revision failed on the project's own clock targets, which stand in
``signoff/pending``; every other step passed. The sign-off summaries are
``base/signoff_summary.txt`` and ``final/signoff_summary.txt``. Revision
final's rows of ``runs/signoff.csv`` are copied from the copy's
``build/final/runs/signoff.csv``; revision base's rows were rewritten
unchanged.

Figures
=======

=================================== ===================== =====================
Figure                              Base                  Final
=================================== ===================== =====================
Setup at SS                         +21.2 ps              +2.0 ps
Hold, worst corner                  +1.35 ps              +2.97 ps
Port skew, core_clk at SS           23.7 ps               25.3 ps
Clock-pin slew at TT (sign-off)     32.9 ps               35.1 ps
Cells synthesized                   41,997                46,932
Cell area                           7,237.1 um2           7,959.8 um2
Wire length                         353,167 um            400,776 um
Static IR drop, VDD and VSS         1.46%, 1.63%          1.47%, 1.67%
IR drop, low end of the range       1.32%, 1.62%          1.40%, 1.60%
IR drop, high end of the range      1.71%, 1.73%          1.73%, 1.76%
Power (workload, TT)                101.0 mW              102.0 mW
Timed endpoints, excepted           30,052, 590           31,412, 726
=================================== ===================== =====================

The IR drop and power are estimates (typical-only SRAM views and the
specification's macro power).

Own clock report (``base/clocks.txt``, ``final/clocks.txt``), mode func:

======== ======= =========== ============ ============ ============
Revision Corner  core_clk    Mean         Tree slew    Tree pins
                 skew (ps)   arrival (ps) worst (ps)   over 60 ps
======== ======= =========== ============ ============ ============
base     SS      89.8        560.5        92.6         6
base     TT      63.9        417.0        75.8         3
base     FF      50.0        334.7        73.0         1
final    SS      170.9       597.5        108.4        10
final    TT      115.2       443.2        78.4         9
final    FF      83.9        354.5        76.0         5
======== ======= =========== ============ ============ ============

In final, ``fab_clk``'s first buffer input (the root net from the port)
is at 62.7 ps at SS. No flip-flop or SRAM clock pin is over 60 ps in either
revision (38.4 ps and 49.3 ps at SS).

Release bars
============

``signoff run --release`` was run on both configurations in the clone
after the recording run (``base/release.txt``, ``final/release.txt``). Both
ended SIGNOFF PASS, revision base with 28 checks and revision final with 29;
the record check, which the recording run wrote, then compared the figures
with ``runs/signoff.csv`` and passed. The own clock targets in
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
