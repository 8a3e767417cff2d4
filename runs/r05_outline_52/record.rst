.. ============================================================================
.. record.rst  Frozen RTL on the 52% outline, make signoff from a clean checkout
.. ============================================================================

=====================================================
R05 Frozen RTL on the 52% outline, base
=====================================================

The RTL frozen at 9c6ba84 was taken through ``make signoff NUM_CORES=8`` in a
clean clone of commit 026d3fc, with an empty HOME. The outline is the one that
52% starting utilization gives at 1.3:1 with abutted macro columns (see the
specification, section Physical plan). This record holds what the run had
produced: the incremental global route after the repair at global route had
run for an hour without ending when the run was stopped, so there is no
routed layout, GDS or sign-off report of R05.

Two earlier starts of the same target, at commits f4844ac and 718f1a8, stopped
in global routing with DPL-0036 (detailed placement found no site for 18 and
11 cells, at placement densities 0.66 and 0.60). A copy of the flow at density
0.57 failed the same way. The cells were the AHB slave's, the ingress's and
the port registers of u_ir1 in the north of the west strip. Commit 026d3fc
lets the legalizations of the global-route stage move a cell up to 90 um
along a strip (``flow/scripts/grt_layers.tcl``).

A copy of the flow that kept the west strip at its first-cut 14 um and took
the shortfall from the engine and east strips failed one stage earlier, in
the clock-tree stage's legalization (DPL-0036). So did a copy that moved the
AHB pins east (from set A to the centre of the north edge), on registers of
u_ir1 and the ingress. Neither was committed. In a copy at density 0.66, hold
buffers were 233 of the 1,445 um2 of cells in the west strip after the tree
(16%).

The figures of the run so far are given below.

================================= ==============================================
Item                              Result
================================= ==============================================
Synthesized standard-cell area    5,923.2 um2 (macros 10,533.6 um2)
Core, die                         129.924 x 168.750 um (1.30:1), 134.244 x 173.070 um
Starting utilization              52.0% (floorplan check: pass)
Placed cell area                  6,524 um2, 57.3% of the free core
Setup WNS after placement         +84.0 ps, func, SS, ideal clocks
Clock tree                        35 buffers for far sinks, 5,940 hold buffers
Slack after the tree (flow view)  setup +3.1 ps, hold +7.6 ps
First global route                0 overflow, 29.7% usage, M3 54.0%
Repair at global route            283 buffers for slew; setup WNS -88.9 ps,
                                  TNS -1,855 ps (slow corner, global-route
                                  parasitics); hold repair then moved cells
                                  by 7% of wire length in legalization
Incremental global route          not ended after 60 minutes, with
                                  non-default rules taken off 10 clock nets
                                  (GRT-0273); the run was stopped there
================================= ==============================================

The repair figures at global route come from a second copy of the same
commit's stages, resumed in the clone of 718f1a8 after a pull; it was stopped
in the incremental global route, since the clean run duplicated it.

``placement.png`` shows the cells after the clock tree, coloured by unit.
The north of the west strip holds the AHB slave (purple), the ingress (blue)
and engine registers (red) beside the hold buffers (grey) of the four SRAMs
that face that strip. Measured after the tree in bins of 6 by 12 um, that
corner is filled to 92-99% on its east half, the engine strip to 52-95% and
the east strip to 51-101%, against 52% on average at the start. The placement
densities 0.66 and 0.60 gave nearly the same map.

``own_checks_bad_inputs.txt`` shows each of the project's own checks failing
on a bad input: the floorplan check's utilization, outline, routing-layer,
pin, supply-layer and SLVT items, the bump list check, the scan shift
simulation and the four-state simulation.
