.. ============================================================================
.. r01_width_sweep.rst  Trial synthesis at every engine width
.. ============================================================================

================================
R01 Trial synthesis by width
================================

The full RTL of revision ``base`` (commit 3402aff) was synthesized by the
flow's synthesis step (``make synth``, flat, ASAP7 LVT and SLVT at SS) once for
each ``ENGINE_WIDTH`` from 16 to 20, set through ``VERILOG_TOP_PARAMS``. The
counts include the 14 macros.

The counts by width are given below.

======= ========= ================= ==================
Width   Cells     Cell area (um2)   Logic area (um2)
======= ========= ================= ==================
16      39,041    15,746.6          5,426.8
17      40,594    15,952.7          5,632.9
18      41,921    16,115.8          5,796.0
19      42,760    16,260.4          5,940.6
20      42,823    16,273.1          5,953.3
======= ========= ================= ==================

The logic area is the cell area less the macros' Liberty area (10,319.8 um2).
No width reaches the estimate of 46,000 cells. Width 20 comes nearest, 3,177
cells (6.9%) short, so ``ENGINE_WIDTH`` is set to 20. The shortfall is in the
control and stream units, which came out smaller than planned, while the engine
is larger. Nothing was added to reach the estimate. The model's SNR on case
``workload`` rises from 59.2 dB at width 18 to 59.5 dB at width 20.

Cells by unit
=============

A second synthesis at width 20 kept the hierarchy (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``), so that cells can be counted by unit with
``checks/unit_cells.py``. The module boundaries stop some optimization, so its
total is 4,940 cells above the flat count.

The counts by unit are given below against the plan.

================= ========= =========
Unit              Cells     Planned
================= ========= =========
Engine datapath   34,184    24,000
Pass sequencer    1,861     4,000
Memory ports      3,616     5,000
Ingress           1,000     1,500
Tap staging       936       1,000
Egress            5,254     4,500
Control           885       5,500
Top level         13        \-
Macros            14        14
Total             47,763    45,514
================= ========= =========

The three complex multipliers take 18,528 of the engine's cells at width 20
(6,176 each) in this run.
