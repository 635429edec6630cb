lanes-1: first synthesis at three, four and five lanes
=======================================================

The complete RTL was synthesized at the slow corner with the flow's own script (``make lanes``), once for each
accepted lane count, to choose ``LANES``. The script keeps every register as written and reads the process LEF
for wire loads, so the counts include the register policy's cost. The constraints were those of the functional
mode, with derates and uncertainty.

======  =======  =========  ===================  =================================
LANES   cells    registers  area um2 with SRAMs  estimate at 8.68 ns
======  =======  =========  ===================  =================================
3       99,370   12,951     2,456,653            met, 0.14 ns to spare
4       106,979  14,128     2,731,024            met, 0.20 ns to spare
5       114,445  15,355     3,003,967            met, 0.31 ns to spare
======  =======  =========  ===================  =================================

A lane costs about 7,500 cells, so every count lies about three times over the planned 32,000. Three lanes
lies nearest. A synthesis of the four-lane design with every module kept shows where the cells are:

========================  ======  ===========
module                    cells   area um2
========================  ======  ===========
rake_power_iter           41,506  582,828
rake_covariance           21,477  324,553
rake_combiner             8,189   115,005
rake_comb_delay           6,004   127,949
rake_lane (each of four)  3,900   58,500
rake_regs                 3,728   59,601
rake_comb_sym_fifo        3,511   66,610
rake_accumulator          2,736   40,334
others                    1,100   25,000
========================  ======  ===========

The power iteration and the covariance unit hold two thirds of the cells. The combiner's event delay line is
built of flip-flops (6,000 cells for one queue).

Not checked: the counts were taken while the RTL was still changing; later builds at three lanes gave 96,000 to
99,000 cells.
