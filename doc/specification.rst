.. ============================================================================
.. specification.rst  Seimas-FDC slice specification
.. ============================================================================

=========================
Seimas-FDC specification
=========================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

Seimas-FDC is one slice of the channel-emulator chip. It applies a time-varying
channel of up to 192 complex taps to one complex sample stream of 122.88 MS/s by
overlap-save, with a block of 1,024 samples and a hop of 768. One radix-4 engine
runs every transform of a block: the DFT of the block's taps into a transfer
function, the forward FFT of the input window, the product of the two, and the
inverse FFT. An output stage cross-fades the first 64 samples of each block
against the tail of the previous block with a linear ramp, so that a change of
taps between blocks never steps the output.

The slice is implemented flat as one level named ``seimas_fdc`` in ASAP7 with a
core clock of 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. It is delivered in two
revisions in one outline. Revision ``base`` is described here. Revision
``final`` adds a carrier-offset rotator after the cross-fade, keeps every pin and
the outline, and is specified in section `Revision final`_.

The ports, registers and the order of events at them are given in the
Seimas-FDC interface specification. This document gives the function, the
numerics exactly enough for a bit-exact model, the schedule, the resets, the
memories and the physical plan.

Block processing
================

Windows and outputs
-------------------

Input samples are numbered from 0, the first sample accepted after a core
reset. Block *k* (from 0) processes the window of 1,024 samples *n* = 768 *k* -
256 + *w*, *w* = 0 to 1,023, where samples with *n* < 0 are zero. The window
index *w* is also the index of the block's time-domain result *y*\ :sub:`k`\
[*w*].

Block *k* emits 768 output samples, for *w* = 192 to 959. The first 64 of them
(*w* = 192 to 255) are the cross-fade of *y*\ :sub:`k` with the previous
block's *y*\ :sub:`k-1`\ [*w* + 768], which belong to the same input instants.
The results *w* = 960 to 1,023 are kept as the tail for the next block. The
tail before block 0 is zero. Output sample *m* (from 0, counted from the same
core reset) therefore corresponds to input instant *m* - 64.

Because *w* = 192 is the first index kept, the linear convolution is exact for
up to 193 taps. A tap set holds at most 192 taps (96 beats of two).

Block start
-----------

A block starts when all of the following hold in the same cycle:

* the slice is enabled (``CTRL.ENABLE`` as seen in the core domain),
* the engine is idle,
* the input ring holds the block's whole window (its 768 new samples are in),
* a tap set is staged.

The block takes the oldest staged tap set. A set that closes in the same cycle
as a block start is not seen by that start. Every block needs its own tap set.

Transforms
----------

All transforms have 1,024 points and five radix-4 passes. Positions in a
working set are numbered *p* = 0 to 1,023 with the base-4 digits *p* = *d*\
:sub:`4` *d*\ :sub:`3` *d*\ :sub:`2` *d*\ :sub:`1` *d*\ :sub:`0`. rev(*p*)
reverses the five digits.

* Tap DFT (passes T1 to T5). Tap *n* is at position *n*. Decimation in
  frequency, strides 256, 64, 16, 4, 1. The transfer function *H*\ [*f*] ends at
  position rev(*f*).
* Forward FFT (passes F1 to F5). Window sample *w* is at position *w*. The same
  decimation in frequency. *X*\ [*f*] ends at position rev(*f*).
* Product (pass P). *Y* = *X* · *H* position by position, so *Y*\ [*f*] is at
  rev(*f*).
* Inverse FFT (passes I1 to I5). Decimation in frequency on the digit-reversed
  order, which is physical strides 1, 4, 16, 64, 256, with conjugate twiddles.
  The result *y*\ [*w*] ends at position *w*, in natural order.

No pass reorders data. Every butterfly pass reads 256 butterflies of four legs
and writes four results to the same four positions in the other working set.

Butterfly pass
--------------

A pass has the stride *S* = 4\ :sup:`s`. Butterfly number *β* = 0 to 255 has
the base position *b* formed by inserting a zero digit at digit *s* of *β*:
*b* = (*β* div *S*) · 4\ *S* + (*β* mod *S*). Its legs are *v*\ :sub:`q` at
positions *b* + *q* *S*, *q* = 0 to 3, and its result *r* goes to position *b*
+ *r* *S*.

The butterfly forms, for a forward pass,

::

   z0 = v0 +   v1 + v2 +   v3
   z1 = v0 - j*v1 - v2 + j*v3
   z2 = v0 -   v1 + v2 -   v3
   z3 = v0 + j*v1 - v2 - j*v3

and, for an inverse pass, the same with the signs of *j* exchanged (z1 and z3
swap formulas). Result *r* is then multiplied by the twiddle *T*\ :sub:`r` =
*W*\ :sup:`r k` for a forward pass and by its conjugate for an inverse pass,
where *W* = exp(-j 2π / 1,024) and

* forward pass with stride *S*: *k* = (*β* mod *S*) · 256 / *S*,
* inverse pass with stride *S* = 4\ :sup:`i`: *k* = (rev(*b*) mod 4\ :sup:`4-i`) · 4\ :sup:`i`.

*k* is always below 256. Result 0 is not multiplied. The twiddle table gives
*W*\ :sup:`k`, *W*\ :sup:`2k` and *W*\ :sup:`3k` for every *k*. The last
inverse pass (stride 256) has *k* = 0, so its twiddles are one and it uses no
multiplier.

Memory banks
------------

A working set holds 1,024 elements in four banks of 256 words. Position *p* is
in bank (sum of the digits of *p*) mod 4 at address *p* div 4. The four legs
of a butterfly differ in one digit, so they are always in four different banks.
The transfer function memory (TF) holds positions 4\ *a* to 4\ *a* + 3 in word
*a*, lane *i* = position 4\ *a* + *i*. Working-set position 4\ *a* + *i* is in
bank (ds(*a*) + *i*) mod 4, where ds is the digit sum.

Numerics
========

Formats
-------

A sample is a 32-bit word with I in bits 15:0 and Q in bits 31:16, each two's
complement. Taps have the same format and are read as Q1.15 (tap value /
32,768). Every memory stores 16-bit I and Q. The engine computes in
``ENGINE_WIDTH`` = *E* bits (16 to 20, 20 as delivered). Twiddles are 20-bit two's
complement components with 1.0 = 2\ :sup:`18`, rounded to the nearest integer
with halves away from zero: Re *W*\ :sup:`m` = round(2\ :sup:`18` cos(2π *m* /
1,024)), Im *W*\ :sup:`m` = round(-2\ :sup:`18` sin(2π *m* / 1,024)).

In the formulas below, >> is an arithmetic right shift (floor) and every sum is
exact.

Block floating point
--------------------

Each stored block has an exponent *e*: its true value is the stored value times
2\ :sup:`e`. Each pass detects the headroom *h* of what it writes: for every
written component *o*, *m* = *o* XOR (the sign of *o* copied into 15 bits);
*M* is the OR of all *m* of the pass; *h* = 15 - bitlength(*M*), from 0 to 15.
Every written component then lies in [-2\ :sup:`15-h`, 2\ :sup:`15-h` - 1].

Butterfly pass arithmetic
-------------------------

A butterfly pass applies an input shift *a* to every stored component *v* it
reads:

::

   u = v << (E - 16 + a)        if E - 16 + a >= 0
   u = v >> -(E - 16 + a)       otherwise

with *a* = *h*\ :sub:`prev` - 3, where *h*\ :sub:`prev` is the headroom detected
in the pass before (for I1, the product pass). The first pass of a transform
reads taps or samples with no detected headroom and starts from *e* = 0. F1
uses *a* = -3. T1 uses *a* = -1, because only its leg 0 is live and its
butterfly cannot grow the data. The butterfly gives *z*\ :sub:`r` from the *u* (exact, *E* + 2 bits).
Results 1 to 3 are multiplied and rounded to the twiddle scale:

::

   p_re = (z_re * T_re - z_im * T_im + 2^17) >> 18
   p_im = (z_re * T_im + z_im * T_re + 2^17) >> 18

Result 0, and every result of the last inverse pass, is taken as *p* = *z*.
The stored result is

::

   o = (p + 2^(E - 17)) >> (E - 16)     for E > 16
   o = p                                for E = 16

and the exponent of the pass's output is *e*\ :sub:`out` = *e*\ :sub:`in` - *a*.
Because every input component is at most 2\ :sup:`E-4` in magnitude after the
shift, the butterfly grows it at most four times and the twiddle at most √2
times, so every *o* lies within ±23,171 and no pass can overflow or saturate.

Product pass arithmetic
-----------------------

The product pass reads *X* (exponent *e*\ :sub:`X`, headroom *h*\ :sub:`X` from
F5) and *H* (exponent *e*\ :sub:`H`, headroom *h*\ :sub:`H` from T5). *X* takes
the input shift above with *a* = *h*\ :sub:`X` - 2. *H* is normalized into the
twiddle input as *t* = *v*\ :sub:`H` << (*h*\ :sub:`H` + 3), which is never
more than 2\ :sup:`18` in magnitude. The product *p* = (*u* · *t* + 2\
:sup:`17`) >> 18 is formed as a complex multiplication exactly as above, and
*o* is rounded from *p* as above. The output exponent is

::

   e_Y = e_X + e_H + 15 - a - h_H

Exponents
---------

Exponents are kept as 10-bit two's complement integers. From the rules above
they stay within -165 (all-zero taps and window) and +62.

Output conversion
-----------------

The inverse FFT computes the unnormalized sum, so the block's time-domain
result in output units (Q1.15 taps) is *y* = *o* · 2\ :sup:`D`, with *D* =
*e*\ :sub:`I5` - 25. *D* is clamped to [-17, 16] and each component is
converted as

::

   s = saturate16(o << D)                          for D >= 0
   s = (o + 2^(-D - 1)) >> -D                      for D < 0

where saturate16 limits to [-32,768, 32,767].

Cross-fade
----------

For output *j* = 0 to 63 of a block (*w* = 192 + *j*), with *s*\ :sub:`new`
from the block and *s*\ :sub:`old` from the previous block's tail (zero before
block 0), each component is

::

   out = (s_old * (64 - j) + s_new * j + 32) >> 6

The other 704 outputs of the block are *s*\ :sub:`new` unchanged.

Accuracy
--------

Against the exact linear convolution with Q1.15 taps, the model's output at
``ENGINE_WIDTH`` = 18 has an SNR of about 59 dB for noise 12 dB below full
scale with random 192-tap sets (``model/fdc_model.py check``, case
``workload``: 59.2 dB). The fixed scaling of F1 sets the floor for small
inputs, since a window of a few LSB is mostly rounded away in the first pass
(case ``small_signal``: 7 dB).

Schedule and pipeline
=====================

Pass order
----------

A block runs sixteen passes in this order. Working sets A and B alternate.

The table gives each pass, its source and its destination.

===== ============ ================ ======================
Pass  Stride       Source           Destination
===== ============ ================ ======================
T1    256          tap staging      set A
T2    64           set A            set B
T3    16           set B            set A
T4    4            set A            set B
T5    1            set B            TF
F1    256          input ring       set A
F2    64           set A            set B
F3    16           set B            set A
F4    4            set A            set B
F5    1            set B            set A
P     (product)    set A and TF     set B
I1    1            set B            set A
I2    4            set A            set B
I3    16           set B            set A
I4    64           set A            set B
I5    256          set B            output ring
===== ============ ================ ======================

T1 reads tap *n* from beat *n* div 2 of the staged set, lane *n* mod 2, and
takes zero for beats at or beyond the set's beat count and for *n* of 192 and
above. Legs 1 to 3 of T1 are zero. F1 reads the window through the input
transpose buffer. In the first block after a core reset, the window's first
256 samples are zero and F1 takes leg 0 as zero. T5 writes butterfly *β* to TF
word *β*. I5 writes the output ring through the output transpose buffer.

Butterflies issue one per cycle in the order *β* = 0 to 255. A pass issues its
first read three cycles after the last write of the previous pass: one cycle
for the write to complete and two of turnaround, in which the next input shift
is decided.

Product schedule
----------------

The product pass reads three bins per cycle without a bank conflict. Addresses
3\ *g*, 3\ *g* + 1 and 3\ *g* + 2 form group *g* (12 positions, three in each
bank), taken in four cycles *t* = 0 to 3. In cycle *t* every bank *b* ≠ *t*
reads address 3\ *g* + (*t* if *t* < *b*, else *t* - 1). Group 85 holds only
address 255 and takes two cycles (banks 1 to 3, then bank 0). The pass takes
85 · 4 + 2 = 342 cycles. TF is read at address 3\ *g* + *t* in cycles 0 to 2
(not in cycle 3, nor in cycle 1 of group 85), and the word read in the cycle
before is kept. In cycle *t* the bins of banks *b* > *t* take their *H* from
word 3\ *g* + *t* and those of banks *b* < *t* from word 3\ *g* + *t* - 1. The
products are written to the same bank and address in set B.

Pipeline depth
--------------

The depth of a butterfly is counted in core cycles, both ends included, from
the cycle in which its first read address is at the memory pins to the cycle
in which its last write is at the memory pins. The bound is 14 in every pass,
because the sixteen drains share the block's cycle budget.

The stages of an ordinary pass are given below, as the cycle in which each
acts, relative to the read address cycle *c*.

===== ====================================================
Cycle Stage
===== ====================================================
c     read address at the memory pins
c+1   memory read
c+2   bank-to-lane crossbar
c+3   input shift
c+4   butterfly, first half
c+5   butterfly, second half
c+6   complex multiply, stage 1
c+7   complex multiply, stage 2
c+8   complex multiply, stage 3
c+9   complex multiply, stage 4
c+10  rounding and magnitude detect
c+11  lane-to-bank crossbar
c+12  write address and data at the memory pins
===== ====================================================

The twiddle memory is read at *c* + 4 so that its word reaches the multiplier
at *c* + 6. F1 reads the ring words of group *m* (window words *m*, *m* + 64,
*m* + 128, *m* + 192) in cycles 4\ *m* to 4\ *m* + 3 and issues butterflies 4\
*m* to 4\ *m* + 3 from the transpose buffer. Its constant input shift is
wiring, and the buffer's lane select feeds the butterfly's first half. I5
collects four butterflies in the output transpose buffer and writes the ring
words *r* = 0 to 3 of the group in four consecutive cycles, bypassing the
multiplier and the lane-to-bank crossbar.

The depth of every pass is given below. F1 is counted from the read of the
last word of the butterfly's group, and I5 to the write of the last word of
its group.

======= =================== ================================================
Pass    Depth (cycles)      Reason
======= =================== ================================================
T1-T5   13                  ordinary
F1      11 + *i* (≤ 14)     butterfly *i* of its group waits *i* cycles
F2-F5   13                  ordinary
P       13                  butterfly stages pass the data through
I1-I4   13                  ordinary
I5      14 - *i* (≤ 14)     butterfly *i* of its group waits 6 - *i* cycles
======= =================== ================================================

Cycle budget
------------

The block period follows from the issue rate and the drains.

The budget, with every pass at the bound of 14, is given below.

=================================================== ========
Item                                                Cycles
=================================================== ========
15 radix-4 passes of 256 butterflies                3,840
Product pass, 1,024 bins at three per cycle         342
Pipeline drain, 16 passes at 14 cycles              224
Pass turnaround, 16 at 2                            32
Total                                               4,438
Limit (122.88 MS/s with room for stalls)            4,608
=================================================== ========

The testbench measures the longest interval between block starts in its
workload run.

Rings and buffers
=================

Input ring
----------

The input ring holds 2,048 samples in 512 words of four samples (sample 4\ *x*
+ *i* in bits 32\ *i* + 31 to 32\ *i* of word *x*). Word *x* is in ``u_ir0``
when *x* is even and in ``u_ir1`` when odd, at address *x* div 2. The ingress
writes words in order from word 64 after a core reset, and the window of block
*k* starts at word 192 *k* mod 512. The ingress may write a word while fewer
than 512 words lie between the window start of the oldest block not yet read
by F1 and the write pointer. A block's window is released when its F1 ends.
The ring is single-port: F1 has priority and the ingress writes in the cycles
that F1 leaves free, which are at least four in every eight.

Output ring
-----------

The output ring is a circular store of 256 words of four results. Block *k*
owns the 208 words from 208 *k* mod 256, with word *j* holding *w* = 192 + 4\
*j* to 195 + 4\ *j* in lanes 0 to 3. I5 writes only these words (its results
for *w* < 192 are discarded). I5 starts only when at most 48 words are still
held, which is the case once the egress has read the previous block up to its
word 160. The egress reads a block only after its I5 has ended, and frees
each word as it reads it for the last time. The previous block's tail (words
192 to 207) is freed as it is cross-faded. I5 has priority on the port, and
the egress reads in the cycles it leaves free.

Tap staging
-----------

``u_ts`` holds two sets of 128 beats (set *s* at addresses 128 *s* to 128 *s*
+ 127, only 96 used). The tap stage fills one set while the other waits or is
read. A set is staged when it closes, with its beat count (1 to 96), and is
free again when T1 of the block that used it ends. T1 reads the memory in even
cycles only, so the tap stage writes in odd cycles.

Memories
========

All memories are single-port kit macros behind wrappers. The wrappers register
address, write enable and write data, so an access is at the macro pins in the
cycle after it is requested and its read data is valid in the cycle after that.

The instances are given below.

===================== ================= ================ =============================
Instance              Macro             Size (um)        Contents
===================== ================= ================ =============================
u_ws_a_bank0 to 3     fakeram7_256x32   8.36 x 42.0      working set A
u_ws_b_bank0 to 3     fakeram7_256x32   8.36 x 42.0      working set B
u_tf                  fakeram_256x128   16.72 x 84.0     transfer function
u_ir0, u_ir1          fakeram_256x128   16.72 x 84.0     input ring
u_or                  fakeram_256x128   16.72 x 84.0     output ring
u_ts                  fakeram_256x64    16.72 x 42.0     tap staging
u_tw                  fakeram_256x128   16.72 x 84.0     twiddle table
===================== ================= ================ =============================

The macro area is 10,534 um2. The macros' Liberty is typical only (218 ps
clock-to-output, 50 ps setup and hold), so timing applies a 10% derate to
their arcs and to their setup and hold checks (55 ps at every corner), and
every figure that rests on it is an estimate. All macro pins are on the
west edge on M4.

Twiddle table
-------------

Entry *k* (0 to 255) holds *W*\ :sup:`k`, *W*\ :sup:`2k` and *W*\ :sup:`3k`.

The bit fields of an entry are given below.

=========== ====================
Bits        Field
=========== ====================
19:0        Re W^k
39:20       Im W^k
59:40       Re W^2k
79:60       Im W^2k
99:80       Re W^3k
119:100     Im W^3k
127:120     zero
=========== ====================

Software loads the table while the slice is disabled and idle, through the
registers of the interface specification, then sets ``CTRL.ENABLE``. The table
is kept through both resets.

Taps
----

A tap beat carries tap 2\ *m* in bits 31:0 and tap 2\ *m* + 1 in bits 63:32. A
set closes at the beat with ``tap_last`` or at its 96th beat, whichever comes
first. After a set closed at its 96th beat without ``tap_last``, beats are
accepted and dropped up to and including the next beat with ``tap_last``, and
the first dropped beat sets ``STATUS.TAP_ERROR``. Taps after ``tap_last`` are
zero. After a core reset the first beat accepted starts a set.

Resets and enable
=================

Core reset
----------

``core_rst_n`` is synchronized to ``core_clk`` by two flip-flops, for assertion
and release alike. The synchronizer's output is the core domain's reset. It
resets every core flip-flop synchronously and forces ``in_ready``,
``tap_ready`` and ``out_valid`` low in the same cycle, so no stream transfer
completes while the logic behind it is in reset. In ``scan_mode`` the reset is
taken from ``core_rst_n`` directly.

The timing of the core reset is given below.

=============================================== ===============================
Event                                           Core cycles
=============================================== ===============================
``core_rst_n`` falls to reset in effect          2 or 3 rising edges
Minimum low time                                32 ``core_clk`` and 8 ``fab_clk``
``core_rst_n`` rises to reset released           2 or 3 rising edges
Release to ``in_ready`` and ``tap_ready`` high   at most 8 rising edges (enabled)
=============================================== ===============================

Transfers at the first two edges after ``core_rst_n`` falls may complete and
are then discarded with the rest of the core state. A core reset alone clears
the rings, the tap stage, the engine and the egress. The next samples start a
new stream with zero history and zero previous tail, exactly as after power-up.
The fabric registers keep their values, so the slice resumes when the reset
ends if ``CTRL.ENABLE`` is set. The twiddle table is kept, and the core
writes no entry while it is in reset. A twiddle write that is waiting for the
core ends with an ERROR response when the fabric side sees the core reset
before the acknowledge. Its entry then keeps the old value, or holds the new
one if the core wrote it before the reset took effect, so software writes it
again. No other entry changes.

Fabric reset
------------

``fab_rst_n`` is asserted asynchronously and released synchronously to
``fab_clk`` by the fabric, and is used directly as the synchronous reset of the
fabric domain. It is timed like the AHB inputs. The slave takes an address
phase in the first cycle after release. A fabric reset alone clears the
registers, so ``CTRL.ENABLE`` falls. The core sees the disable through its
synchronizer, finishes the block in progress, drains its output and stops
accepting samples and taps, with its rings kept. Setting ``CTRL.ENABLE`` again
resumes the stream where it stopped. The minimum low time is 2 ``fab_clk``
cycles.

Enable and idle
---------------

``CTRL.ENABLE`` reaches the core through a two-flip-flop synchronizer. Block
start, ``in_ready`` and ``tap_ready`` follow the synchronized value. A block
that has started always completes. The core is idle when it sees the disable
and no block is in progress. A block is in progress until its I5 ends, so
``STATUS.IDLE`` can rise while its output still waits in the output ring.
``STATUS.IDLE`` is the core's idle state seen
through a synchronizer, qualified in the fabric domain by ``CTRL.ENABLE`` clear,
no core reset, and eight ``fab_clk`` cycles since the last write to ``CTRL``,
which covers the round trip of both synchronizers within the clock ratio of the
Seimas-FDC integration notes, section Clocks. Twiddle writes are accepted
only while ``STATUS.IDLE`` is set, so a write while the slice is enabled or
while the fabric side sees the core reset gets an ERROR response and changes
nothing.

Physical plan
=============

RTL freeze
----------

The RTL of revision base (``rtl/``) was frozen at commit 9c6ba84, which took
the long paths out of the engine and the egress, and the outline below was
computed from the netlist that it synthesizes to. A later change to the RTL of
revision base needs a reason from a timing or sign-off report, a review
finding or a failing test, given in its commit message. Two such changes
followed. Run R07 missed setup by 13.4 ps on paths from the sequencer's
twiddle select (``transfer_select``, 73 loads behind four buffer levels), so
the select is registered one-hot in one copy for each lane and component
(48 flip-flops for 9). The function and the pipeline depth are unchanged, and
the starting utilization of the outline rose from 52.0% to 52.1%. The second
change, for two failing runs of the testbench (``framing`` and ``ahb``), keeps
the tap stage's error toggle through a core reset and registers
STATUS.CORE_RESET beside STATUS.IDLE.

Floorplan
---------

The floorplan follows the data flow from west to east. A memory whose writer
and reader sit in different strips stands between them, and every macro that
the engine reads or writes in a pass faces the engine strip or a strip next to
it. The sets, which
the engine reads and writes in every cycle, face the engine strip. The input
ring faces the west strip, where the ingress writes it. The tap staging memory
and the twiddle table face the west strip too, where the tap writer and the
twiddle loader write them, and the engine reads them across the twiddle column
and set A. The transfer function and the output ring face the east strip,
where the egress reads the output ring. Macros of a column stand one M4 pitch
(0.048 um) apart, so the wire on a macro's lowest pin (0.048 um above its
edge) keeps M4's wide-metal spacing of 0.072 um from the macro below.

The columns and strips are given below from west to east.

=================== ================================================ ============
Column or strip     Contents                                         Width (um)
=================== ================================================ ============
Input column        u_ir0, u_ir1, pins east, on the west core edge   16.72
West strip          port registers, ingress, tap writer, AHB slave,  11.30
                    twiddle loader, input transpose, twiddle path
Twiddle column      u_ts, u_tw, pins west, back to back with set A   16.72
Set A               u_ws_a_bank0 to 3, pins east                     8.36
Engine strip        engine datapath and sequencer                    28.24
Set B               u_ws_b_bank0 to 3, pins west                     8.36
Output column       u_tf, u_or, pins east, back to back with set B   16.72
East strip          egress, output registers, transfer function      23.50
                    ports, room for the rotator
Total                                                                129.92
=================== ================================================ ============

The twiddle column stands 126.1 um (42 um and 84 um), and the 42 um above it
are logic, joined to the north of the west strip, where the AHB slave and the
synchronizers sit under their pins. The strip widths come from the demand that
the strips had after the clock tree and its hold repair, as measured by
``flow/scripts/strip_report.tcl``. In R07, with u_tf in the twiddle column and
u_ts in the output column, the north third of the west strip was 79% full
(92% to 99% in its fullest bins), the engine strip 61% and the east strip 70%,
and 900 nets crossed the twiddle column. With this plan (candidate P at the
same stage, 10.8 um west, 33.74 um engine and 18.5 um east strip) 411 nets crossed it
and the thirds of the west strip stood at 52%, 58% and 80%, those of the
engine strip at 56% to 65% and those of the east strip at 69% to 79%. Revision
final adds about 4,000 cells (541 um2 to 588 um2 after scan, tree and repair)
to the east strip, and two AHB registers to the north of the west strip, so
the east strip was widened to 23.5 um and the west strip to 11.3 um, both at
the cost of the engine strip. R10's tree stage (10.8 um west, 31.24 um engine
and 21 um east) measured 2,427 um2 in the east strip and 3,008 um2 in the
engine strip, so at these widths the east strip would stand near 61% in
revision base and 75% with the rotator, and the engine strip near 65%. Global
placement spreads the cells to its density target over the whole free core,
though, and in R11, at these widths, engine logic took the east strip's
spare room (east 2,904 um2 at 68% to 80% by thirds, engine 2,570 um2 at 52% to
56%). The rotator of revision final takes that room back. The
density target after the tree is about 75% in every strip, and in the east
strip for revision final. The record of the candidates is
``runs/r10_floorplan_candidates/record.rst``.

The east strip of revision final was measured again with the rotator in it
(``flow/scripts/strip_report.tcl`` on the databases of runs R20 and R23), and
it stands above that target. The demand of the whole strip and of its thirds
(south, middle, north) is given below for both revisions.

=============================== ======================= =======================
Stage                           Revision base           Revision final
=============================== ======================= =======================
Placement (R20 and R23)         67% (67%, 68%, 67%)     73% (70%, 76%, 75%)
After the tree and repair, R23  72% (68%, 73%, 76%)     78% (72%, 81%, 82%)
After the tree and repair, R20  73% (68%, 73%, 80%)     81% (72%, 84%, 86%)
=============================== ======================= =======================

The rotator's 656 um2 of logic fill the room that global placement had given
to engine logic in revision base, and the tree and its hold buffers add
191 um2 on top in R23 (295 um2 with R20's tree). The strip legalizes and
routes with no overflow in both revisions, so it was not widened, since a
wider east strip would move macros and change the engine strip that
revision base was signed off with.

The west pins are placed on M6 between 1 um and 167 um above the south core
edge, and the AHB pins from 16.72 um east of the core's west edge to 6 um
west of its centre. The pins were fixed with the outline and do not follow
the columns.

The outline was fixed at RTL freeze at 52% starting utilization, defined as
the synthesized netlist's standard-cell area over the core area outside the
macro footprints. The first cut (137.43 um by 178.74 um, with a band of 7 um
above columns stacked on a 2.16 um grid) gave 42.2%, and 52% at 1.3:1 allows a
core at most 169 um tall, so the columns were re-stacked to 168 um and the
band was given up. For the frozen base netlist (standard-cell area
5,923.2 um2, macro area 10,533.6 um2) the outline is given below. Every
revision keeps it.

================================= ==========================================
Item                              Value
================================= ==========================================
Core                              129.924 um x 168.750 um (1.30:1), 21,925 um2
Die (2.16 um margin each side)    134.244 um x 173.070 um, 23,234 um2
Starting utilization              52.0% at freeze, 52.1% with the one-hot
                                  twiddle select
================================= ==========================================

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails, M5 straps that also reach the macros' M4 supply pins, and an M8 and M9
mesh. The M5 straps take part of a signal layer, because M5 is the lowest layer
that crosses both the rails and the macros' supply pins. The slice is fed from the chip's flip-chip bumps, with VDD and VSS bumps
every 50 um for each rail, staggered. Each bump is modelled as a 16 um pad with
source points along the M9 straps under it, and at least two straps of each
rail lie under every pad. The static IR drop is at most 3% on each rail with
the macros at 4 mW for each 256x128, 3 mW for the 256x64 and 2 mW for each
256x32.

The core is not a multiple of the bump pitch, so the 32 slices of the chip see
every alignment of the bump array. The static IR drop is judged at the
alignments that put the fewest bumps of each rail over the slice: the one of
them with the fewest straps under the pads, which the sign-off reads, and the
lowest and the highest x offset of that range (``make ir-alignments``), since
the worst alignment for the west macros is not the worst for the east ones.
Offsets between those have not been run.

Clocks
------

``core_clk`` enters at the centre of the north edge and drives one tree over
the flip-flops, the clock gates and the 14 SRAM clock pins. ``fab_clk`` has a
small tree of its own under the AHB pins. Every register bank with an enable
sits behind a clock gate around the kit's ICG cell, whose test enable is
``scan_en``.

The tree of ``core_clk`` is built by level (``flow/scripts/cts_tree.tcl``),
so that every flip-flop and SRAM clock pin sits the same number of cells
below the port and the balancing needs few delay cells. Its levels are given
below, from the port down, with their count and cell delay at SS as the tree
stage of run R21l estimated them on the placed database of revision base of
R20.

===== ==================================================== ======= ===========
Level Cells                                                Count   Delay (ps)
===== ==================================================== ======= ===========
0     BUFx12 beside the port, driving the trunk to the     1       30
      centre of the core
1     BUFx24 root at the centre of the leaf drivers        1       35
2     buffers that split the root's net (BUFx12, BUFx16f)  2       26 to 33
3     BUFx24, one for each quarter, and one copy           5       34 to 38
4     BUFx24, one for each sixteenth                       16      29 to 36
5     BUFx12                                               64      25 to 29
6     BUFx12, about six leaf drivers each                  128     25 to 40
7     leaf driver: a copy of the register bank's clock     788     17 to 46
      gate (ICGx5), a BUFx6f for flip-flops without a
      gate, or a BUFx12 beside an SRAM clock pin
===== ==================================================== ======= ===========

Levels 3 to 6 cut the leaf drivers in two along the wider side of their box,
twice for a fanout of four and once for a fanout of two, and each part gets
a buffer at its centre. Levels 3 and 4 cut at a macro column where one runs
through the middle half of the part's leaf drivers, so that their nets stay
in one strip, and otherwise in two halves by count, as the lower levels
always do. A buffer whose centre still falls on a column stands at the
part's leaf driver nearest to it. Level 2 splits the root's net, whose slew
is over 45 ps at SS with four loads across the core. The trunk runs on M5 to
M7 over the columns from the port to the root, and levels 3 to 6 spread
from there over the three logic strips. Every flip-flop and SRAM clock pin
is eight cells below the port.

The leaf drivers are the clock gates themselves. The flip-flops behind a gate
are cut into parts of at most 16 within a box of at most 20 um (width plus
height), and each part gets its own copy of the gate at its centre, with the
gate's clock, enable and test enable. A part of 16 flip-flops loads its gate
with about 15 fF, for 40 ps of slew from an ICGx5 at SS. Flip-flops without a
gate are cut the same way and get a BUFx6f each. Each SRAM clock pin hangs on
the level-6 net of the nearest copy of its write-data gate, through a BUFx12
beside the pin (the clock pin takes 25 fF). In R20 one gate clocked up to
1,050 flip-flops over 70 um x 145 um from beside the north edge, and the
subtrees below the gates had from one to five levels, which the balancing
evened out with about 660 delay cells and a mean insertion of 490 ps at SS.

The insertion is budgeted from these levels. Eight cells of 17 ps to 46 ps
each, with the wires, give 253 ps to 318 ps at SS before balancing (R21l).
The balancing lifts the earliest sinks by up to one delay cell, and the
routed wires add a few ps, so the tree aims at a mean insertion of at most
360 ps at SS on the routed layout, against R20's 490 ps.

The remaining differences come from loads and wire lengths. Delay is added
at the highest tree cell whose whole subtree is early
(``flow/scripts/tree_balance.tcl``), until every register arrives within a
step (about 28 ps at SS) of the latest one and every SRAM 10 ps ahead of it.
This runs at the tree stage on the placement estimate, which takes the clock
wires at M5's resistance and capacitance (19.3 ohm/um and 0.172 fF/um,
``flow/scripts/parasitics.tcl``), the lowest layer of the upper nets, and not
at the platform's default of 51.4 ohm/um. The global-route stage reports the
spread on its own parasitics before its repairs, so that the tree is judged
on the routing that the detailed router follows. The lead is counted from
the latest register of the tree, not from the registers that drive each
SRAM, and those hang on leaves of nearly the same delay, so it does not
cover the SRAM's hold requirement of 50 ps at FF. Hold repair puts delay
cells on the SRAM inputs after the tree and after the global route.

Every tree net whose slowest load sees more than 45 ps at SS first gets a
stronger driver, which adds no level (``flow/scripts/tree_slew.tcl``). Where
the strongest size is not enough, the net's loads are split in two halves, and
a copy of its driver with the same inputs takes the second half, so the tree
keeps its number of levels (``flow/scripts/cts_balance.tcl``). The port's
buffer and the root get a buffer below them instead, which adds a level to
every path alike. Each clock port gets a buffer beside its pin. The sizing
runs again on the legal places at the end of the tree stage and on the
global-route parasitics, where drivers weaker than BUFx12 take at most one
step.

The tree's cells get no room reserved for them. The leaf drivers stand at the
centres of their flip-flops and the level buffers at the centres of their
parts, in strips placed to a density of 60%, so legalization finds sites near
them. In R21l the legalization after the tree builder moved 2 of 1,000 tree
cells by more than 5 um (6.2 um at most) in base and none in final, and the
last legalization of the tree stage moved 2 of about 1,300 in each revision
(8.6 um at most in base, a quarter's buffer, and 14.8 um in final, a buffer
that splits the root's net). In R20 the balancing buffers of the gated
subtrees were legalized up to 36 um from their leaf in the north of the west
strip, where the AHB slave, the ingress and the hold buffers of four SRAMs
meet.

The trunk of each tree, the nets of the first four levels below the port whose
loads are all tree cells (15 nets of both clocks in R21l base), is routed with
double spacing on M5 to M7 (non-default rule ``clock_2s``,
``flow/scripts/grt_layers.tcl``). These are the nets from the port over the
columns to the quarters, the longest of the tree, and the double spacing
halves their coupling to the neighbouring wires. The global router routes
clock nets ahead of the signal nets and keeps the nets without a flip-flop
load on M5 to M7. The rule was tried on all 646 nets above the leaf drivers
(R21c). With it the global route needed ten extra iterations to remove its
overflow and spread the arrivals at SS from 44 ps to 67 ps, so the lower
levels and the leaf nets take the default rule.

``fab_clk`` gets the same leaf level. The tree builder clusters its 13 leaf
drivers under a small tree of its own.

The clock targets are given below. Sign-off allows the registers on port
paths 5% of the period (47 ps) either side of the mean arrival. The skew
target takes the same 47 ps as the whole spread, so every register, not only
those at the ports, stands within half of that window of the mean. Skew is
the spread of the late arrivals at the flip-flops and SRAM clock pins. A
clock gate's clock pin is part of the tree and arrives one gate ahead of its
flip-flops by construction, so it is left out of the skew, and its enable is
timed by the clock-gating check.

=================================== ============================== ================
Item                                Limit                          Checked at
=================================== ============================== ================
Skew of ``core_clk``                47 ps                          SS, ``func``
Mean insertion of ``core_clk``      360 ps                         SS, ``func``
Slew at every pin of the tree       60 ps                          every corner and mode
=================================== ============================== ================

``make clock-report`` measures all three on the routed layout with sign-off's
parasitics, one session for each corner and mode, and fails above any.

Scan
----

Scan is full. Every flip-flop, the first stages of the six synchronizers and
of the core reset synchronizer included, is replaced by a scan flip-flop after
the floorplan and stitched by placement into eight chains, seven on
``core_clk`` (``scan_in[6:0]`` to ``scan_out[6:0]``) and one on ``fab_clk``
(``scan_in[7]`` to ``scan_out[7]``). No chain crosses a clock. The stages of a
synchronizer stay together and in order in a chain, and each later stage
shifts from its own D input, so a first stage drives only its second stage and
no chain ends on it. The kit's scan flip-flop has only an inverted output, so
each stage inverts.

The SRAM clocks are not gated in ``shift`` mode, and the wrappers' enable
flip-flops shift whatever the chains hold, so a scan test can write every
SRAM. The twiddle table must be loaded again after a scan test.

The constraints find the first stages by their D-input fan-in. The swap builds
each scan flip-flop as a new instance, so the constraints are read again after
it and their exceptions bind to the new first stages.

Revision final
==============

Rotator
-------

Revision ``final`` adds a carrier-offset rotator after the cross-fade. It
multiplies every output sample by exp(j 2π *φ* / 2\ :sup:`32`), where *φ* is a
32-bit phase accumulator that advances by ``ROT_STEP`` once per output sample.
It is programmed through ``ROT_STEP`` and ``ROT_CTRL``, whose addresses are
reserved in revision ``base`` (interface specification, section Rotator
registers). While the core sees ``ROT_CTRL.ENABLE`` clear, every sample passes
unchanged, so the output is exactly that of revision ``base``. The rotator is
placed in the east strip and changes no pin and not the outline.

A positive step turns the output counterclockwise in the I/Q plane, so the
carrier offset is ``ROT_STEP`` / 2\ :sup:`32` times the sample rate, with steps
from 2\ :sup:`31` up read as negative. At 122.88 MS/s one step is 0.0286 Hz.

Phase
-----

The rotator takes the samples in output order, each with the enable as the
core sees it in the cycle that the sample enters the rotator. A sample taken
with the enable set is rotated by the current *φ*, and *φ* then becomes (*φ* +
``ROT_STEP``) mod 2\ :sup:`32`. A sample taken with the enable clear passes
unchanged, and *φ* is zero in every cycle in which the core sees the enable
clear. After a core reset *φ* is zero.

A run of samples taken with the enable set, starting at output sample *m*\
:sub:`0`, therefore has *φ*\ :sub:`m` = ((*m* - *m*\ :sub:`0`) · ``ROT_STEP``)
mod 2\ :sup:`32`. The core holds the step that ``ROT_STEP`` had when the enable
was set, because ``ROT_STEP`` cannot be written while ``ROT_CTRL.ENABLE`` is 1.

Sine table
----------

The table index is the phase rounded to 4,096 steps a turn, and the table
holds one quarter wave of the sine in 13-bit unsigned words with 1.0 = 4,096:

::

   k = ((φ + 2^19) mod 2^32) >> 20          (0 to 4,095)
   q = k >> 10                              (quadrant, 0 to 3)
   r = k mod 1,024
   T[i] = round(4096 sin(π i / 2048))       (i = 0 to 1,024, words 0 to 4,096)

No entry lies within 0.0005 of a rounding tie, so the table is the same in any
double-precision arithmetic. The cosine and sine are read at *r* and mirrored
into their quadrant. With *C* = *T*\ [1,024 - *r*] and *S* = *T*\ [*r*], they
are given below.

======== ================ ================
*q*      *c*              *s*
======== ================ ================
0        *C*              *S*
1        -*S*             *C*
2        -*C*             -*S*
3        *S*              -*C*
======== ================ ================

Product and saturation
----------------------

The rotated sample is rounded to the output scale and saturated:

::

   I' = saturate16((I * c - Q * s + 2^11) >> 12)
   Q' = saturate16((I * s + Q * c + 2^11) >> 12)

where >> is an arithmetic right shift (floor), every product and sum is exact,
and saturate16 limits to [-32,768, 32,767]. At *φ* = 0 the table gives *c* =
4,096 and *s* = 0, so the sample passes exactly. The largest gain of the
table, the magnitude of (*c*, *s*) over 4,096, is 1.00015, so only a sample of
magnitude above 32,762 can saturate, for example one with a component of
-32,768 at *q* = 2.

Pipeline and back-pressure
--------------------------

The rotator stands between the ramp stage of the egress and the output
register, so it sees every sample after the cross-fade. It adds three stages,
which advance with the egress stages and stall only while the output skid
register is full. ``out_valid`` and ``out_ready`` therefore behave as in
revision ``base``, and the latency from the output ring to ``out_data`` grows
by three core cycles.

The stages are given below.

====== ==================================================================
Stage  Function
====== ==================================================================
1      phase index, table reads and quadrant, Booth recoding of I and Q
2      partial products of the four products and carry-save reduction
3      carry-propagate sums, rounding and saturation
====== ==================================================================

Because *φ* advances once for each sample taken, and every sample taken
leaves the port in order, *φ* advances once for each output sample
transferred, however the output stalls. At most five samples lie between the
rotator's input and ``out_data``: one in each stage, one in the output
register and one in the skid register.

Rotator accuracy
----------------

Three errors separate the output from the exact rotation of the input sample.
The phase error comes from the index rounding and dominates. The table words
and the output rounding add much less.

* Phase. The index rounds *φ* to 2π / 4,096, so the phase error *ε* lies
  within ±π / 4,096 rad. For a step that spreads *ε* evenly over that range,
  its mean square is (2π / 4,096)\ :sup:`2` / 12, an SNR of 67.1 dB. The worst
  steps are the odd multiples of 2\ :sup:`19` (half an index step), for which
  *ε* alternates between 0 and π / 4,096. Its mean square is then (π /
  4,096)\ :sup:`2` / 2, an SNR of 65.3 dB, and its alternating part, of
  amplitude π / 8,192, is a line at half the sample rate from the carrier at
  20 log10(π / 8,192) = -68.3 dBc. The constant part is a fixed phase offset
  and no spur.
* Table words. Each of *c* and *s* is within half an LSB (2\ :sup:`-13`) of
  the exact value, a relative error power of 2 · 2\ :sup:`-24` / 12, which is
  80.0 dB below the signal.
* Output rounding. Each component adds 1/12 LSB\ :sup:`2`, 95 dB below a
  carrier at -3 dBFS (amplitude 23,170).

The rotator must meet the limits below, for a constant input sample of
magnitude 23,170 and every ``ROT_STEP``, against the exact rotation by 2π *φ*
/ 2\ :sup:`32`. The figures combine the errors above as powers.

=================================== ============ =====================
Item                                Limit        Derived
=================================== ============ =====================
SNR                                 65 dB        65.2 dB (worst step)
Largest spur away from the carrier  -68 dBc      -68.3 dBc
=================================== ============ =====================

For typical steps the SNR is 66.9 dB. The slice's own accuracy at -12 dBFS
is 59 dB (section `Accuracy`_), so the rotator lowers it by at most 1 dB.

Registers and crossing
----------------------

``ROT_CTRL.ENABLE`` reaches the core through a two-flip-flop synchronizer
(``u_sync_rotator_enable``), as ``CTRL.ENABLE`` does, which makes seven
synchronizers in revision ``final``. ``ROT_STEP`` crosses as a held word. The
core keeps a copy that follows ``ROT_STEP`` in every cycle in which the core
sees the enable clear and holds while it sees the enable set. A write to
``ROT_STEP`` is refused while ``ROT_CTRL.ENABLE`` is 1, so the held word has
been stable for at least one ``fab_clk`` cycle when the synchronized enable
rises, and the copy never changes under a running rotation. The copy has no
reset and is loaded whenever the core sees the enable clear, which a fabric
reset ensures.

Implementation
--------------

Revision ``final`` is revision ``base`` with the patches of ``eco/`` applied,
which ``make final-copy`` does on a copy of the project in ``build/final``.
The rotator is the module ``fdc_rotator`` inside the egress. Its four products
are radix-4 Booth arrays of the recoded I and Q over the table words, reduced
by carry-save adders and summed by Sklansky adders, as in the engine's
multiplier. The table is kept in logic as two halves of the quarter wave, each
read once at a folded address.

The synthesized netlists of both revisions at the same base are compared
below (``make synth``, SS, ideal clocks).

=================================== ================ ================
Item                                Revision base    Revision final
=================================== ================ ================
Cells                               42,011           46,946
Standard-cell area                  5,934 um2        6,591 um2
Starting utilization of the outline 52.1%            57.9%
SLVT cells                          4,329            4,351
Worst setup slack in the rotator    \-               +243 ps
=================================== ================ ================

The rotator takes 4,935 cells and 656 um2 in this comparison, and 5,273
cells in R24's synthesis of both revisions, more than the 4,000 cells for
which the east strip was widened, so revision final starts at 58.1% (R24)
against the plan's 56%, and its east strip stood at 78% after the tree in
R23 (section `Floorplan`_).
