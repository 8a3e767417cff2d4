.. ============================================================================
.. design_review.rst  Faults found in the design and their fixes
.. ============================================================================

===================
Seimas-FDC review
===================

.. sectnum::

Findings
========

The architecture was reviewed by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding that could be
shown with a failing case is listed with its severity, the fix now in the
specification, and the test or run that covers it.

The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A block waited for room for its whole result in the output ring, so each block took 5,078 cycles with the output always ready and the slice could not carry 122.88 MS/s.
     - high
     - The output ring holds *w* = 192 to 1,023 only, room is checked when I5 starts, and the previous tail is freed as it is cross-faded.
     - ``test=workload`` (block cycles at most 4,608) and ``test=paced`` (``in_ready`` never throttles at 122.88 MS/s)
   * - DR-2
     - Three consecutive product bins can share a bank (positions 15 and 17), so one bin of each such pair was read wrong.
     - high
     - Groups of 12 bins in four cycles, each cycle reading the three bins not in bank *t*, with the previous TF word kept.
     - engine assertion that no bank is accessed twice in a cycle, and every output compared with the model
   * - DR-3
     - Nothing held a block back until the twiddle table was loaded, and loader writes could meet engine reads.
     - high
     - ``CTRL.ENABLE`` gates block start, ``in_ready`` and ``tap_ready``. Twiddle writes are taken only while idle, else ERROR.
     - ``test=enable``, ``test=ahb`` and ``test=core_reset``
   * - DR-4
     - ``in_ready`` still high at the first edge after ``core_rst_n`` fell transferred a sample that the reset then dropped.
     - high
     - The synchronized core reset forces ``in_ready``, ``tap_ready`` and ``out_valid`` low in the cycle in which it acts.
     - ``test=core_reset`` (no handshake from the third edge after the fall, samples in against out)
   * - DR-5
     - An address phase in the first cycle after ``fab_rst_n`` rose met a slave still held by a release synchronizer.
     - high
     - ``fab_rst_n`` is used directly as the synchronous reset of the fabric domain.
     - ``test=fab_reset`` (read and write in the first cycle after release)
   * - DR-6
     - A 100-beat tap set, a lost ``tap_last`` and a core reset at beat 50 all went unnoticed.
     - high
     - A set closes at ``tap_last`` or beat 96, later beats are dropped with a sticky error, and the first beat after a core reset starts a set.
     - ``test=framing``
   * - DR-7
     - The first floorplan put three macros in one column taller than the core and left no room for the engine.
     - high
     - Eight columns and strips with a width sum of 134.88 um at the first cut. At RTL freeze the columns were re-stacked with abutting macros (168 um tall, no band above them), and the width sum is 129.92 um at 52% starting utilization.
     - the placement run and its picture, and the floorplan check in CI (utilization, outline, pin edges)
   * - DR-8
     - One source point per bump underestimated the static IR drop (about 3.4% at 2 W/mm2).
     - high
     - Each bump is a 16 um pad with source points along the M9 straps under it, and the M5 straps are denser over the banks.
     - sign-off ``ir`` in the first full pass (run R03: 1.43% on VDD, 1.19% on VSS)
   * - DR-9
     - The transpose buffers made F1 and I5 16 and 19 cycles deep against the bound of 14.
     - moderate
     - F1 selects lanes in its buffer and drops the input shift, and I5 bypasses the multiplier and the crossbar.
     - engine assertion of the depth of every pass
   * - DR-10
     - After a disable, a twiddle write could wait without bound for a block stalled on output room, so the AHB bus hung.
     - high
     - A twiddle write gets ERROR unless STATUS.IDLE is 1, which needs the core to have seen the disable and finished its block.
     - ``test=enable`` (a write while the engine waits for output room ends with ERROR)
   * - DR-11
     - An asynchronous core reset changed ``in_ready``, ``tap_ready`` and ``out_valid`` at any time, inside the neighbours' setup window.
     - high
     - The core reset is synchronized for assertion as well as release, and the handshake outputs are forced low from that register, so they are timed to their port budgets.
     - port timing in mode ``func``, and ``test=core_reset``
   * - DR-12
     - ``fab_rst_n`` drives synchronous resets but had no timing budget, so its paths were not timed.
     - moderate
     - ``fab_rst_n`` has the AHB input budget and is checked for setup and hold with no false path.
     - port timing of ``fab_rst_n`` in mode ``func``
   * - DR-13
     - Bumps stand every 50 um and the core is not a multiple of 50 um, so slices see different bump alignments, and one alignment can pass while another copy fails.
     - high
     - The static IR drop is judged at the worst bump offset in x and y, and the covered offsets are stated in the integration notes.
     - sign-off ``ir`` at the worst offset (run R03: 1.43% on VDD with 6 bumps a rail)
