# Where trunk wire leaves a via stack that ends on Metal4, the router draws it at the default width (TAPER),
# mostly for 0.21 um. After detailed routing such pieces on Metal4 and Metal5 are drawn again at the rule's width,
# and a net whose new wire fails the router's design rule check gets its old wire back.

# A wire becomes a list of steps, one for each opcode. The router writes every trunk wire as separate paths of
# points, vias from the technology and patches. A wire with anything else (junctions, block vias, points with
# properties) gives an empty list, and the net keeps its wire.
proc wire_steps {wire} {
  set opcodes [dict create]
  foreach name {PATH POINT TECH_VIA RECT RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set opcode [$decoder next]
    if {![dict exists $opcodes $opcode]} {
      return {}
    }
    switch [dict get $opcodes $opcode] {
      PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType] NULL]
      }
      RULE {
        if {[lindex $steps end 0] ne "path"} {
          return {}
        }
        lset steps end end [$decoder getRule]
      }
      POINT {
        if {[$decoder getProperty] != 0} {
          return {}
        }
        lappend steps [list point {*}[$decoder getPoint]]
      }
      TECH_VIA {
        lappend steps [list via [$decoder getTechVia]]
      }
      RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      }
      END_DECODE {
        return $steps
      }
    }
  }
}

proc write_wire {wire steps} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addTechVia {*}$values
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
}

# Metal4 and Metal5 paths without a rule that hold wire, given the rule's width; returns the steps and the
# centre line of each widened segment
proc widen_steps {steps rule} {
  set segments {}
  for {set start 0} {$start < [llength $steps]} {incr start} {
    set step [lindex $steps $start]
    if {[lindex $step 0] ne "path" || [lindex $step end] ne "NULL" || [[lindex $step 1] getName] ni {Metal4 Metal5}} {
      continue
    }
    set points {}
    set index [expr {$start + 1}]
    while {$index < [llength $steps] && [lindex $steps $index 0] eq "point"} {
      lappend points [lrange [lindex $steps $index] 1 2]
      incr index
    }
    if {[llength $points] < 2 || ($index < [llength $steps] && [lindex $steps $index 0] ne "path")} {
      continue
    }
    lset steps $start end [$rule getLayerRule [lindex $step 1]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lappend segments [list {*}$from {*}$to]
    }
  }
  return [list $steps $segments]
}

# the router's design rule check, over the block or a box; returns the number of violations and of places where
# metal lies inside the spacing of a non-default rule
proc rule_check {block file {box {}}} {
  set options [list -output_file $file -marker_name trunk_tapers]
  if {[llength $box]} {
    lappend options -box $box
  }
  with_output_to_variable log {drt::check_drc {*}$options}

  # A check that stores no marker for these places tells them in its log, which the layout tool's hook reads.
  set places [run_hook rule_spacing_places $log]
  if {$places eq ""} {
    set places 0
  }
  set category [$block findMarkerCategory trunk_tapers]
  set count 0
  if {$category ne "NULL"} {
    set count [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
  }
  return [list $count $places]
}

proc segment_length {segments} {
  set length 0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc widen_trunk_tapers {block report_dir} {
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "trunk tapers: no clock_trunk rule in the block"
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  lassign [rule_check $block [file join $report_dir trunk_tapers_drc_0.rpt]] before_count before_places
  puts "trunk tapers: design rule check before, $before_count violations, $before_places places inside rule spacing"

  set old_wires [dict create]
  set segments [dict create]
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
      continue
    }
    set steps [wire_steps [$net getWire]]
    if {![llength $steps]} {
      puts "trunk tapers: [$net getName] left as it is, its wire holds more than paths, points, vias and patches"
      continue
    }
    lassign [widen_steps $steps $rule] widened net_segments
    if {![llength $net_segments]} {
      continue
    }
    write_wire [$net getWire] $widened
    dict set old_wires [$net getName] $steps
    dict set segments [$net getName] $net_segments
  }
  set length [segment_length [concat {*}[dict values $segments]]]
  puts [format "trunk tapers: %d segments, %.2f um on %d trunk nets drawn at the trunk width" \
    [llength [concat {*}[dict values $segments]]] [expr {double($length) / $dbu}] [dict size $old_wires]]

  # Where the whole block shows new faults, each changed net is checked in a box 1 um around its new segments,
  # which holds the rule's spacing to them, because the check need not name every net of a place inside the
  # rule's spacing. A net whose box shows a fault gets its old wire back.
  set margin $dbu
  set round 0
  while {1} {
    incr round
    lassign [rule_check $block [file join $report_dir trunk_tapers_drc_$round.rpt]] count places
    puts "trunk tapers: design rule check $round, $count violations, $places places inside rule spacing"
    if {($count <= $before_count && $places <= $before_places) || ![dict size $segments]} {
      break
    }
    set failed {}
    dict for {name net_segments} $segments {
      set xs {}
      set ys {}
      foreach segment $net_segments {
        lappend xs [lindex $segment 0] [lindex $segment 2]
        lappend ys [lindex $segment 1] [lindex $segment 3]
      }
      set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
      lassign [rule_check $block [file join $report_dir trunk_tapers_box.rpt] $box] count places
      if {$count || $places} {
        lappend failed $name
        puts "trunk tapers: $name put back, $count violations and $places places inside rule spacing near it"
      }
    }
    if {![llength $failed]} {
      puts "trunk tapers: no box shows the new faults, so every changed net is put back"
      set failed [dict keys $segments]
    }
    foreach name $failed {
      write_wire [[$block findNet $name] getWire] [dict get $old_wires $name]
      dict unset old_wires $name
      dict unset segments $name
    }
  }
  file delete [file join $report_dir trunk_tapers_box.rpt]
  set length [segment_length [concat {*}[dict values $segments]]]
  puts [format "trunk tapers: kept %d segments, %.2f um on %d nets" \
    [llength [concat {*}[dict values $segments]]] [expr {double($length) / $dbu}] [dict size $old_wires]]
  return [dict keys $old_wires]
}
