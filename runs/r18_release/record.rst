.. ============================================================================
.. record.rst  R18: both revisions rebuilt from an empty build folder
.. ============================================================================

=========================================================
R18 Both revisions rebuilt from an empty build folder
=========================================================

R18 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
HOME in a clean clone of commit 84e91f4, whose ``build/`` was a link to a new,
empty folder. At that commit ``make signoff`` builds revision base's
floorplan and then both revisions side by side, base at 8 threads and final
at 7, since revision final now takes its pins and outline from base's
floorplan. Every stage of both revisions ran: synthesis, floorplan,
placement, tree, global and detailed route, finish, the ECO stage's two
passes, then the whole sign-off with ``--record``, the IR check at both ends
of the bump range, the clock report, scan shift, four-state reset and the
floorplan check of each revision, and the pin comparison. The lock check is
not applicable in a clone, which has no lock beside it; in the project's own
folder ``signoff lock`` passes.

The first invocation ran from 15:03. At 15:59 the machine's OOM killer ended
revision base's detailed route (16.5 GB) and that of a scratch run of the
tree study R19, while revision final's detailed route and a second scratch
run's went on beside them (four detailed routes of 13 GB to 19 GB on the
machine's 47 GB). The invocation and the scratch runs were stopped, and
``make signoff`` was started again in the same clone at 16:02.
It found every stamp equal and resumed both revisions at their detailed
route, so no stage ran twice on other inputs. Its output and the logs of
both revisions (``build/logs``) are those of the second invocation.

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
Clock report                        fail (pending rows)            fail (pending row)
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
Setup at SS                         +28.3 ps              +7.1 ps
Hold, worst corner                  +1.29 ps              +2.18 ps
Setup, hold before the ECO stage    +24.5 ps, -4.2 ps     -22.4 ps, -76.6 ps
ECO rounds, first and second pass   1 and 0               3 and 0
Port skew, core_clk at SS           15.8 ps               29.6 ps
Clock-pin slew at TT (sign-off)     35.3 ps               47.0 ps
Cells synthesized                   41,997                46,932
Cells placed, SLVT share            48,011, 4.5%          53,396, 3.4%
Cell area                           7,230.5 um2           7,974.3 um2
Wire length                         352,714 um            403,400 um
Static IR drop, VDD and VSS         1.45%, 1.64%          1.49%, 1.63%
IR drop, low end of the range       1.27%, 1.61%          1.37%, 1.60%
IR drop, high end of the range      1.70%, 1.73%          1.75%, 1.73%
Power (workload, TT)                100.9 mW              102.0 mW
=================================== ===================== =====================

The IR drop and power are estimates (typical-only SRAM views and the
specification's macro power).

Against R17
===========

Revision base's synthesis and placement came out equal to R17's (R11's
stage databases): the netlist and the placed database have the same bytes.
The tree stage did not. From the same placed database at the same thread
count, its third split round found 2 tree nets over the threshold where
R11's found 4, and the balancing then placed 377 buffers in its first
round where R11's placed 381. From there on R18's layout is a new one:
setup before the ECO stage is +24.5 ps (R17 +3.6 ps), and the ECO stage
met setup and hold in one round (R17 three). Revision final's synthesis,
floorplan and placement also came out equal to R17's, and its tree stage
wrote the same log lines as R17's but a database with other bytes; its
global-route stage ended at +0.39 ps setup and -55.3 ps hold (R17 +0.13 ps
and -60.2 ps), and its ECO stage met both in three rounds (R17 four). The
tree stage therefore does not repeat exactly at a fixed thread count.

Own clock report
================

The own clock report of each revision (``base/clocks.txt``,
``final/clocks.txt``), mode func, is given below.

======== ======= =========== ============ ============ ============
Revision Corner  core_clk    Mean         Tree slew    Tree pins
                 skew (ps)   arrival (ps) worst (ps)   over 60 ps
======== ======= =========== ============ ============ ============
base     SS      92.2        555.6        88.1         4
base     TT      66.3        413.2        58.6         0
base     FF      51.4        331.5        52.8         0
final    SS      169.9       602.5        131.7        9
final    TT      113.6       446.3        87.4         4
final    FF      82.4        356.8        64.2         3
======== ======= =========== ============ ============ ============

In base the four pins over 60 ps at SS are the outputs of two ICGx1 clock
gates of the output transpose (``u_last_gate`` 87.7 ps, ``g_column[0]``
64.6 ps) and the inputs of their subtree roots. No flip-flop or SRAM clock
pin is over 60 ps (42.8 ps at SS). In final the worst are the output of
the multiplier clock gate (131.7 ps) and the balancing buffers of the
``u_ir1`` write-data and ``u_ingress`` skid gates (``runs/r19_final_tree``);
``fab_clk``'s first buffer input is at 65.0 ps at SS, and no flip-flop or
SRAM clock pin is over 60 ps (52.1 ps at SS).

``make signoff`` exited 1 (``signoff: exit 1``), because the clock report of
each revision failed on the project's own clock targets, which stand in
``signoff/pending``; every other step passed. The second invocation took
3 hours 3 minutes. Revision final's rows of ``runs/signoff.csv`` are
copied from the copy's ``build/final/runs/signoff.csv``.

Release bars
============

``signoff run --release`` was run on both configurations in the clone
after the recording run (``base/release.txt``, ``final/release.txt``). Both
ended SIGNOFF PASS, revision base with 28 checks and revision final with 29;
the record check compared the figures with the ``runs/signoff.csv`` that the
recording run wrote, and passed. The own clock targets in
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
