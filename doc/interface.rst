=====================
baobab-rake interface
=====================

The block has three interfaces: the antenna sample input in the core clock
domain, the soft-symbol output to the decoder in the same domain, and an
AHB-Lite slave in the hclk domain through which the host configures fingers and
reads status. The function behind them is given in the
baobab-rake specification. All outputs come straight from flip-flops.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115.2 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ant_valid``
     - in
     - 1
     - clk_core
     - a sample is present, exactly once every 15 cycles
   * - ``ant_frame``
     - in
     - 1
     - clk_core
     - with ``ant_valid``: this sample is sample 0 of a radio frame
   * - ``ant_sample``
     - in
     - 64
     - clk_core
     - antenna a (0 to 3): I at [16a+7:16a], Q at [16a+15:16a+8], signed
       8-bit
   * - ``sym_valid``
     - out
     - 1
     - clk_core
     - a soft symbol is offered
   * - ``sym_ready``
     - in
     - 1
     - clk_core
     - the decoder takes the offered symbol
   * - ``sym_i``, ``sym_q``
     - out
     - 16 each
     - clk_core
     - soft symbol, signed
   * - ``sym_user``
     - out
     - 7
     - clk_core
     - user number from the finger configuration
   * - ``sym_symbol``
     - out
     - 10
     - clk_core
     - data symbol index within the user's frame (0 to 599, 299 or 149 at
       SF 64, 128, 256)
   * - ``hclk``
     - in
     - 1
     -
     - bus clock, 50 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - async
     - bus reset, active low
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - hclk
     - AHB-Lite select, direction and ready
   * - ``haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size, only 2 (32 bits) is legal
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - hclk
     - ready and response
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - shift enable, and test mode (gates open, resets from the ports)
   * - ``scan_in``
     - in
     - 8
     -
     - chain 0 in the hclk domain, chains 1 to 7 in the core domain
   * - ``scan_out``
     - out
     - 8
     -
     - tied low in the RTL, driven by the chains after stitching


Antenna input
=============

The input registers capture ``ant_valid``, ``ant_frame`` and ``ant_sample`` in
every cycle. The first sample with ``ant_frame`` after a core reset starts the
block (STATUS.frame_seen). Each later ``ant_frame`` restarts the sample index
at 0, and otherwise the index wraps after 76,800 samples by itself, so a frame
mark every 76,800 samples changes nothing. A frame mark off that boundary
resynchronizes the segment timing. Every finger that is active across such a
mark gives undefined results until its user's next frame start, and the host
disables every finger (or resets the core) before it moves the frame timing on
purpose. The mark can also stop one active finger in each lane although its
ENABLE bit stays set. Such a finger drains as if released and starts again at
its user's next frame start. On revision 1.3 a mark off the boundary also sets
STATUS bit 2 (section Frame slip). A mark without ``ant_valid`` is ignored.
Samples must arrive exactly every 15 cycles. Any other spacing gives undefined
results but never locks the block up.


Soft-symbol output
==================

The output is a valid/ready port fed by a 16-entry FIFO. A symbol is
transferred in a cycle with ``sym_valid`` and ``sym_ready`` both high. While
``sym_ready`` is low, ``sym_valid`` and the data stay as they are. Symbols
leave in the order the combiner closes them: segment by segment, and within a
segment in the order of the users' first finger numbers. A symbol that finds
the FIFO full is dropped and DROP_COUNT is incremented, and the symbols that do
leave remain in order. With ``sym_ready`` held high the FIFO never fills,
because a segment closes at most one symbol per user.


Bus protocol
============

The slave supports single and back-to-back 32-bit transfers. IDLE and BUSY
transfers, and cycles without ``hsel``, get a zero-wait OKAY and change
nothing. A NONSEQ or SEQ transfer is carried to the core through a four-phase
request and acknowledge, and ``hreadyout`` is low until the core answers. An
ERROR is given in two cycles (``hresp`` high with ``hreadyout`` low, then
``hresp`` high with ``hreadyout`` high). A transfer that is refused changes
nothing.

The slave holds ``hreadyout`` low while its own reset is asserted, that is
while ``hresetn`` is low and for the two hclk cycles after it rises, in which
the reset synchronizer releases. No master may start a transfer to the block
while ``hresetn`` is low or in the two hclk cycles after it rises, unless
``hready`` then follows the block's ``hreadyout``. Such a transfer otherwise
completes with OKAY and is not performed. Note that the AHB-Lite protocol
recommends a high ``hreadyout`` during reset.

A transfer gets ERROR for any of these reasons:

* ``hsize`` other than 2, or an address with ``haddr[1:0]`` not zero,
* an unmapped address, or a finger register of a finger n >= ``NF``,
* a write to a read-only register other than the counters (STATUS is
  read-only on release 1.2 and writable on revision 1.3),
* a configuration write while the finger's ``en_req`` or ``busy`` is set,
* a configuration write with a field out of range: the spreading-factor code 3
  in CFG_LO, or an offset of 1,200 or more or a look-back of 384 or more in
  CFG_HI (each half is checked on its own),
* any write to a generator state word,
* any transfer while the core is in reset (see the reset rules below).


Registers
=========

Registers are 32-bit words at byte addresses ``haddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 16 34

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0xBA0B_0000 + ``LANES`` on 1.2, 0xBA0B_0100 + ``LANES`` from 1.3 on
     - [11:8] metal revision, [3:0] ``LANES``
   * - 0x004
     - CTRL
     - RW
     - 0x0010_0004
     - [2:0] forget shift m, [20:16] out_shift
   * - 0x008
     - STATUS
     - RO on 1.2, RW on 1.3
     - 0
     - [0] frame_seen, [1] any finger busy, [2] frame_slip (1.3, sticky,
       a write of any value clears it)
   * - 0x010
     - INVALID_COUNT
     - RO, write clears
     - 0
     - [15:0]
   * - 0x014
     - DROP_COUNT
     - RO, write clears
     - 0
     - [15:0]
   * - 0x018
     - ZERO_NORM_COUNT
     - RO, write clears
     - 0
     - [15:0]
   * - 0x020 + 4i
     - ENABLE_i (i = 0 to 3)
     - RW
     - 0
     - ``en_req`` of fingers 32i to 32i+31
   * - 0x030 + 4i
     - BUSY_i
     - RO
     - 0
     - ``busy`` of fingers 32i to 32i+31
   * - 0x040 + 4i
     - VALID_i
     - RO
     - 0
     - weight-valid flags of fingers 32i to 32i+31
   * - 0x800 + 16n
     - CFG_LO(n)
     - RW
     - kept in SRAM
     - configuration bits [31:0] of finger n
   * - 0x804 + 16n
     - CFG_HI(n)
     - RW
     - kept in SRAM
     - configuration bits [63:32] of finger n
   * - 0x808 + 16n
     - STATE_LO(n)
     - RO
     - kept in SRAM
     - generator x register of finger n in [24:0], [31:25] read 0 once a
       lane has written the word
   * - 0x80C + 16n
     - STATE_HI(n)
     - RO
     - kept in SRAM
     - generator y register of finger n in [24:0], [31:25] read 0 once a
       lane has written the word

The table covers release 1.2 and revision 1.3, which differ only in ID and
STATUS. ID bits [11:8] give the metal revision, 0 on release 1.2 and 1 on
revision 1.3 and on releases 2.0 and 3.0, which keep revision 1.3's registers.
Releases 1.2 to 2.0 are built with ``LANES`` = 3, so ID reads 0xBA0B_0003 on
release 1.2 and 0xBA0B_0103 on revision 1.3 and release 2.0, with ``NF`` = 72.
Release 3.0 is built with ``LANES`` = 4, so ID reads 0xBA0B_0104 and ``NF`` is
96. STATUS bits [31:3] read 0,
and so does bit 2 on release 1.2. CTRL bits outside its two fields read 0. A
forget shift of 0 reads back as 0 and acts as 1 (lambda = 1 - 2^-m). The
out_shift scales the soft symbols, and its reset value of 16 suits a lightly
loaded sector. ENABLE, BUSY and VALID bits of fingers at or beyond ``NF``
read 0, and writes to them are ignored. Writing any value to a counter clears
it. Counters saturate at 65,535. A finger register of a finger that has never
been configured reads whatever the SRAM holds.

.. list-table:: Finger configuration word
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [23:0]
     - code
     - long scrambling code number (24 bits)
   * - [25:24]
     - sf
     - 0: SF 64, 1: SF 128, 2: SF 256, 3: refused
   * - [31:26]
     - reserved
     - written as 0, read back as written
   * - [42:32]
     - offset
     - the user's frame offset in segments (0 to 1,199), base 64 offset
   * - [43]
     - reserved
     -
   * - [52:44]
     - lookback
     - samples (0 to 383) by which the path arrives before the user's base
   * - [55:53]
     - reserved
     -
   * - [62:56]
     - user
     - user number (0 to 127), given out with the user's soft symbols
   * - [63]
     - reserved
     -

A CFG write updates only its own half through the SRAM bit mask.


Finger control
==============

The host configures a finger while it is disabled and not busy, then sets its
ENABLE bit. The finger starts at its user's next frame start (user segment 0)
and shows in BUSY from then on. Its weight-valid flag (VALID) is set after its
first pilot symbol has converged. To release a finger the host clears its
ENABLE bit. The finger stops when its lane next reaches it and drains until
the second segment start after that. Its state is then cleared, and BUSY and
VALID fall within ``NF`` + 3 cycles after that segment start. Only then may
its configuration be written again. A finger that is enabled again while it
drains may start at a frame start before BUSY falls. Its back-end state is
then cleared once more when the draining ends, which is harmless because its
first pilot symbol completes seven segments after the start.

The fingers of one user must have consecutive numbers and the same offset and
spreading factor, because the combiner closes a user's symbol when the next
data symbol belongs to another user. The base 64 offset must lie at or after
the user's latest path, so that every look-back is at most 383.


Frame slip
==========

On revision 1.3, STATUS bit 2 (``frame_slip``) is set at the second
``clk_core`` edge after a sample with ``ant_valid`` and ``ant_frame`` is
presented off the 76,800-sample boundary, once the block has started. A mark
on the boundary, the first mark after a core reset and a mark without
``ant_valid`` do not set it. The bit stays set until a STATUS write of any
value or a core reset clears it. A bus reset alone leaves it set.

When a STATUS read returns bit 2 as 1, the host clears the bit with a STATUS
write at once, before it disables or enables any finger. It then disables
every active finger, waits until their BUSY bits read 0, and enables each
again (section Finger control). A second slip during that recovery sets the
bit again and is seen at the next read. A clearing write made after the
recovery would erase it instead.

Software tells a revision 1.3 die from a release 1.2 die by ID bits [11:8].
It must not probe with a STATUS write, which a release 1.2 die answers with
ERROR. On release 1.2 bit 2 always reads 0, and a frame mark off the boundary
leaves no trace in the registers.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - bus write to the configuration of a finger that a lane serves
     - ERROR, because the finger has ``en_req`` or ``busy`` set. A lane never
       sees a configuration change during service, and the generator state
       word cannot be written at all.
   * - bus read of a finger's state word while its lane writes it back
     - the order is free: the read returns the state before or after that
       slot
   * - ENABLE write that sets a bit near the segment in which the user's frame
       starts
     - the order is free: the finger starts at this frame start or at the
       next one, a frame later
   * - ENABLE write that clears a bit near the lane's visit to the finger
     - the order is free: the finger stops in this segment or the next
   * - configuration write near the end of the finger's draining
     - the order is free: OKAY (written) or ERROR (not written)
   * - CTRL write while a pilot symbol or a user's symbol is processed
     - the order is free: that operation uses the old or the new value, and
       every later one the new value
   * - counter write in the cycle of an increment
     - the order is free: the counter reads 0 or 1 afterwards
   * - STATUS write in the cycle in which a mark off the boundary sets bit 2
       (revision 1.3)
     - the set wins: bit 2 reads 1 afterwards
   * - STATUS read near a mark off the boundary (revision 1.3)
     - the order is free: bit 2 reads 0 or 1, and every later read 1 until
       it is cleared
   * - sample write and lane read of one chip buffer in one cycle
     - the write goes first and the lane's read waits one cycle; the slot
       still ends in time
   * - accumulator access and a covariance, combiner or power-iteration
       read of ``u_acc_cch`` or ``u_acc_dch``
     - the accumulator goes first, then the covariance unit, then the power
       iteration (``u_acc_cch`` only); the reader waits for its grant and gets
       the data two cycles after it
   * - power iteration and combiner on ``u_wgt``
     - the power iteration goes first; the combiner waits for its grant
   * - combiner, lanes and a bus transfer on ``u_ftab``
     - the combiner first, then the lanes, lower lane number first, then the
       bus; the combiner and the lanes leave at least 20 of every 40 cycles
       free, so a bus access waits only a few cycles and ``hreadyout`` stays
       low meanwhile
   * - a new symbol and a full output FIFO
     - the new symbol is dropped and DROP_COUNT counts it
   * - a new symbol in the cycle in which the decoder takes a symbol from the
       full FIFO, or in the next cycle
     - the new symbol is dropped and DROP_COUNT counts it
   * - a transfer while the core is in reset and the handshake is idle
     - ERROR at once, without waiting for the core
   * - a transfer in flight when ``rst_core_n`` asserts
     - ERROR once the acknowledge has returned low, or OKAY if the core
       answered first; never corrupted read data, never a write to another
       address
   * - a transfer in flight when ``hresetn`` asserts
     - the transfer is abandoned; the core drops its acknowledge and ignores
       the request, and performs no write other than the one addressed
   * - a transfer whose address phase starts within 8 hclk cycles after
       either reset is released, within the limit on transfers during the
       bus reset (section Bus protocol)
     - OKAY or ERROR; every legal transfer after that window gets OKAY

The testbench never places a case operation where its order is free, and
checks the reset windows with transfers in every cycle around each reset.


Scan
====

``scan_mode`` holds every clock gate open and takes ``rst_core_n`` and
``hresetn`` straight from their ports. ``scan_en`` shifts the chains at 25 MHz
on both clocks, each chain within one domain. Chain 0 holds the hclk domain
and chains 1 to 7 the core domain.
