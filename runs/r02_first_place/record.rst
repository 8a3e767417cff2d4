.. ============================================================================
.. record.rst  First placement of the full-size slice
.. ============================================================================

==============================
R02 First placement, base
==============================

The full RTL at ``ENGINE_WIDTH`` = 20 (commit c1eb03a) was taken through
synthesis, floorplan and placement with ``make -f flow/flow.mk ci-place`` at 4
threads (commit 893b7d2 for the flow). The core is the first cut, 137.43 by
178.74 um, the least that holds the 171.6 um macro columns and the north band
at 1.30:1. Timing is at SS with ideal clocks, placement parasitics, 5% OCV and
28 ps of setup uncertainty, with the scan flip-flops swapped in and stitched.

The figures of the run are given below.

=============================== ==================================
Item                            Result
=============================== ==================================
Synthesized cells               42,954 (14 macros)
Utilization, specification      42.6% of 14,031 um2 (target 52%)
Placed cell area                6,584 um2 (46.9% of the free core)
Setup WNS, core_clk             -15.1 ps
Setup TNS                       -41.6 ps
Setup WNS, fab_clk              +852.9 ps
Hold WNS at FF (ideal clocks)   -14.9 ps (macro write data, left to CTS)
Global route estimate           0 overflow, 20.8% usage, M3 40.5%
Setup WNS after that estimate   -53.4 ps
SLVT share                      3.5% of cells
Scan                            8 chains, 6,767 flip-flops
=============================== ==================================

The worst path (``worst_setup.txt``) starts at the sequencer's F1 lane select
``ring_select[3]``, which reaches all lanes of the butterfly through three
placement buffers (fanout 30, 170 ps slew, 253 ps to the first gate), and ends
in the first-half adder. The select is to be duplicated per lane before the
clock tree is built.

An earlier run with synthesis limited to LVT cells gave a placed WNS of
-105 ps on the same path class, and allowing SLVT in synthesis took it to
-51 ps on that RTL, at 3.5% SLVT. Both were read from the flow's own timing
report and are not kept.

The utilization check fails, as expected before RTL freeze, and stands in
``signoff/pending``. The layout picture (``layout.png``) shows the macro
columns in dark grey, the engine's registers in red, the sequencer in pink,
the ingress in blue, the tap stage in cyan, the egress in green, the control
in purple and the wrapper registers in brown. Cells that flat synthesis left
without a unit's name are light grey.
