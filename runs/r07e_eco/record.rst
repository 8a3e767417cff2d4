.. ============================================================================
.. record.rst  First complete ECO round on R07
.. ============================================================================

=====================================================
R07e ECO on the routed database of R07, base
=====================================================

``make signoff-eco NUM_CORES=8`` ran in R07's clean clone (commit 106fba6)
with ``flow/scripts/eco.tcl``, the Makefile and the sign-off configuration
of commit b00875d, from R07's ``6_final.odb`` and sign-off's SS and FF
parasitics of it. It took 77.6 minutes, detailed route most of it (all 64
iterations, since R07's 9 spacing violations at the macro joints stayed).
Earlier tries of the same round stopped on errors of the script itself, in
legalization (DPL-0036: with every unchanged cell held, for 5 and then 3 new
cells in the west strip, and once more with every cell free at the default
reach of 27 um), and in detailed route with DRT-1231 on a flip-flop's SE
pin, when only the nets within 1 um of changed cells were routed again.

The round inserted 23 clock buffers for 157 register clock pins over 58 ps
at SS, repaired slew (3 buffers) and setup (14 cells resized), and inserted
290 hold buffers (margin 8 ps at FF). The legalization with the unchanged
cells held failed and ran again with every cell free (largest move 35 um);
421 cells were new, resized or moved, and the 20,268 nets on them and
within 3 um were routed again. The route needed no retry.

The sign-off of the result (``signoff_summary.txt``) ended as follows.

::

   SIGNOFF FAIL seimas_fdc (not signed off): 23 passed; failed: routing,
   slack, clocks, electrical; open: record

The change from R07 is given below.

================================= ================== ==================
Item                              R07                R07e
================================= ================== ==================
Setup, func, SS                   -13.4 ps, 5        -2.9 ps, 2
Hold, func, FF                    -23.0 ps, 55       -67.1 ps, 223
Hold, func, TT                    -5.3 ps, 7         -39.2 ps, 112
Clock-pin slew, TT                99.4 ps, 28 pins   none over 60 ps
Pin slew, SS                      347 ps, 2 pins     none over 320 ps
Port skew, core_clk, SS           45.2 ps            79.4 ps (limit 47.05)
Routing                           9 M4 spacing       the same 9
Cell area                         7,303.9 um2        7,331.0 um2
================================= ================== ==================

The electrical and clocks checks also fail on the pending rows of R07's slew
misses, under which nothing fails in R07e. The round mended the clock-pin
and pin slew and most of setup, and broke hold and the port skew. Its
setup and hold repair ran with sign-off's parasitics on the unchanged nets
and none on the new ones (EST-0027: wire-load models), and the clock
buffers added about one buffer delay to the clock of the port registers
and SRAM inputs behind them; which of the two made hold worse was not
traced. The ECO needs a second round with extracted parasitics of the new
clock buffers before its hold repair, or the clock fix before routing; the
flow keeps R07's layout as its result.
