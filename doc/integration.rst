.. ============================================================================
.. integration.rst  Notes for integrating the slice into the chip
.. ============================================================================

============================
Seimas-FDC integration notes
============================

.. sectnum::

Block
=====

Seimas-FDC is a flat hard block, ``seimas_fdc``, placed 32 times on the
channel-emulator die, one slice for each link. Both revisions share one
outline and one pin map, so the chip floorplan does not change when revision
``final`` replaces revision ``base``.

Clocks
======

``core_clk`` (1.0625 GHz) and ``fab_clk`` (400 MHz) are asynchronous. Every
crossing inside the slice is synchronized, so the chip needs no relation
between them. Port budgets are counted from the mean arrival of the clock at
the slice's port registers, so the chip's clock tree must balance to that
arrival. The slice's clock insertion delay and skew are given in the run
records.

Resets
======

``core_rst_n`` may be asserted and released at any time, and is synchronized
inside the slice for both edges. It must stay low for at least 32 ``core_clk``
and 8 ``fab_clk`` cycles with both clocks running. ``fab_rst_n`` must be
released synchronously to ``fab_clk``, as the AHB convention requires, and
must stay low for at least 2 ``fab_clk`` cycles. It is timed like the AHB
inputs (1,250 ps from the clock).

Either reset may be applied alone. After a core reset the slice starts a new
stream with zero history. The tap source (the fading generator) must restart
its tap set on the same reset, because the slice drops a partial set and takes
the first beat after the reset as the first beat of a set. The ingress router
and the link combiner need no action, since no stream transfer completes while
the slice's core is in reset.

Boot
====

Software loads the twiddle table while the slice is disabled and idle and
then sets ``CTRL.ENABLE``, as the Seimas-FDC interface specification describes
in its section on twiddle writes. The table is kept through both resets, so it
is loaded once after power-up.

Pins
====

Inputs and taps are on the west edge on M6, the sample output on the east
edge, and the AHB-Lite slave, clocks, resets and scan on the north edge. The
slice uses M1 to M7 for signals and M8 and M9 for power, and is fed from the
flip-chip bumps above it (VDD and VSS every 50 um for each rail, staggered).
Its static IR drop is judged at the worst alignment of the bump array, so a
slice may be placed at any offset to the array.
