# clearance for the trunk around the grid's Metal5 via pads
# Each TopMetal1 strap meets every Metal1 rail through a via stack whose Metal5 pad is 0.62 um tall on the rail's
# track. A trunk wire two tracks from the rail is only 0.33 um from that pad, inside the rule's 0.42 um, so the
# router tapers it where it ends beside a strap (release 2.0 kept six such ends off the rule). A routing
# obstruction 0.185 um round each pad keeps trunk wire off that track near the straps. It is the widest that
# leaves a minimum-width signal two tracks from the rail legal against a wide shape (0.84 - 0.10 - 0.31 - 0.24 =
# 0.19 um), so signals keep every track that they had.
proc add_grid_pad_clearance {block} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer Metal5]
  set clearance [ord::microns_to_dbu 0.185]
  set longest [ord::microns_to_dbu 10.0]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      error "trunk clearance: Metal5 already holds routing obstructions"
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # via pads only: the SRAM straps run across whole macros
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] > $longest} {
          continue
        }
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
        incr count
      }
    }
  }
  if {!$count} {
    error "trunk clearance: no Metal5 via pad found in the grid"
  }
  puts "trunk clearance: $count Metal5 via pads of the grid kept clear by 0.185 um"
  return $count
}

# The obstructions stand for the trunk rule alone, so they go before the final design rule checks and the views.
proc remove_grid_pad_clearance {block} {
  set layer [[[ord::get_db] getTech] findLayer Metal5]
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  if {!$count} {
    error "trunk clearance: no Metal5 obstruction to remove"
  }
  puts "trunk clearance: $count obstructions removed"
}
