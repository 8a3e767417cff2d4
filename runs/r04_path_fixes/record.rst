.. ============================================================================
.. record.rst  Long-path fixes in the engine and egress RTL
.. ============================================================================

===============================
R04 Long-path fixes, base
===============================

Run R02 ended its worst paths in the butterfly's first half. The sequencer's
F1 lane select was one register per lane, so placement buffered it to a fanout
of 30 with 170 ps of slew, and the select reached the first gate at 253 ps of
the 941 ps cycle. The egress conversion and cross-fade stages were the next
group, with 7 to 45 ps of slack.

The fix keeps every cycle of behaviour. The F1 lane select is held in one
one-hot copy for each leg and component (32 kept flip-flops), the selects of
the input shift have eight copies, and the inverse pass swaps legs 1 and 3 in
the crossbar so that the butterfly needs no select on its last leg. The egress
decodes its shift one stage earlier, with a copy for each component, and forms
the ramp in one adder tree. The engine's unit bench passed at every width from
16 to 20, and the testbench's twelve runs gave logs identical to those of the
earlier RTL (block_cycles 4407 in both).

The RTL was placed in a work folder of its own (``make -f flow/flow.mk place
WORK=build/timing``) and timed as in R02.

The figures before and after are given below.

============================= ============ ============
Item                          R02          R04
============================= ============ ============
Setup WNS, core_clk (ps)      -15.1        +108.5
Setup TNS (ps)                -41.6        0
Butterfly first half (ps)     -15.1        +114.9
Egress stage 4 (ps)           +7.3         +134.3
Synthesized cells             42,954       42,289
Flip-flops                    6,788        6,869
============================= ============ ============

The new worst path (``worst_setup.txt``) starts at the sequencer's
``output_pass``, whose fanout of 34 reaches the I5 rounding bypass through two
buffers. It has 108 ps of slack and is the next candidate for a copy per lane.
Shift mode, hold and the global-route estimate were not timed in this run.
