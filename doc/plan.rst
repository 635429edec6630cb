=========================
baobab-rake specification
=========================

baobab-rake is the eigen-beam space-time rake receiver of one sector of a WCDMA
base-station uplink modem. It takes 2x-oversampled chips from four antennas,
despreads the DPCCH and DPDCH of every assigned finger, estimates each finger's
4x4 spatial covariance from its pilot symbols, tracks the principal
eigenvector of that covariance by power iteration, and combines the fingers of
each user into 16-bit I/Q soft symbols for the decoder. It is built in IHP
SG13G2 with the kit's single-port SRAMs and runs at 30 clock cycles a chip.

The parameter ``LANES`` (3 to 5) sets the size. Each lane serves 24 fingers, so
the block has ``NF`` = 24 ``LANES`` fingers. Release 3.0 is built with four
lanes, which gives 96 fingers and nine SRAM macros, and releases 1.0 to 2.0
were built with three (72 fingers, eight macros). A finger number is seven
bits wide everywhere. The ports and registers are specified in the baobab-rake
interface document. This document gives the function, the arithmetic and the
physical plan.


Block structure
===============

Antenna samples enter at the west edge. The sample writer registers each one
and writes it into every lane's chip buffer. Each lane reads its buffer once
per chip for each of its fingers, descrambles and despreads, and passes segment
sums to the accumulator, which keeps the partial DPCCH and DPDCH symbols of
every finger in two SRAMs. When a pilot symbol completes, the covariance unit
updates the finger's covariance matrix and hands it to the power iteration,
which writes new weights and a pilot channel estimate into the weight store.
When a data symbol completes, the combiner applies the finger's weights and
channel estimate to it and adds the result into the user's sum, which leaves
through a 16-entry output FIFO at the east edge. An AHB-Lite slave in its own
clock domain reaches the register block and the finger table through one
handshake.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - sample writer
     - ``rake_sample_writer``
     - port registers for the antenna input, sample index, chip-buffer writes,
       segment start pulse
   * - lane (one per lane)
     - ``rake_lane``
     - reads the chip buffer at each finger's look-back, descrambles, despreads
       DPCCH and DPDCH over 32-chip segments, starts and stops fingers
   * - code generator
     - ``rake_code_gen``
     - long scrambling code of the finger being served, inside the lane
   * - finger table
     - ``rake_finger_table``
     - arbitrates ``u_ftab`` between the combiner, the lanes and the register
       block
   * - accumulator
     - ``rake_accumulator``
     - adds segment sums into ``u_acc_cch`` and ``u_acc_dch``, reports
       completed pilot and data symbols, lends its read ports
   * - covariance
     - ``rake_covariance``
     - removes the pilot bit, updates R with forgetting and a block exponent
   * - power iteration
     - ``rake_power_iter``
     - tracking steps, convergence of new fingers on four copies, weights and
       channel estimates in ``u_wgt``
   * - combiner
     - ``rake_combiner``
     - weights data symbols, scales by the channel estimate, sums per user,
       output FIFO
   * - registers
     - ``rake_regs``
     - control and status registers, finger enables, finger state, counters,
       clock-gate enables
   * - bus slave
     - ``rake_ahb_slave``
     - AHB-Lite decoding in the hclk domain and the request side of the
       crossing
   * - wrappers
     - ``sram_512x64``, ``sram_256x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - the only modules that name kit cells


Timing of the data flow
=======================

Samples and segments
--------------------

A sample arrives every 15 cycles, two samples a chip. The sample that carries
``ant_frame`` has index 0, and every later sample increments the index, which
wraps after 76,800 samples (one radio frame of 38,400 chips). Nothing
downstream of the sample writer runs before the first ``ant_frame`` after a
core reset. A later ``ant_frame`` restarts the index at 0. A mark where the
index would not have returned to 0 by itself resynchronizes the segment timing.
Release 1.2 keeps no record of such a mark, and revision 1.3 sets STATUS bit 2
for it (section Revision 1.3). Samples with any other spacing than 15 cycles
are outside this specification: the block does not lock up, but its results
are undefined.

The unit of work is the segment: 32 chips, 64 samples, 960 cycles. When the
sample with index s % 64 = 63 has been written, ``seg_start`` pulses with
``seg_index`` = s / 64 = k (0 to 1,199). The 960-cycle period that follows
processes segment k while segment k + 1 is written.

.. list-table:: Time units
   :header-rows: 1

   * - unit
     - chips
     - segments
     - cycles
   * - chip
     - 1
     -
     - 30
   * - segment
     - 32
     - 1
     - 960
   * - data symbol at SF 64, 128, 256
     - 64, 128, 256
     - 2, 4, 8
     -
   * - DPCCH symbol (SF 256)
     - 256
     - 8
     -
   * - slot
     - 2,560
     - 80
     -
   * - frame
     - 38,400
     - 1,200
     -

Lane schedule
-------------

Finger n lives in lane n mod ``LANES``, in slot n div ``LANES`` (0 to 23). Lane
0 starts slot 0 in the cycle after ``seg_start``, and slot s of lane l starts
floor(40 l / ``LANES``) + 40 s cycles later, so lane results leave in finger
order, one every 40 / ``LANES`` cycles. In its 40-cycle slot a lane reads 32 samples, one per
chip, and a sample write to the same buffer delays the read sequence by one
cycle. At most three writes fall into a slot, so a slot needs at most 35
cycles. The configuration and generator state of the next finger are read from
the finger table during the current slot, and the generator state is written
back at the end of the slot.

A lane whose clock gate has opened takes no slot until a sample write has set
its slot timing again, at most 15 cycles later, and it drops the configuration
and state words that it read before the gate closed. Its first slot after that
write has no words and is skipped. The gate is closed only while every finger
of the lane is idle and the enable bit that the lane read for its coming slot
is clear. That read stays until the next slot's read, after a finger started
in the slot counts as busy, so the gate never closes inside a slot that the
lane serves. Only a start is delayed, and a finger whose frame-start slot is
skipped starts at its user's next frame start.

Finger life cycle
-----------------

Each finger has an enable request ``en_req`` (written by the host), an
``active`` flag (kept by its lane) and a ``busy`` flag (``active`` or
draining). Its user segment in segment k is u = (k - offset) mod 1,200, where
offset is the finger's configured frame offset.

* When the lane reaches a finger with ``en_req`` = 1 and ``active`` = 0, the
  finger starts only if u = 0, the user's frame start. It then becomes active,
  its generator is seeded, the segment is processed as the first of a frame,
  and its covariance, weight and convergence state is cleared. In any other
  segment it is skipped and produces nothing.
* An active finger is processed in every segment, and its generator is seeded
  again at every u = 0.
* When the lane reaches a finger with ``en_req`` = 0 and ``active`` = 1, the
  finger stops without a result. It drains until the second ``seg_start``
  after the stop. Its covariance, weight and convergence state is then
  cleared, and BUSY and VALID fall within ``NF`` + 3 cycles after that
  segment start.

Enabling therefore takes effect at the user's next frame start, up to one frame
(10 ms) later. A finger started before its user's frame start would begin with
the wrong code phase.

Latency
-------

A lane result reaches the accumulator at the end of its slot. A pilot symbol is
handed to the power iteration a few cycles after the accumulator writes its
last segment, and a tracking step ends within 32 cycles of the first covariance
read. The combiner takes each completed data symbol 640 cycles or more after it
arrives, which covers the 16 convergence steps of a new finger, and before the
finger's next first segment can overwrite it. Soft symbols of segment k
therefore leave between about 700 and 2,700 cycles after ``seg_start`` of k.


Despreading
===========

Long scrambling code
--------------------

The uplink long scrambling sequence follows Spreading and modulation (FDD),
section 4.3.2.2 and its uplink long scrambling sequence generator figure. The
code generator holds two 25-bit registers, x and y, in which bit j holds the
sequence element i + j for chip i of the user's frame. They are seeded with
x = {1, code[23:0]} (bit 24 set) and y = all ones. Per chip:

* c1 = x[0] xor y[0],
* c2 = x[4] xor x[7] xor x[18] xor y[4] xor y[6] xor y[17],
* new x[24] = x[3] xor x[0], new y[24] = y[3] xor y[2] xor y[1] xor y[0], and
  both registers shift right by one.

The taps of c2 are the 16,777,232-chip shift of the sequences that the standard
defines. Bits map 0 to +1 and 1 to -1, and the complex code is
C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))), so odd chips reuse the c2 of the
preceding even chip.

Channelisation and pilots
-------------------------

The DPCCH is spread by C(256,0) on the Q branch and the DPDCH by C(SF, SF/4) on
the I branch, as in Spreading and modulation (FDD), section 4.3.1. Within a
32-chip segment the DPDCH code sign of chip c is -1 where bit 1 of c is set and
+1 elsewhere, for every spreading factor. The DPCCH uses slot format 0 of
Physical channels and mapping of transport channels onto physical channels
(FDD), section 5.2.1: six pilot bits, two TFCI bits and two TPC bits per slot,
one bit per DPCCH symbol. DPCCH symbols 0 to 5 of each slot are pilots with the
following bits, from that document's uplink DPCCH pilot bit patterns table for
Npilot = 6. Bit 0 is taken as +1 and bit 1 as -1.

.. list-table:: Pilot bits, Npilot = 6
   :header-rows: 1

   * - slot
     - symbol 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - 2
     - 1
     - 0
     - 1
     - 1
     - 0
     - 1
   * - 3
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 4
     - 1
     - 1
     - 0
     - 1
     - 0
     - 1
   * - 5
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - 6
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
   * - 7
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
   * - 8
     - 1
     - 0
     - 1
     - 1
     - 1
     - 0
   * - 9
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - 10
     - 1
     - 0
     - 1
     - 1
     - 0
     - 1
   * - 11
     - 1
     - 1
     - 0
     - 1
     - 1
     - 1
   * - 12
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
   * - 13
     - 1
     - 0
     - 0
     - 1
     - 1
     - 1
   * - 14
     - 1
     - 0
     - 0
     - 1
     - 1
     - 1

Sample addressing
-----------------

A finger with look-back d (0 to 383 samples) and frame offset o despreads chip
j of its user's frame from sample 64 o + 2 j - d, modulo 76,800. In segment k
it reads chip c (0 to 31) from chip-buffer address (64 k + 2 c - d) mod 512. A
path that arrives later therefore has a smaller look-back, and an odd look-back
selects the second sample of a chip. A user's base 64 o must lie on the
64-sample grid at or after the user's latest path.

Segment sums
------------

For chip i = 32 u + c and each antenna a, with sample r = rI + j rQ (8-bit
signed), c1 and s = (-1)^i c2(2 floor(i/2)) as +/-1, the descrambled chip is
r conj(C(i)):

* dI = c1 (rI + s rQ), dQ = c1 (rQ - s rI), 9-bit signed and exact.

The DPCCH value is rotated by -j because the DPCCH is on the Q branch. With cd
the DPDCH code sign of the chip, the segment sums over 32 chips are
DCH = sum (cd dI, cd dQ) and CCH = sum (dQ, -dI), 14-bit signed and exact. They
are scaled before accumulation with round half up,
scale(v, sh) = (v + 2^(sh-1)) >> sh for sh > 0, with sh = 2 for the DPCCH and
sh = 0, 1, 2 for the DPDCH at SF 64, 128, 256.

Derived flags
-------------

From the user segment u the lane derives: slot = u / 80, DPCCH symbol
m = (u mod 80) / 8, DPCCH first segment (u mod 8 = 0) and last segment
(u mod 8 = 7), pilot (m < 6) with the pilot bit of (slot, m), segments per data
symbol g = 2, 4, 8 at SF 64, 128, 256, DPDCH first (u mod g = 0) and last
(u mod g = g - 1) segment, and data symbol index u / g.


Accumulation
============

For every lane result the accumulator writes the scaled sums into the finger's
two words of ``u_acc_cch`` and ``u_acc_dch`` on a first segment, and otherwise
reads, adds and writes them back. After the last segment of a pilot symbol it
reports the finger, pilot bit and segment to the covariance unit. After the
last segment of a data symbol it reports finger, user, data symbol index and
segment to the combiner. A completed symbol stays readable until the finger's
next first segment. One lane result needs one read and one write per word on
each of the two SRAMs.

The 16-bit words cannot overflow. A chip contributes at most 256 in magnitude,
so a segment sum is at most 8,192 before scaling. After scaling, a full symbol
at any spreading factor is at most 16,384 (2,048 times 8 DPCCH segments, or
8,192 times 2, 4,096 times 4, 2,048 times 8 DPDCH segments).


Covariance
==========

Each finger's covariance R is kept as sixteen 16-bit mantissas M_k with one
5-bit exponent e (0 to 17). A flag ``r_init`` says that R holds data. Both are
cleared when the finger starts and when its draining ends.

For a completed pilot symbol the unit reads y from ``u_acc_cch`` and removes
the pilot bit: y_a = p acc_a with p = +1 for bit 0 and -1 for bit 1. The pilot
power P = y y^H is exact (31-bit):

* P_aa = yI_a^2 + yQ_a^2,
* for a < b, Re P_ab = yI_a yI_b + yQ_a yQ_b and
  Im P_ab = yQ_a yI_b - yI_a yQ_b.

The sixteen values are R00, R11, R22, R33 (k = 0 to 3), then the real and
imaginary parts of R01, R02, R03, R12, R13, R23 (k = 4 to 15), and
R_ba = conj(R_ab). With the forgetting shift m from CTRL (1 to 7, 0 is taken as
1, lambda = 1 - 2^-m), in 34-bit signed arithmetic with floor shifts:

* if ``r_init`` is set, Rt_k = M_k << e and
  A_k = Rt_k - (Rt_k >> m) + (P_k >> m),
* otherwise A_k = P_k, so the first pilot after a start gives R = y y^H.

The new exponent comes from the OR over the sixteen values of A_k (A_k >= 0)
or not A_k (A_k < 0). With L its bit length (0 if it is zero),
e' = max(0, L - 14) and M'_k = (A_k + 2^(e'-1)) >> e' (M'_k = A_k when e' = 0),
so every mantissa is at most 16,384 in magnitude. The unit writes M', e' and
sets ``r_init``, then hands M' and y to the power iteration. It takes four
reads and four writes of ``u_cov`` per finger and hands over at most one finger
every eight cycles.

The shared exponent keeps 14 bits of the largest value for strong and weak
fingers alike. A pilot of about one LSB at the input gives y of a few hundred
after despreading, whose y y^H keeps its own scale instead of rounding to zero
in a fixed format.


Power iteration
===============

Step
----

One step turns a weight vector w (four complex 12-bit values, unit norm 1,024)
into the next:

1. v_i = sum over j of R_ij w_j, complex, from the mantissas (R_ii real,
   R_ji = conj(R_ij)). The products are exact and v fits 29 bits.
2. From the OR of the eight components of v (as for A_k above), L is the bit
   length. If it is zero, the step ends with a zero norm. Otherwise
   vn_k = v_k << (15 - L) for L <= 15 and v_k >> (L - 15) above, so the largest
   component has 15 magnitude bits.
3. n2 = sum of vn_k^2 over the eight components (2^28 <= n2 < 2^34). With z the
   bit length of n2, s2 = z - 16 for even z and z - 15 for odd z, and
   x = n2 >> s2 (2^14 <= x < 2^16).
4. Seed y0 = SEED[x >> 10] from a 48-entry table for indices 16 to 63,
   SEED[idx] = round(16384 / sqrt((idx + 0.5) / 64)).
5. One Newton step: a = (y0 y0) >> 14, b = (x a) >> 16, c = 49152 - b,
   y1 = (y0 c) >> 15.
6. With sh = 12 + s2 / 2, w_k = sat12((vn_k y1 + 2^(sh-1)) >> sh).
7. The channel estimate is h = w^H y with the new w:
   hI = sum (wI_a yI_a + wQ_a yQ_a), hQ = sum (wI_a yQ_a - wQ_a yI_a), and
   h = sat16((h + 1024) >> 11).

The reference model prints the seed table (``python3 model/rake.py seeds``),
and the RTL carries the same 48 values.

Tracking and convergence
------------------------

The unit issues a step every four cycles, alternating tracking (T) and
convergence (C) slots, so each kind has a slot every eight cycles.

*Tracking.* A finger whose weight-valid flag is set at the hand-over reads its
weights from ``u_wgt``, takes one step with the handed-over R and y, and writes
w and h back. A zero norm writes nothing and keeps the old weights.

*Convergence.* A finger whose flag is clear takes a free convergence copy,
which holds R, y, the finger, the step count and the hand-over segment k as its
tag. A copy taken at segment k is free again for hand-overs of segment k + 2 and
later, never for k or k + 1, and copies are taken in hand-over order (finger
order within a segment). Tags compare segment numbers, so after a frame mark
off the boundary a copy is free again at the first hand-over of a segment
other than k and k + 1. Every tag is also dropped after 2,880 cycles without
any hand-over. The start vector is y block-scaled to 12 bits:
w0_k = y_k << (11 - L) for L <= 11 and y_k >> (L - 11) above, with L from the
OR over y. Sixteen dependent steps follow on C slots, the four copies in turn,
so each copy has a C slot every 32 cycles and finishes within 576 cycles of
the hand-over. After the sixteenth step w and h are written and the flag is
set. A finger that finds no free copy, or whose y has L = 0 (every component 0
or -1), or whose convergence meets a zero norm at any step, stays invalid and
tries again at its next pilot symbol. A y with L = 0 starts no convergence. If
a copy is free, such a y takes the copy for the tag rule and counts one zero
norm. A y that finds no free copy counts nothing.

Every zero norm increments ZERO_NORM_COUNT. A convergence ends at its first
zero norm, which counts once. The weight-valid flag and any convergence of a
finger are cleared when the finger starts and when its draining ends. The copy
rule limits new fingers to four every two segments, so up to four fingers that
start together (one user) converge on their first pilot symbol in time for
their first data symbol.


Combining
=========

The combiner takes the completed data symbols in finger order. For a finger
with valid weights it reads x from ``u_acc_dch`` and w and h from ``u_wgt``:

* z = w^H x with zI = sum (wI xI + wQ xQ), zQ = sum (wI xQ - wQ xI), and
  z = sat16((z + 1024) >> 11),
* c = conj(h) z with cI = hI zI + hQ zQ, cQ = hI zQ - hQ zI (33-bit),
* the user's 40-bit sum S adds c.

A finger without valid weights adds nothing and increments INVALID_COUNT. A
user's symbol is closed when the next data symbol belongs to another user or
another segment, or when no data symbol has reached the combiner for 1,023
cycles. It is emitted only if at least one finger contributed, as
sym = sat16((S + 2^(out_shift-1)) >> out_shift) (sym = sat16(S) for out_shift 0)
on I and Q, with the user number and the data symbol index. The fingers of one
user must therefore have consecutive numbers and the same offset and spreading
factor. The output FIFO holds 16 symbols, and a symbol that finds it full is
dropped and counted in DROP_COUNT.

A full load of four fingers per user at SF 64 gives 60 ksps per user and
360 ksps per lane. The goal at the built size is given under Lanes in Sizes and
margins.


Fixed-point formats
===================

.. list-table:: Formats along the datapath
   :header-rows: 1
   :widths: 30 14 56

   * - quantity
     - bits
     - rounding and limits
   * - antenna sample I, Q
     - 8
     - signed, as delivered
   * - descrambled chip dI, dQ
     - 9
     - exact
   * - segment sum before scaling
     - 14
     - exact
   * - accumulator word (y, x)
     - 16
     - round half up by 2 (DPCCH) or 0, 1, 2 (DPDCH), at most 16,384
   * - pilot power P
     - 31
     - exact
   * - covariance update A
     - 34
     - floor shifts by the forgetting shift
   * - covariance mantissa M
     - 16
     - round half up by e, at most 16,384, exponent 5 bits (0 to 17)
   * - R w
     - 29
     - exact
   * - normalised vn
     - 16
     - floor shift or exact left shift
   * - squared norm n2
     - 34
     - exact
   * - seed y0, Newton result y1
     - 16
     - seed rounded to nearest, Newton terms floor
   * - weight w
     - 12
     - round half up, saturated to -2,048 .. 2,047, 1,024 = unit norm
   * - channel estimate h, weighted symbol z
     - 16
     - round half up by 11, saturated
   * - finger contribution c
     - 33
     - exact
   * - user sum S
     - 40
     - exact
   * - soft symbol
     - 16
     - round half up by out_shift, saturated

Shifts written >> are arithmetic right shifts (floor), and sat12 and sat16
saturate to the signed range of that width.


Sizes and margins
=================

Lanes
-----

``LANES`` was first set after the first synthesis of the complete block, to
the value whose cell count lay nearest the planned 32,000 cells. The counts
below include the SRAM macros.

.. list-table:: First synthesis at each lane count
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - ``LANES``
     - fingers
     - SRAM macros
     - cells
     - area (um2, macros included)
   * - 3
     - 72
     - 8
     - 99,370
     - 2,456,653
   * - 4
     - 96
     - 9
     - 106,882
     - 2,711,711
   * - 5
     - 120
     - 10
     - 114,445
     - 3,003,967

Three lanes gave the count nearest 32,000, and releases 1.0 to 2.0 were built
with ``LANES`` = 3, which gives 72 fingers in three lanes of 24 and eight
macros (three 512x64 chip buffers and the five memories of the back end). All
three counts lie about three times above the planned 32,000 cells. Release
3.0 is built with ``LANES`` = 4, the planned size, because a sector that serves
24 users of four fingers needs 96 fingers (section Release 3.0). It has four
chip buffers and nine macros.

The throughput goal is 360 ksps of soft symbols a lane. At three lanes that is
1,080 ksps, the full load of 18 users of four fingers at SF 64, each giving 40
symbols a slot (720 symbols in 2,560 chips at 3.84 Mchip/s). At four lanes it
is 1,440 ksps from 24 such users (960 symbols a slot). The sign-off's limits
hold the four-lane goal from the RTL freeze of release 3.0 on.

Chip buffer
-----------

Each lane has its own 512x64 buffer, one sample per word at address
s mod 512. A frame holds 150 times 512 samples, so the address runs on across
frame boundaries. While segment k is processed, the lanes read from 64 k - 383
to 64 k + 62 (446 samples) and the writer fills segment k + 1 (64 samples).
Together they occupy 510 of the 512 words, two words of margin, and this sets
the largest look-back at 383 samples (191.5 chips).

Because a user's fingers must finish each segment in the same period, the base
64 o lies on the 64-sample grid at or after the latest path, up to 63 samples
after it. The earliest path can then lie at most 383 - 63 = 320 samples before
the latest, so the usable spread of one user is 160 chips. The 192-chip window
still holds paths of different users.

Memories
--------

.. list-table:: Memory words
   :header-rows: 1
   :widths: 18 10 72

   * - instance
     - macro
     - words
   * - ``gen_lane[l].u_cbuf``
     - 512x64
     - word s mod 512 holds sample s: antenna a at bits [16a+15:16a], I in
       the low byte and Q in the high byte
   * - ``u_acc_cch``, ``u_acc_dch``
     - 256x64
     - finger n: word 2n holds antennas 0 and 1, word 2n+1 antennas 2 and 3,
       each word [15:0] I and [31:16] Q of the even antenna, [47:32] I and
       [63:48] Q of the odd one, 16-bit signed
   * - ``u_cov``
     - 512x64
     - finger n: words 4n to 4n+3, value k at bits [16(k mod 4)+15 : 16(k mod 4)]
       of word 4n + k/4
   * - ``u_wgt``
     - 256x64
     - word 2n: [11:0] w0.I, [23:12] w0.Q, [35:24] w1.I, [47:36] w1.Q,
       [63:48] h.I; word 2n+1: w2 and w3 likewise and [63:48] h.Q
   * - ``u_ftab``
     - 256x64
     - word 2n: configuration of finger n; word 2n+1: generator state,
       [24:0] x and [56:32] y

The memories other than the chip buffers are sized for five lanes, so they do
not change with ``LANES``. The worst segment is one in which every finger
completes a pilot symbol and a data symbol, which happens when users' frame
timing is aligned to 256 chips. The table gives the accesses of one 960-cycle
segment period in that segment.

.. list-table:: Words used and port accesses per segment period
   :header-rows: 1
   :widths: 20 30 10 10 10 10

   * - memory
     - accesses per finger
     - words at 3 / 4 / 5 lanes
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - each ``u_cbuf``
     - 32 lane reads, plus 64 writes a period
     - 512
     - 832
     - 832
     - 832
   * - ``u_acc_cch``
     - 2 reads, 2 writes, 2 covariance reads, and 2 power-iteration reads
       a convergence
     - 144 / 192 / 240
     - 448
     - 592
     - 736
   * - ``u_acc_dch``
     - 2 reads, 2 writes, 2 combiner reads
     - 144 / 192 / 240
     - 432
     - 576
     - 720
   * - ``u_cov``
     - 4 reads, 4 writes
     - 288 / 384 / 480
     - 576
     - 768
     - 960
   * - ``u_wgt``
     - 2 reads, 2 writes (tracking), 2 combiner reads
     - 144 / 192 / 240
     - 432
     - 576
     - 720
   * - ``u_ftab``
     - 2 lane reads, 1 lane write, 1 combiner read
     - 144 / 192 / 240
     - 288
     - 384
     - 480

At three lanes each chip buffer is busy in 832 and ``u_cov`` in 576 of the 960
cycles, and every other port in at most 448. A convergence adds two ``u_wgt``
writes, at most four every two segments, and the bus uses ``u_ftab`` in the
cycles the lanes and the combiner leave (section Release 2.0, Combiner event
line). The covariance pipeline is still built for five lanes, where a pilot
segment fills the ``u_cov`` port with one finger every eight cycles, so it
never stalls and overlaps one finger's writes with the next finger's reads.
Section Release 3.0, Lane schedule and memory ports, gives the loads at four
lanes with their margins.

Power-iteration step
--------------------

The requirement allows 36 cycles from the first covariance read of a finger to
its weight write. The budget is 32 cycles:

.. list-table:: Tracking step budget
   :header-rows: 1
   :widths: 16 84

   * - cycles
     - work
   * - 7
     - covariance: four R reads, forgetting update, exponent, mantissas,
       hand-over (reads and writes of ``u_cov`` overlap with the neighbours)
   * - 1
     - wait for the tracking issue phase, which each hand-over sets, because
       the covariance unit hands over only on its own eight-cycle grid
   * - 6 x 4
     - six four-cycle stages: R w (one column a cycle, four row multipliers of
       16x12 complex), block normalisation and squared norm, reciprocal
       square root, scaling to 12 bits, h = w^H y, weight words into ``u_wgt``

The remaining 4 cycles are margin against the requirement, and an assertion in
the RTL checks the 32-cycle bound on every tracking step. Each stage holds at
most one multiplier level, an adder tree or a leading-one search per cycle, so
that it fits the derated period.

SRAM read path
--------------

The period less the setup uncertainty of 0.26 ns leaves 8.42 ns. A 512x64 read takes
6.4 to 6.7 ns at the slow corner and 7.2 ns with the end-of-life derate, which
leaves about 1.2 ns for the capture register's setup and the clock skew
between macro and register. No logic fits there, so every SRAM output is
captured by a flip-flop at the macro's pins, and read data is used two cycles
after the request. Each macro and its capture register sit on one clock branch
within 0.15 ns of each other, because an unshared clock path costs about
0.3 ns of derate. The macro inputs need up to 1.05 ns of hold at the slow
corner on A_DIN and A_BM and 0.85 ns on A_ADDR, so they carry hold delay cells,
and A_BM is tied high where no masked write is needed. A_DLY is tied high and
the BIST inputs low.


Resets
======

``rst_core_n`` and ``hresetn`` assert asynchronously and release
synchronously, each through a two-flop ``reset_sync`` in its own domain. Each
must stay low for at least 320 ns, which covers 32 clk_core cycles and 8 hclk
cycles, enough to clear every pipeline and both sides of the handshake.

The finger table must keep its words through a core reset, and an
asynchronous clear of its requesters could move its address, data or mask
under a write that the macro still takes. The registers that drive its pins
(the requests of the lanes, the combiner and the bus side, the clock enables
that mask them and the output queue's copy of ``sym_valid``) are therefore
cleared by ``ft_rst_n``, which asserts at the first clk_core edge after
``rst_core_n`` and releases with it. It is the OR of the synchronizer's output
and a copy of it one cycle later, which never move in opposite directions at
one edge because the output stays low for at least two cycles, so the OR does
not pulse. The other memories hold samples and per-finger values that are
written again before a result uses them.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n``
     - clears ``en_req``, ``active``, ``busy``, weight-valid flags,
       exponents, convergence copies, counters, CTRL, the sample index and,
       on revision 1.3, STATUS bit 2 (``frame_slip``), and drops every symbol
       still inside the block. SRAM contents are kept,
       so configurations survive and the host may enable fingers again without
       rewriting them. The block waits for the next ``ant_frame``. Samples
       before the first ``ant_frame`` after a core reset are not kept at
       their frame index, so a finger whose first segment in that frame
       reaches before the mark (64 o < d) gives undefined results until its
       user's next frame start. While the core is in reset every bus transfer
       is answered ERROR.
   * - ``hresetn``
     - resets the bus slave. The core drops its acknowledge, ignores requests
       until the bus reset has been seen to end, and keeps running, so the
       datapath and every register are undisturbed. On revision 1.3 this
       includes STATUS bit 2, which keeps its value.

The transfer rules around the reset edges are given in the baobab-rake
interface, section Requests that meet.


Clocks, modes, scan and clock gating
====================================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk_core``
     - 115.2 MHz (8.68 ns)
     - everything but the bus slave
   * - ``hclk``
     - 50 MHz, asynchronous to ``clk_core``
     - ``rake_ahb_slave``

The two domains meet only in the four-phase request and acknowledge of the bus
crossing and in the reset-state synchronizers, each a ``sync_2ff``. The
transfer data is held in registers that no reset clears, so the crossing needs
no timing exception beyond a maximum delay of one core period on those paths.

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clocks run at
25 MHz from their own ports. Scan is full, with eight chains that keep to one
clock domain: chain 0 holds the hclk domain and chains 1 to 7 the core domain.
``scan_mode`` opens every clock gate and takes both resets straight from their
ports. The RTL ties ``scan_out`` low and the chains are stitched after
placement.

Clock gates are ``clock_gate`` instances of sg13g2_slgcp_1 with the test enable
``scan_en`` or ``scan_mode``, placed near the clock root so that an idle unit
stops its whole subtree. Each lane's gate (``gen_lane[l].u_cg``) is open while
any finger of the lane has ``en_req`` or ``busy``. The back-end gates
(``u_cg_acc``, ``u_cg_cov``, ``u_cg_pi``, ``u_cg_comb``) are open while any
finger has ``en_req`` or ``busy`` and for two segment periods after the last one
falls. The sample writer, finger table, registers and bus slave are not gated.
With no finger assigned and samples arriving, the idle power must be at most
15% of full load.


Floorplan and clock tree
========================

The block is flat: one level, ``baobab_rake``, is synthesized, placed and
signed off, and each lane is kept beside its chip buffer by a placement region.
The outline is a 3:2 landscape rectangle at 53% starting utilization of cells
and macros, drawn for the lane count built and fixed at RTL freeze from the
cell area then (three lanes up to release 2.0, four in release 3.0, section
Release 3.0, Outline and floorplan). The eight macros take 0.97 mm2, so the
planned 650,000 um2 of cells gives about 2.14 mm by 1.43 mm (2.25 mm by 1.5 mm
with the nine macros of four lanes, 2.33 mm by 1.56 mm at five lanes). The 1.48
mm2 of cells of the first synthesis at three lanes would give about 2.64 mm by
1.76 mm.

Release 1.2's RTL was frozen, and with it the outline: a die of 2,716.8 um by
1,822.0 um (4,949,901 um2), whose core holds the frozen RTL's cells, counted at
their scan flip-flops' area, and the eight macros at 53.0%. Release 2.0 draws
the outline again by the same rule (section Release 2.0, Outline and
floorplan). The core is 2,696.64 um by
1,799.28 um, a whole number of 0.48 um sites and 3.78 um rows, with margins
of 10.08 um and 11.34 um, the 10 um rounded up to the routing grid. The
flow's settings give the die and core boxes as these numbers, and the
floorplan stage only reports the utilization that a netlist reaches in them. A later change of the RTL
needed a reason from a sign-off report, a review or a failing test.

Changes of release 1.2 after its freeze:

* The output FIFO's words now pass a staging register and a skid register
  beside the output register (13 + 3 words, 16 in all as before), so that
  ``sym_ready`` reaches only the output and skid registers. Reason: the second
  whole sign-off run (signoff-2) missed setup by 0.290 ns at the slow corner
  from ``sym_ready`` through the FIFO's pop logic, which sat beside the store
  in the channel below the ``sym_`` pins, to the output register; the store's
  write enable and read selection both followed ``sym_ready`` in the same
  cycle. The port behaviour is unchanged, except that a word that finds the
  FIFO empty leaves one cycle later.

The SRAMs are
784 um wide with every pin on one long edge and block Metal1 to Metal4, so they
are placed as horizontal strips in facing pairs with a logic channel between
the pin edges.

.. list-table:: Columns, south to north
   :header-rows: 1
   :widths: 14 86

   * - column
     - contents
   * - west
     - a 40 um routing corridor along the west edge, then ``u_cbuf[0]`` pins
       up, the channel of lanes 0 and 1, ``u_cbuf[1]`` pins down, and
       ``u_cbuf[2]`` pins up, the odd buffer, facing the channel of lane 2
       alone. The sample writer sits at the west edge in the gap between the
       pair and the third buffer.
   * - middle
     - about 530 um wide at the planned cell area: covariance and
       power-iteration datapaths, combiner and the clock root. Lane results
       cross it eastward.
   * - east
     - flush with the east edge: ``u_acc_dch`` pins up, the accumulator
       channel, ``u_acc_cch`` pins down, ``u_cov`` pins up, the channel of the
       covariance and combiner SRAM ports with the ``sym_`` pins at its east
       end, ``u_wgt`` pins down, ``u_ftab`` pins up with the register and
       finger-table channel under the AHB pins.

Macros are placed by script from their instance names, on the placement grid,
with halos that leave the pin edges free. Signals use Metal1 to Metal5, the
grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps
(the block's supply pins), each SRAM gets Metal5 straps across its Metal4
supply pins, and TopMetal2 belongs to the chip.

The SRAMs block every layer below Metal5, and Metal5 runs east-west, so no
signal crosses the east SRAM stack: a net between two of its channels runs
west along one channel, round the stack's west end and back east along the
other. Each such net gets a repeater at the west mouth of its driver's channel
and one at the mouth of each other channel with loads, after placement and
again after each stage's timing repair, so that every wire runs one straight
way and can be buffered. Rows stop 2.5 um short of the SRAMs, which the kit's
NWell spacing (NW.b1) needs from the SRAMs' NWell, 0.23 um past their edges.
After routing, an ECO round on the extracted wires repairs slew against
0.3 ns, setup with 0.3 ns and hold with 0.1 ns of margin, and balances each
SRAM against its capture registers and the port registers about their mean;
three touch-up passes then give the driver of any net whose edge still reads
over 0.4 ns the next size up. The ECO round and the first two passes route
the whole design again, and the last pass routes only what it changes. Each
pass balances the clock again; the last repairs hold to 0.12 ns after its
balance, which delays the earliest port registers after every other hold
repair.

The clock enters at the south edge of the middle column. Above the leaf level
clock nets run on Metal4 and Metal5 only, at twice minimum width and spacing,
by a non-default rule applied at clock tree synthesis. The tree is built to
0.2 ns transition at the slow corner and core skew within 0.6 ns, with the tree
below each gate balanced against the ungated branches. The ``ant_`` and
``sym_`` port registers are balanced as one group within 0.2 ns of their mean.
Every register that an ``ant_`` port reaches through buffers alone is placed
within 100 um of its port, so that all antenna registers share the leaves of
the tree at the west edge: placed by the sample writer's control logic, 960 um
from their ports, the registers of ``ant_frame`` and ``ant_valid`` were
clocked 0.2 ns after the others.

The timing set-up applies the end-of-life grade from the installed kit: at the
slow corner a late cell derate of 1.05 times 1.06 (1.113) and an early derate
of 0.95, 5% on nets both ways, maximum transition of 0.5 ns on data and
0.25 ns on clock nets, and 0.05 ns hold uncertainty. Placed timing at the slow
corner must be within about 5% of the period before routing starts.


Spare cells
===========

The base layers are built for metal-only fixes: every cell's place, the base
layers, the pins and the outline stay, and a fix rewires spare cells with the
metal and via layers alone. The spares come from the flow; the RTL has none.

Clusters. A cluster stands on each point of a checkerboard lattice that falls
on standard-cell rows: rows of points 120 um apart, points 240 um apart along
each row, and every other row offset by 120 um. On such a lattice every point
of the plane lies within 120 um of a lattice point in Manhattan distance. One
more cluster stands at the middle (the median cell) of each unit: the sample
writer, each lane, the finger table, the accumulator, the covariance
unit, the power iteration, the combiner, the registers (``u_regs``) and the bus
slave (``u_ahb``). More are added wherever a row site is still further than
120 um and a row from every cluster, which happens beside the SRAMs, whose
lattice points fall inside them (cluster centres sit on row middles, hence the
row). Row sites that reach into the SRAMs' halos take no cell and are left
out. The bar is 140 um from any standard-cell row site to the nearest spare of
each type, which leaves about 16 um for the spread of a cluster, whose cells
stand in four rows about its centre, and for legalization.

A cluster stands only on a free stretch of row at least 100 um long. The 30 um
corridor between the west edge and each chip buffer holds the antenna port
registers, and a cluster placed there was pushed 100 to 140 um along it by
legalization: on the first release 2.0 layout that left row sites beside
``u_cbuf[1]`` up to 195 um from a spare. A lattice point, a unit's middle or a
covering cluster that falls on a shorter stretch moves to the nearest row
point of a long one, which for the corridor is the row just outside the SRAM's
halo. The corridor itself is then covered from both ends, since the chip
buffers are 191 um high.

Why 140 um. A fix is a few gates of control logic: a sticky status bit, a
counter bit, a compare, a bit into the register read multiplexer or a gating
term. Its wire, not its logic, is what 8.68 ns at the slow corner can hardly
afford: a size-1 NOR2, AOI21 or XOR2 reaches the 0.5 ns transition limit at
about 39 fF there. A spare within 140 um of the logic that it joins drives at
most about 140 um of wire back to it, 27 fF at the slow corner's 0.19 fF/um on
Metal2 and Metal3, and two gate pins, about 6 fF, which leaves about a sixth
of the limit for a detour. Such a stage takes about 0.45 ns, so a fix of three
spare levels adds about 1.5 ns to a control path, whose slack is several
nanoseconds; the datapaths' few tenths are not where such fixes land. A
longer run takes the cluster's strong buffer.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 24 8 12 56

   * - cell
     - count
     - area (um2)
     - use
   * - sg13g2_sdfrbp_1
     - 1
     - 68.95
     - a register bit: sticky status, counter bit, a delayed term; the scan
       twin of the design's flip-flop with reset
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 1, 1
     - 7.26 each
     - gating terms, a set or clear of a sticky bit
   * - sg13g2_inv_1
     - 2
     - 5.44 each
     - polarity
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1, 1
     - 9.07 each
     - a term into a read multiplexer or an enable, hold-or-set of a bit
   * - sg13g2_xor2_1
     - 1
     - 14.52
     - a compare bit, a counter bit's toggle
   * - sg13g2_mux2_1
     - 1
     - 18.14
     - a select in a read multiplexer or a register's next value
   * - sg13g2_buf_8
     - 1
     - 23.59
     - a strong driver for a run beyond the bar
   * - sg13g2_tielo
     - 3
     - 7.26 each
     - the ties of the cluster's 22 inputs, at most eight pins each

A cluster is 190.5 um2. The count of clusters, the count by type and the area
of a build are in the spare report of ``make reports`` (build/reports/
spares.rpt). Release 1.2 has 189 clusters: 161 on the lattice, 11 at the
units and 17 beside the SRAMs, 2,457 cells and 36,007 um2, 1.9% of the
standard-cell area.

Ties and protection. Every input is tied low through the cluster's own tie
cells, every output is left open, and the spares are dont_touch, so that no
repair, resizing or removal reaches them. They are placed at their cluster
after global placement and legalized with the other cells; a cluster inside a
placement region joins its group. The spare flip-flops hold ``RESET_B`` low,
so they sit in reset with ``Q`` low.

Clock of a spare flip-flop. Each is clocked from the start: on the core clock
tree, or on the hclk tree in the bus slave's cluster. The tree builder takes
them as sinks, so a flip-flop taken into use already has a balanced clock
whose arrival the clock checks of every build report; a fix connects its
``D`` and ``RESET_B`` (to the nearest leaf of its reset tree) and its ``Q``,
and leaves its clock alone. The flip-flops are marked dont_touch once the
tree is built, because the tree builder cannot clock a dont_touch cell. Where
the tree builder draws a branch that clocks spares alone, its drivers above the
leaf level are sg13g2_buf_4 at least, because the router leaves an
sg13g2_buf_2 output with a stub off the trunk rule, and the spares must add no
trunk wire off the rule.

Scan. The spares are on no scan chain: their ``SCD`` and ``SCE`` are tied low
like the other inputs. A flip-flop taken into use and left off the chains is
neither controllable nor observable in test, so the stuck-at faults of its
input cone that only it observes, and those of its output cone that only it
controls, are lost: for a flip-flop and three gates, about 30 stuck-at faults,
uncollapsed, against the 835,000 or so of the 417,600 signal pins of release
1.2's final netlist. The fix can
keep the coverage by putting the flip-flop on the nearest chain of its clock
domain with metal alone: cut one link (``Q`` of one chain flip-flop to
``SCD`` of the next), join the first to the spare's ``SCD`` and the spare's
``Q`` to the second, and move its ``SCE`` from the tie to ``scan_en``. That
chain then shifts one bit more, which the chain length in the scan test and
the hand-off's scan description must follow.


Revision 1.3
============

A frame mark off the frame boundary resynchronizes the segment timing, and
every finger that is active across it gives undefined results until its
user's next frame start, so the host has to disable those fingers, wait until
their BUSY bits read 0, and enable them again. Release 1.2 gives the host no
sign that such a mark has arrived. Revision 1.3 adds a sticky status bit for
it and a metal revision field in ID. It is made in metal alone on the base
layers of release 1.2.

Function
--------

STATUS bit 2, ``frame_slip``, is a register of the core domain in the
register block. It is set by a sample that carries both ``ant_valid`` and
``ant_frame`` once the block has started (``frame_seen`` high), when the
sample index would not have returned to 0 by itself. In the sample writer's
signals the set term is ``valid_q & frame_q & frame_seen & (next_index != 0)``,
and the bit is set at the clock edge after the port registers hold the marked
sample.

``next_index`` is the index that the sample would have had without its mark,
and once the block has started it is 0 only after sample 76,799. The index at which the
sample is written, ``write_index``, is forced to 0 in every cycle that carries
a mark, so it cannot tell a mark on the boundary from one off it. The wrap
compare of ``write_index`` against 76,799 is false in every such cycle for the
same reason. A mark on the boundary (``next_index`` is 0), the first mark after
a core reset (``frame_seen`` is low) and a mark without ``ant_valid`` do not
set the bit.

A bus write of any value to STATUS clears the bit and completes with OKAY.
A STATUS write with ``haddr[1:0]`` not zero still gets ERROR and changes
nothing. The core reset clears the bit. ``hresetn`` alone leaves it as it is,
because the bit lives in the core domain, which a bus reset does not disturb.
When a set and a clear fall in the same cycle the bit stays set, so that a
slip is never lost to a clear that meets it. STATUS bits [31:3] read 0.

ID bits [11:8] hold the metal revision. Software tells a revision 1.3 die from
a release 1.2 die by these bits, because its only other probe, a STATUS write,
draws ERROR on release 1.2. The host's order of reading, clearing and
recovery is given in the baobab-rake interface, section Frame slip.

.. list-table:: Registers that differ
   :header-rows: 1
   :widths: 34 33 33

   * - register or transfer
     - release 1.2
     - revision 1.3
   * - ID
     - 0xBA0B_0000 + ``LANES``, metal revision 0
     - 0xBA0B_0100 + ``LANES``, metal revision 1
   * - STATUS bit 2
     - reads 0
     - ``frame_slip``, sticky
   * - aligned write to STATUS
     - ERROR, nothing changes
     - OKAY, clears bit 2 whatever the value written
   * - unaligned write to STATUS
     - ERROR
     - ERROR, bit 2 kept

Implementation
--------------

The change uses the spare cells of the base layers (section Spare cells) and
keeps to the rules of the baobab-rake integration, section Spare cells and
metal-only fixes. One spare flip-flop of the core domain holds the bit. It is
already a sink of the clk_core tree, so the tree stays as built. Spare gates
form the zero detect of the 17-bit ``next_index``, the set and clear terms, the
decode that makes a STATUS write legal, bit 2 of the register read data and
bit 8 of the ID read. Every term is formed without a constant 1, because the
clusters carry tie-low cells only.

The sample writer's port registers sit at the west edge beside their pins,
and its index registers about 870 um in, where the base's buffers already
bring ``valid_q`` and ``frame_q``. Three clusters beside the index registers
form the set term. It reaches the flip-flop beside the register block, about
250 um away, through a cluster buffer, and the other runs between clusters
take a cluster buffer too, which holds the transition limit. Setup at the
derated slow corner and hold at the fast corner are met without added delay.
Every reset leaf beside the register block already drives eight loads, the
kit's fanout limit, so the flip-flop takes a leaf of the core reset tree that
drives one. No cell is added, removed, moved or resized, and only Metal1 to
Metal5 and Via1 to Via4 change. The spares taken, the masks that change and
the timing of the new paths are given in the release 1.3 record.

The RTL, constraints and flow of release 1.2 stay as they are, so ``make``
rebuilds the release 1.2 routed database, and the change starts from that
database. The change itself was kept as patches to the RTL and the testbench,
which ``make`` applied to a copy of the sources in the build folder, and a
layout patch script that ran on the rebuilt base. The layout patch names each
spare that it takes, each pin that it reconnects and the logic that the cells
form. Commit 7563393 builds release 1.3 this way. From release 2.0 on, the
revision's function is part of the RTL, the model, the testbench and its
cases, and the patches have left the main line.

Sign-off
--------

The revision has its own sign-off configuration with the same limits as the
base. Its design file is written by ``make`` for the patched copy, so that the
RTL, bench, gate-level, coverage and mutant checks judge the revision's RTL
and testbench and not those of release 1.2. Its synthesized netlist is the
patched RTL synthesized again, and the equivalence check proves the patched
layout against it.

A frozen table takes the rebuilt base as its start. It keeps the base's
ports, clock tree, base layers, pins, pin order and outline, and its frozen
layers name TopMetal1, TopVia1, TopMetal2 and TopVia2, which must be
unchanged. The revision's goals hold the cells added, removed, moved and
resized at zero, and the rerouted nets to the nets that the layout patch
lists. Any other net that the router has to move is added to that list by
name with its reason. The base's configuration stays as it is and judges the
rebuilt base.


Release 2.0
===========

Release 2.0 is a new tape-out of all layers with revision 1.3's function and
less standard-cell area. Registers, bus behaviour, ports, clocks, modes,
resets, port budgets, the eight SRAMs and their roles, the lane schedule, the
finger life cycle, the convergence copies, the output FIFO's depth and every
counter are those of revision 1.3, and the block stays bit-exact to the model.
The testbench and its cases are revision 1.3's, unchanged.

Release 1.2 synthesizes to 92,240 cells and 1,394,175 um2 of standard cells
(without macros), with the flow's synthesis script and settings. Registers
are 47% of it, and 54% once the scan swap has turned them into scan
flip-flops. The target is 12% less standard-cell area at synthesis, at most
1,226,874 um2, measured with the same script and the same settings. Each
unit's share, the layout's split into registers, logic, hold and repair
buffers, and each lever's estimate are kept in the run record area-1.

Registers
---------

Synthesis may use ``sg13g2_dfrbpq_1``, the flip-flop without an inverted
output, and the scan swap turns it into ``sg13g2_sdfrbpq_1`` (63.5 um2,
against 68.9 um2 for ``sg13g2_sdfrbp_1``). Both have the same D, CLK and
RESET_B pins, and the scan stitch uses Q alone. Where logic used the inverted
output, synthesis adds an inverter. The spare flip-flops stay
``sg13g2_sdfrbp_1``.

Outline and floorplan
---------------------

The outline is drawn again from the last synthesis before the freeze (section
Release 2.0, RTL freeze): 1,289,979 um2 of standard cells as synthesized,
1,452,912 um2 with every flip-flop at its scan twin's area, and 973,132 um2 of
macros, at 53% and 3:2 (``scripts/outline.py`` on the synthesis cell report).
The core is 5,474 sites of 0.48 um by 461 rows of 3.78 um, 2,627.52 um by
1,742.58 um (52.99%), and the margins of 10.08 um and 11.34 um give a die of
2,647.68 um by 1,765.26 um, 4,673,844 um2, 94.4% of release 1.2's. The flow's
settings give the die and core as these numbers.

The floorplan keeps its columns (section Floorplan and clock tree), and the
scripts place everything from the core box and the instance names, so the
new die gets its places from the same rules:

.. list-table:: Macro places on the release 2.0 die (lower left corner, um)
   :header-rows: 1
   :widths: 34 14 18 18

   * - macro
     - pins
     - x
     - y
   * - ``u_cbuf[0]``
     - up
     - 49.92
     - 11.34
   * - ``u_cbuf[1]``
     - down
     - 49.92
     - 960.12
   * - ``u_cbuf[2]``
     - up
     - 49.92
     - 1,175.58
   * - ``u_acc_dch``
     - up
     - 1,852.80
     - 11.34
   * - ``u_acc_cch``
     - down
     - 1,852.80
     - 472.50
   * - ``u_cov``
     - up
     - 1,852.80
     - 616.14
   * - ``u_wgt``
     - down
     - 1,852.80
     - 1,149.12
   * - ``u_ftab``
     - up
     - 1,852.80
     - 1,292.76

The lane regions are 378.7 um (lanes 0 and 1) and 387.0 um (lane 2) high
beside their buffers, the middle column is 1,018.4 um wide, and the
covariance update's region lies in the channel between ``u_cov`` and
``u_wgt``. The pins keep their sides (66 west, 51 east, 88 north, 20 south),
layers and shapes, and each interface is placed again inside the window that
the floorplan takes from the macros (integration notes, section Pins). The
spare cells form 186 clusters of 13 cells (2,418 cells, 35,435 um2, 2.1% of
the placed standard-cell area), and every row site lies within 120.5 um of a
cluster (section Spare cells). The power grid keeps its pitches. Placed at the
slow corner with scan flip-flops, clock gates, OCV, the end-of-life derate
and uncertainty, the design meets setup with 0.117 ns to spare.

RTL freeze
----------

The RTL of release 2.0 is frozen at commit e2a3bb8, and with it the outline of
section Outline and floorplan: a die of 2,647.68 um by 1,765.26 um
(4,673,844 um2), 53.0% used at the floorplan. A later change of the RTL needs
a reason from a sign-off report, a review or a failing test. Changes since the
freeze:

* A comment of the power iteration's issue grid named the wrong phases (it
  gave phase 6 and an issue in phase 0; the grid is set to phase 7 and the
  tracking step issues in it). Reason: a review of the RTL for the mutant
  record mutants-4. The synthesized netlist is unchanged.
* A simulation-only assertion in the top checks that every pilot symbol's
  first ``u_cov`` read comes within 80 cycles of its completion (section
  Release 2.0, Power iteration). Reason: the design review asked for the
  derived bound to be checked in simulation. The synthesized netlist is
  unchanged (run bound-1).

The first full pass on the new die (run first-2.0) met setup and hold in both
modes at every corner and passed DRC and LVS; what it left open is listed with
the open items.

Power iteration
---------------

The step arithmetic, the alternating tracking and convergence slots and the
``u_wgt`` schedule are those of section Power iteration and of the tracking
step budget. The convergence copies no longer hold y.

*Where y is needed.* Each step forms h = w^H y, but only the sixteenth step of
a convergence and the tracking steps write it. The first fifteen steps of a
convergence keep w in the copy and drop h. A copy therefore holds R, w, the
finger, the step count, the tag and the pilot bit p of the handed-over symbol
(``cov_sign``, passed by the covariance unit with each hand-over), and the
sixteenth step reads y again from ``u_acc_cch``. That step removes the pilot
modulation exactly as the covariance unit does (every 16-bit value negated
for p = -1), so its y equals the y that was handed over. Tracking steps still
latch y from ``cov_y``.

*Read of y.* The sixteenth step of a copy, issued in cycle i, requests words
2n and 2n+1 of its finger n during its stages 1 and 2, in that order, and
stores them in one of two 128-bit buffers. The buffers are used in turn by
successive sixteenth steps.

.. list-table:: Sixteenth step of a convergence
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - action
   * - i
     - issue in the copy's convergence slot
   * - i + 4
     - finger, buffer and pilot bit are loaded into the fetch registers
   * - i + 5 to i + 12
     - word 2n, then word 2n+1, requested from the accumulator's port; each
       request waits for a cycle that the accumulator and the covariance unit
       leave free
   * - grant + 2
     - the word arrives from the capture register at the macro, is
       demodulated and written into the step's buffer
   * - i + 15 to i + 18
     - h reads the buffer, one antenna a cycle
   * - i + 21 and i + 22
     - weight words 2n and 2n+1 with h are written into ``u_wgt``

Convergence slots come every eight cycles, so the next sixteenth step that
uses the same buffer is issued at i + 16 at the earliest and writes it from
i + 23 on, after the weight write at i + 22.

The accumulator serves ``u_acc_cch`` in a fixed order: its own reads and
writes, then the covariance unit's reads, then the power iteration. A lane
result at cycle r takes the port in r + 1 and r + 2 (reads, none on a first
segment) and r + 4 and r + 5 (writes), and the covariance unit reads the two
words of a completed pilot symbol in the first free cycles from r + 8 on.
Results come every 40 / ``LANES`` cycles, so at five lanes every eight
consecutive cycles hold two cycles that nobody else uses, and at three and
four lanes more. The eight-cycle request window therefore always gets both
words, and word 2n is granted by i + 12, in time for i + 15.

*Why the symbol is still there.* A pilot symbol completes with the
accumulator's last-segment write at cycle C and is overwritten by the
finger's next first-segment write at C + 960. The covariance unit's first
``u_cov`` read F for that symbol follows within 80 cycles of C, because at
most six fingers (three queued and three fetched) are ahead of it and each
takes one eight-cycle launch. An assertion in the RTL checks this bound in
every testbench run, for every completed pilot symbol, with C taken at the
write of the symbol's second ``u_acc_cch`` word and F at the first ``u_cov``
read of the same finger after it. Symbols completed within 44 cycles after a
frame mark off the boundary are left out, because the slots that the mark
cuts short report closer together than the accumulator's stages and a
completion can carry another report's finger. The largest F - C seen is 22 cycles, in
the allfingers run among others. The figures spread from 15 to 22 cycles,
which is the wait for the eight-cycle launch grid, so at three lanes no pilot
symbol waited behind another. The sixteenth step reads y by F + 7 + 29 +
15 x 32 + 12 = F + 528 as built, and by F + 590 even at the 600-cycle bound,
so before C + 670, with 290 cycles to spare. A finger that is stopped during
its convergence releases its copy, and the step in flight writes nothing.

*Convergence time.* Each copy must issue its steps at most 35 cycles apart,
counted from the hand-over with the wait for its first slot and the latency
of its last step, so that sixteen steps fit the 600 cycles (20 chips) from
the first covariance read.

.. list-table:: Convergence time from the first covariance read F
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - budget (cycles)
     - built (cycles)
   * - covariance read to hand-over
     - 7
     - 7
   * - hand-over to the first step's issue
     - 35
     - 29
   * - steps 2 to 16, issue to issue
     - 15 x 35
     - 15 x 32
   * - sixteenth step, issue to the last weight write
     - 24
     - 22
   * - total
     - 591
     - 538

An assertion in the RTL checks in every testbench run that the second weight
word of the sixteenth step is written within 593 cycles of the hand-over that
took the copy, that is within 600 cycles of F. Two more check every
sixteenth step: both its words are granted by i + 12, and its buffer equals
the y of the hand-over. The buffer check leaves out a convergence that is busy
at a frame mark off the boundary or takes its copy within 131 cycles after it
(44 cycles for the last report of a cut slot, 80 to the pilot read and 7 to
the hand-over), because the lanes can then serve its finger again under the
old segment index and replace its y, and its results are undefined. The combiner reads a new finger's weights for the data
symbol that completed with its first pilot symbol about 642 cycles after C,
so F - C must stay below 42 cycles for that symbol to count. As built, F
comes within 80 cycles of C and the weights within 538 cycles of F, 24 cycles
before the combiner's read. The newfinger run checks that all fingers of a new
user contribute to its first combined symbol. The newfinger and allfingers runs of the
testbench see 515 to 531 cycles from the hand-over.

*Step rate.* Tracking hand-overs come on the covariance unit's eight-cycle
grid, one per finger and pilot symbol, and every hand-over sets the issue
grid so that its tracking step issues in the next cycle. The demand on the
step pipeline in a pilot segment is the tracking hand-over rate plus four
copies at one step every 35 cycles.

.. list-table:: Step rate in a pilot segment
   :header-rows: 1
   :widths: 10 12 18 18 14 14 14

   * - ``LANES``
     - fingers
     - tracking (steps a cycle)
     - convergence (steps a cycle)
     - demand
     - one step every 5 cycles
     - one step every 4 cycles (built)
   * - 3
     - 72
     - 0.075
     - 0.114
     - 0.189
     - 0.200
     - 0.250
   * - 4
     - 96
     - 0.100
     - 0.114
     - 0.214
     - too slow
     - 0.250
   * - 5
     - 120
     - 0.125
     - 0.114
     - 0.239
     - too slow
     - 0.250

A five-cycle issue would meet the demand at three lanes only if tracking and
convergence shared its slots freely. With the slots alternating as built,
each copy would step every 40 cycles, past the 35-cycle bound, so the unit
issues every four cycles at every lane count. Tracking and convergence each
get a slot every eight cycles: at most one tracking hand-over falls in eight
cycles, and each copy gets a slot every 32 cycles.

*Port schedule of* ``u_acc_cch``. The table gives the accesses of the worst
segment period, in which every finger completes a pilot symbol. A convergence
holds its copy for at least 15 x 32 + 22 = 502 cycles after its first step,
so each of the four copies ends at most twice in 960 cycles, and the power
iteration reads at most 16 words a period.

.. list-table:: Accesses of u_acc_cch per segment period
   :header-rows: 1
   :widths: 46 18 12 12 12

   * - requester
     - per
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - accumulator, 2 reads and 2 writes
     - finger
     - 288
     - 384
     - 480
   * - covariance unit, 2 reads
     - pilot symbol
     - 144
     - 192
     - 240
   * - power iteration, 2 reads
     - sixteenth step
     - 16
     - 16
     - 16
   * - total of 960 cycles
     -
     - 448
     - 592
     - 736

*Pipeline registers.* The other registers of the datapath stay. The names
``r_source``, ``v_shift_*``, ``v_norm``, ``v_*_base`` and ``shared_product``
are combinational and hold no flip-flop. ``vn`` (128 bits) and ``vn_delay``
(224 bits) carry each antenna of vn from its normalisation to its scaling, as
in revision 1.3. The operand registers before
the R w multipliers and the y registers before the h multipliers end paths
that use most of the derated period, and the weight delay line (96 bits)
holds each weight from its scaling until h is complete.

*Size.* Synthesis at three lanes with every module kept gives the unit's
registers and area before and after the change:

.. list-table:: Registers and area of rake_power_iter
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - revision 1.3
     - release 2.0
   * - y of the convergence copies (bits)
     - 512
     - 0
   * - y buffers of sixteenth steps (bits)
     - 0
     - 256
   * - pilot bits, fetch and arrival registers (bits)
     - 0
     - 22
   * - all registers of the unit
     - 3,809
     - 3,575
   * - cells
     - 38,714
     - 37,904
   * - standard-cell area (um2)
     - 526,423
     - 510,340

The accumulator gains 421 um2 for its third requester and the covariance
unit 235 um2 for the pilot bit, so the block saves 16,280 um2.

Combiner event line
-------------------

The combiner must take each completed data symbol 640 cycles or more after the
accumulator reports it (section Latency). The event line
(``rake_comb_delay``) gives that lag. It keeps only the finger and the parity
of the segment of each event. The user, the data symbol index and the user
boundary are formed again as the event leaves, from the finger's configuration
word in ``u_ftab`` and a table of the two latest segments. The combiner
therefore sees the same events, in the same order and in the same cycles, as
in release 1.3, where the line carried all of these fields.

Line. The line has ``STAGES`` stages and moves once every ``TICK`` cycles:

* ``TICK`` = floor(40 / ``LANES``), the shortest spacing of lane results,
* ``STAGES`` = ceil(638 / ``TICK``) + 1.

A stage holds one event at most, because events come at most one per lane slot.
An event enters stage 0 in the cycle after it is reported and leaves the last
stage at the ``STAGES``-th move after that, between (``STAGES`` - 1) ``TICK``
+ 1 and ``STAGES`` ``TICK`` cycles after it arrived. Each stage holds a 7-bit
tag (finger + 1, 0 for an empty stage) and the parity of the event's segment
(``dat_seg[0]``).

Segment table. Two 11-bit registers hold a segment of each parity. Every
arriving event writes its segment into the register of its parity.

Configuration read. In the cycle after an event moves into the last stage, the
line asks ``u_ftab`` for the finger's configuration word (word 2n). The finger
table grants the request in that cycle, and the word is captured at the macro
and returned two cycles later. The line keeps its user, spreading factor and
offset fields until the event leaves, one tick after the move.

Leaving. As the event leaves, the line reads the segment k from the table entry
of its parity and forms the fields as the lane and the line of release 1.3
did:

* u = k - offset, plus 1,200 when the difference is negative,
* the data symbol index, u >> 3 when sf[1] is set, else u >> 2 when sf[0] is
  set, else u >> 1,
* first, which is set for the first event after a core reset and for an event
  whose user or segment differs from those of the event that left before it.

The finger, first, user and data symbol index then enter the four-entry skid
buffer in front of the combiner's fetch stage, as before. The accumulator still
reports user and data symbol index with each event, but only the simulation
checks below read them, so synthesis removes those fields from the lanes and
the accumulator.

Why the rebuilt fields are the event's own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Segments. An event's segment is the ``seg_index`` at which its lane prepared
the slot, and it reaches the line a fixed number of cycles later. Because
samples arrive every 15 cycles, ``seg_index`` holds each value for exactly
960 cycles, and the next value of the same parity after k is k + 2 modulo
1,200. The modulus is even, so parity alternates across the frame wrap too.
An event of segment k + 2 therefore arrives at least 961 cycles after any event
of segment k. An event stays in the line at most ``STAGES`` ``TICK`` cycles,
663 at most (table below). All events in the line at one time thus arrived
within 663 cycles of each other and belong to at most two consecutive
segments, one of each parity. When an event of segment k leaves, every later
arrival of its parity has carried k again, because the next other segment of
that parity comes 961 cycles or more after it. The table entry still holds k.

A frame mark off the boundary restarts ``seg_index`` and breaks this rule.
Events in the line then can find their entry overwritten. Their fingers'
results are undefined in that case anyway (baobab-rake interface, section
Antenna input), so the line needs no protection against it.

Configuration. Let b be the first cycle of the slot that produced the event.
The lane read the configuration word during its previous slot, at about
b - 37, and the event arrives 44 cycles after b, so the line reads the word at
most 44 + 663 cycles after b. The bus can write the word only while the
finger has neither ``en_req`` nor ``busy`` set. The lane found ``en_req`` set
when it read the word and again at b - 1, when it took the slot. From b + 2 the
finger is active and so busy. Its stop comes no earlier than the lane's next
visit, at b + 960, and ``busy`` lasts from the stop past the second segment
start after it, at least 961 more cycles. No write lands from b + 2 to
b + 1,921, which covers the line's read with more than 1,200 cycles to spare.
A write from b - 1 to b + 1 would have to follow the ENABLE write that cleared
the bit within three cycles, but successive bus transfers reach the core at
least 6 cycles apart, because each crosses the two-flop synchronizers of the
handshake four times. A write between the lane's read and b - 1 needs the host
to clear ENABLE, write the word and set ENABLE again within 37 cycles. A
transfer takes 10 or 11 hclk cycles (testbench sweep), so the last two of those
transfers alone take about 46 cycles. A lane whose clock stops in that time
drops the word it read (section Lane schedule), so a stopped clock does not
lengthen the 37 cycles. Were the writes done faster, the lane would run
the finger's first segment with the old word and its later segments with the
new one, in release 1.3 as well, so the line adds no hazard of its own there.

Cycle budget
~~~~~~~~~~~~

The cycles count from the move that brings an event into the last stage. The
request goes out one cycle later, the word comes back three cycles after the
move and is usable from the fourth, and the event leaves ``TICK`` cycles after
the move.

.. list-table:: Event line timing
   :header-rows: 1
   :widths: 16 14 14 22 16 18

   * - ``LANES``
     - ``TICK``
     - ``STAGES``
     - cycles in the line
     - word usable
     - cycles to spare
   * - 3
     - 13
     - 51
     - 651 to 663
     - 4
     - 9
   * - 4
     - 10
     - 65
     - 641 to 650
     - 4
     - 6
   * - 5
     - 8
     - 81
     - 641 to 648
     - 4
     - 4

The line's length and tick are those of release 1.3, so every event leaves in
the same cycle as before. The combiner's weight-valid check and weight reads
stay 640 cycles or more after the event's arrival, and well inside the 960
cycles in which the symbol stays readable in ``u_acc_dch``.

``u_ftab`` port schedule
~~~~~~~~~~~~~~~~~~~~~~~~

The finger table serves the combiner first, then the lanes in lane order, then
the bus. The combiner goes first because its word must come back within one
tick, while a lane's fetch has most of its slot to spare. Lane l makes its
generator state write, configuration read and state read in phases 1 to 3 of
its slot, and it starts its slots floor(40 l / ``LANES``) cycles after lane 0.
Successive lanes are therefore at least 8 cycles apart and never meet one
another. The combiner reads at most once a tick, for one event of each lane
slot. The worst segment period is one in which every
finger completes a data symbol.

.. list-table:: ``u_ftab`` accesses in the worst segment period (960 cycles)
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - requester
     - accesses
     - 3 lanes
     - 4 lanes
     - 5 lanes
     - longest wait
   * - combiner
     - one read per data symbol event
     - 72
     - 96
     - 120
     - none
   * - lanes
     - one write and two reads per finger
     - 216
     - 288
     - 360
     - 1 cycle
   * - all requesters but the bus
     -
     - 288
     - 384
     - 480
     -
   * - bus
     - one access per transfer, in the cycles left
     - 672
     - 576
     - 480
     - 4 cycles

A lane waits at most one cycle for a combiner read, because combiner reads are
at least 8 cycles apart. Its state word then comes back by phase 6 against the
phase 38 by which the slot needs it. A bus access waits at most for one lane's
three accesses and one combiner read. In any 40 cycles the lanes and the
combiner use at most 13 cycles at three lanes (four combiner reads can fall in
one window of 40 cycles there), 16 at four and 20 at five lanes, so at least
half of the port stays free for the bus. After a lane's clock is opened its
slot timing can be off until its next sample write, 15 cycles at most, so it
may meet another lane once. Such a slot serves a starting finger's segment 0,
a first segment on both channels, which reports no data or pilot symbol and
sends no event into the line. The combiner never waits, and the lanes and the
bus wait a few cycles longer.

Sizes
~~~~~

.. list-table:: Event line registers
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - line, 25 bits a stage (release 1.3)
     - 1,275
     - 1,625
     - 2,025
   * - line, 8 bits a stage
     - 408
     - 520
     - 648
   * - tick 4, segment table 22, request 8, configuration fields 20, user
       boundary 19, skid buffer 107
     - 180
     - 180
     - 180
   * - all, release 1.3 (without the segment table, request and fields)
     - 1,405
     - 1,755
     - 2,155
   * - all
     - 588
     - 700
     - 828

The finger table gains two registers for the combiner's read owner. At
about 73 um2 a register with its share of multiplexing, which is what release
1.3's line takes at three lanes (102,650 um2 for 1,405 registers), the line
comes to about 43,000 um2 at three lanes. Synthesis at three lanes gives these
588 registers in 44,965 um2, against 1,405 registers and 102,651 um2 before
(run line-1).

Checks
~~~~~~

The RTL carries simulation checks on the line, active in every testbench run:

* every event that leaves carries the first flag, user, data symbol index and
  segment it arrived with,
* an arriving event does not change the segment of its parity while an event
  of that parity is in the line,
* the configuration word of an event is back before the event leaves, and no
  second word comes back before it leaves,
* two events never fall within one tick, and the skid buffer never overflows.

A frame mark off the boundary is a legal input, and the checks learn of it from
the sample writer's ``frame_slip_set``. The lanes take the new slot timing at
the end of the mark's cycle. A slot that the move cut short still reports at
its phase 38, with fields loaded for another finger, and reports of the old
and the new timing can come within one tick, so that the second overwrites the
first in stage 0. Each such report reaches the line at most 38 + 6 = 44 cycles
after the mark. The segment numbering restarts at the ``seg_start`` 946 cycles
after the mark. Events of the old numbering arrive until about 40 cycles after
it and stay at most 663 cycles, so a new segment can meet them in the line
only within about 1,650 cycles of the mark. The checks therefore exempt:

* events that arrive within 44 cycles after the mark, from the field and tick
  checks,
* an event that overwrites another in stage 0, whose first flag was formed
  against the lost one (the lost event is taken off the checks' own arrival
  queue),
* within 1,920 cycles after the mark, the events in the line whose segment
  entry an arrival changes, instead of failing the segment check,
* the first flag of an event that leaves after one whose user or segment was
  not the one it arrived with.

Every other event is checked, and a segment change that no mark explains fails.

The ``framewrap`` case of the ``zeroweak`` run has events whose segment lies
before their finger's offset, which take the branch that adds 1,200 in the
whole block, and both mutants of that branch in run wrap-1 fail that run at
three lanes (run wrap-2). A testbench of the line alone
(``tb/rake_comb_delay_tb.v``, ``make test-line``) covers the branch at three,
four and five lanes. It sends events at random spacings of ``TICK`` to 3
``TICK`` - 1 cycles over 40 segments from segment 1,190 across the frame wrap,
with random offsets, spreading factors and users, answers the configuration
reads two cycles after each request as the finger table does, takes three
events in four at the output, and compares every event that leaves with the one
it sent. It then gives a mark on a move of the line, sends an event of a cut
slot 3 and 44 cycles after it and two events within one tick in between, and
restarts the numbering 800 cycles later with events of that parity in the line.
No check may fire. Three probe runs, which must each fail with their own
check, send a wrong field or a second event within one tick 45 cycles after
the mark, or change the segment more than 1,920 cycles after it.

Transition target of the touch-up
---------------------------------

The touch-up's last pass gives the next size up to the driver of every net
whose transition reads over its target on the flow's extraction of the pass
before, and then places and routes again what that moves. Sign-off reads the
routed result. A net that the touch-up leaves under the target therefore
reads in sign-off at most the target times the spread, which is the largest
ratio of sign-off's transition to the touch-up's last reading of the same
pin. The spread was measured on the first full pass of release 2.0 (run
extract-2) in three parts:

.. list-table:: Spread between the touch-up's reading and sign-off, slow corner
   :header-rows: 1
   :widths: 56 22 22

   * - part
     - pins compared
     - largest ratio
   * - extraction (the flow's against sign-off's, on the final layout)
     - 395,650
     - 1.000
   * - timer (openroad against the router's, on the same files)
     - 40
     - 1.003
   * - layout (sign-off against the touch-up's last reading)
     - 350
     - 1.183

The flow's extraction and sign-off's give the same SPEF. The layout part
comes from the touch-up's own placement and routing after the resizes, which
changed the capacitance of 628 nets by more than 5%. Its 99th percentile is
1.081, and its largest ratio lies on a net that the touch-up routed again
without resizing it.

With a margin of 25 ps, 5% of the 0.5 ns limit, the target is
(0.5 - 0.025) / (1.000 x 1.003 x 1.183) = 0.400 ns. The touch-up's target
is 0.40 ns, and a net that it leaves under the target reads at most 0.475 ns
in sign-off. Clock pins moved by 0.985 to 1.025 between the two readings, so
the constraints' 0.25 ns clock limit, which the touch-up also applies, holds
with 0.0125 ns of margin for a clock pin under 0.231 ns.

The target holds only for a net whose driver reaches it by sizing. A driver
at the largest size, or of a cell with one size such as the hold delay cell,
stays over it. On the first full pass ``load_slew36247`` reached
``sg13g2_buf_16`` and its net still read 0.512 ns after the last round, over
1,039 um of wire for a pin span of 152 um, and sign-off read 0.510 ns. The
touch-up therefore gives the slow loads of such a driver a repeater
(``sg13g2_buf_8``) halfway between the driver and the loads, and judges that
net no more in the session. The layout part of the spread comes from the
touch-up's own routing, so the touch-up runs three times, each pass judging
the result of the one before on its own extraction. The first two route the
whole design again, as the ECO round does, which keeps the nets out of the
detours that an incremental route takes round the congested band beside the
west column. The last routes incrementally, as the spread was measured, and
stops with an error if any driver is still over the target after four
rounds. The spread must be measured again with
``scripts/slew_spread.tcl`` and ``scripts/slew_spread.py`` whenever the last
pass's placement or routing changes.

Sign-off holds every pin, clock pins too, to the design's 0.5 ns. The
project's timing report (``make timing-report``) therefore gives the worst
data and the worst clock transition at each mode and corner against the
constraints' two limits, with their margins, and fails over either.


Release 3.0
===========

Release 3.0 is release 2.0 built with ``LANES`` = 4, which gives 96 fingers in
four lanes of 24, four chip buffers and nine SRAM macros. The product serves 24
users of four fingers in each sector, and those 96 fingers need the fourth
lane. Releases 1.0 to 2.0 carry three lanes because the first synthesis at
three lay nearest the cell estimate, which every accepted lane count exceeds
about threefold (section Sizes and margins, Lanes).

The RTL of release 2.0 is written for three, four and five lanes, so the
parameter is the only planned change to it. ID then reads 0xBA0B_0104, with
the lane count in bits [3:0] and the metal revision 1 in bits [11:8]. Any other
change to the RTL needs a reason from a failing run, assertion or report at
four lanes, recorded with the change. The following stay as in release 2.0:

* ports, port names and port budgets, clocks, modes, resets and their minimum
  lengths,
* the memories' roles and word layouts (section Sizes and margins, Memories),
* the finger life cycle, the convergence copy rule and the 16-entry output
  FIFO,
* the step bound (36 cycles, budget 32), the sixteenth weight write within
  593 cycles of the hand-over and the first pilot read within 80 cycles of
  the symbol's completion,
* the idle-power bar, the spare-cell plan, the project's own checks and the
  whole sign-off,
* the eight scan chains and their ports, whose core chains take the fourth
  lane's registers.

Release 2.0 stays buildable from commit 1f79f85 (run release-2.0).

.. list-table:: Release 2.0 and release 3.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0, three lanes
     - release 3.0, four lanes
   * - fingers
     - 72
     - 96
   * - SRAM macros
     - eight (four 512x64, four 256x64)
     - nine (five 512x64, four 256x64)
   * - macro area (um2)
     - 973,132
     - 1,123,234
   * - ID
     - 0xBA0B_0103
     - 0xBA0B_0104
   * - spacing of lane results (cycles)
     - 13 or 14
     - 10
   * - soft-symbol rate at full load (ksps)
     - 1,080
     - 1,440
   * - cells and registers at synthesis
     - 90,401 and 11,225
     - 96,921 and 12,156
   * - die (um)
     - 2,647.68 by 1,765.26
     - 2,784.00 by 1,855.98

Lane schedule and memory ports
------------------------------

Finger n runs in lane n mod 4, in slot n div 4, and lane l starts its slots
floor(40 l / 4) = 10 l cycles after lane 0. Slot s of lane l therefore starts
10 l + 40 s = 10 n cycles after lane 0's slot 0. Each lane reports its result
in cycle 38 of the slot, and results leave the lanes in finger order exactly
10 cycles apart. Finger 95 reports 988 cycles after lane 0's slot 0
and finger 0 again at 998, so the spacing holds across the segment boundary.

.. list-table:: Lane start offsets at four lanes
   :header-rows: 1
   :widths: 10 20 30 40

   * - lane
     - start offset (cycles)
     - fingers
     - slot s starts (cycles after lane 0's slot 0)
   * - 0
     - 0
     - 0, 4, 8, ... 92
     - 40 s
   * - 1
     - 10
     - 1, 5, 9, ... 93
     - 10 + 40 s
   * - 2
     - 20
     - 2, 6, 10, ... 94
     - 20 + 40 s
   * - 3
     - 30
     - 3, 7, 11, ... 95
     - 30 + 40 s

A slot reads 32 samples and is delayed by at most three sample writes, which
makes at most 35 of its 40 cycles. A lane whose clock has just opened can be
up to 15 cycles off its offset in the first slot of a starting finger, which
completes no symbol (section Lane schedule).

The worst segment period is one in which every finger completes a pilot
symbol and a data symbol. The table gives each memory's port accesses in that
period at four lanes.

.. list-table:: Port accesses per segment period at four lanes (960 cycles)
   :header-rows: 1
   :widths: 16 50 12 12

   * - memory
     - accesses
     - busy
     - free
   * - each ``u_cbuf``
     - 24 fingers x 32 lane reads, 64 sample writes
     - 832
     - 128
   * - ``u_acc_cch``
     - accumulator 96 x 4, covariance unit 96 x 2, power iteration at most
       16 (two reads for each sixteenth step)
     - 592
     - 368
   * - ``u_acc_dch``
     - accumulator 96 x 4, combiner 96 x 2
     - 576
     - 384
   * - ``u_cov``, pilot segment
     - 96 x (4 reads + 4 writes)
     - 768
     - 192
   * - ``u_wgt``
     - tracking 96 x (2 reads + 2 writes), combiner 96 x 2, convergence at
       most 16 writes
     - 592
     - 368
   * - ``u_ftab``
     - lanes 96 x (2 reads + 1 write), combiner 96 x 1
     - 384
     - 576 for the bus

A convergence holds its copy for at least 502 cycles after its first step,
so each of the four copies ends at most twice in a period, and the power
iteration reads ``u_acc_cch`` and writes ``u_wgt`` at most 16 times each for
sixteenth steps. The covariance pipeline never stalls at four lanes, because
its port carries one finger every eight cycles and pilot symbols come at most
one every ten.

The lanes use ``u_ftab`` in phases 1 to 3 of their slots, and their slots start
10 cycles apart, which keeps them from meeting. The combiner reads at most once
a tick of 10 cycles. In any 40 cycles the lanes and the combiner take at most
12 + 4 = 16 cycles of the port, which leaves 24 for the bus. A lane waits at
most one cycle for a combiner read and a bus access at most 4 cycles, as at
three lanes (section Release 2.0, Combiner event line, ``u_ftab`` port
schedule).

Power iteration
---------------

The unit issues one step every four cycles, 240 issue slots in a segment
period, alternately tracking slots (phase 7 of the issue grid) and convergence
slots (phase 3). In the worst pilot segment the lanes complete a pilot symbol
every 10 cycles. Because the covariance unit launches one finger every eight
cycles, no pilot symbol waits behind another, and its hand-overs come 8 or 16
cycles apart on its eight-cycle grid. Each hand-over sets the issue grid so
that its tracking step issues in the next cycle, and a tracking step takes 7 +
1 + 24 = 32 cycles from the first covariance read, 4 fewer than the
requirement's 36.

.. list-table:: Issue slots in the worst pilot segment at four lanes
   :header-rows: 1
   :widths: 52 24 24

   * - slots
     - in 40 cycles
     - in 960 cycles
   * - issue slots
     - 10
     - 240
   * - tracking slots
     - 5
     - 120
   * - tracking steps (one per hand-over)
     - 4 at most
     - 96
   * - convergence slots
     - 5
     - 120
   * - slots free after tracking
     - 6
     - 144

The four copies take the convergence slots in turn, and each copy has a slot
every 32 cycles, against the bound of 35. The demand at four lanes is 0.100
tracking steps a cycle, of 0.125 in tracking slots, and 4 / 35 = 0.114
convergence steps a cycle at the bound, of 0.125 in convergence slots. In
all it is 0.214 of the 0.250 steps a cycle that the pipeline issues.

.. list-table:: Convergence time at four lanes from the hand-over
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - bound (cycles)
     - built (cycles)
   * - hand-over to the first step's issue
     - 35
     - 5 to 29
   * - steps 2 to 16, issue to issue
     - 15 x 35
     - 15 x 32
   * - sixteenth step, issue to the last weight write
     - 24
     - 22
   * - total
     - 584 (593 asserted)
     - 531 at most

A sixteenth step requests the two words of y from ``u_acc_cch`` in cycles
i + 5 to i + 12. Within each 10 cycles after a lane result r the accumulator
uses r + 1, r + 2, r + 4 and r + 5 and the covariance unit r + 8 and r + 9,
which leaves four cycles in ten free, and every window of eight cycles holds
at least two of them. Both words are therefore granted by i + 12, as the RTL
check requires.

Combiner event line
-------------------

At four lanes the line ticks every ``TICK`` = floor(40 / 4) = 10 cycles and
has ``STAGES`` = ceil(638 / 10) + 1 = 65 stages. Lane results come exactly 10
cycles apart. Events therefore arrive at most one a tick, and the combiner
reads ``u_ftab`` at most once a tick.

.. list-table:: Event line at four lanes
   :header-rows: 1
   :widths: 52 48

   * - figure
     - value
   * - cycles in the line, from the report to leaving
     - (65 - 1) x 10 + 1 = 641 to 65 x 10 = 650
   * - configuration word usable, after the move into the last stage
     - 4 cycles
   * - event leaves, after that move
     - 10 cycles, so 6 cycles to spare
   * - line registers, 8 bits a stage
     - 520
   * - tick, segment table, request, configuration fields, user boundary
       and skid buffer
     - 180
   * - all registers (release 1.3's line of 25 bits a stage: 1,755)
     - 700

Bounds and the convergence deadline
-----------------------------------

Let C be the cycle in which ``u_acc_cch`` takes the write of a pilot
symbol's second word and F the first ``u_cov`` read of the same finger after
it. From C the covariance unit has the symbol in its queue by C + 2, reads
both words of y in C + 3 and C + 4, which the accumulator leaves free at four
lanes, and holds them ready by C + 6. The finger is launched in the next
phase 0 of the covariance grid, 7 to 14 cycles after C, and F follows 8
cycles after the launch. With no pilot symbol ahead of it at four
lanes, F - C is 15 to 22 cycles.

The data symbol that completes with a new finger's first pilot symbol comes
in the same lane result. The accumulator reports it to the event line at
C + 1, the line holds it for 641 cycles or more, and the combiner checks the
finger's weight-valid flag for it no earlier than C + 642.

.. list-table:: Bounds at four lanes
   :header-rows: 1
   :widths: 34 22 22 22

   * - bound
     - asserted
     - derived worst case
     - margin (cycles)
   * - tracking step, first covariance read to the last weight write
     - 32 (36 required)
     - 30 (7 to the hand-over, 1 to the issue, 22 to the write)
     - 2 to the assertion, 6 to the requirement
   * - first ``u_cov`` read after the symbol's completion (F - C)
     - 80
     - 22
     - 58
   * - sixteenth weight write after the hand-over
     - 593
     - 531
     - 62
   * - new finger's weight-valid flag after C
     - before the combiner's check, C + 642 at the earliest
     - 22 + 7 + 531 = 560
     - 82

In every bench run at four lanes the largest figures are 30, 22 and 531
cycles and the smallest weight-valid margin 83 cycles (run bound-2). Each
assertion reports its largest figure and its number of checks in every run.

The first three bounds together allow 80 + 7 + 593 = 680 cycles from C to
the weights of a new finger, 38 cycles past the combiner's check. They do
not prove by themselves that a new finger contributes to its first data
symbol. A fourth simulation-only assertion closes that gap. For every
convergence that starts from a new finger's first pilot symbol and meets no
zero norm, the finger's weight-valid flag must be set before the combiner
reads the weights for the data symbol that completed with that pilot symbol,
and the smallest margin of a run is recorded. The bounds also keep the
sixteenth step's read of y ahead of the finger's next first-segment write at
C + 960. The read comes by F + 528 as built, C + 550 at four lanes, and by
C + 670 at the asserted bounds.

The copies case places its first four-finger user on fingers 92 to 95, the
last slot of every lane, whose results leave the lanes last in the segment.
Three of them converge on the user's first pilot symbol and the fourth waits
for its next one under the copy rule.

Configuration under the event line
----------------------------------

The event line reads an event's configuration word from ``u_ftab`` shortly
before the event leaves, more than 630 cycles after it arrives, and the word
must still be the one that the lane used. A finger is busy from its start
past the second segment start after its stop, and a configuration write
while it is busy gets ERROR (section Finger life cycle). Let b be the first
cycle of the slot that produced the event. The lane read the word at about
b - 37 and the event reaches the line at b + 44. At four lanes the event
spends at most 650 cycles in the line, which puts the line's read by b + 694.
The finger is active from b + 2, it stops no earlier than the lane's next
visit at b + 960, and it stays busy at least 961 cycles after the stop. No
write lands from b + 2 to b + 1,921, which covers the line's read with 1,227
cycles to spare. The writes that could land before b + 2 are those of section
Why the rebuilt fields are the event's own, and they do not depend on the lane
count.

.. list-table:: Finger n stopped after its last slot in period k
   :header-rows: 1
   :widths: 46 30 24

   * - event
     - cycle after lane 0's slot 0 of period k
     - finger 43
   * - the finger's last slot starts (b)
     - 10 n
     - 430
   * - event reaches the line
     - b + 44
     - 474
   * - line reads the configuration word, at the latest
     - b + 694
     - 1,124
   * - the lane's next visit finds ``en_req`` clear and stops the finger
     - b + 960
     - 1,390
   * - busy falls, within ``NF`` + 3 cycles after the segment start of
       period k + 3
     - about 2,880
     - about 2,880
   * - busy after the stop, at least
     - 1,920 - 10 n, 970 to 1,920
     - 1,490

A host that disables fingers 40 to 43 after their last data symbol and
writes a new user into them at once therefore gets ERROR until BUSY falls
after the segment start of period k + 3, more than 1,700 cycles after the line
has read the old word. The reconfig case runs this at four lanes with fingers
11, 19 and 47.

Throughput
----------

At full load 24 users of four fingers run at SF 64. Each user gives 40
symbols in a 2,560-chip slot, 960 symbols a slot in all, which at
3.84 Mchip/s is 1,440 ksps, 360 ksps a lane. In a segment in which every
user completes a data symbol, a user's four fingers reach the combiner within
40 cycles, and the output FIFO receives one symbol every 40 cycles.

Outline and floorplan
---------------------

The outline is drawn from the first synthesis at four lanes (``make synth`` and
``make outline`` at commit f9d8970) by the rule of section Release 2.0, Outline
and floorplan. Every flip-flop counts at its scan twin's area and the macros at
their own, the cells and macros fill 53% of the core in a 3:2 die, and the core
is a whole number of sites of 0.48 um and rows of 3.78 um, with margins of
10.08 um and 11.34 um. The flow's settings give the die and core as these
numbers.

.. list-table:: Outline at four lanes
   :header-rows: 1
   :widths: 52 48

   * - figure
     - value
   * - synthesized cells and registers
     - 96,921 and 12,156
   * - standard cells as synthesized
     - 1,390,731 um2
   * - standard cells at their scan twins' area
     - 1,567,177 um2
   * - macros (five 512x64, four 256x64)
     - 1,123,234 um2
   * - core
     - 5,758 sites by 485 rows, 2,763.84 um by 1,833.30 um
   * - utilization of the core
     - 53.10%
   * - die
     - 2,784.00 um by 1,855.98 um, 5,167,048 um2
   * - against release 2.0 (4,673,844 um2)
     - 10.6% more

The estimate before synthesis was about 5.1 mm2, from about 1,530,000 um2
of standard cells.

The floorplan keeps the columns of section Floorplan and clock tree, and the
scripts place every macro from the core box and the instance names. The
west column holds the four chip buffers as two facing pairs, each with the
channel of two lanes between its pin edges. The east column keeps its five
macros in release 2.0's order, moved by the new core height.

.. list-table:: Macro places on the release 3.0 die (lower left corner, um)
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - macro
     - orientation
     - pins
     - x
     - y
   * - ``u_cbuf[0]``
     - MX
     - up
     - 49.92
     - 11.34
   * - ``u_cbuf[1]``
     - R0
     - down
     - 49.92
     - 718.20
   * - ``u_cbuf[2]``
     - MX
     - up
     - 49.92
     - 933.66
   * - ``u_cbuf[3]``
     - R0
     - down
     - 49.92
     - 1,640.52
   * - ``u_acc_dch``
     - MX
     - up
     - 1,989.12
     - 11.34
   * - ``u_acc_cch``
     - R0
     - down
     - 1,989.12
     - 502.74
   * - ``u_cov``
     - MX
     - up
     - 1,989.12
     - 646.38
   * - ``u_wgt``
     - R0
     - down
     - 1,989.12
     - 1,209.60
   * - ``u_ftab``
     - MX
     - up
     - 1,989.12
     - 1,353.24

A 512x64 macro is 784.48 um by 191.34 um and a 256x64 macro 784.48 um by
118.78 um. The four chip buffers take 765.4 um of the column's height. Each
lane channel is then 515.5 um high and each lane region 257.8 um, against
378.7 um and 387.0 um in release 2.0.

.. list-table:: Channels and regions at four lanes (um)
   :header-rows: 1
   :widths: 44 28 28

   * - channel or region
     - x
     - y
   * - lane 0 region
     - 10.1 to 834.4
     - 202.7 to 460.4
   * - lane 1 region
     - 10.1 to 834.4
     - 460.4 to 718.2
   * - sample writer's gap, at the west edge between the pairs
     - from 10.1
     - 909.5 to 933.7
   * - lane 2 region
     - 10.1 to 834.4
     - 1,125.0 to 1,382.8
   * - lane 3 region
     - 10.1 to 834.4
     - 1,382.8 to 1,640.5
   * - middle column, outside the halos
     - about 844 to 1,979
     - whole core height
   * - accumulator channel
     - 1,989.1 to 2,773.9
     - 130.1 to 502.7
   * - covariance and combiner channel, with the ``sym_`` pins at its east end
     - 1,989.1 to 2,773.9
     - 837.7 to 1,209.6
   * - covariance update region, in that channel
     - 1,989.1 to 2,773.9
     - 837.7 to 1,068.3
   * - register and finger table channel, under the AHB pins
     - 1,989.1 to 2,773.9
     - 1,472.0 to 1,844.6

Each lane region is 824.3 um by 257.8 um and holds about 4,170 to 4,200
cells. At an estimated 72,000 um2 of cells a lane at their scan twins' area,
a region is about 34% full. The middle column is about
1,135 um wide outside the halos, 1,154.7 um between the macro edges against
1,018.4 um in release 2.0. The east channels are about 372 um high.

.. list-table:: Pins at four lanes
   :header-rows: 1
   :widths: 16 12 72

   * - side
     - pins
     - ports
   * - west
     - 66
     - ``ant_valid``, ``ant_frame``, ``ant_sample[63:0]``, centred on
       the sample writer's gap
   * - east
     - 51
     - the ``sym_`` ports, at the east end of the covariance and combiner
       channel
   * - north
     - 88
     - the AHB-Lite ports, over the register and finger table channel
   * - south
     - 20
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``

The pins keep their layers and shapes, and each interface is placed inside
the window that the floorplan takes from the macros (integration notes,
section Pins).

Placement
---------

The four-lane netlist was placed on this outline with the flow's stages from
the floorplan to detailed placement (run place-3.0). Placed at the slow
corner with scan flip-flops, clock gates, OCV, the end-of-life derate and
0.26 ns of uncertainty, the design meets setup with 0.096 ns to spare, where
about 5% of the period (0.434 ns) is allowed. The worst path lies inside the
covariance update, as on release 2.0.

Lane 3's region is the north half of the north-west channel, so its results
cross the whole die to the accumulator registers at the south-east corner.
The placed report times that crossing on its own. Its worst path takes
5.413 ns, with 2.675 ns to spare.

Clock trunk
-----------

The grid's via stacks, where a TopMetal1 strap meets a Metal1 rail, carry a
Metal5 pad 0.62 um tall on the rail's track. A trunk wire two tracks from the
rail stands 0.33 um from that pad, inside the trunk rule's 0.42 um, and the
router narrowed its end there. The route stage therefore puts a Metal5
routing obstruction 0.185 um round each pad before detailed routing and takes
them out in the last touch-up pass. A minimum-width signal two tracks from
the rail keeps 0.25 um to the obstruction, as the spacing table asks of a
wide shape, so signals lose no track. A via stack over a trunk pin also keeps
the trunk wire's width, not only its pad, clear of the grid at Metal5.

The scan clock gate's CLK pin cannot be put under a Metal4 track. The cells'
sites and the Metal4 tracks share the 0.48 um grid, the pin's middle lies
22.5 nm off the nearest track at every legal place, and a via pad centred on
the track overhangs the pin. Its stack stays at the pin's middle, off the
track, and the taper that the router draws there remains.

First full pass
---------------

The first layout at four lanes (run first-3.0) went through every stage, the
project's own checks and the whole sign-off. It meets setup and hold in both
modes at every corner, with +0.473 ns of setup at the slow corner and
+0.143 ns of hold at the fast one, and it passes DRC with the kit's main
rules, LVS, IR drop (0.09%), the bench on the RTL and the netlists, coverage
and the mutant check. The idle ratio is 7.0%. It misses the data transition
limit on 22 pins, up to 1.07 ns, and the antenna rule on five nets, and 271 um
of trunk wire lies off the trunk rule. These misses lie in one band beside the
west column's east halo, between the two lane channels, where global routing
left its congested cells. With the trunk's clearance of section Clock trunk the
layout breaks no antenna rule, and 18 pins, up to 0.93 ns, stay over the limit
(run second-3.0). The register block's per-finger state is pulled
there by the four lanes, and lanes 2 and 3 send their results south through
it. They are left to the closure of release 3.0, in the floorplan and the
flow.

RTL freeze
----------

The RTL of release 3.0 is frozen at commit cf66dc6, and with it the outline of
section Outline and floorplan: a die of 2,784.00 um by 1,855.98 um
(5,167,048 um2), 53.1% used at the floorplan. The sign-off's limits restate
the die-area goal from this outline (5,166,950 to 5,167,150 um2) and the
soft-symbol goal of 1,440 ksps from the four-lane cases. A later change of the RTL needs a
reason from a sign-off report, a review or a failing test. Changes since
release 2.0:

* ``LANES`` is 4 in the top level, so ID reads 0xBA0B_0104.
* A simulation-only assertion in the top checks that a new finger's
  weight-valid flag is set before the combiner loads the data symbol that
  completed with its first pilot symbol, and every bound assertion reports
  its largest figure and its number of checks (section Bounds and the
  convergence deadline). The convergence bound now takes its 16-bit time
  difference at 16 bits, so that a convergence across the counter's wrap is
  not judged late. Reason: the design review of release 3.0 (F3). The
  synthesized netlist is unchanged (run bound-2).

Changes since the freeze, each with a directed run that failed before it
(run mend-1):

* A lane whose clock gate has opened takes no slot and drops its fetch until a
  sample write has set its slot timing (section Lane schedule). Reason: the
  directed runs ``rewrite`` and ``toggle``, in which a finger started with a
  stale word or on a slot cut short.
* The registers that drive the finger table's pins take the core reset at a
  clock edge (section Resets). Reason: the directed run ``reset_write``, whose
  watcher saw the macro's address move between clock edges as its enables
  fell.
* The event line's simulation checks exempt the periods that a frame mark off
  the boundary disturbs (section Combiner event line, Checks). Reason: the
  directed run ``offmark``. The synthesized netlist is unchanged by this one.
* A lane's clock gate also stays open while the enable bit that the lane read
  for its coming slot is set (section Lane schedule). Reason: the directed
  run ``release``, in which a finger whose ENABLE bit was cleared and set again
  across the start of its frame-start slot ran that slot with a lost clock
  edge and gave wrong first-segment sums.
* The power iteration's y check and the pilot read bound leave out the
  convergences and pilot symbols that a frame mark off the boundary disturbs
  (section Power iteration). Reason: the directed run
  ``markconv``. The synthesized netlist is unchanged by this one.


Verification
============

The reference model in ``model/`` implements this specification at symbol
level and bit-exactly: transmitter, four-antenna multipath channel and
receiver. It also writes the testbench cases in ``tests/cases`` (``make
cases``), and each case has a text file that describes it. The outputs and
counters are fixed at symbol level because every bus operation in a case is
kept away from the points where its exact cycle would matter. The testbench
compares every soft symbol and counter with the case files.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - purpose
   * - ``workload``
     - full load, every finger (96 at four lanes), measures
       ``soft_symbol_ksps`` over whole slots
       against the goal under Lanes, and gives the activity for power
   * - ``idle``
     - samples without fingers, the idle power activity; then, after both
       resets, the ``restart`` case: one finger stopped, drained, rewritten
       to another user and started again, whose first pilot must give
       R = y y^H afresh, with R w near the top of the 16-bit range
   * - ``newfinger``
     - a four-finger user added in a busy pilot segment, and an enable in the
       middle of a user's frame
   * - ``allfingers``
     - every finger enabled together, late fingers counted; then, after both
       resets, the ``copies`` case: a convergence copy taken in segment k is
       refused to the hand-overs of segment k + 1, for k of every value
       modulo 4
   * - ``backpressure``
     - decoder back-pressure and output overflow
   * - ``reconfig``
     - disable, drain, rewrite and enable again, refused writes; then the
       ``drain`` case: at full load the enable words are cleared one at a
       time with refused configuration writes in each drain, one finger runs
       on alone for three pilot symbols and is then rewritten to a new user,
       whose first pilot must give R = y y^H afresh
   * - ``limits``
     - full-scale input at SF 256 and look-backs 0 and 383
   * - ``zeroweak``
     - zero pilot, failed antenna and a weak finger; then, after both
       resets, the ``framewrap`` case:
       two users start in the last ten segments of a frame, so every event
       of theirs in the next frame has its segment before its finger's
       offset and takes the wrap of section Release 2.0, Combiner event
       line
   * - ``reset_core``, ``reset_bus``
     - each reset at its minimum length in mid-traffic, with a transfer in
       flight and one in the first cycle after the release; ``reset_bus``
       also runs the case of both resets together
   * - ``reset_sweep``
     - both resets alone and together, asserted in every cycle of a transfer
       between the clocks, from a random start state
   * - ``frame_slip``
     - the frame-slip bit and the metal revision, in the cases below

Every run also checks that ``sym_valid`` falls and ``hreadyout`` falls within
0.02 ns of their reset's assertion, before any clock edge (the resets act
asynchronously), and that a disabled finger has cleared BUSY and VALID five
segments after the write that disabled it.

The sign-off takes twelve runs at most, so the ``reset_both`` case runs inside
the ``reset_bus`` run, the ``drain`` case inside the ``reconfig`` run and the
``framewrap`` case inside the ``zeroweak`` run.
The ``framewrap`` case needs 1,220 segments, because a finger starts only at
its user's frame start and the segment index wraps only after a whole frame.
The ``zeroweak`` run then takes about 1.29 million cycles, fewer than the
``frame_slip`` run.

The ``set_with_clear`` case
needs the cycle in which a STATUS write clears the bit, which only the
register block knows. A second bench repeats the run with a watcher bound on
the register block, which counts the cycles in which a set meets a clear and
requires at least one, so the case is exact on the RTL. On a netlist the case
sweeps the mark's offset against the write and checks that the bit is never
lost.

.. list-table:: Cases of the frame_slip run
   :header-rows: 1
   :widths: 26 74

   * - case
     - stimulus and expected result
   * - ``slip_at_5000``
     - a mark at sample 5,000 of a frame after the block has started sets
       bit 2
   * - ``mark_on_boundary``
     - a mark 76,800 samples after the last one, on sample 0 of the next
       frame, leaves bit 2 clear
   * - ``first_mark``
     - the first mark after a core reset starts the block (``frame_seen``)
       and leaves bit 2 clear
   * - ``marks_back_to_back``
     - marks on two consecutive samples, the first on the boundary: the first
       leaves bit 2 clear and the second sets it
   * - ``mark_index_bits``
     - for each sample-index bit b from 1 to 12, the first mark after a core
       reset and a second one 2^b samples later, whose index has bit b alone
       set: the second mark sets bit 2 (bits 13 to 16 alone would each cost most of a frame, and are
       left to the equivalence proof of the netlist)
   * - ``mark_without_valid``
     - ``ant_frame`` high off the boundary in a cycle without ``ant_valid``
       leaves bit 2 clear and the sample index running on
   * - ``status_write_clears``
     - after a slip, a STATUS write of 0, and after another one a write of
       all ones, each clear bit 2
   * - ``set_with_clear``
     - a STATUS write whose clear falls in the cycle in which a mark sets the
       bit leaves bit 2 set
   * - ``core_reset_clears``
     - ``rst_core_n`` asserted with bit 2 set clears it
   * - ``bus_reset_keeps``
     - ``hresetn`` asserted alone with bit 2 set leaves it set
   * - ``status_write_okay``
     - a STATUS write gets OKAY, and one with bit 2 clear changes nothing
   * - ``unaligned_status_write``
     - a write to STATUS with ``haddr[1:0]`` not zero gets ERROR and leaves
       bit 2 set
   * - ``slip_during_recovery``
     - the host's sequence of the baobab-rake interface, section Frame slip,
       with a second mark off the boundary after the clearing write and
       before the fingers are enabled again: bit 2 reads 1 once the sequence
       ends
   * - ``id_revision``
     - ID reads 0xBA0B_0100 + ``LANES``, with the metal revision 1 in bits
       [11:8]

The register rules that the ``limits`` and ``reconfig`` runs check follow the
table of section Revision 1.3: the revision's testbench takes a STATUS write
as OKAY and ID bits [11:8] as 1, and the base's testbench takes them as ERROR
and 0.

The idle run is also repeated with ``+gate_watch`` as a second bench, whose
watchers are bound on the kit's clock gate cells and on the sample writer.
The main bench cannot carry them, because it must not reach inside the design.
From the third segment start after the core reset to the end of the idle case,
every gate's enable and test enable must stay low and its gated clock still,
while the clock into each gate and the sample writer's clock run in every
cycle. Then ``scan_mode`` is raised for 64 cycles with ``scan_en`` low. Every
gate must pass each clock edge while it is high and be closed again once it
falls. The cell watchers work in every view of the design. The sample writer
is watched only where its module is kept, which excludes the flat netlists.
