.. ============================================================================
.. record.rst  R24 to R26: release 1.2, STATUS mends and SRAM check derate
.. ============================================================================

=====================================================================
R24 to R26 Release 1.2, STATUS mends and the SRAM check derate
=====================================================================

Release 1.2 changes the RTL of both revisions in two places and the
constraints in one. The tap stage keeps its error toggle through a core
reset and clears it in the first cycle after it, and the fabric side ignores
toggle edges from the third cycle in which it sees the core reset to the
fourth after the reset ends (``rtl/fdc_tap_stage.sv``, ``rtl/fdc_regs.sv``).
STATUS.CORE_RESET is registered beside STATUS.IDLE, so every bit of a STATUS
read comes from the same cycle. The SRAM macros' setup and hold checks take
the 10% derate of their typical-only view (``set_timing_derate
-cell_check``). Revision final's patch of ``fdc_regs.sv`` changes with it.

All three runs are ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with
an empty HOME in one clone, whose ``build/`` was a new, empty folder at the
start of R24.

- R24, commit c47221d, 19:01 to 20:13. Both revisions were built through
  detailed route and finish. The ECO stage found setup and hold met in
  revision base and changed nothing, and base's sign-off failed electrical
  on slew. R24 was stopped while revision final's ECO stage ran.
- R25, commit ecdf2a6 (ECO stage with slew rounds), 20:14 to 21:23. The
  stamps found every stage from synthesis to finish unchanged, so R25 ran
  the ECO stage and sign-off. Base was signed off (27 checks) but its clock
  report failed on skew, and final was signed off (28 checks). R25 was
  stopped during final's own checks.
- R26, commit e0d1b78 (ECO stage with the balancing repair), 21:24 to
  22:53. The ECO stage ran again on R24's finished databases, then the whole
  sign-off, the IR check at both ends of the bump range, the clock report,
  scan shift, four-state reset, the floorplan check of each revision and the
  pin comparison. ``make signoff`` exited 0.

Commits a44c0f2 (testbench), 949e005 and later (documents) and 8bd4272 (the
four-state check) change no stage input. The lock check is not applicable
in a clone; in the project's own folder ``signoff lock`` passes.

Causes and fixes
================

Tap error lost to a core reset
------------------------------

A set closed at its 96th beat, then a beat with ``tap_last`` dropped at core
edge t0, then ``core_rst_n`` falling before t0+1 left STATUS.TAP_ERROR clear.
The core reset cleared the toggle about three core cycles after the drop,
before ``u_sync_tap_error`` had sampled the new level, and the fabric side
ignored toggle edges while it saw the core reset. The test added to run
``framing`` sweeps the fall from 0.1 to 2.9 core cycles after the drop in
each quarter of the ``fab_clk`` cycle. On the RTL of fc0c774 it failed
(``tests_old_rtl.txt``), losing the error in 28 of 120 cases, and on c47221d
it passes. A copy of the run that did not stop at its first miss lost the
error in 28 of 120 cases on fc0c774. Keeping the toggle through the reset
lets its level stand for the whole reset (at least 8 ``fab_clk`` cycles).
Clearing it after the reset keeps power-up known, and by derivation the
fabric side's window covers that clear for a ``core_clk`` period of up to two
``fab_clk`` periods. A drop made before the reset arrives at most one cycle
after the reset is seen, so it falls ahead of the window. The bench runs at
the rated clocks; a probe at other core periods is in ``period_probe.txt``
(run ``framing`` passes at 0.5 ns and 3.125 ns, run ``ahb`` fails from
3.0 ns because its 24 reads end before the slower release is seen).

The four-state check now also reads STATUS after the resets and wants bits
2:0 of 001 (``four_state_status.txt``). On the synthesized netlist of
fc0c774, release 1.1's RTL, it read x01: TAP_ERROR was unknown after
power-up in four-state simulation, because the fabric side's mask was
unknown when the fabric reset ended. A mutant of c47221d without the clear
after the reset reads x01 too. c47221d reads 001.

STATUS read with IDLE and CORE_RESET
------------------------------------

STATUS returned CORE_RESET from the synchronizer and IDLE from a register of
``idle_next``, one cycle behind it. The test added to run ``ahb`` makes 24
reads back to back while ``core_rst_n`` falls at 20 phases of ``fab_clk``. On
fc0c774 it read 0x3 at 12 of 20 phases and failed, and on c47221d it passes.

SRAM setup and hold checks
--------------------------

``-cell_delay`` derates the macros' arcs but not their checks, so every SRAM
setup and hold check was the typical Liberty's flat 50 ps. OpenSTA applies
the early factor of ``-cell_check`` to hold checks and the late one to setup
checks. A two-cell session in sta read 45 ps of hold with an early factor of
0.90 and 55 ps with 1.10, so both factors are 1.10.

Slew after detailed route
-------------------------

R24's sign-off of revision base failed electrical with 25 pins over the
320 ps slew limit at SS, 15 at TT and 31 at FF, on three nets, the worst the
enable of a clock gate of the input transpose and its leaf copies
(``r24_slew.txt``). The ECO stage had started with setup and hold met
(+11.6 ps, +0.3 ps with OpenRCX parasitics) and stopped before its first
round, because it judged timing only. The stage now runs a round while a
slew or capacitance miss remains (ecdf2a6). A session of ``repair_design`` on
R24's database read 41 pins over with OpenRCX parasitics and left none. In
R25 and R26 the first round of each revision repaired them (3 nets in base,
9 in final).

Clock spread after detailed route
---------------------------------

R25 signed revision base off, but the own clock report read 49.5 ps of
``core_clk`` spread at SS against 47 ps (``r25_spread.txt``). The tree stage
had balanced 287.3 ps to 324.0 ps (36.7 ps) on placement estimates. Routed,
the earliest sinks were the SRAM clock pins and the flip-flops under
``clkleaf_core_clk_27`` (269.3 ps to 272.9 ps), and the latest three
flip-flops sat behind ``clkleaf_core_clk_35`` and the balancing buffer
``clkbal_875210`` (318.6 ps to 318.8 ps), which the estimates had called
early. Final read 46.9 ps, 0.1 ps inside. The ECO stage now takes out each
balancing buffer whose sinks all arrive more than 44 ps after the earliest
sink and would stay no earlier than it without the buffer (e0d1b78). In R26
it took out ``clkbal_875210`` in base's first round and one more in its
second (47.1 ps, then 41.5 ps with OpenRCX parasitics), and two in final's
first round (47.4 ps to 42.0 ps).

Verdicts
========

The verdicts of R26 are given below.

=================================== ============================== ==============================
Step                                Revision base                  Revision final
=================================== ============================== ==============================
Sign-off                            SIGNOFF PASS, 27 passed        SIGNOFF PASS, 28 passed
                                                                   (frozen pins, order, outline)
IR at both ends of the range        pass (ir_low, ir_high)         pass (ir_low, ir_high)
Clock report                        pass                           pass
Scan shift                          8 chains, 6,900 flip-flops,    8 chains, 7,237 flip-flops,
                                    pass (9 of 9)                  pass (9 of 9)
Four-state reset                    6 of 6 pass                    6 of 6 pass
Floorplan check                     pass, 52.1%                    pass, 58.1%
Pin comparison                      245 and 245 pins, 0 differing
``make signoff``                    exit 0
``signoff run --release``           SIGNOFF PASS, 28 passed        SIGNOFF PASS, 29 passed
Views (``make views``)              exit 0                         exit 0
=================================== ============================== ==============================

Figures
=======

The figures of R26 are given below against R23, the recording run of
release 1.1.

=================================== ===================== ===================== ===================== =====================
Figure                              Base R26              Base R23              Final R26             Final R23
=================================== ===================== ===================== ===================== =====================
Setup at SS                         +11.6 ps              +42.5 ps              +21.9 ps              +14.5 ps
Hold, worst corner                  +3.41 ps              +3.74 ps              +4.81 ps              +3.53 ps
Worst SRAM setup (SS), hold (FF)    +522.3 ps, +3.41 ps   \-                    +466.9 ps, +5.28 ps   \-
ECO start, OpenRCX: setup, hold     +11.6 ps, +0.3 ps     +42.5 ps, +3.7 ps     +18.9 ps, -6.7 ps     -0.2 ps, +1.7 ps
ECO start: slew misses, spread      41 pins, 49.6 ps      \-                    92 pins, 47.4 ps      \-
ECO rounds, first and second pass   2 and 0               0 and 0               1 and 0               1 and 0
``core_clk`` skew at SS             41.5 ps               36.6 ps               42.0 ps               38.3 ps
Mean insertion at SS                293.5 ps              291.8 ps              291.2 ps              292.5 ps
Tree slew at SS, pins over 60 ps    42.6 ps, 0            45.8 ps, 0            41.8 ps, 0            43.1 ps, 0
Balancing buffers of the tree       224, 2 taken out      359                   268, 2 taken out      294
Hold buffers, tree and global route 2,745 and 26          2,688 and 1           2,958 and 12          2,615 and 14
Port skew (sign-off)                13.6 ps               17.8 ps               17.4 ps               17.6 ps
Clock-pin slew at TT (sign-off)     29.6 ps               30.8 ps               30.7 ps               28.7 ps
Cells synthesized, placed           41,916, 45,087        41,997, 45,567        47,189, 50,472        46,932, 49,942
SLVT share                          5.5%                  4.3%                  4.6%                  3.3%
Cell area                           6,982.5 um2           7,039.9 um2           7,725.4 um2           7,664.0 um2
Wire length                         322,023 um            339,881 um            364,368 um            355,578 um
Static IR drop, VDD and VSS         1.48%, 1.67%          1.49%, 1.64%          1.48%, 1.73%          1.49%, 1.67%
IR drop, low end of the range       1.32%, 1.67%          1.41%, 1.63%          1.33%, 1.72%          1.39%, 1.54%
IR drop, high end of the range      1.69%, 1.69%          1.68%, 1.69%          1.76%, 1.66%          1.73%, 1.77%
Power (workload, TT)                101.0 mW              101.4 mW              101.8 mW              101.7 mW
Mutants caught, all and control     30 of 30, 20 of 20    30 of 30, 20 of 20    30 of 30, 20 of 20    30 of 30, 20 of 20
=================================== ===================== ===================== ===================== =====================

The SRAM checks are from ``sram_checks.tcl`` on the signed databases with
sign-off's parasitics (``sram_checks.txt``), with 55 ps of setup and hold.
Base's worst hold path is an SRAM write-data pin (``u_tf``), final's a
flip-flop pair in a multiplier. The IR drop and power are estimates
(typical-only SRAM views and the specification's macro power). Setup of base
fell from +42.5 ps to +11.6 ps with the new layout; its worst path runs from
the tap stage's set index to a clock gate copy of the sequencer
(``base/worst_setup_func_SS.txt``). The cause of that change was not
studied.

Files
=====

The worst setup and hold paths, the congestion report and map, the clock
report, the sign-off lines and the layout picture of each revision are in
``base/`` and ``final/`` (``flow/scripts/run_record.py``; the pictures are
the flow's before the ECO stage), with ``release.txt`` and
``views_check.txt`` from the runs after R26 in the same clone.
``pins_base_final.txt`` is the pin comparison. ``r24_slew.txt`` and
``r25_spread.txt`` hold the misses of R24 and R25, ``tests_old_rtl.txt``
the new bench checks on release 1.1's RTL, ``four_state_status.txt`` the
four-state check on three netlists and ``period_probe.txt`` the bench at
other core periods. Revision final's rows of ``runs/signoff.csv`` are
copied from the copy's ``build/final/runs/signoff.csv``. Not run: a second
build of either revision, and the bench at other fabric periods.
