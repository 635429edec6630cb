=========================
baobab-rake integration
=========================

baobab-rake is a hard block for one sector of the uplink modem, and the modem
carries six of them. Each block is built with three lanes (72 fingers) and
eight SRAMs in IHP SG13G2. It is one flat level, ``baobab_rake``, of
2,716.8 um by 1,821.96 um (4,949,901 um2), a 3:2 landscape rectangle fixed at
RTL freeze. Its core starts 10.08 um inside the west and east edges and
11.34 um inside the south and north edges. Signals use Metal1 to Metal5, the
supply is brought out on TopMetal1, and TopMetal2 is left to the chip. The
ports and registers are specified in the baobab-rake interface. Each figure
below names the run that made it: release-1.2, the release's sign-off runs
and the project's own checks on its layout, or views-2, the first comparison
of the views with an independent timer, on release 1.0's layout.

These notes cover the three-lane releases up to 2.0. Release 3.0 is built
with four lanes (96 fingers) and nine SRAMs on a die of 2,784.00 um by
1,855.98 um (5,167,048 um2) with the same edges, pin sides and supply layers.
Its views, pins and timing model are given here once its layout is closed.


Views
=====

``make handoff`` builds the hand-off views from the final routed database
into ``build/handoff``. Its ``MANIFEST`` gives each file's mode, corner, size,
SHA-256 digest and the commit it was built from, and ``READBACK`` records how
each view was read back by the program that will consume it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``baobab_rake.gds``
     - the layout as signed off, with the kit's cell and SRAM layouts merged
   * - ``baobab_rake.lef``
     - the outline, every signal pin on its edge as placed, VDD and VSS pins
       on the TopMetal1 straps, and obstructions on Metal1 to Metal5 and
       TopMetal1 outside the pins, with nothing on TopMetal2
   * - ``baobab_rake.MODE.CORNER.lib``
     - the ports' setup, hold and clock-to-output arcs against ``clk_core``
       and ``hclk``, for ``func`` and ``scan_shift`` at the slow, typical and
       fast corners
   * - ``baobab_rake.v``, ``baobab_rake.pg.v``
     - the final netlist without and with supply pins, without filler cells
   * - ``baobab_rake.CORNER.spef``
     - the routed parasitics of the slow, typical and fast corners, as the
       sign-off extracts them
   * - ``baobab_rake.MODE.CORNER.sdc``
     - the constraints of one mode as timed at one corner, self-contained,
       with the derates and the clock uncertainty

The SPEF of each corner is extracted by OpenROAD from the routed DEF, with
the kit's one nominal rule set, and carries the corner's capacitance factor in
its unit (1.12 slow, 1.0 typical, 0.88 fast). This is the extraction that the
block's sign-off and its own timing checks read, and each file equals the
sign-off's parasitics of the released layout but for its date line
(views-2, on release 1.0's layout).
The layout tool's own extraction is not used, because it reads the worst
internal setup path 0.12 ns more optimistic at the slow corner.

The Liberty views are timed on these SPEF files. Their arcs are measured from
the block's clock pins and include its clock insertion delay. Every arc
carries the derates of the block's SDC at its corner: the setup, hold and
reset arcs as the model writer takes them from the timer, and the
clock-to-output arcs timed again with the derates at every table point,
because the model writer leaves those underated. Each input of a gate is
timed alone, as the cell tables give it, with no credit for inputs that
switch together (views-6). The block's instance must
therefore take no cell derate from the chip (see Long-life set-up), and the
clock uncertainty must be added by the chip's own constraints. The resets are
bounded by 8.68 ns from their source, as in the block's SDC, and not by the
view's reset arcs, which count the clock insertion delay.

An independent timer that reads only the hand-off netlist, SPEF and SDC and
the kit's Liberty, with the derates, agrees with every port arc of every view
to within 7.4 ps on release 1.2's views (release-1.2), and the SDC's worst
setup and hold at each corner agree with the sign-off's within 0.5 ps (views-3).
``make handoff-check`` repeats the comparison of the arcs on a build.

.. list-table:: Corners
   :header-rows: 1
   :widths: 14 36 50

   * - corner
     - libraries
     - derates as timed
   * - slow
     - cells 1.08 V, 125 C; SRAMs 1.08 V, 125 C
     - late cell delay 1.113 (OCV 1.05 times the end-of-life 1.06), early
       0.95, nets 1.05 late and 0.95 early
   * - typical
     - cells and SRAMs 1.20 V, 25 C
     - as fast
   * - fast
     - cells 1.32 V, -40 C; SRAMs 1.32 V, -55 C
     - late cell delay 1.05, early 0.95, nets 1.05 and 0.95

Setup must be met at the slow corner and hold at every corner, with 0.26 ns
setup and 0.05 ns hold uncertainty. The kit has no SRAM view at
-40 C, so the fast corner takes its -55 C SRAM view.


Pins and budgets
================

Every output is driven by a flip-flop. The block's timing assumes
sg13g2_buf_4 driving every input, 20 fF on each output and 30 fF on the
AHB-Lite outputs. The signal pins sit on the die edge, on Metal3 at the west
and east edges and on Metal2 at the north and south edges, but for the two
clock pins, which are on Metal4, 0.4 um wide. Positions are the pin centres
along the edge, from the south-west corner, on the released layout
(release-1.1; the pins have not moved since).

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 12 24

   * - edge
     - ports
     - position (um)
     - clock
     - budget
   * - west
     - ``ant_sample[63:0]``, ``ant_valid``, ``ant_frame``
     - y 1,051.68 to 1,349.88
     - clk_core
     - input 3.9 ns
   * - east
     - ``sym_i[15:0]``, ``sym_q[15:0]``, ``sym_symbol[9:0]``,
       ``sym_user[6:0]``, ``sym_valid``
     - y 829.08 to 1,039.08
     - clk_core
     - output 3.5 ns
   * - east
     - ``sym_ready``
     - y 963.48
     - clk_core
     - input 3.5 ns
   * - north
     - ``haddr[11:0]``, ``hsel``, ``hwrite``, ``hready``, ``htrans[1:0]``,
       ``hsize[2:0]``, ``hwdata[31:0]``
     - x 1,924.32 to 2,295.84, with ``htrans[0]`` at 2,693.28
     - hclk
     - input 9 ns
   * - north
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - x 1,980.48 to 2,131.68
     - hclk
     - output 9 ns
   * - north
     - ``hclk``, ``hresetn``
     - x 1,976.16 and 2,127.36
     -
     - reset 8.68 ns
   * - south
     - ``clk_core``, ``rst_core_n``
     - x 1,378.08 and 1,816.32
     -
     - reset 8.68 ns
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 848.64 to 1,911.36
     - see Scan
     - see Scan

The budgets are maximum delays, and every minimum delay is 0 ns. They hold in
both modes, because the functional ports keep theirs while the chains shift. Each budget is the time used outside the block, counted from
the clock edge at the block's mean insertion delay of that clock (see Clocks).
``htrans[0]`` is not read, because the slave serves SEQ and NONSEQ alike.
The resets are bounded at 8.68 ns from their pins, with no hold check.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - scan_shift
   * - ``clk_core``
     - 115.2 MHz (8.68 ns)
     - 25 MHz (40 ns)
   * - ``hclk``
     - 50 MHz (20 ns), asynchronous to ``clk_core``
     - 25 MHz (40 ns), from its own tester channel

The only paths between the domains are the bus handshake, its held data
registers and the reset-state synchronizers. They are bounded at one core
period (8.68 ns) without clock latency in both modes and have no hold check,
so the chip needs no phase relation between the two clocks.

Each clock enters at its pin and is distributed inside the block, so the chip
sees its insertion delay. The chip's timing must place the launch and capture
edges of every port at the port registers' clock arrival below, and take the
spread as skew. The table gives the clock pin arrival at the registers behind
each interface, late at the slow corner and early at the fast corner, measured
on the released layout with the project's clock skew check (release-1.2).

.. list-table:: Insertion delay at the port registers (ns)
   :header-rows: 1

   * - registers
     - count
     - slow, late, min to max
     - slow, late, mean
     - fast, early, min to max
   * - antenna inputs
     - 66
     - 1.878 to 1.974
     - 1.950
     - 0.687 to 0.715
   * - ``sym_ready``
     - 100
     - 1.851 to 1.911
     - 1.881
     - 0.706 to 0.731
   * - soft-symbol outputs
     - 50
     - 1.851 to 1.911
     - 1.877
     - 0.706 to 0.731
   * - AHB-Lite inputs
     - 51
     - 0.693 to 0.702
     - 0.697
     - 0.273 to 0.278
   * - AHB-Lite outputs
     - 34
     - 0.693 to 0.702
     - 0.695
     - 0.273 to 0.278

The sign-off measured the port registers of each clock about their mean at
0.077 ns (``clk_core``, mean 1.797 ns) and 0.006 ns (``hclk``, mean 0.647 ns)
at the slow corner, and 0.047 ns (mean 0.770 ns) and 0.003 ns (mean
0.289 ns) at the fast corner (release-1.2), against its limits of 0.5 ns and
0.6 ns. These means over all the clock's registers are the reference edge of
the port budgets. By the project's own count the antenna and soft-symbol
registers lie within 0.065 ns of their common mean at slow, against 0.2 ns.
Core skew inside the block is 0.373 ns (release-1.2), within 0.6 ns.


Resets
======

``rst_core_n`` and ``hresetn`` are active low, assert asynchronously and are
released inside the block through a two-flop synchronizer in their own
domain. Each must be held low for at least 320 ns, which covers 32
``clk_core`` cycles and 8 ``hclk`` cycles, with both clocks running, because
the finger table's requesters take ``rst_core_n`` at a ``clk_core`` edge. The
two may be asserted independently.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the chip sees
   * - ``rst_core_n``
     - the datapath stops and drops every symbol inside the block, and
       every bus transfer is answered ERROR until the reset ends. The block
       then waits for the next ``ant_frame``, so the front end must keep
       marking frame starts.
   * - ``hresetn``
     - ``hreadyout`` is held low while ``hresetn`` is low and for two
       ``hclk`` cycles after it rises. No master may start a transfer to the
       block in that time, unless ``hready`` then follows the block's
       ``hreadyout``. Such a transfer otherwise completes with OKAY and is not
       performed. The datapath keeps running.

In scan mode (``scan_mode`` high) both resets reach every register straight
from their pins, so the chip's test controller drives them.


Power
=====

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide. VDD
straps run the full height at x = 66.78 + 75.6 n um (n = 0 to 34), with three
short VDD pieces at x = 19.88 um, and VSS straps at x = 28.98 + 75.6 n um
(n = 0 to 35). The block's grid below them uses Metal1 rails under the rows
and Metal5 straps over the SRAMs.

The chip connects to the block only where its horizontal TopMetal2 rails
cross these straps. The IR-drop analysis assumed VDD rails at
y = 25 + 100 n um (n = 0 to 17) and VSS rails at y = 75 + 100 n um
(n = 0 to 17), a pitch of 100 um per net, with ideal sources at the 636 VDD
and 648 VSS crossings. Positions are in the block's own frame and move with
the instance's orientation. From these sources the static drop was 0.095% on
VDD and 0.063% on VSS (release-1.2), against the block's 2% per rail. The chip
must place its rails at these positions, or repeat the analysis with its own.
The chip's drop down to the crossings adds to the block's and must fit the
chip's share of the supply budget.


Routing
=======

The chip must not route over the block below TopMetal2. Metal1 to Metal5
carry the block's signals and grid and TopMetal1 its straps, and the LEF
abstract obstructs them all. Chip wiring reaches the signal pins at the die
edge on their own layers.

Clock nets of the chip above the leaf level, including the nets that drive
``clk_core`` and ``hclk``, must keep to Metal4 and Metal5 at twice the minimum
width and spacing, as the block's own do. The clock pins are on Metal4 at
that width, so a chip clock net reaches them on Metal4 straight from the die
edge.


Placement
=========

The six sector instances are placed as separate instances of the one
abstract. Each keeps its pins toward the logic it serves: the antenna inputs
toward its front-end filter and the soft symbols toward its decoder, whose
budgets of 3.9 ns and 3.5 ns leave little for wire. The block keeps its own
cells 10 um inside its edges, so chip cells need no halo for spacing, but the
chip must leave its wiring room in front of each pin group.

Because the rail rows are fixed in each block's frame, instances stacked in
one column at the same orientation must be offset by a whole number of
rail pitches in y. The block height of 1,821.96 um gives a stacking pitch of
1,900 um, which leaves a gap of 78.04 um between instances. Side by side the
spacing is free for the rails, and must leave room for the chip's wiring to
the west and east pins. A mirrored instance keeps the analysis if the rails
are mirrored with it, as above.


Long-life set-up
================

The product is built to a 15-year outdoor-cabinet grade, and the chip's own
timing of paths into and out of the block must apply the same set-up:

* at the slow corner, a late cell derate of 1.113 (OCV 1.05 times the
  end-of-life 1.06) and an early cell derate of 0.95, and 5% on nets both
  ways;
* maximum transition of 0.5 ns on data nets and 0.25 ns on clock nets;
* clock nets above the leaf level on Metal4 and Metal5 only, at twice the
  minimum width and spacing;
* setup uncertainty of 0.26 ns and hold uncertainty of 0.05 ns.

The block's Liberty views carry these derates on every arc. A chip run must
give the block's instance a cell derate of 1.0, early and late, so that the
chip's own cell derates do not act on the block's arcs a second time, and
must not derate the block's timing checks. The nets outside the block take
the chip's derates as usual. The SDC of each mode applies the set-up, so a run
that reads it times the block's ports as the block was signed off.


Scan
====

Scan is full and the chains are stitched after placement. Chain 0 holds the
hclk domain and chains 1 to 7 the core domain, each entering at ``scan_in[c]``
and leaving at ``scan_out[c]``. ``scan_mode`` opens every clock gate and takes
both resets straight from their pins, so the chip's test controller holds
``scan_mode`` high throughout a scan test. ``scan_en`` selects shift, and both
clocks shift at 25 MHz.

.. list-table::
   :header-rows: 1

   * - pins
     - func
     - scan_shift
   * - ``scan_in[0]``, ``scan_out[0]``
     - 2 ns on hclk, chains idle
     - 10 ns on hclk
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - 2 ns on clk_core, chains idle
     - 10 ns on clk_core
   * - ``scan_en``, ``scan_mode``
     - held low
     - 10 ns on clk_core


Spare cells and metal-only fixes
================================

The base layers carry spare cells for fixes in metal alone, 189 clusters of
13 cells each with their tie cells, 2,457 cells and 36,007 um2 in all (1.9% of
the standard-cell area). The specification, section Spare cells, gives the
plan and its reason; ``build/reports/spares.rpt`` lists every type with its
count and its largest distance from any row site.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cell
     - count
     - state in the base layers
   * - sg13g2_sdfrbp_1
     - 189
     - clocked by the tree (188 by clk_core, one by hclk in the bus
       slave's cluster), ``RESET_B``, ``D``, ``SCD`` and ``SCE`` tied low,
       outputs open, on no scan chain
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1,
       sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_buf_8
     - 189 each
     - inputs tied low, output open
   * - sg13g2_inv_1
     - 378
     - input tied low, output open
   * - sg13g2_tielo
     - 567
     - three a cluster, each tying up to eight spare inputs

A metal-only fix on these base layers follows these rules:

* Every cell keeps its place, master and orientation, and the outline, the
  pins and the layers below Metal1 stay as they are. Only Metal1 to Metal5 and
  Via1 to Via4 wiring changes; TopMetal1 and TopMetal2 keep the grid.
* A spare taken into use is disconnected from its tie cell on the pins that
  the fix drives, and its unused inputs stay tied. A tie cell may be left with
  no load. A fix adds no cell, and a new constant comes from another pin of a
  cluster's tie cells.
* Each spare stays dont_touch in the database, so that no repair resizes or
  removes it. The fix routes only the nets that it changes. The router may
  move short pieces of the wires beside them to keep spacing, and the fix
  lists each such net with the patch net beside it. Every other wire stays.
* A spare flip-flop keeps its clock. Its ``RESET_B`` goes to the nearest leaf
  net of the reset tree of its domain that drives fewer than eight loads, the
  kit's fanout limit. Its place on a scan chain, if the fix
  wants the coverage, is made as the specification's section Spare cells
  says, and the chain length in the scan test then grows by one.
* The nearest spare of each type lies within 140 um of every row site. A
  size-1 NOR2, AOI21 or XOR2 reaches the 0.5 ns transition limit at about
  39 fF at the slow corner, so a run longer than the bar takes the cluster's
  buffer.
* The fixed design goes through the whole sign-off again, with the base
  database's placement frozen, and the hand-off views are written anew. The
  LEF abstract does not change.

Revision 1.3
============

Revision 1.3 is the first metal-only change on these base layers. It adds
STATUS bit 2, ``frame_slip``, and the metal revision in ID bits [11:8]
(the baobab-rake interface, section Registers and section Frame slip).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - register
     - release 1.2
     - revision 1.3
   * - ID (0x000)
     - 0xBA0B_0003
     - 0xBA0B_0103, bits [11:8] the metal revision
   * - STATUS (0x008), bit 2
     - reads 0
     - ``frame_slip``, sticky, set by a frame mark off the frame boundary
   * - STATUS write, aligned
     - ERROR
     - OKAY, clears bit 2 whatever the data
   * - STATUS write, unaligned
     - ERROR
     - ERROR

The change takes 33 spares of six clusters: one sg13g2_sdfrbp_1, five
sg13g2_buf_8, six sg13g2_mux2_1, five sg13g2_nor2_1, and four each of
sg13g2_nand2_1, sg13g2_a21oi_1, sg13g2_o21ai_1 and sg13g2_inv_1.
Three clusters beside the sample writer's index registers form the set term,
and three beside the register block hold the flip-flop, the STATUS write
decode and the read terms. 2,424 spares are left. Around the used clusters the
nearest spare of a type lies up to 242 um from a row site, so 97.4 to 100% of
the row sites keep a spare of each type within 140 um (spare check of the
release 1.3 build).

Every cell, the outline, the pins and the layers below Metal1 are those of
release 1.2, and TopMetal1, TopVia1, TopMetal2 and TopVia2 are unchanged. The
masks that change are Metal1 to Metal5 and Via1 to Via4, nine in all. The
hand-off views are written anew from the revised layout.

Release 2.0
===========

Release 2.0 is a new tape-out of all layers with revision 1.3's function and
a smaller standard-cell area. Its registers, bus behaviour and ID value
(0xBA0B_0103 at three lanes) equal revision 1.3's, so software cannot tell a
2.0 die from a 1.3 die, and does not need to. The pins' names, edges, layers
and budgets, the clocks, resets and modes are unchanged. The outline, the
macro places, the pins' positions along their edges, the scan chain lengths
and the hand-off views are new. This section gives what changes for the
chip against release 1.2 and revision 1.3, which share their outline, pins
and supply straps. Its layout figures are those of the first release 2.0
layout (first-2.0), whose floorplan, pin placement and grid follow from the
frozen netlist and outline. The spare cells and the timing model are those
of the closing layout.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2 and 1.3
     - release 2.0
   * - width x height (um)
     - 2,716.80 x 1,821.96
     - 2,647.68 x 1,765.26
   * - area (um2)
     - 4,949,901
     - 4,673,844
   * - core box (um)
     - 10.08, 11.34 to 2,706.72, 1,810.62
     - 10.08, 11.34 to 2,637.60, 1,753.92
   * - origin
     - lower left corner, ``FOREIGN baobab_rake 0 0``
     - the same

The LEF abstract and the GDS give the same box, from (0, 0) to the width and
height, and the abstract still has nothing on TopMetal2.


Pins
----

Every signal pin keeps its edge, layer and shape: Metal3 pins of 0.72 um by
0.2 um on the west and east edges, Metal2 pins of 0.2 um by 0.72 um on the
north and south edges, and the clock pins on Metal4, 0.4 um by 2.0 um. The
positions are not a scaled copy of release 1.3's. Each interface is placed
on its layer's pitch (4.2 um on Metal3, 4.32 um on Metal2) inside a window
that the floorplan takes from the macros, so each group moved with its
window:

* North. The window runs from the east SRAM column to the core's east edge,
  which both moved west by the change in width. Every north pin moved by
  exactly -69.12 um in x and keeps its order.
* East. The window lies between ``u_cov`` and ``u_wgt``, and every group
  moved by -21.0 um in y in the same order. Within ``sym_i`` eight bits
  changed places.
* West. The window is centred between ``u_cbuf[1]`` and ``u_cbuf[2]`` and
  moved down by 37.8 um. The antenna pins were placed again in another bit
  order on one unbroken 4.2 um pitch, with ``ant_frame`` now in the middle of
  the group and ``ant_valid`` at its top.
* South. ``scan_in[1:0]`` stay where they were, ``scan_in[7:2]`` moved by
  -69.12 um with the east column, ``clk_core`` stays at the middle of the
  middle column, and ``scan_en``, ``scan_mode``, ``rst_core_n`` and
  ``scan_out[7:0]`` now form one group west of ``clk_core``.

The chip must therefore take every pin's position from the release 2.0 LEF
abstract. Positions below are pin centres along the edge, from the
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 8 36 7 20 20 9

   * - edge
     - ports
     - count
     - release 1.3 (um)
     - release 2.0 (um)
     - pitch (um)
   * - west
     - ``ant_sample[63:0]``, ``ant_valid``, ``ant_frame``
     - 66
     - y 1,051.68 to 1,349.88
     - y 1,013.88 to 1,286.88
     - 4.2
   * - east
     - ``sym_i``, ``sym_q``, ``sym_ready``, ``sym_symbol``, ``sym_user``,
       ``sym_valid``, in that order
     - 51
     - y 829.08 to 1,039.08
     - y 808.08 to 1,018.08
     - 4.2
   * - east
     - ``sym_ready``
     - 1
     - y 963.48
     - y 942.48
     -
   * - north
     - ``haddr``, ``hclk``, ``hrdata``, ``hready``, ``hreadyout``,
       ``hresetn``, ``hresp``, ``hsel``, ``hsize``, ``htrans[1]``,
       ``hwdata``, ``hwrite``, in that order
     - 87
     - x 1,924.32 to 2,295.84
     - x 1,855.20 to 2,226.72
     - 4.32
   * - north
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 34
     - x 1,980.48 to 2,131.68
     - x 1,911.36 to 2,062.56
     - 4.32
   * - north
     - ``hclk``, ``hresetn``
     - 2
     - x 1,976.16 and 2,127.36
     - x 1,907.04 and 2,058.24
     -
   * - north
     - ``htrans[0]``, not read
     - 1
     - x 2,693.28
     - x 2,624.16
     -
   * - south
     - ``scan_in[0]``, ``scan_in[1]``
     - 2
     - x 848.64 and 852.96
     - x 848.64 and 852.96
     - 4.32
   * - south
     - ``scan_en``, ``scan_mode``, ``rst_core_n``, ``scan_out[7:0]``
     - 11
     - x 1,319.52 to 1,349.76 (``scan_out``) and 1,794.72 to 1,820.64
     - x 1,246.08 to 1,297.92
     - 4.32
   * - south
     - ``clk_core``
     - 1
     - x 1,378.08
     - x 1,343.52
     -
   * - south
     - ``scan_in[7:2]``
     - 6
     - x 1,889.76 to 1,911.36
     - x 1,820.64 to 1,842.24
     - 4.32

On the east and north edges the later rows pick ports out of the first
row's range. On release 1.3 the west group had one gap of 29.4 um, between
the samples and ``ant_valid``. On release 2.0 the south group of eleven has
one gap of 12.96 um, after ``scan_en``.


Power pins
----------

The supply pins are the TopMetal1 straps, 4.0 um wide, on the same pitch and
x positions as before. They run the full height of the new die, from y = 0
to 1,765.26 um.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - net
     - release 1.2 and 1.3
     - release 2.0
   * - VDD
     - x = 66.78 + 75.6 n um (n = 0 to 34), and three short pieces at
       x = 19.88 um
     - x = 66.78 + 75.6 n um (n = 0 to 34), and three short pieces at
       x = 19.88 um, y 11.12 to 212.31, 951.93 to 1,157.31 and 1,171.17 to
       1,376.55 um
   * - VSS
     - x = 28.98 + 75.6 n um (n = 0 to 35)
     - x = 28.98 + 75.6 n um (n = 0 to 34), one strap fewer, because the
       strap at 2,674.98 um lies past the new east edge
   * - chip rail crossings used for IR drop
     - 636 VDD, 648 VSS
     - 636 VDD, 595 VSS

The chip's TopMetal2 rails keep the positions of section Power, VDD at
y = 25 + 100 n um and VSS at y = 75 + 100 n um. On the lower die they are
18 VDD rails (n = 0 to 17) and 17 VSS rails (n = 0 to 16). From those
crossings the static drop of the first layout was 0.053% on VDD and 0.051%
on VSS (first-2.0), against 2% per rail.

Instances stacked in one column at the same orientation must still be
offset by a whole number of 100 um rail pitches in y. For the height of
1,765.26 um the smallest such pitch is 1,800 um, which leaves 34.74 um
between instances for the chip's wiring to the north and south pins, and
1,900 um leaves 134.74 um.


Scan and spare cells
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 2.0
   * - chain 0 (``hclk``), flip-flops
     - 90
     - 90
   * - chains 1 to 7 (``clk_core``), flip-flops
     - 1,747 to 1,750
     - 1,590 to 1,594
   * - scan flip-flops
     - 12,328
     - 11,225
   * - spare clusters, cells
     - 189, 2,457
     - 186, 2,418

The spare flip-flops are on no chain in either release. The rules of section
Spare cells and metal-only fixes apply unchanged.


Timing model
------------

The port budgets, loads, drivers, clocks and the long-life set-up of the
views are unchanged (sections Pins and budgets, Clocks and Long-life
set-up). The Liberty figures below are those of the func view at the slow
corner, each the worst pin of its group at the port transitions that the
timer finds with the SDC as written. For release 1.3 they are read from
release 1.2's views, since revision 1.3 kept every cell and clock and its
own views were not kept for this table. For release 2.0 they are read from
the views of the release layout (views-5, section The release layout). The
mean insertion is taken over
every register of the clock, halfway between its early and late arrival, as
the sign-off gives it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (ns)
     - release 1.3
     - release 2.0
   * - ``clk_core`` mean insertion at its registers, slow / fast
     - 1.797 / 0.770
     - 1.832 / 0.781
   * - ``hclk`` mean insertion at its registers, slow / fast
     - 0.647 / 0.289
     - 0.479 / 0.223
   * - ``ant_*`` setup / hold, worst pin
     - -0.291 / 1.154
     - -0.410 / 1.213
   * - ``sym_ready`` setup / hold
     - 1.198 / 0.678
     - 1.267 / 0.808
   * - AHB-Lite inputs setup / hold, worst pin
     - 2.457 / 0.046
     - 2.503 / -0.071
   * - ``sym_*`` clock-to-output, max / min
     - 4.086 / 2.806
     - 4.129 / 2.852
   * - AHB-Lite outputs clock-to-output, max / min
     - 2.706 / 1.414
     - 2.467 / 1.360
   * - ``scan_out`` clock-to-output, max / min
     - 3.809 / 1.958
     - 4.096 / 1.763
   * - worst setup / hold slack of the SDC as written
     - 0.371 / 0.350
     - 0.392 / 0.325

On the closing layout every input port drives one buffer or hold delay
cell, ``haddr[7]`` and ``haddr[9]`` included, but for ``scan_en``, which
drives two inverters and is held by case analysis in func, and the unread
``htrans[0]``. The first layout left ``haddr[7]`` and ``haddr[9]`` on logic
gates, and the setup arcs of ``hsel``, ``hready``, ``hsize`` and
``htrans[1]`` read up to 46 ps above the netlist's timing (views-4). On the
closing layout's views they agree with it within 0.4 ps, and an independent
timer agrees with every port arc of every view within 9.0 ps (views-5).
