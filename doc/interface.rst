.. ============================================================================
.. interface.rst  Seimas-FDC ports, registers and ordering
.. ============================================================================

====================================
Seimas-FDC interface specification
====================================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Ports
=====

Every port is registered inside the slice. The budgets are at SS and count
from the mean clock arrival at the port registers.

The ports of ``seimas_fdc`` are given below.

================ ===== ====== ======= ========== =============================================
Port             Dir   Width  Edge    Clock      Function
================ ===== ====== ======= ========== =============================================
core_clk         in    1      north   \-         core clock, 941 ps
core_rst_n       in    1      north   async      core reset, active low
fab_clk          in    1      north   \-         fabric clock, 2,500 ps
fab_rst_n        in    1      north   fab_clk    fabric reset, active low, synchronous release
in_valid         in    1      west    core_clk   input sample valid
in_data          in    32     west    core_clk   input sample (Q 31:16, I 15:0)
in_ready         out   1      west    core_clk   input sample accepted
tap_valid        in    1      west    core_clk   tap beat valid
tap_last         in    1      west    core_clk   last beat of a tap set
tap_data         in    64     west    core_clk   taps 2m (31:0) and 2m+1 (63:32)
tap_ready        out   1      west    core_clk   tap beat accepted
out_valid        out   1      east    core_clk   output sample valid
out_data         out   32     east    core_clk   output sample (Q 31:16, I 15:0)
out_ready        in    1      east    core_clk   output sample taken
hsel             in    1      north   fab_clk    AHB-Lite slave select
haddr            in    12     north   fab_clk    AHB-Lite address
htrans           in    2      north   fab_clk    AHB-Lite transfer type
hwrite           in    1      north   fab_clk    AHB-Lite write
hsize            in    3      north   fab_clk    AHB-Lite size
hwdata           in    32     north   fab_clk    AHB-Lite write data
hready           in    1      north   fab_clk    AHB-Lite bus ready
hreadyout        out   1      north   fab_clk    AHB-Lite slave ready
hrdata           out   32     north   fab_clk    AHB-Lite read data
hresp            out   1      north   fab_clk    AHB-Lite response (1 = ERROR)
scan_en          in    1      north   \-         scan shift enable
scan_mode        in    1      north   \-         scan test mode
scan_in          in    8      north   both       chain inputs (7 on core_clk, bit 7 on fab_clk)
scan_out         out   8      north   both       chain outputs
================ ===== ====== ======= ========== =============================================

The edges carry 101 pins on the west, 34 on the east and 108 on the north.

The port budgets are given below.

=================================== ============ ============ ===========
Ports                               Clock        Input (ps)   Output (ps)
=================================== ============ ============ ===========
in_valid, in_data, in_ready         core_clk     470          470
tap_valid, tap_last, tap_data,      core_clk     375          375
tap_ready
out_ready, out_valid, out_data      core_clk     425          425
h*, fab_rst_n                       fab_clk      1,250        1,125
=================================== ============ ============ ===========

In mode ``func`` both ``scan_en`` and ``scan_mode`` are 0. In mode ``shift``
both are 1 and both clocks run at 100 MHz.

Streams
=======

The three streams use the valid/ready handshake. A transfer happens at a
rising edge of ``core_clk`` at which both valid and ready are 1. Valid must
not depend on ready. The slice holds ``out_valid`` and ``out_data`` until the
transfer. A source may lower valid or change its data before the transfer.
The slice may lower ``in_ready`` or ``tap_ready`` in any cycle. While
enabled, with ``out_ready`` high and tap sets in time, ``in_ready`` stays high
for a source of at most 122.88 MS/s.

``in_ready`` and ``tap_ready`` are 0 while the core is in reset and while the
core sees ``CTRL.ENABLE`` clear. ``out_valid`` is 0 while the core is in reset.
While disabled, the slice still completes the block in progress and offers its
output.

A tap set is one or more beats, the last marked by ``tap_last``. The tap
source must start a new set after every core reset of the slice, since the
slice drops a partial set on reset.

AHB-Lite slave
==============

The slave decodes ``haddr[11:0]`` and takes an address phase when ``hsel``,
``hready`` and ``htrans[1]`` are 1. Only word accesses (``hsize`` = 2, address
aligned) are supported. Other sizes, unaligned and unmapped addresses, and the
cases of section `Twiddle writes`_ get an ERROR response.

Response timing:

* A write has no wait state and takes effect at the edge that ends its data
  phase, except a write to ``TW_DATA3``, which waits until the entry is
  written into the twiddle table.
* A read has one wait state. Its data reflect every earlier transfer,
  including a write in the data phase just before.
* An ERROR response takes two cycles: ``hresp`` 1 with ``hreadyout`` 0, then
  ``hresp`` 1 with ``hreadyout`` 1. The transfer has no effect, except that a
  ``TW_DATA3`` write that a core reset overtook leaves its value in
  ``TW_DATA3``.
* During a fabric reset ``hreadyout`` is 1 and ``hresp`` is 0.

HBURST, HPROT and HMASTLOCK are not ports. Bursts are taken as single
transfers.

Registers
=========

The register map is given below. Reserved bits read 0 and ignore writes.

======= =========== ====== =========================================================
Offset  Name        Access Fields
======= =========== ====== =========================================================
0x000   CTRL        RW     0: ENABLE
0x004   STATUS      RO/W1C 0: IDLE (RO), 1: CORE_RESET (RO), 2: TAP_ERROR (W1C)
0x008   TW_INDEX    RW     7:0: twiddle entry index, incremented after each commit
0x010   TW_DATA0    RW     entry bits 31:0
0x014   TW_DATA1    RW     entry bits 63:32
0x018   TW_DATA2    RW     entry bits 95:64
0x01C   TW_DATA3    RW     entry bits 127:96, a write commits the entry, bits 31:24
                           are stored and read back, and are written 0
0x020   ROT_STEP    RW     31:0: rotator phase step (revision final, ERROR in base)
0x024   ROT_CTRL    RW     0: ENABLE of the rotator (revision final, ERROR in base)
======= =========== ====== =========================================================

All other offsets are unmapped. In revision ``base`` the offsets 0x020 and
0x024 are unmapped too, so every access to them gets an ERROR response. Every
register resets to 0 on the fabric reset and keeps its value through a core
reset.

STATUS.IDLE is 1 when ``CTRL.ENABLE`` is 0, the core is idle and out of reset,
and at least eight ``fab_clk`` cycles have passed since the edge that ends the
data phase of the last write to ``CTRL``, or the last ``fab_clk`` edge that
samples ``fab_rst_n`` low. STATUS.CORE_RESET is 1 while the fabric side sees
the core domain in reset. The three bits of a STATUS read are taken in the same
``fab_clk`` cycle, so no read returns IDLE and CORE_RESET both set.

STATUS.TAP_ERROR is set by the first beat dropped after a set closed at its
96th beat (see the specification, section Taps), also when a core reset
follows the drop, and is cleared by writing 1 to bit 2. A beat dropped during
a fabric reset or within three ``fab_clk`` cycles before or after it, while
``fab_clk`` is stopped, or before nine ``fab_clk`` cycles have passed since
``core_rst_n`` rose, may go unreported. Within the clock ratio of the
Seimas-FDC integration notes, section Clocks, and with each synchronizer
counted at three edges of its clock, the nine cycles hold up to four edges
while the core's reset synchronizer takes three ``core_clk`` edges, three
while the fabric side's synchronizer sees the reset end, and four until the
fabric side stops ignoring the error toggle, less the two edges that the
drop's own synchronizer takes at least.

Twiddle writes
--------------

A write to ``TW_DATA0`` to ``TW_DATA3`` gets an ERROR response and changes
nothing unless STATUS.IDLE is 1 in its data phase. A twiddle write is
therefore refused while the slice is enabled, while a block is in progress and
while the fabric side sees the core in reset. A write to ``TW_DATA3`` that is
accepted writes the 128-bit entry {TW_DATA3, TW_DATA2, TW_DATA1, TW_DATA0} at
``TW_INDEX`` and then increments ``TW_INDEX``. It holds ``hreadyout`` low
until the core domain has written the entry, which takes at most 12
``fab_clk`` cycles within the clock ratio of the Seimas-FDC integration notes,
section Clocks.

The core domain never writes the twiddle table while it is in reset. A core
reset can still overtake an accepted ``TW_DATA3`` write, because the fabric
side sees the reset through a synchronizer. The write then ends with an ERROR
response as soon as the fabric side sees the reset, unless the acknowledge of
the core domain has arrived first. ``TW_INDEX`` is incremented only after
OKAY, and no entry other than the one at ``TW_INDEX`` can change.

The outcomes of a ``TW_DATA3`` write against a core reset are given below.

======== ===================== ==================================================
Response Entry at ``TW_INDEX`` Order of events
======== ===================== ==================================================
ERROR    old value             The core reset took effect before the request
                               reached the core domain.
ERROR    new entry             The core domain wrote the entry, and the fabric
                               side saw the reset before the acknowledge.
OKAY     new entry             The fabric side saw the acknowledge no later than
                               the reset.
======== ===================== ==================================================

After an ERROR, software writes the entry again. The registers ``TW_DATA0``
to ``TW_DATA3`` keep the written values when a write ends with ERROR. A fabric
reset during a commit leaves the entry at the old ``TW_INDEX`` and entry 0
unknown, so software reloads the table after it.

Load procedure:

1. Clear ``CTRL.ENABLE``, then poll STATUS until IDLE is 1.
2. Write ``TW_INDEX`` = 0.
3. For each entry *k* = 0 to 255, write ``TW_DATA0`` to ``TW_DATA3``.
4. Set ``CTRL.ENABLE``.

Rotator registers
-----------------

The rotator of revision ``final`` multiplies each output sample after the
cross-fade by the phase of an accumulator that advances by ``ROT_STEP`` once
per output sample (see the specification, section Revision final). Its
registers are given below.

=========== ===== ======= ==================================================
Register    Bits  Reset   Function
=========== ===== ======= ==================================================
ROT_STEP    31:0  0       phase step per output sample, in 2\ :sup:`-32` turn
ROT_CTRL    0     0       ENABLE: rotate the output samples
=========== ===== ======= ==================================================

A write to ``ROT_STEP`` gets an ERROR response and changes nothing when
``ROT_CTRL.ENABLE`` is 1 in its data phase. An accepted write has no wait
state. It does not change the output by itself, because the core takes the
step only when it next sees ``ROT_CTRL.ENABLE`` set. Writes to ``ROT_CTRL``
are always accepted.

The core sees a new ``ROT_CTRL.ENABLE`` within 3 core cycles of the write's
last edge. It takes each sample with the enable as seen in the cycle in which
the sample enters the rotator, so the change falls between two output samples
and no sample is partly affected. When the enable is set, the first sample
taken with it, *m*\ :sub:`0`, has phase zero and sample *m* of the run is
rotated by ((*m* - *m*\ :sub:`0`) · ``ROT_STEP``) mod 2\ :sup:`32`. When the
enable is cleared, every later sample passes unchanged. Every sample transferred
at or before the write's last edge keeps the old setting. At most five samples
lie between the rotator's input and ``out_data``, so the change reaches at the
latest the sixth sample transferred after the core saw it. A write in the
middle of a block splits the block's output at that sample. The cross-fade and
the block schedule do not change.

To change the step of a running rotation, software clears
``ROT_CTRL.ENABLE``, writes ``ROT_STEP`` and sets ``ROT_CTRL.ENABLE`` again.
The phase restarts at zero at the first sample taken with the new enable,
however short the disable was.

The resets act on the rotator as given below.

=================== ========================= ================================================
Reset               Registers                 Phase
=================== ========================= ================================================
Core reset alone    kept                      Cleared. Output sample 0 of the new stream has
                                              phase zero and, with ``ROT_CTRL.ENABLE`` set,
                                              sample *m* is rotated by *m* · ``ROT_STEP``.
Fabric reset alone  ``ROT_STEP`` and          Held at zero from the cycle in which the core
                    ``ROT_CTRL`` cleared      sees the enable clear. Samples taken before that
                                              are rotated with the old step, later samples pass
                                              unchanged.
=================== ========================= ================================================

Ordering
========

Where two requests meet on one address or resource, the outcome is fixed as
given below.

=============================================== =============================================================
Case                                            Outcome
=============================================== =============================================================
AHB write to CTRL, which the core reads         The core sees the new ENABLE within 3 core cycles of the write's
                                                last edge. A block already started completes. Block start,
                                                ``in_ready`` and ``tap_ready`` follow the core's value.
Twiddle write against enable                    ERROR unless STATUS.IDLE is 1. The loader owns the twiddle
                                                memory only while the core is disabled and idle, so no write
                                                meets an engine read.
Twiddle write against a core reset              ERROR when the fabric side sees the reset before the acknowledge.
                                                The core domain writes no entry in reset, so the entry keeps its
                                                old value unless it was written before the reset took effect.
Tap set against block start                     A block starts only with a set staged before its start cycle.
                                                A set closing in that cycle waits for the next block.
Egress against I5 on the output ring            I5 has priority. The egress reads in the cycles I5 leaves free,
                                                and reads a block only after its I5 has ended.
Ingress against F1 on the input ring            F1 has priority. The ingress writes in the cycles F1 leaves
                                                free. No accepted sample is lost; ``in_ready`` may fall.
Tap writes against T1 on the tap staging        T1 reads in even cycles, the tap stage writes in odd cycles.
AHB write to ROT_CTRL, which the core reads     The core sees the new ENABLE within 3 core cycles of the write's
                                                last edge and applies it from the next sample to enter the
                                                rotator. At most five samples are then past the rotator's input.
ROT_STEP write against ROT_CTRL.ENABLE          ERROR when ENABLE is 1 in the data phase. The core copies
                                                ``ROT_STEP`` only while it sees the enable clear.
Read after write on AHB                         The read returns the written value.
STATUS.TAP_ERROR set and cleared together       The set wins.
Core reset in the middle of a stream transfer   Transfers at the first two edges after ``core_rst_n`` falls may
                                                complete and are discarded. None completes after that until
                                                the reset is released.
=============================================== =============================================================
