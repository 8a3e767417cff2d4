.. ============================================================================
.. record.rst  First complete sign-off on the 52% outline
.. ============================================================================

=====================================================
R07 First complete sign-off on the 52% outline, base
=====================================================

``make signoff NUM_CORES=8`` ran in a clean clone of commit 106fba6 with an
empty HOME, from synthesis to GDS and through the whole sign-off and the
project's own checks, in 101.6 minutes (detailed route 63.8 minutes of it,
all 64 iterations, since 9 violations stayed). It ended with exit status 1.
The global-route stage is R06c's (``runs/r06_grt_rules/record.rst``); the
stages before it rebuilt R05's databases with the same slack after the tree.

The sign-off verdict (``signoff_summary.txt``) was:

::

   SIGNOFF FAIL seimas_fdc (not signed off): 23 passed; failed: routing,
   slack; open: clocks, electrical, record; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The lock check read N/A because the clone stood outside the project's own
folder; ``make test`` runs it in CI.

The figures of the run are given below.

================================= ==============================================
Item                              Result
================================= ==============================================
Setup, func, SS                   -13.4 ps, 5 of 14,869 endpoints (twiddle path
                                  from the sequencer's transfer_select)
Hold, func, FF                    -23.0 ps, 55 of 14,862 endpoints (SRAM write
                                  data first: u_tf wd_in[74])
Hold, func, TT                    -5.3 ps, 7 endpoints (tap stage write data)
Pin slew, SS                      347 ps at 2 pins (limit 320), a hold buffer
                                  on a scan-in net of u_tw
Clock-pin slew, TT                99.4 ps at 28 of 6,855 pins (limit 60)
Port skew, core_clk, SS           45.2 ps (limit 47.05)
Routing                           9 M4 spacing violations, one at each joint
                                  of two abutted macros; no open, no short
DRC deck, LVS, equivalence        pass, pass, pass
Gate simulation, coverage         pass; 99.8% lines, 99.7% branches
Static IR drop, worst bumps       2.14% VDD, 1.68% VSS (limit 3%)
Power, workload, TT               100.4 mW, 80.9 mW of it in the macros
Placed cells, cell area           49,018, 7,303.9 um2
Wire length                       367,486 um, M2 to M7
Width sum as placed               129.92 um (outline 129.924 x 168.750 um)
Scan shift, four-state            8 chains pass, no unknown control output
Floorplan check on 6_final.odb    every item passes: utilization 52.0%,
                                  outline 1.299:1, pins, layers, SLVT 4.4%
================================= ==============================================

The own clock measurement of the make run failed: the target checked for
its six reports before its sessions had ended (it waited on no process).
With that fixed, ``make clock-report`` was run again on the same database
and sign-off parasitics; ``clocks.txt`` holds its six reports. At TT the core
clock has 255.9 ps mean insertion delay and 116.7 ps skew, the fabric clock
119.6 ps and 22.8 ps.

Causes found in the layout:

- The 9 routing violations: a macro's lowest pin (rd_out[0]) lies 0.048 um
  above its south edge, and the wire on it needs M4's wide-metal spacing of
  0.072 um from the obstruction of the macro below. Commit 8516ca9 stacks the
  macros one M4 pitch apart.
- The clock-pin slew: the legalization after the tree's hold repair put leaf
  buffers away from their sinks where the north of the west strip is full.
  A leaf of the twiddle loader's write-data gate stands 30 um east of its
  15 flip-flops, across set A (99 ps), and three tree nets of the ungated
  register tree each drive 11 leaf buffers over about 50 by 55 um (147 ps at
  the leaf inputs, which sign-off does not count).
- The hold misses at FF come after routing: at global route (R06c) the flow
  read -17.6 ps at the same SRAM input; the hold repair of that stage was
  taken out in R06c, since its buffers' legalization stretched nets.

The worst paths are in ``worst_setup_func_SS.txt``, ``worst_hold_func_FF.txt``
and ``worst_hold_func_TT.txt``, the last global-route congestion report (no
overflow) in ``congestion.txt``.
