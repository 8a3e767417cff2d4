.. ============================================================================
.. record.rst  R12: balancing on legal places with the tree held
.. ============================================================================

==============================================
R12 Balancing on legal places, tree held FIRM
==============================================

R12 is ``make signoff NUM_CORES=8`` in a clean clone of commit 5d98e78, with
an empty HOME. It was stopped in the first round of the ECO stage, once the
routed figures below had been read.

Cause
-----

In R11 the tree was balanced to 45.9 ps on placement parasitics, but the
spread was 75.9 ps at the end of the tree stage and 89.8 ps on the routed
layout (SS, func). The balancing buffers were inserted stacked on the cell
they delay, and the legalization after the hold repair moved them by up to
15 um. The six tree pins over the slew limit were the outputs of ICGx1 cells
that drive 30 um to their subtree's root, and the inputs of split buffers
placed at their loads' centre.

Change
------

Commits 1e6ed77 and 5d98e78 changed the tree stage as follows.

- The root buffer of a gated subtree more than 5 um from its gate is moved
  beside the gate.
- Split buffers stand halfway between the driver and the centre of their
  half, and a net whose loads lie close together far from the driver gets one
  repeater halfway. The split threshold went from 45 ps to 40 ps, with up to
  six rounds.
- Each balancing round is legalized before it is measured, and the tree's
  buffers and clock gates are made FIRM after the last round.
- SRAM-only subtrees are counted to the nearest step.
- The ECO stage runs up to three rounds and leaves out the slew repair of a
  round that stops with RSZ-0074.

Result
------

The tree held its balance through the stage, but the routed tree did not.
The figures are given below (SS, func, ps).

================================== =============== ===============
Figure                             R11             R12
================================== =============== ===============
Spread after balancing (placement) 45.9            38.3
Spread at the end of the tree stage 75.9           38.3
Latest arrival at the stage's end  608.2           620.4
Split buffers                      54              276
Routed spread (OpenRCX, own check) 89.8            132.1
Worst tree-pin slew, routed        92.6            183.0
Setup before the ECO stage         +3.6            -59.1
Hold before the ECO stage          -3.8            -8.7
================================== =============== ===============

The routed R11 figures are sign-off's extraction, the R12 ones the ECO
stage's OpenRCX extraction of the same database (R10 and R11 showed the two
giving the same slack).

The split rounds did not converge: they found 33, 15, 25, 34, 41 and 46 nets
over the threshold, and left chains of up to six split buffers, each halving
the distance to a single far load. In a fresh session on the same database
only two tree nets were over 40 ps. The tree stage on the same placement in
scratch sessions gave 33, 10, 2, 2, 2, 2 nets at 2 threads, and 33, 10, 1, 0
when the timing was queried before each split. New split buffers were seen
with no slew at their outputs and 60 ps at their loads before the query, so
the rounds split nets whose figures were stale.

The worst routed setup path (``worst_setup_func_SS.txt``) runs from
``u_engine.u_sequencer.tap_pass`` to ``u_engine.lane_word[60]`` and carries
four HB4 hold buffers of the tree stage (340 ps)::

    1127.2 v hold11821/Y (HB4xp67_ASAP7_75t_L)
    1374.9 ^ hold11644/Y (HB4xp67_ASAP7_75t_L)
    1463.6 ^ hold11641/Y (HB4xp67_ASAP7_75t_L)
    1558.6 ^ hold11645/Y (HB4xp67_ASAP7_75t_L)
             -59.1   slack (VIOLATED)

The worst tree pins (``clocks_ss_func.txt``) are on the net of a root buffer
moved beside its gate (``clkbuf_0_u_engine.cross_clk``), 174 ps to 183 ps at
its loads. Its extracted net has 33.5 fF and 4.0 kOhm, about four times what
its 14 um x 35 um spread of loads would take on M5.

The tree stage inserted 4,847 hold buffers (R11: 4,261). The router left no
violation. No sign-off ran on R12.

Follow-up
---------

Commit 83b1356 queries the timing before each split and keeps hold buffers
off paths with less than 40 ps of setup slack at the tree stage (R13). R14
runs R11's tree scripts on R12's placement beside it.
