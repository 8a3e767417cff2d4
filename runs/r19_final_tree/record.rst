.. ============================================================================
.. record.rst  R19: three trees for revision final, judged at global route
.. ============================================================================

==========================================================
R19 Three trees for revision final, judged at global route
==========================================================

Revision final's signed tree misses the skew target of ``core_clk`` (47 ps
at SS in func) by more than base's does: 170.9 ps against 89.8 ps in R17,
and 169.9 ps against 92.2 ps in R18.
R19a, R19b and R19c are three changes of the tree stage, each run on
revision final's placed or tree database of R17 at 7 threads in a scratch
copy of the project, and judged at global route. R19b, the best of the
three there, was then routed to the flow's final database. R19a's detailed
route was ended by the machine's OOM killer together with R18's first
detailed route of base (four detailed routes of 13 GB to 19 GB at once), and
R19c's by the OOM killer beside R18's two ECO stages (20 GB each), since its
processes had the highest OOM score. The scratch copies are not part of the
repository, and the changes are described below.

Cause
=====

``flow/scripts/clock_groups.tcl`` lists the arrivals of ``core_clk`` by leaf
net and the tree above the latest sink. On R17's signed layout with
sign-off's SS parasitics (``groups_r17_final_SS.txt``), 7,016 sinks arrive
between 561.2 ps and 639.8 ps, but for the 19 flip-flops of two leaf nets of
the ``u_ir1`` write-data gate, which arrive at 731 ps::

    clkbuf_3_5_0_u_ir1.u_wdata_gate.gated_clk  BUFx12  at (20.9, 155.2) um, output 701.9 ps, slew 17.4 ps
    clkbal_2116090                             BUFx2   at (38.8, 165.5) um, output 643.5 ps, slew 103.2 ps
    clkbal_4296308                             BUFx2   at (20.4, 148.2) um, output 564.0 ps, slew 84.5 ps
    clkbuf_0_u_ir1.u_wdata_gate.gated_clk      BUFx12  at (22.8, 143.4) um, output 507.9 ps, slew 27.9 ps

The balancing step inserts its BUFx2 cells at the input of the subtree that
they delay, here at (20.9, 155.2) um, and the tree stage's last
legalization, after the hold repair, moved ``clkbal_2116090`` 28 um away
into the channel north of the twiddle column. That buffer then drives 28 um
back, and the branch comes 92 ps later than the next one. Without that
branch the spread would be 78.6 ps, close to base's. The west strip is
fuller in final than in base after the tree (``strip_report.tcl`` on R17's
tree databases): 72.8%, 66.8% and 85.1% from south to north against 57.2%,
55.8% and 80.3%, with 108 um2 more engine cells and 42 um2 more hold
buffers there.

Global route reproduces the outlier: with the same report on R17's
global-route database, routed again globally by the script with the flow's
layers (``groups_r17_final_grt_SS.txt``), the branch is at 696.5 ps and the
rest spread from 580.8 ps to 648.4 ps.

Changes
=======

R19a sizes tree drivers on legal places. After the tree stage's last
legalization, a tree cell (an ICG, or a clock buffer of the tree) whose
net's slowest load is over 45 ps at SS on placement parasitics takes the
next drive strength (ICGx1 to ICGx2 to ICGx3, BUFx2 to BUFx4 to BUFx6f),
then the stage legalizes again. It found two nets over 45 ps.

R19b legalizes the tree first. A ``detailed_placement`` right after the
balancing, before the tree stage's setup and hold repair, gives the tree's
cells their sites while the strips still have room; the repairs' buffers
are legalized after them.

R19c sizes tree drivers on global-route parasitics, as R19a but at the end
of the global-route stage's repair (``replace_cell``, legalization and an
incremental global route). Placed ahead of the stage's slew repair, the
same step stopped the stage with EST-0104 (inconsistent parasitics state),
so it was moved after the hold repair. It sized three clock gates and one
balancing buffer, none of them on the late branch, whose net read under
45 ps in the stage's own estimate.

Result
======

The figures of ``core_clk`` at SS in func on the global route of each
database are given below (``clock_groups.tcl``, ps). The timing is the
flow's own view at the end of each stage.

=================================== ========== ========== ========== ==========
Figure                              R17        R19a       R19b       R19c
=================================== ========== ========== ========== ==========
Earliest sink                       580.8      559.9      577.2      553.0
Latest sink                         696.5      680.5      685.0      732.2
Skew                                115.7      120.6      107.8      179.2
Latest outside the u_ir1 gate       648.4      650.0      685.0      700.7
Tree drivers sized                  \-         2          \-         4
Setup, hold after the tree          +5.5, +3.0 +5.5, -2.8 +7.7, +1.0 +5.5, +3.0
Setup, hold at global route         +0.1, -60.2 +0.9, -11.1 -20.9, -115.3 +0.1, -60.2
=================================== ========== ========== ========== ==========

No change met the target or came near it. In R19a the two BUFx2 of the
branch swapped places, and ``clkbal_4296308`` stood 28 um from its load
instead. R19b brought the ``u_ir1`` branch back to the bulk, but a BUFx2
of the ``u_ingress`` skid gate then stood 14 um east of its subtree (685.0
ps), since the north of the west strip is full before the repairs too, and
the repairs' buffers, legalized after the tree, cost 21 ps of setup and
55 ps of hold at global route. R19c's sizing missed the late branch and
its legalization and incremental route made the branch later (732.2 ps).

Routed, R19b was worse than the tree of base's scripts. With the flow's
OpenRCX extraction of each final database before the ECO stage, at SS in
func (``clocks_r19b_routed_SS.txt``, ``clocks_r18_final_routed_SS.txt``,
``clock_report.tcl``):

=================================== ===================== =====================
Figure                              R18 (base's scripts)  R19b
=================================== ===================== =====================
core_clk skew                       175.9 ps              211.2 ps
Latest sinks                        741.8 ps (u_ir1 gate) 777.3 ps (u_ir1 gate)
Tree pins over 60 ps                10 (131.7 ps)         22 (130.5 ps)
Flip-flop and SRAM pins over 60 ps  0 (52.1 ps)           12 (78.9 ps)
=================================== ===================== =====================

In R19b the ``u_ir1`` branch came late again after detailed routing, behind
another BUFx2 (``groups_r19b_routed_SS.txt``), and its flip-flop clock pins
broke the slew limit, which the tree of base's scripts meets. The flow's
own timing at the end of its finish stage was -56.5 ps setup (TNS -175.2 ps) and
-108.8 ps hold, against R18's -22.4 ps and -76.6 ps at the same point.

What a tree for final needs is room for the balancing buffers beside their
subtrees in the north of the west strip, which the revision's frozen
outline and base's strip widths do not leave. The tree of revision final
stays that of base's scripts, signed in R18 at 169.9 ps, and its miss stands
in ``signoff/pending``.

Not done
========

R19a and R19c were not routed, and no change was signed off. A balancing step that places its buffers where the strip
has room, or a revision-final floorplan with a wider west strip, was not
tried.
