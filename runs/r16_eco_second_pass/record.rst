.. ============================================================================
.. record.rst  R16 and R16F: the ECO stage's later rounds and second pass
.. ============================================================================

=================================================================
R16 and R16F The ECO stage's later rounds and its second pass
=================================================================

R16 (revision base) and R16F (revision final) rerun the ECO stage on the
routed databases of R15 and R15F, whose earlier stages had the same inputs
and did not run again. R16 ran in the clean clone of R15 at 8 threads and
R16F in the clean clone of R15F, with its copy in ``build/final``, at
7 threads, as the runs before them, each with an empty HOME.

Cause
=====

R15F (``runs/final_signoff/record.rst``) ended SIGNOFF FAIL on one hold
miss of 0.165 ps at FF, from ``u_ws_a_bank3.wdata_q[12]`` to the SRAM's
``wd_in[12]``, after the ECO stage's third round, which still gained and
was the last one allowed. Commit f4c3e42 lets the stage go on up to five
rounds while a miss remains. A layout that meets setup and hold stops
before its next round, so R15's layout stops after its third as before.

First pass
==========

R16 repeated R15's three rounds exactly (``eco_rounds_r16_pass1.txt``: 43,
11 and 2 cells, 7,607, 2,533 and 586 nets) and stopped with setup and hold
met. Its DEF, netlist and SPEF are equal to R15's but for their dates.

R16F repeated R15F's three rounds exactly and ran a fourth
(``eco_rounds_r16f_pass1.txt``), which stopped the stage as it gained on
neither setup nor hold:

====== ============ ============ ============ ============ ======= ========
Round  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS     Cells   Nets
====== ============ ============ ============ ============ ======= ========
start  -33.8        -146.5       -72.1        -312.0       \-      \-
1      +3.8         0.0          -8.0         -8.8         97      14,657
2      +2.9         0.0          -1.6         -6.8         32      8,628
3      +0.5         0.0          -0.2         -0.2         9       2,912
4      +4.6         0.0          -0.1         -0.1         4       1,050
====== ============ ============ ============ ============ ======= ========

``signoff run signoff/seimas_fdc_final.toml -j 8`` on that result ended
SIGNOFF OPEN, with 27 checks passing and the frozen pins, pin order and
outline among them, and two open items: hold at FF in both modes,
-0.108 ps at the same pin, and the missing record row
(``signoff_summary_r16f_pass1.txt``).

The fourth round's hold repair began at that pin (-0.165 ps), inserted two
hold buffers, and ended with every endpoint at +3.02 ps or more. Neither
buffer is on the path: they went to an XOR2 and an AO21 input elsewhere, and
the routed path still runs from the flip-flop through one INVx1 to the pin
(``eco_round4_hold_repair.txt``). The same repair steps, run in a new
session of the flow on the round's result with its extraction
(``repair_design_helper``, setup repair at a margin of 3 ps, hold repair
at 3 ps), put an HB4 cell on the path, and the pin then reads +27.2 ps
(``hold_repair_new_session.txt``). The cause inside the fourth round's
session, which had run three rounds of incremental global routing before,
was not found; the repair design step of that round stopped with RSZ-0074
on a net whose global route reached one of its three pins.

Second pass
===========

Commit 35813d1 gives the ECO stage a second pass: the same script in a new
session on the first pass's result, written to the variant ``eco2``, which
is the layout that ``make signoff`` signs for both revisions. Revision
final keeps the first pass's database as its pin source (13de866), since
its ``config.mk`` is a synthesis input and the second pass keeps every pin.

====== ========== ============ ============ ============ ======= ========
Run    Round      Setup (ps)   Hold (ps)    Hold TNS     Cells   Nets
====== ========== ============ ============ ============ ======= ========
R16    start      +21.2        +1.4         0.0          \-      \-
R16F   start      +4.6         -0.1         -0.1         \-      \-
R16F   1          +2.0         +3.0         0.0          10      2,015
====== ========== ============ ============ ============ ======= ========

R16's second pass met setup and hold at its start and changed nothing: its
DEF and netlist equal the first pass's but for their dates
(``eco_rounds_r16_pass2.txt``). R16F's second pass repaired hold in one round
and stopped with both met (``eco_rounds_r16f_pass2.txt``). The sign-off of
both revisions on these layouts is run R17.

IR at both ends of the bump range
=================================

The specification judges the static IR drop at the alignments that put the
fewest bumps of each rail over the slice (section Floorplan). The sign-off
reads the one with the fewest straps under the pads; review finding DR-19
asked for the two ends of the range as well. ``make ir-alignments``
(commit 29af830) writes the bumps of each end (``BUMPS_ALIGNMENT`` of
``flow/scripts/bumps.tcl``) and runs the sign-off's ``ir`` check with them
(``signoff run signoff/seimas_fdc.toml --only ir -D bumps=...``). On R16's
layout, equal to R15's, it gave:

============ ================= ================= ========== ==========
Alignment    VDD offset (um)   VSS offset (um)   VDD drop   VSS drop
============ ================= ================= ========== ==========
sign-off     36.2, 23.1        39.4, 23.1        1.46%      1.63%
low end      34.3, 23.1        34.3, 23.1        1.32%      1.62%
high end     49.9, 23.1        49.9, 23.1        1.71%      1.73%
============ ================= ================= ========== ==========

The worst drops at the high end lie at ``clksram_u_ir15613``, the SRAM
clock buffer of ``u_ir1`` at the north-west corner (20.5 um, 169.8 um), as
at the sign-off's alignment; at the low end the VDD drop lies at a split
buffer at the north-east (131.2 um, 131.5 um). The limit is 3%. The
offsets between the ends and the sign-off's alignment were not run, and
the figures are estimates, from the specification's macro power.

Clock report at SS on revision final
====================================

R15F's two clock-report sessions at SS stopped with STA-2204 in
``clock_report.tcl``. The report names each pin above the slew limit with
its net's driver, and at SS in revision final the first buffer input of
``fab_clk`` (62.7 ps) lies on the root net, whose driver is the clock port,
not a cell's output pin; the empty driver stopped the session. Commit
f4c3e42 names the port as the driver there. Run again on R15F's signed
database at SS in func, the session wrote its report: ``core_clk`` skew
171.3 ps, ten tree pins above 60 ps (108.4 ps) and ``fab_clk``'s root pin
at 62.7 ps. R17 gives the figures of the signed layout.
