.. ============================================================================
.. record.rst  Macro columns one M4 pitch apart: two stopped runs
.. ============================================================================

=====================================================
R08 and R09 Macro columns one M4 pitch apart, base
=====================================================

R07's 9 routing violations lie at the joints of abutted macros (see
``runs/r07_first_signoff_52/record.rst``). Commit 8516ca9 stacked the macros
of each column one M4 pitch (0.048 um) apart, which moves every macro above
the first of its column by 0.048 um to 0.144 um and leaves the outline as it
was. Both runs below were ``make signoff NUM_CORES=8`` in clean clones with an
empty HOME, and both stopped before routing.

R08 (clean clone of 8516ca9) stopped in the tree stage, in the legalization
after the hold repair (6,013 hold buffers): DPL-0036, no site within the
default reach of 27 um for 12 cells, the AHB slave's read-data and control
registers and two hold buffers, in the north of the west strip. The same
stage of R07, with the macros abutted, had placed every cell (largest move
17.7 um, 4% more wire length).

R09 (clean clone of bd87f91) let that legalization move a cell up to 90 um
along a strip. The tree stage then ended (largest move 38.7 um, 8% more wire
length; setup -1.2 ps and hold +7.6 ps in the flow's view), but the stretched
nets gave 223 slew and one capacitance violation at global route, whose
repair inserted 393 buffers and moved cells up to 43 um again. The
incremental global route that followed had not ended after 15 minutes, in
the router's loop over congested nets (``getCongestionNets`` under
``endIncremental``, read from the process), and the run was stopped there.

The layout is that sensitive to a shift of 0.048 um because the north of the
west strip is full after the tree (92-99% of its bins in R05), so the flow
on the main line keeps R07's abutted columns and the gap waits for more room
there. Neither change is in the committed flow.
