.. ============================================================================
.. record.rst  R20: tree drivers sized against the slew limit
.. ============================================================================

=====================================================
R20 Tree drivers sized against the slew limit
=====================================================

The specification limits the slew at every pin of the clock tree to 60 ps
at every corner and mode, and the tree is built to meet it at SS. R18's
routed trees broke it at SS in both revisions (base 88.1 ps at 4 pins,
final 131.7 ps at 9 pins, and 65.0 ps at ``fab_clk``'s root input). This
record gives the cause, the changes of the tree and global-route stages
(commits 8acb044, f49bb69 and f36cd72), two runs that were stopped, and the
figures of R20, the recording run of f36cd72 (``runs/r20_release``).

Cause
=====

``tree_nets.tcl`` in this folder lists the slowest load of every net of the
clock network at SS in func; ``compare.py`` sets two such readings side by
side. Both were run on R18's databases.

In base (``base_tree_vs_routed.txt``), the tree stage's own database on
placement estimates already shows the two nets that broke the limit when
routed: two ICGx1 clock gates of the output transpose drive the root of
their subtree 30 um away, at 80.0 ps and 79.7 ps (routed 88.1 ps and
64.8 ps). The split step of ``cts_balance.tcl`` buffers only nets of
several loads, and ``repair_design`` leaves clock nets alone, so nothing
in the flow acted on them. Placement estimates track the routed slew of
base's tree nets closely (median ratio 1.02, largest 1.35).

In final (``final_grt_vs_routed.txt``), the global-route estimate tracks
the routed slew at a median ratio of 0.96, but weak drivers in the north of
the west strip came out up to 2.4 times slower when routed: the multiplier
clock gate (ICGx1, 96.3 ps at global route, 131.7 ps routed) and BUFx2
balancing buffers that legalization had moved up to 38 um from their load
(75.9 ps to 107.9 ps, 31.4 ps to 74.9 ps). Their routed nets run 57 um to
120 um for 13 um to 38 um between the pins (M4 to M7). ``fab_clk`` had no
buffer beside its port, since the port buffer was put in only where the
placement estimate was over 45 ps, and its routed net from the port to the
root was 155 um long.

Changes
=======

``flow/scripts/tree_slew.tcl`` gives the driver of every tree net whose
slowest load is over its threshold the next drive strength of its kind
(ICGx1 to ICGx5, BUFx2 to BUFx24), a round at a time: 30 ps at SS for
drivers weaker than the tree's BUFx12, 45 ps for the rest. It runs in the
tree stage after the split and before the balancing, again on the legal
places at the end of the tree stage (legalized after each round), and once
at the end of the global-route stage. Every clock port now gets its buffer
(``cts_balance.tcl``).

The first run of 8acb044 stopped in base's tree stage with STA-0116: the
flow loads three corners, so the lib cell name matched three cells (fixed
in f49bb69). The run of f49bb69 was stopped in base's detailed route, after
final's global-route stage (``f49bb69_tree_slew_log.txt``), for two
findings:

- In base, a net of the sequencer's configuration clock kept 58.0 ps at
  global route with BUFx24. Its driver stood between two split buffers
  40 um north and 89 um south: the split step put each half's buffer at the
  centre of the half's loads, so the driver's own wire was not cut, and
  later rounds split the same net again without shortening it.
- In final, three sizing rounds at global route, each legalized and routed
  again incrementally in the full west strip, made other tree nets slower:
  a twiddle leaf went from 63.9 ps to 94.0 ps after its BUFx12 became a
  BUFx16f, and a balancing buffer from 66.3 ps to 116.3 ps as it grew.

f36cd72 therefore puts a split buffer halfway between the driver and its
half's centre where that centre is more than 30 um from the driver, gives a
net of one load farther than 30 um one such buffer, allows four split
rounds, and limits the global-route step to one round in which only drivers
weaker than BUFx12 take one step.

Result
======

R20 rebuilt both revisions from an empty build folder with f36cd72. The
split rounds ended with no net over 45 ps in both revisions (19, 4, 0 in
base; 15, 3, 0 in final), where R18's third round left 2 and 1. The log
lines of both stages are in ``r20_tree_slew_log.txt``; the finish stage's
slowest tree nets, on the flow's own extraction before the ECO stage, are
in ``r20_base_finish_nets.txt`` and ``r20_final_finish_nets.txt``.

The own clock report on the signed layouts, at SS in func, is given below
(``runs/r20_release/base/clocks.txt`` and ``final/clocks.txt``).

=================================== ============== ============== ============== ==============
Figure                              Base, R18      Base, R20      Final, R18     Final, R20
=================================== ============== ============== ============== ==============
Tree pins over 60 ps, SS            4              0              9              8
Slowest tree pin, SS                88.1 ps        47.9 ps        131.7 ps       113.8 ps
Tree pins over 60 ps, TT and FF     0, 0           0, 0           4, 3           5, 4
Slowest flip-flop or SRAM pin, SS   42.8 ps        37.1 ps        52.1 ps        44.1 ps
Mean insertion, SS                  555.6 ps       490.3 ps       602.5 ps       541.6 ps
``core_clk`` skew, SS               92.2 ps        89.8 ps        169.9 ps       133.7 ps
=================================== ============== ============== ============== ==============

Revision base meets the limit at every corner and mode: its slowest tree
pin is 47.9 ps at SS, and the ICG outputs of the output transpose, now
ICGx4 and ICGx5, read 37.6 ps and less on the flow's extraction. The mean
insertion at SS fell by 65 ps (555.6 ps to 490.3 ps); which change gave how
much of that was not measured. The skew stays over its target (89.8 ps against
47 ps). ``groups_r20_base_SS.txt`` (``flow/scripts/clock_groups.tcl`` on the
signed layout with sign-off's SS parasitics) puts 6,282 of 6,713 sinks
between 460 ps and 510 ps; the latest, at 550.6 ps, hang on a balancing
sink buffer (``clkbal_6566365``) that stands 36 um from the leaf that drives
it, behind a chain of five BUFx2 balancing buffers spread over 12 um.

Revision final still misses the limit, at 8 pins at SS (113.8 ps), 5 at TT
and 4 at FF (``final/clocks.txt`` and the lists of the clock report), in
three places:

- Two BUFx2 balancing buffers of the ``u_ingress`` skid gates, inserted at
  their subtree roots at (22.5, 159.3) um and (25.1, 161.5) um and
  legalized 18 um and 14 um east in the full north of the west strip
  (113.8 ps and 77.4 ps at their loads), and a leaf of the same gates
  (77.7 ps). Before the global-route sizing step neither buffer's net was
  over 30 ps on global-route parasitics (neither is listed); after the
  step, which sized a third balancing buffer of the same gate beside them
  (``clkbal_4786356``, BUFx2 to BUFx4, 79.2 ps), and its legalization and
  incremental route, they read 103.3 ps and 59.0 ps.
- A trunk delay buffer of the tree builder, ``delaybuf_20_core_clk``,
  whose two loads stand 40 um apart (74.7 ps).
- Two twiddle leaves whose only load is a far-sink buffer 40 um to 58 um
  away (70.8 ps and 62.8 ps); on placement estimates they stayed under the
  45 ps at which a split is made, and on global-route parasitics their
  BUFx12 was left as it was.

``fab_clk``'s root input is now 43.7 ps at SS (65.0 ps in R18). The own
report of final's skew fell from 169.9 ps to 133.7 ps.

Attempts for revision final's tree, with their best figures: R19a (sizing
on legal places), R19b (tree legalized before the repairs, routed:
211.2 ps skew, 22 tree pins over), R19c (sizing at global route), and
R20 (this record: sizing before the balancing, on legal places and at
global route, split buffers halfway): 8 tree pins over 60 ps at SS
(113.8 ps), skew 133.7 ps. In each, the tree's cells in the north of the
west strip are legalized away from where the tree stage put them.

Not done
========

Neither threshold was varied, and no run judged the global-route step
without the two earlier ones. The balancing buffers of revision final's
ingress skid gates and SRAM branches are still inserted at their subtree's
input in the full north of the west strip and legalized away from it.
