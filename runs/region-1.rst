region-1 to region-3: placement regions for the output FIFO (not kept)
=====================================================================

The ``sym_ready`` miss of final-3 ran from the pins in the channel between ``u_cov`` and ``u_wgt`` to the
FIFO's store and pop logic in the channel below and back to the output register (y 140 to 472 um for the
store, 829 to 1039 um for the pins). Three regions at the east end of the pins' channel were tried, each
judged at global route:

============  =====================================  =====================================================
run           region members                         result
============  =====================================  =====================================================
region-1      the FIFO's 797 named cells             GRT-0116: 1,327 nets must cross into the channel's
                                                     east end, 1,318 tracks (GRT-1285)
region-2      the same and the 359 read-multiplexer  GRT-0116: up to 436 % near (2232, 792) um, at the
              cells between store and register       SRAM pin rows on both sides of the channel
region-3      output register, pointers and the two  routed, but setup -2.849 ns: the pop logic also
              logic levels before the register        drives the store's write enables and stayed beside
              (178 cells)                            the store, so the path crossed the stack three times
============  =====================================  =====================================================

The channel's east end is filled by the pin rows of ``u_cov`` and ``u_wgt``, and ``sym_ready`` reached both
the store and the output register in one cycle. The fix went into the RTL instead (fifo-1).
