.. ============================================================================
.. record.rst  First routed layout and complete sign-off run
.. ============================================================================

====================================
R03 First full pass, base
====================================

The placed design of R02 (RTL c1eb03a) was taken through the clock tree,
routing, fill and GDS with ``make -f flow/flow.mk finish`` at 8 threads, and
``signoff run signoff/seimas_fdc.toml`` ran every check on the result, in both
modes at SS, TT and FF. The SRAM clock pins were moved off the tree builder's
macro tree and hung on the register tree after it was built, and the SDC was
read again after the tree so that port budgets count from the mean arrival.
The IR check was fed from the bump array at its worst alignment (6 bumps of
each rail over the die, 108 source points each, written by
``flow/scripts/bumps.tcl``).

The sign-off run ended as follows (``signoff_summary.txt``).

::

   SIGNOFF FAIL seimas_fdc (not signed off): 25 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run are given below.

================================= ========================================
Item                              Result
================================= ========================================
Setup WNS, func, SS               -7.6 ps, 1 of 14,707 endpoints
Setup WNS, func, TT and FF        +174.6 ps and +236.9 ps
Hold WNS, func, FF                +4.3 ps
Setup and hold, shift             +5,684 ps and +4.3 ps
Global route                      0 overflow, 22.6% usage, M3 44.0%
Detailed route                    0 violations, 344,868 um of wire
DRC and LVS                       pass, pass
Static IR drop                    1.43% VDD, 1.19% VSS (limit 3%)
Clock latency and skew, core      315 ps mean, 125 ps skew
Port skew, core_clk               34 ps (limit 47 ps)
Clock pin slew at TT              99 ps at 18 of 6,774 pins (limit 60 ps)
Pin slew at SS                    361 ps at 3 pins (limit 320 ps)
Placed cells, cell area           50,427, 7,417 um2
Utilization (die, with macros)    73.6%
Power, workload                   100.6 mW, 80.9 mW of it in the macros
Gate simulation, equivalence      pass, pass
Coverage, lines and branches      99.8%, 99.7%
================================= ========================================

The one setup miss (``worst_setup_func_SS.txt``) is the path from the
sequencer's ``output_pass`` through the I5 rounding bypass into the output
ring's write data, the path that R04 names as the next candidate after its
fixes. The pin slew misses are the enable and test-enable pins of the two
clock gates of the twiddle path and one logic pin, and the clock slew misses
are 18 register clock pins, the worst at the sequencer's transfer_select[8].
Their causes were not yet traced when this record was written. Hold is met with 4 ps
at FF. The record check fails because ``runs/signoff.csv`` has not been
written yet, which needs a run with ``--record`` on a layout that passes.

Every miss stands in ``signoff/pending``. The run's figures rest on the SRAM
macros' typical-only Liberty and power figures, so the timing through the
macros, the power and the IR drop are estimates.
