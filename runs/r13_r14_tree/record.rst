.. ============================================================================
.. record.rst  R13 and R14: two trees on R12's placement
.. ============================================================================

==========================================
R13 and R14 Two trees on R12's placement
==========================================

R13 and R14 start from R12's placed database, whose stage inputs are those of
every later commit, so only the tree stage and what follows ran again. R13 is
``make signoff-base NUM_CORES=8`` at commit 83b1356, R14 the same at 7 threads
on branch ``tree-r11`` (commit 0e0299b), which puts back R11's tree and
tree-stage repair scripts (commit 73c7ff0) beside the other changes.

1. R13's tree stage queries the timing before each split, and its repair
   keeps hold buffers off paths with less than 40 ps of setup slack and
   repairs setup to 20 ps.
2. R14's tree stage is R11's: split buffers at their loads' centre, 45 ps
   threshold, no roots moved, balancing on unlegalized places, no tree held.

The figures of the two stages are given below (flow's own view, ps).

==================================== =============== ===============
Figure                               R13             R14
==================================== =============== ===============
Split rounds, nets over threshold    33 10 9 10 12 7 20 7 3
Spread after balancing (placement)   39.4            39.5
Latest arrival after balancing       572.1           620.8
Hold buffers of the tree stage       4,537           4,537
Setup, hold at the tree stage's end  +26.4, +4.6     +0.8, -12.5
Slew misses before the GRT repair    454             373
Setup after the GRT setup repair     +0.9            -52.6
Setup, hold at the GRT stage's end   -12.0, -16.2    -300.5, -81.6
Cells moved by the last legalization 2,972 um       3,612 um
==================================== =============== ===============

At 8 threads R13's split rounds still did not settle (R12's scratch runs at
2 threads did, with the same query), so the counts depend on the thread
count. R14's global-route stage ended 250 ps worse than its own setup repair
left it, after the hold repair's legalization moved cells by 3,612 um in
all (R11: 1,767 um) and the incremental global route that followed. R14 was
stopped in detailed routing, since R13 was ahead at the same stage.

R13 was routed with no router violation. Before the ECO stage, with the ECO
stage's OpenRCX extraction, setup was -33.1 ps (TNS -684.6 ps) and hold
-19.9 ps (TNS -80.6 ps). The worst setup path is R12's
(``worst_setup_r13_func_SS.txt``): ``tap_pass`` to ``lane_word[36]`` through
three HB4 hold buffers (255 ps), which the tree stage's hold repair placed
when the path still had more than 40 ps of setup slack on placement
parasitics.

The routed tree was worse than R11's (``clocks_r13_ss_func.txt``, SS, func)::

    clock     sinks   min_ps  mean_ps   max_ps  skew_ps early_ps  sink_slew   over  tree_slew   over
    core_clk   6713    524.4    550.9    689.6    165.2    460.5      103.6      9      210.0     17

Nine flip-flop clock pins were over 60 ps, against none in R11. Their leaf
buffer, ``clkbuf_4_7__f_u_engine.shift_clk``, stood FIRM at x = 58.5 um while
the legalizations after the hold repairs had moved its nine flip-flops to
x = 24 um to 39 um. Holding the tree in place keeps its balance only while
its sinks stay where the tree was built for them, and the repairs of the
global-route stage move them. R13 was stopped in the first round of its ECO
stage, and the stage scripts went back to R11's (commit 060b1ec, run R15).
Revision final on R13's scripts was stopped in its global route for the same
reason.
