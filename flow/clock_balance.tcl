# Clock balance on extracted wires
#
# The tree and the SRAM clock delay cells are balanced on placement estimates. Routed, a branch that runs round
# an SRAM stack arrives later than estimated, so an SRAM can be clocked well after the registers that capture
# its outputs (gen_lane[2].u_cbuf 0.205 ns after them on signoff-3, against 0.15 ns), and the port registers
# spread further about their mean (0.238 ns on signoff-3, against 0.2 ns). Here, on the extracted routing, the
# early side of each such group gets one buffer on each of its clock nets, which delays it by about 0.1 ns.
# Only the early side is moved: a late branch would need its trunk rebuilt.

proc balance_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e3} {
    error "clock balance: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# one buffer on each clock net that drives the given clock pins, at the middle of those pins
# A buffer that takes every load of its net goes beside the net's driver instead. The net then joins the trunk,
# and the router tapers a long trunk net that ends among an SRAM's pins, so it is kept short.
proc delay_clock_pins {pins stem cell} {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set block [ord::get_db_block]
  set index 0
  dict for {net members} $groups {
    set xs {}
    set ys {}
    foreach pin $members {
      set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $sinks] == [llength $members]} {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # spare flip-flops are dont_touch against repair, not against this buffer
    set kept {}
    foreach pin $members {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $members -location [list $x $y] \
      -buffer_name ${stem}_$index -net_name ${stem}_${index}_net
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    incr index
  }
  return $index
}

# registers that the given ports reach through at most six logic levels, by their clock pins
proc port_clock_pins {ports direction} {
  set found [dict create]
  set todo {}
  foreach port [get_ports $ports] {
    lappend todo [list [get_nets -of_objects $port] 0]
  }
  set seen [dict create]
  set far [expr {$direction eq "in" ? "input" : "output"}]
  set near [expr {$direction eq "in" ? "output" : "input"}]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net depth
    set todo [lrange $todo 1 end]
    if {$net eq "" || $depth > 6 || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $far"] {
      set cell [get_cells -of_objects $pin]
      set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {[llength $clock]} {
        dict set found [get_full_name $clock] $clock
        continue
      }
      # buffers and inverters from repair count as no level
      set level [expr {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]] ? 0 : 1}]
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $near"] {
        lappend todo [list [get_nets -quiet -of_objects $next] [expr {$depth + $level}]]
      }
    }
  }
  return [dict values $found]
}

# whether a clock net reaches its root through buffers and inverters alone, with no clock gate on the way
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return 1
    }
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
      return 0
    }
    set input [get_pins -quiet -of_objects $cell -filter "name == A"]
    if {![llength $input]} {
      return 0
    }
    set net [get_nets -of_objects $input]
  }
  return 0
}

proc clock_balance {cell} {
  set moved 0

  # each SRAM against the registers that capture its outputs
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    set clock [balance_arrival $clock_pin]
    set captures {}
    foreach out [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set pins [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
        if {[get_property $load name] eq "D" && [llength $pins]} {
          lappend captures $pins
        }
      }
    }
    if {[llength $captures] == 0} {
      error "clock balance: no capture register for $name"
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $captures {balance_arrival $pin}]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $captures {balance_arrival $pin}]]
    set stem "[string map {. _ \\ {} [ _ ] _ / _} $name]_capture_delay"
    if {$clock - $latest > 0.1} {
      set count [delay_clock_pins $captures $stem $cell]
      incr moved $count
      puts [format "clock balance: %s clock %.3f ns, captures %.3f to %.3f ns: %d buffers on the captures" \
        $name $clock $earliest $latest $count]
    } elseif {$earliest - $clock > 0.1} {
      set count [delay_clock_pins [list $clock_pin] "[string map {. _ \\ {} [ _ ] _ / _} $name]_late_clock" $cell]
      incr moved $count
      puts [format "clock balance: %s clock %.3f ns, captures %.3f to %.3f ns: a buffer on its clock" \
        $name $clock $earliest $latest]
    }
  }

  # the port registers as one group about their mean
  set pins [concat [port_clock_pins {ant_* sym_ready} in] [port_clock_pins {sym_valid sym_i* sym_q* sym_user* sym_symbol*} out]]
  set unique [dict create]
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  set pins [dict values $unique]
  if {[llength $pins] < 10} {
    error "clock balance: only [llength $pins] port registers"
  }
  set values [lmap pin $pins {balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
  if {$spread > 0.15} {
    set early {}
    foreach pin $pins value $values {
      if {$value < $mean - 0.08} {
        lappend early $pin
      }
    }
    if {[llength $early]} {
      set count [delay_clock_pins $early port_register_delay $cell]
      incr moved $count
      puts [format "clock balance: %d port registers within %.3f ns of their mean %.3f ns: %d buffers on the %d earliest" \
        [llength $pins] $spread $mean $count [llength $early]]
    }
  }

  # A late port register cannot be delayed back, so the leaf buffer that clocks it is made one size stronger. A
  # leaf already at the largest size has its own driver made stronger: where a long trunk runs to a leaf on the
  # west edge, its delay is mostly that of the driver into the trunk and the grown leaves' inputs.
  set drivers [dict create]
  foreach pin $pins value $values {
    if {$value > $mean + 0.12} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $value
    }
  }
  set grown {}
  dict for {name value} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {$master eq "sg13g2_buf_16"} {
      set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set upper [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $upper] != 1} continue
      set name [get_full_name [get_cells -of_objects $upper]]
      set master [get_property [get_cells $name] ref_name]
      if {$name in $grown} continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
      replace_cell [get_cells $name] sg13g2_buf_[expr {2 * $size}]
      lappend grown $name
      incr moved
      puts [format "clock balance: port register clock at %.3f ns against a mean of %.3f ns: %s from %s to sg13g2_buf_%d" \
        $value $mean $name $master [expr {2 * $size}]]
    }
  }

  # A spare flip-flop within the spare-cell bar of a port register would join the port registers once taken into
  # use, so it is held to their bar about the same mean. The tree hangs it on whatever leaf is near: a late one
  # moves to the ungated clock net of the nearest port register that drives fewer than eight pins, or of any
  # register near that arrives near the mean, and failing both its leaf buffer grows; an early one gets a delay
  # buffer. On the first closing layout one such spare was clocked 0.228 ns after the mean.
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
  set places {}
  foreach pin $pins {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
  set early {}
  foreach spare [get_pins [all_registers -clock_pins -clock clk_core]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $spare]]]
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach place [lsort -integer -index 0 [lmap place $places {
        list [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] [lindex $place 2]}]] {
      lassign $place distance pin
      if {$distance <= $reach} {
        lappend nearest $pin
      }
    }
    if {![llength $nearest]} continue
    set value [balance_arrival $spare]
    if {$value < $mean - 0.15} {
      lappend early $spare
    } elseif {$value > $mean + 0.15} {
      set target ""
      foreach pin $nearest {
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 8 && [ungated $net]} {
          set target $net
          break
        }
      }
      # with every port register leaf full, the nearest leaf within the bar that has room and arrives within
      # 0.1 ns of the mean
      if {$target eq ""} {
        set best ""
        foreach pin [get_pins [all_registers -clock_pins -clock clk_core]] {
          set other [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          if {[string match spare_* [$other getName]]} continue
          set other_box [$other getBBox]
          set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + \
            abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
          if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} continue
          if {abs([balance_arrival $pin] - $mean) > 0.1} continue
          set net [get_nets -of_objects $pin]
          if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 8 && [ungated $net]} {
            set best [list $distance $net]
          }
        }
        set target [lindex $best 1]
      }
      # With none, a leaf buffer that clocks the spare alone moves beside it, so that the trunk carries the clock
      # there and the leaf wire is short. Moving the spare up to the buffer's input net instead met the bar, but
      # left its clock pin at 161.9 ps at the typical corner, against 150 ps. Failing that, the leaf buffer is made
      # one size stronger, as for a late port register.
      if {$target eq ""} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $spare] -filter "direction == output"]]
        set master [get_property $driver ref_name]
        set alone [expr {[llength [get_pins -of_objects [get_nets -of_objects $spare] -filter "direction == input"]] == 1}]
        set buffer [$block findInst [get_full_name $driver]]
        if {$alone && $buffer ne "NULL" && [regexp {^sg13g2_buf_} $master]} {
          set buffer_box [$buffer getBBox]
          set away [expr {abs(([$buffer_box xMin] + [$buffer_box xMax]) / 2 - $x) + \
            abs(([$buffer_box yMin] + [$buffer_box yMax]) / 2 - $y)}]
          if {$away > [ord::microns_to_dbu 20]} {
            $buffer setLocation [$box xMin] [$box yMax]
            $buffer setPlacementStatus PLACED
            incr moved
            puts [format "clock balance: spare %s at %.3f ns against a mean of %.3f ns: its leaf buffer %s moves %.1f um to it" \
              [$inst getName] $value $mean [get_full_name $driver] [ord::dbu_to_microns $away]]
            continue
          }
        }
        if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
          replace_cell $driver sg13g2_buf_[expr {2 * $size}]
          incr moved
          puts [format "clock balance: spare %s at %.3f ns against a mean of %.3f ns: %s from %s to sg13g2_buf_%d" \
            [$inst getName] $value $mean [get_full_name $driver] $master [expr {2 * $size}]]
        } else {
          puts [format "clock balance: spare %s at %.3f ns has no leaf with room and %s no larger size" \
            [$inst getName] $value [get_full_name $driver]]
        }
        continue
      }
      set target_net [$block findNet [get_full_name $target]]
      if {$target_net eq "NULL"} {
        error "clock balance: no net [get_full_name $target] in the database"
      }
      set clock_term [$inst findITerm CLK]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $clock_term disconnect
      $clock_term connect $target_net
      $inst setDoNotTouch $kept
      incr moved
      puts [format "clock balance: spare %s at %.3f ns against a mean of %.3f ns moves to %s" [$inst getName] $value \
        $mean [get_full_name $target]]
    }
  }
  if {[llength $early]} {
    incr moved [delay_clock_pins $early spare_clock_delay $cell]
    puts "clock balance: [llength $early] early spare flip-flops near port registers delayed"
  }

  puts "clock balance: $moved buffers"
  return $moved
}
