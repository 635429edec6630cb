=========================
baobab-rake integration
=========================

baobab-rake is a hard block for one sector of the uplink modem, and the modem
carries six of them. Each block is built with three lanes (72 fingers). It is
a 3:2 landscape rectangle, about 2.14 mm by 1.43 mm at the planned cell area
and fixed at RTL freeze, with signals on Metal1 to Metal5 and its supply on
TopMetal1. TopMetal2 is left to the chip. This note gives what the chip needs
to place, power, clock and connect the block. The ports and registers are
specified in the baobab-rake interface document.


Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 20

   * - interface
     - edge
     - ports
     - clock
   * - antenna input
     - west
     - ``ant_valid``, ``ant_frame``, ``ant_sample[63:0]``
     - clk_core
   * - soft symbols
     - east
     - ``sym_valid``, ``sym_ready``, ``sym_i[15:0]``, ``sym_q[15:0]``,
       ``sym_user[6:0]``, ``sym_symbol[9:0]``
     - clk_core
   * - AHB-Lite
     - north
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - hclk
   * - core clock and reset
     - south
     - ``clk_core``, ``rst_core_n``
     -
   * - scan
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both, in scan_shift

Every output is driven by a flip-flop. The block's timing views assume
sg13g2_buf_4 driving every input, 20 fF on each output and 30 fF on the AHB
outputs.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - interface
     - mode
     - budget
     - meaning
   * - antenna input
     - func
     - input 3.9 ns
     - of the 8.68 ns core period, used outside the block by the front-end
       filter
   * - soft symbols
     - func
     - input and output 3.5 ns
     - of the core period, used outside the block by the decoder
   * - AHB-Lite
     - func
     - input and output 9 ns
     - of the 20 ns hclk period, used outside the block by the fabric
   * - scan
     - scan_shift
     - input and output 10 ns
     - of the 40 ns shift period

The budgets are taken from the mean clock arrival at the ``ant_`` and
``sym_`` port registers, which are balanced as one group within 0.2 ns of that
mean. Core skew inside the block is within 0.6 ns. Setup uncertainty in the
block is 0.26 ns and hold uncertainty 0.05 ns.


Clocks and resets
=================

``clk_core`` runs at 115.2 MHz (30 times the chip rate) and ``hclk`` at 50 MHz,
asynchronous to each other. In scan shift both run at 25 MHz from their own
ports. The only paths between the domains are the bus handshake, its held
data registers and the reset-state synchronizers, constrained to settle within
one core period.

``rst_core_n`` and ``hresetn`` assert asynchronously and are released
synchronously inside the block. Each must be held low for at least 320 ns. The
two may be asserted independently. A core reset stops the datapath and drops
symbols inside the block, and the bus slave answers ERROR until it ends. A bus
reset leaves the datapath running. After a core reset the block waits for the
next ``ant_frame``, so the front end must keep marking frame starts.


Power grid
==========

The block's grid uses Metal1 rails under the rows, which rise straight to
vertical TopMetal1 straps, and Metal5 straps across each SRAM's Metal4 supply
pins, which meet the TopMetal1 straps above. Metal5 straps over the rows left
rails beside them unconnected, so they lie over the SRAMs only. The TopMetal1
straps are the block's supply pins (VDD and VSS). The chip connects to the
block only where its TopMetal2 rails cross the TopMetal1 straps. The chip's
TopMetal2 rails run horizontally, each net at a pitch of 100 um, VDD at
y = 25 + 100 n um and VSS at y = 75 + 100 n um from the block's south edge. The
block's static IR drop is analysed with its sources at these crossings only,
never at every strap.

The block is signed off at 2% static IR drop per rail from those sources. The
chip grid's own drop down to the crossings adds to it and must fit the chip's
share of the total supply budget.


Scan
====

Scan is full and the chains are stitched after placement. Chain 0 holds the
hclk domain and chains 1 to 7 the core domain, each entering at ``scan_in[c]``
and leaving at ``scan_out[c]``. ``scan_mode`` opens every clock gate and takes
both resets straight from their ports, so the chip's test controller holds
``scan_mode`` high throughout a scan test and drives the resets itself.
``scan_en`` selects shift.


Hand-off views
==============

The repository's Makefile builds the views from one clean rebuild: GDS, LEF
(with the TopMetal1 supply pins and the signal pins on their edges), Liberty at
the slow and fast corners, the gate-level netlist, SPEF and the SDC of each
mode. Figures that rest on an abstract or typical-only SRAM model are marked as
estimates in the run records.
