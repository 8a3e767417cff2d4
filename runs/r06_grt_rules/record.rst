.. ============================================================================
.. record.rst  Global route of the 52% outline: clock-net rules and repair
.. ============================================================================

=====================================================
R06 Global route of the 52% outline, base
=====================================================

R05's incremental global route after the hold repair had not ended after an
hour. R06 repeats the global-route stage three times from R05's clock-tree
database (``4_cts.odb`` of the clean clone of 026d3fc; a later clean run of
106fba6 rebuilt the same database, with the same slack after the tree), in a
copy of the flow at 8 and then 6 threads. Each copy changed only the two
global-route hook scripts and the stage's settings named below.

R06a takes the tree builder's soft non-default rule (double spacing) off the
150 clock nets that have one, before the first global route
(``flow/scripts/grt_layers.tcl``). The open-source router drops such a rule
one net at a time when it meets congestion, and restarts its overflow loop
after each drop (GRT-0273); R05 had dropped it on 10 nets when it was
stopped. R06b adds one more round of ``repair_design`` after the stock
repair. R06c replaces the stock repair (``SKIP_INCREMENTAL_REPAIR = 1``) by
``flow/scripts/grt_repair.tcl``: ``repair_design`` and then
``repair_timing -setup``, each followed by a legalization and an incremental
global route, and no hold repair.

The figures of the runs are given below. Timing is the flow's own view at
its slow corner (setup) and both corners (hold), with global-route
parasitics, after the stage.

============================ ============ ============ ============
Item                         R06a         R06b         R06c
============================ ============ ============ ============
Stage time (pin access       10.0 min     12.7 min     7.9 min
incl.)
Overflow, first route        0            0            0
Slew repair, first round     44 buffers   44 buffers   44 buffers
Hold buffers at this stage   659          659          0
Largest legalization move    39.5 um      41.3 um      16.5 um
Pins over slew limit         67 (525 ps)  383 (780 ps) 0
Pins over capacitance limit  1            9            0
Setup WNS                    -9.9 ps      -158.8 ps    +5.7 ps
Hold WNS                     +6.4 ps      -1.5 ps      -17.6 ps
============================ ============ ============ ============

R06c is the stage that the flow now runs (commit 106fba6). Its hold misses
are left to the hold repair after the tree (margin 15 ps at placement
estimates) and to the ECO stage on the routed database with sign-off's
parasitics. ``congestion_grt.txt`` is R06c's final congestion report: no
overflow, 28.1% usage, M3 at 51.2%.

The slew misses of R06a and R06b were on nets that the
legalization had stretched: hold buffers and the cells beside them, moved up
to 40 um along the west strip, where the strip was already 92-99% full after
the tree (R05).
