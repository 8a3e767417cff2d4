.. ============================================================================
.. integration.rst  Notes for integrating the slice into the chip
.. ============================================================================

============================
Seimas-FDC integration notes
============================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Block
=====

Seimas-FDC is a flat hard block, ``seimas_fdc``, placed 32 times on the
channel-emulator die, one slice for each link. Its die is 134.244 um x
173.070 um (specification, section Floorplan), with 243 signal pins and the
supply pins VDD and VSS. Both revisions share the outline and the pin map, so
the chip floorplan does not change when revision ``final`` replaces revision
``base``.

Figures from a run name it. R26 is the recording run of release 1.2, which
signed both revisions off (SIGNOFF PASS, README, section Status) on the
stages that R24 built from an empty build folder. R07 is an earlier routed
layout of revision base, whose figures are given where R26 has not measured
them.

Ports and budgets
=================

Every port is registered inside the slice. The ports, their functions and
the AHB-Lite protocol are specified in the Seimas-FDC interface
specification, section Ports. Inputs and taps are on the west edge on M6,
the sample output on the east edge on M4, and the AHB-Lite slave, clocks,
resets and scan on the north edge on M5.

A budget is the time that the chip may spend outside the slice at SS, counted
from the mean arrival of the clock at the slice's registers (section
`Clocks`_). An input budget covers the chip's path from its launching clock
edge to the pin, and an output budget the chip's path from the pin to its
capturing register, setup included. The minimum delay is 0 ps on both sides,
so an input must not change before that clock edge, and the chip's path from
an output must meet its own hold with the output changing at the edge.

The budgets of ``constraints/seimas_fdc.sdc`` are given below.

=============================================================== ===== ===== ========= ============== ==============
Ports                                                           Edge  Layer Clock     Input (ps)     Output (ps)
=============================================================== ===== ===== ========= ============== ==============
in_valid, in_data                                               west  M6    core_clk  470            \-
in_ready                                                        west  M6    core_clk  \-             470
tap_valid, tap_last, tap_data                                   west  M6    core_clk  375            \-
tap_ready                                                       west  M6    core_clk  \-             375
out_ready                                                       east  M4    core_clk  425            \-
out_valid, out_data                                             east  M4    core_clk  \-             425
hsel, haddr, htrans, hwrite, hsize, hwdata, hready, fab_rst_n   north M5    fab_clk   1,250          \-
hreadyout, hrdata, hresp                                        north M5    fab_clk   \-             1,125
scan_en, scan_mode, scan_in[6:0]                                north M5    core_clk  40% of period  \-
scan_out[6:0]                                                   north M5    core_clk  \-             40% of period
scan_in[7]                                                      north M5    fab_clk   40% of period  \-
scan_out[7]                                                     north M5    fab_clk   \-             40% of period
core_rst_n                                                      north M5    async     `Resets`_      \-
core_clk, fab_clk                                               north M5    \-        \-             \-
=============================================================== ===== ===== ========= ============== ==============

The scan budgets come to 376 ps on ``core_clk`` and 1,000 ps on ``fab_clk``
in mode ``func``, and to 4,000 ps on both in mode ``shift``. The constraints
take every input as driven by a BUFx4_ASAP7_75t_L and every output as loaded
with 5 fF, so the chip must drive and load the pins no worse. Inside
the slice the constraints add 28 ps (``core_clk``) and 75 ps (``fab_clk``) of
setup uncertainty and 8 ps of hold uncertainty.

Clocks
======

``core_clk`` (941 ps, 1.0625 GHz) and ``fab_clk`` (2,500 ps, 400 MHz) are
asynchronous, and every crossing inside the slice is synchronized. The
``core_clk`` period must be at most 1.25 times the ``fab_clk`` period.
``fab_clk`` may stop while the core runs, but not during a core reset. Both
clocks enter near the centre of the north edge, and each is buffered beside
its pin.

The ratio comes from STATUS.IDLE, which waits a fixed eight ``fab_clk``
cycles after a write to ``CTRL`` (Seimas-FDC interface specification,
section Registers). Each two-flip-flop synchronizer is counted at three edges
of its clock, the third for a metastable first stage. When software sets
``CTRL.ENABLE`` and clears it in the next write, the core sees the enable at
most three ``core_clk`` edges after the first write, registers ``core_idle``
low at the fourth, and the fabric side sees it at most three ``fab_clk`` edges
later. That must happen within the seven ``fab_clk`` cycles of the second
write's settle count, so 4 T\ :sub:`core` + 3 T\ :sub:`fab` ≤ 8
T\ :sub:`fab`, which gives T\ :sub:`core` ≤ 1.25 T\ :sub:`fab`
(3,125 ps at the rated ``fab_clk``). A ``TW_DATA3`` write raises its request
one edge after its address phase, and the core writes the entry and registers
the acknowledge at the fourth ``core_clk`` edge after that. The fabric side
sees the acknowledge at most three ``fab_clk`` edges later and raises
``hreadyout`` at the next, so the write waits at most
4 + 4 T\ :sub:`core` / T\ :sub:`fab` cycles, rounded up. That is 9 at the
limit, and the 12 that the interface specification gives hold up to a ratio
of 2.

The port budgets count from the mean arrival of each clock at the slice's
registers, and sign-off holds every port register within 5% of the period of
that mean (47 ps for ``core_clk``). The chip's clock tree must therefore
balance the chip's registers on paths to and from the slice to that mean
arrival, which is the arrival at the slice's clock pin plus the slice's mean
insertion delay. The Liberty models give the insertion delay of each clock as
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its pin
(section `Views`_).

R26's insertion delay of each clock in mode ``func`` is given below, as the
late rising arrival at the flip-flops, clock gates and SRAM clock pins with
sign-off's parasitics (``runs/r26_release/base/clocks.txt`` and
``final/clocks.txt``). The two revisions differ, so the chip balances to
the revision that it places.

Insertion delays are given as earliest, mean and latest arrival, in ps.

========= ======= ======================= =======================
Clock     Corner  Base                    Final
========= ======= ======================= =======================
core_clk  SS      269.3, 293.5, 310.9     267.8, 291.2, 309.8
core_clk  TT      206.0, 223.8, 238.8     204.5, 221.1, 235.0
core_clk  FF      169.7, 184.0, 197.6     168.3, 181.1, 192.5
fab_clk   SS      127.1, 136.4, 143.3     122.8, 136.3, 143.0
fab_clk   TT      94.4, 101.2, 106.6      91.2, 101.0, 106.3
fab_clk   FF      75.6, 81.2, 86.0        73.1, 81.0, 85.8
========= ======= ======================= =======================

In R26 the ``core_clk`` port registers stood within 13.6 ps (base) and
17.4 ps (final) of one another (sign-off's port skew, limit 47 ps).
The spread over all ``core_clk`` sinks is 41.5 ps (base) and 42.0 ps
(final) at SS, inside the project's skew target of 47 ps (specification,
section Clocks), and no pin of either tree is above the tree slew limit of
60 ps at any corner (42.6 ps at most).

Hold inside the slice is met with little to spare (R26: 3.41 ps in base
and 4.81 ps in final, after the 8 ps of hold uncertainty and with the SRAM
checks derated by 10%). A chip that
times the slice flat, with the slice's netlist and SPEF inside its own, can
read hold inside the slice a few ps worse than the slice's own sign-off,
so such a run should be checked for hold inside the slice.

Resets
======

``core_rst_n`` may be asserted and released at any time, and is synchronized
inside the slice for both edges. Its path to the first stage of the
synchronizer is bounded by one core period and has no hold check, so the chip
may drive it from any clock. It must stay low for at least 32 ``core_clk``
and 8 ``fab_clk`` cycles with both clocks running. ``fab_rst_n`` must be
released synchronously to ``fab_clk``, as the AHB convention requires, and
must stay low for at least 2 ``fab_clk`` cycles. It is timed like the AHB
inputs.

Either reset may be applied alone. After a core reset the slice starts a new
stream with zero history. The tap source (the fading generator) must restart
its tap set on the same reset, because the slice drops a partial set and takes
the first beat after the reset as the first beat of a set. The ingress router
and the link combiner need no action, since no stream transfer completes while
the slice's core is in reset.

Boot
====

Software loads the twiddle table while the slice is disabled and idle and
then sets ``CTRL.ENABLE``, as the Seimas-FDC interface specification describes
in its section on twiddle writes. The table is kept through both resets, so it
is loaded once after power-up and again after every scan test.

Scan
====

Scan is full, in eight chains. Chains 0 to 6 run from ``scan_in[6:0]`` to
``scan_out[6:0]`` on ``core_clk``, and chain 7 from ``scan_in[7]`` to
``scan_out[7]`` on ``fab_clk``. No chain crosses a clock. Every stage
inverts, because the kit's scan flip-flop has only an inverted output, so the
pattern generator must take the order and polarity of each chain from the
final netlist. In R26 the chains held 6,900 flip-flops in revision base and
7,237 in revision final (966 and 1,009 shift cycles to load the
chains), and the project's scan shift simulation passed on both final
netlists.

The modes of the constraints are given below.

======== ========= =========== ============ ============ ======================================
Mode     scan_en   scan_mode   core_clk     fab_clk      Use
======== ========= =========== ============ ============ ======================================
func     0         0           941 ps       2,500 ps     normal operation
shift    1         1           10,000 ps    10,000 ps    scan shift, ``core_rst_n`` held at 1
======== ========= =========== ============ ============ ======================================

``scan_en`` is the test enable of every clock gate and selects the scan input
of every flip-flop. ``scan_mode`` takes the core reset from ``core_rst_n``
directly, past its synchronizer. The tester shifts at 100 MHz on both clocks
and drives and strobes the scan ports at 40% of the period from the clock.
Capture, with ``scan_en`` at 0 and ``scan_mode`` at 1, has no constraints of
its own. In normal operation both controls must be held at 0.

The SRAM clocks are not gated in mode ``shift``, and the wrappers' enable
flip-flops shift whatever the chains hold, so a scan test can write any SRAM.
After a scan test both resets are asserted for their minimum lengths, and the
twiddle table is loaded again before ``CTRL.ENABLE`` is set.

Power and bumps
===============

Signals use M1 to M7, and M8 and M9 carry power only. The supply pins VDD and
VSS are the M9 straps of the slice's mesh, which run the full height of the
core. The chip's flip-chip bumps feed them from above, with bumps every 50 um
for each rail and the VSS array offset from the VDD array by 25 um in x and
y. In R26 revision base drew 101.0 mW and revision final 101.8 mW at TT in
the workload (estimates, from the specification's macro power).

The core is not a multiple of the bump pitch, so the 32 slices see different
alignments of the bump arrays. Sign-off judges the static IR drop of each
rail at one alignment, which ``flow/scripts/bumps.tcl`` chooses on the
floorplan: the offset that leaves the fewest bumps over the die, and among
those the fewest M9 straps under the 16 um pads. Every other alignment puts at
least as many bumps of each rail over the slice. Each rail is judged at its
own alignment, which no slice sees for both rails at once (with the VSS array
as below, the VDD array starts at 14.4 um, 48.1 um).

The alignments in ``signoff/seimas_fdc_bumps.toml`` and the drop of revision
base's signed layout (R26) are given below; revision final's drop in R26 is
1.48% on VDD and 1.73% on VSS. Offsets are
from the die's lower left corner to the first bump.

====== ================ ============== =============== ====================
Rail   Offset (um)      Bumps          Source points   Static IR drop, R26
====== ================ ============== =============== ====================
VDD    36.2, 23.1       6 (2 x 3)      108             1.48%
VSS    39.4, 23.1       6 (2 x 3)      108             1.67%
====== ================ ============== =============== ====================

Among the alignments with six bumps, the worst for the west macros differs
from the worst for the east macros (Seimas-FDC review, DR-19), so ``make
ir-alignments`` runs the sign-off's IR check again with each rail's array at
the lowest and at the highest x offset of that range. The drops of R26
(revision base) are given below; revision final's were 1.33% and 1.72% at
the low end and 1.76% and 1.66% at the high end.

============ ================= ================= ========== ==========
Alignment    VDD offset (um)   VSS offset (um)   VDD drop   VSS drop
============ ================= ================= ========== ==========
sign-off     36.2, 23.1        39.4, 23.1        1.48%      1.67%
low end      34.3, 23.1        34.3, 23.1        1.32%      1.67%
high end     49.9, 23.1        49.9, 23.1        1.69%      1.69%
============ ================= ================= ========== ==========

The limit is 3% on each rail. The drop rests on the specification's macro
power, so it is an estimate. The offsets between the ends and the
sign-off's alignment have not been run.

Views
=====

``make views`` builds the views of a signed revision from the ECO stage's
results, which is the database that ``make signoff`` signs, into
``build/views/REVISION``. ``REVISION`` is ``base`` by default, and
``REVISION=final`` takes revision final's signed database, which the copy of
revision final keeps in ``build/final-build``. ``VIEWS_FROM`` names another
results folder. Each view is written by ``flow/scripts/views.tcl`` in an
OpenROAD session of its own, and the target then reads every view back
(``checks/views_check.tcl``, also run alone by ``make views-check``). Views
are built, not committed.

The views are given below.

======================================= ============================================ ==============================================
File                                    View                                         Written by
======================================= ============================================ ==============================================
seimas_fdc.gds                          layout                                       copy of ``6_final.gds``
seimas_fdc.lef                          abstract                                     ``write_abstract_lef -bloat_occupied_layers``
seimas_fdc.v                            netlist without fillers, taps and decaps     ``write_verilog``
seimas_fdc_SS.lib, _TT.lib, _FF.lib     timing models of mode ``func``               ``write_timing_model``, one session a corner
seimas_fdc_SS.spef, _TT.spef, _FF.spef  parasitics                                   OpenRCX with the platform's ``RCX_RULES``
seimas_fdc_func.sdc, _shift.sdc         constraints of each mode                     ``write_sdc``
======================================= ============================================ ==============================================

The abstract obstructs every layer from M1 to M9 over the occupied area, so
the chip routes nothing across the slice. Its signal pins lie on the die
edge, and VDD and VSS are the M9 straps.

Each model is written in a session with only its corner loaded, because with
several corners loaded ``write_timing_model`` gives the fast model the slow
clock-to-output. The models are timed from the SDC of mode ``func`` without
its ``set_driving_cell``, which ``write_timing_model`` would add to every arc.
They carry the clock insertion delay, but no derate and no port constraint,
which ``write_timing_model`` sets aside. VDD and VSS appear in them as inputs
without arcs. Scan shift is timed at the chip flat, with the netlist, the
SPEF and the SDC of mode ``shift``.

ASAP7's extraction rules hold one process corner, so the three SPEF files
are one extraction under the names of the corners, and the chip's timing sees
the same wire RC at SS, TT and FF.

The SDCs are the project's constraints read on the final database with
``SIGNOFF_MODE`` set, the clock tree marked as built and the extracted
parasitics of all three corners loaded, and then written by ``write_sdc``.
Their port budgets refer to the clock pin of the register nearest the mean
arrival at every corner (``-reference_pin``). That register changes with
every layout, so the SDCs go with the netlist and the SPEF of the same build.

The check reads the views back and fails on any of the items below. The
columns give the results on the signed databases of R26
(``runs/r26_release/base/views_check.txt`` and ``final/views_check.txt``),
whose views passed every item. The check on damaged views is in
``runs/r07_first_signoff_52/views_check.txt``.

================ ============================================================ ======================== ========================
Item             Test                                                         Base (R26)               Final (R26)
================ ============================================================ ======================== ========================
gds              a copy of the signed GDS                                     pass                     pass
lef_outline      outline of the abstract 134.244 um x 173.070 um              pass                     pass
lef_pins         245 pins in the abstract, VDD and VSS among them             245                      245
liberty          pins of each model the same as the abstract's                245 at SS, TT and FF     245 at SS, TT and FF
corners          every clock-to-output arc slower at SS than at TT than at FF 154 arcs                 154 arcs
netlist          links in OpenSTA with the kit's cells, ports the same as     45,101 cells, 243 ports  50,486 cells, 243 ports
                 the model's pins but VDD and VSS
spef             every driver with a load has parasitics, read without        46,211 nets, 2           51,596 nets, 2
                 warnings                                                     drivers without          drivers without
                                                                              parasitics and no load   parasitics and no load
sdc              read on the netlist without warnings, both clocks defined,   pass in both modes at    pass in both modes at
                 ``scan_en`` and ``scan_mode`` at the mode's value            every corner             every corner
================ ============================================================ ======================== ========================

In R07 the 478 drivers without parasitics were the tree's 477 dummy clock
loads and the unused input ``htrans[0]``. R26 has two such drivers, where
R20 had 454, since the tree builder now builds only ``fab_clk``'s small
tree. They have not been listed one by one, and neither has a load.

Revisions
=========

Revision final adds a carrier-offset rotator after the cross-fade
(specification, section Revision final) in the east strip. The differences
between the revisions are given below.

============================== ================================== ===================================================
Item                           base                               final
============================== ================================== ===================================================
Function                       convolver                          convolver and carrier-offset rotator
Offsets 0x020 and 0x024        reserved, ERROR response           ``ROT_STEP`` and ``ROT_CTRL``
Outline, pins, budgets         as above                           the same
Cells (R26)                    41,916 synthesized, 45,087 placed  47,189 synthesized, 50,472 placed
Starting utilization           52.1%                              58.1%
Insertion delay, core_clk SS   293.5 ps mean                      291.2 ps mean
Views                          built from base's signed database  built from final's, none shared with base
============================== ================================== ===================================================

``checks/pin_compare.tcl`` compares the edge, layer, position and size of
every pin of the two revisions' databases and fails on any difference. The
models, the insertion delay, the parasitics and the power of revision final
differ from those of base, so the chip takes final's views whole and
balances its clock tree again to final's insertion delay.
