.. ============================================================================
.. record.rst  Floorplan candidates P and R, and the planned clock tree
.. ============================================================================

==========================================================
R10a to R10c Floorplan candidates and the clock tree, base
==========================================================

R07's tree stage left the north of the west strip full and its engine strip
three fifths full. ``flow/scripts/strip_report.tcl`` on R07's ``4_cts.odb``
(``strips_r07_4_cts.txt``) gives each strip's cell area by thirds of its
height and the nets that cross each macro column. The west strip, 12.95 um
wide, held the ports, the ingress, the AHB slave and the SRAM port registers
of u_ir0, u_ir1, u_tw and u_tf, and also the engine's input transpose and
twiddle path (111 and 112 um2 of flip-flops), which read u_ir and u_tw. 900
nets crossed the twiddle column, most of them u_tf's read and write data on
their way between the engine and the west strip. u_ts stood in the output
column, 100 um from its writer at the west ports.

Two candidates were taken from RTL 9c6ba84 through the tree stage and, where
it ended, through global route, each with ``make grt NUM_CORES=3`` in a
worktree of its own, with the macros one M4 pitch apart and the tree stage of
R07 (15 ps hold margin, two corners).

- Candidate P (commit 72838c9): u_ts and u_tw face the west strip, u_tf and
  u_or face the east strip. The twiddle column stands 126 um, so 42 um of its
  top join the north of the west strip. Strips 10.8, 33.74 and 18.5 um.
- Candidate R (commit 2b745b4): R07's column order, strips sized from R07's
  demand at 75% (13.4, 32.14 and 17.5 um).

The figures are given below.

====================================== ================= ================= =================
Figure                                 R07               Candidate P       Candidate R
====================================== ================= ================= =================
Nets across the twiddle column         900               411               1,135 (placed)
Nets across set A                      877               807               975 (placed)
West strip, thirds after the tree      51%, 69%, 79%     52%, 58%, 80%     stopped
Engine strip, thirds after the tree    57%, 64%, 64%     56%, 57%, 65%     stopped
East strip, thirds after the tree      71%, 68%, 72%     69%, 70%, 79%     stopped
Hold buffers of the tree stage         about 6,000       6,339             6,755
Tree stage legalization                largest move 17.7 um  largest move 12.0 um  DPL-0036, 57 cells
Global route overflow                  0                 0                 not reached
Wire length at global route            450,083 um        445,323 um        not reached
Setup, hold at global route (flow)     +5.7, -17.6 ps    +3.9, -56.7 ps    not reached
====================================== ================= ================= =================

Candidate R stopped where R08 had, in the legalization after the tree's hold
repair, with no site within reach for 57 cells in the north of the west
strip::

    [INFO DPL-0035]  u_regs.hrdata[14]$_SDFF_PN0_
    [INFO DPL-0035]  u_ws_a_bank3.addr_q[7]$_DFF_P_
    [INFO DPL-0035]  hold8669
    [ERROR DPL-0036] Detailed placement failed.

Candidate P ended the stage with every cell placed and routed globally without
overflow, so it was taken. Its east strip came out the fullest (79% in its
north third) with u_tf's port registers in it, and revision final adds about
4,000 cells there, so the east strip was widened to 21 um and the engine strip
narrowed to 31.24 um, where it stood at 56% to 65%. The hold of -56.7 ps at
global route is that of R07's global-route stage, which repairs no hold.

R10c took candidate P's placed database through the planned tree
(``cts_repair.tcl``, ``cts_balance.tcl``, commit 5af4d43 and the EST-0104 fix
after it, ``make cts NUM_CORES=3``). Register and SRAM arrivals at SS with
placement parasitics came out from 404.3 ps (an SRAM, whose step count
rounded down) to 467.5 ps, with registers from 429.0 ps (1st percentile) to
467.5 ps, and the slowest tree pin was the root buffer's input at 79.7 ps,
driven by the port's BUFx4 over the wire from the north edge. Both were fixed
before R10 (rounding to the nearest step, a buffer beside each clock port). On
R07's placed database the fixed steps gave 32.7 ps of spread and a slowest
clock pin of 43.7 ps at SS, with none over 60 ps. Hold at FF after R10c's
repair was -11.1 ps at one scan input, setup -1.9 ps.

The placement pictures of candidate P after the tree, with R07's tree
(``candidate_p_tree.png``) and with the planned one
(``candidate_p_new_tree.png``), colour the flip-flops by unit (red engine,
blue ingress, cyan tap staging, green egress, purple control, brown SRAM port
registers).

Not run: candidate R's global route, and a third candidate with a fourth
logic strip between the input and twiddle columns, which the measured demand
ruled out (the three strips at 75% leave 63.04 um less 2 um of halo each, and
a fourth strip's halo would leave the engine strip near 97%).
