# Where a signal has taken the track over a trunk pin, the router reaches the pin with a jog of up to two tracks
# on Metal1 to Metal3, which is trunk wire off the trunk layers. Each trunk pin therefore gets a stack of vias up
# to Metal5 at a crossing of tracks inside it before detailed routing, and the trunk wire starts from its top.
# A stack stops below a layer where the grid or another stack is too close.
proc add_obstacle {layer box owner} {
  upvar obstacles obstacles bin bin
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend obstacles "$layer $bx $by" [list {*}$box $owner]
    }
  }
}

proc obstacle_near {layer box gap owner} {
  upvar obstacles obstacles bin bin
  lassign $box x0 y0 x1 y1
  for {set bx [expr {($x0 - $gap) / $bin}]} {$bx <= ($x1 + $gap) / $bin} {incr bx} {
    for {set by [expr {($y0 - $gap) / $bin}]} {$by <= ($y1 + $gap) / $bin} {incr by} {
      if {![dict exists $obstacles "$layer $bx $by"]} {
        continue
      }
      foreach other [dict get $obstacles "$layer $bx $by"] {
        lassign $other a0 b0 a1 b1 who
        if {$who ne $owner && $a0 < $x1 + $gap && $a1 > $x0 - $gap && $b0 < $y1 + $gap && $b1 > $y0 - $gap} {
          return 1
        }
      }
    }
  }
  return 0
}

# pad of a via at a point
proc pad_box {name layer x y} {
  upvar via_pads via_pads
  lassign [dict get $via_pads $name $layer] x0 y0 x1 y1
  list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

proc place_trunk_stacks {block nets} {
  set db [ord::get_db]
  set tech [$db getTech]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set trunk_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set stack_vias {{Via1_XY Via1_YY} Via2_YX Via3_XY Via4_YX}
  set via_pads [dict create]
  foreach names $stack_vias {
    foreach name $names {
      foreach box [[$tech findVia $name] getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          dict set via_pads $name [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set track_x [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]
  set track_y [[$block findTrackGrid [$tech findLayer Metal3]] getGridY]
  lassign [list [lindex $track_x 0] [expr {[lindex $track_x 1] - [lindex $track_x 0]}]] origin_x step_x
  lassign [list [lindex $track_y 0] [expr {[lindex $track_y 1] - [lindex $track_y 0]}]] origin_y step_y
  set bin [expr {10 * [$db getDbuPerMicron]}]

  set obstacles [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in {Metal2 Metal3 Metal4 Metal5}} {
            add_obstacle $layer $shape grid
          }
        }
      }
    }
  }

  set encoder [odb::dbWireEncoder]
  set stack_tops [dict create]
  set off_track 0
  set bare {}
  set pins 0
  set stacks 0
  set full 0
  foreach net $nets {
    set shapes {}
    foreach it [$net getITerms] {
      foreach geometry [$it getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list $it [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$rect area]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box getDX] * [$box getDY]}]]
        }
      }
    }

    # one crossing of tracks per pin, nearest the middle of the largest shape that holds the first pad
    set chosen [dict create]
    foreach shape [lsort -integer -decreasing -index 6 $shapes] {
      lassign $shape pin layer x0 y0 x1 y1
      if {[dict exists $chosen $pin]} {
        continue
      }
      set level [lsearch $trunk_layers $layer]
      if {$level < 0 || $level >= [llength $stack_vias] - 1} {
        continue
      }
      set best ""
      foreach name [lindex $stack_vias $level] {
        lassign [dict get $via_pads $name $layer] px0 py0 px1 py1
        set first_x [expr {$origin_x + $step_x * int(ceil(double($x0 - $px0 - $origin_x) / $step_x))}]
        set first_y [expr {$origin_y + $step_y * int(ceil(double($y0 - $py0 - $origin_y) / $step_y))}]
        for {set x $first_x} {$x + $px1 <= $x1} {incr x $step_x} {
          for {set y $first_y} {$y + $py1 <= $y1} {incr y $step_y} {
            set distance [expr {abs(2 * $x - $x0 - $x1) + abs(2 * $y - $y0 - $y1)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $x $y $name]
            }
          }
        }
      }
      if {$best ne ""} {
        dict set chosen $pin [list $level {*}[lrange $best 1 end]]
      }
    }

    # A pin too narrow for a pad at a crossing (the clock gates' CLK) takes its stack on a horizontal track at the
    # pin's middle, off the vertical tracks. The horizontal top layer then leaves the stack without a jog.
    foreach shape [lsort -integer -decreasing -index 6 $shapes] {
      lassign $shape pin layer x0 y0 x1 y1
      if {[dict exists $chosen $pin] || $layer ne "Metal1"} {
        continue
      }
      foreach name [lindex $stack_vias 0] {
        lassign [dict get $via_pads $name $layer] px0 py0 px1 py1
        if {$x0 - $px0 > $x1 - $px1} {
          continue
        }
        set x [expr {5 * round(($x0 + $x1) / 10.0)}]
        set x [expr {max($x0 - $px0, min($x1 - $px1, $x))}]
        set first_y [expr {$origin_y + $step_y * int(ceil(double($y0 - $py0 - $origin_y) / $step_y))}]
        if {$first_y + $py1 <= $y1 && ![dict exists $chosen $pin]} {
          dict set chosen $pin [list 0 $x $first_y $name]
          incr off_track
        }
      }
    }
    incr pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    foreach it [$net getITerms] {
      if {![dict exists $chosen $it]} {
        lappend bare "[[$it getInst] getName]/[[$it getMTerm] getName]"
      }
    }

    dict for {pin place} $chosen {
      lassign $place level x y first
      set vias {}
      for {set index $level} {$index < [llength $stack_vias]} {incr index} {
        set name [expr {$index == $level ? $first : [lindex $stack_vias $index]}]
        set blocked 0
        foreach side [expr {$index == $level ? 1 : {0 1}}] {
          set layer [lindex $trunk_layers [expr {$index + $side}]]
          set gap [[$tech findLayer $layer] getSpacing]
          if {$layer in {Metal4 Metal5}} {
            set gap [expr {2 * $gap}]
          }
          set box [pad_box $name $layer $x $y]
          # the trunk wire leaves a Metal5 top at the rule's width, so its edges, not the pad's, keep the gap
          if {$layer eq "Metal5"} {
            set half [expr {[[$trunk_rule getLayerRule [$tech findLayer Metal5]] getWidth] / 2}]
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x - $half)}] [expr {min($by0, $y - $half)}] \
              [expr {max($bx1, $x + $half)}] [expr {max($by1, $y + $half)}]]
          }
          if {[obstacle_near $layer $box $gap [$net getName]]} {
            set blocked 1
          }
        }
        if {$blocked} {
          break
        }
        lappend vias $name
      }
      if {![llength $vias]} {
        lappend bare [expr {[string match *dbITerm $pin] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [$pin getName]}]
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
      } else {
        $encoder append $wire
      }
      set layer [$tech findLayer [lindex $trunk_layers $level]]
      $encoder newPath $layer ROUTED [$trunk_rule getLayerRule $layer]
      $encoder addPoint $x $y
      set index $level
      foreach name $vias {
        $encoder addTechVia [$tech findVia $name]
        incr index
        add_obstacle [lindex $trunk_layers $index] [pad_box $name [lindex $trunk_layers $index] $x $y] [$net getName]
      }
      $encoder end
      dict set stack_tops [$net getName] [list $x $y [lindex $trunk_layers $index]]
      incr stacks
      if {$index == [llength $stack_vias]} {
        incr full
      }
    }
  }
  puts "trunk stacks: via stacks on $stacks of $pins trunk pins, $full of them up to Metal5, $off_track off the vertical tracks"
  foreach name [lsort $bare] {
    puts "trunk stacks: no via stack on $name"
  }

  # The router tapers wire where it leaves a pin, so each clock port's run up to its root buffer's stack is drawn
  # here, at the trunk width on the pin's own layer.
  foreach port {clk_core hclk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net ni $nets} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [dict get $stack_tops [$net getName]] x y top
    if {$x != $pin_x || [lsearch $trunk_layers $top] < [lsearch $trunk_layers [$layer getName]]} {
      error "trunk stacks: the root buffer's stack at ($x, $y) up to $top is not over the $port pin at $pin_x"
    }
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED [$trunk_rule getLayerRule $layer]
    $encoder addPoint $pin_x $pin_y
    $encoder addPoint $x $y
    $encoder end
    puts "trunk stacks: $port drawn on [$layer getName] from its pin to the root buffer's stack, [ord::dbu_to_microns [expr {abs($y - $pin_y)}]] um"
  }
}
