source [file join [file dirname [info script]] load_routed.tcl]
set mode $::env(MODE)

set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0} {
  error "no register data pins: the design was not read"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
  error "setup or hold slack unbounded: no constrained path"
}
set tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

# set-up in force, as the timer holds it after the constraints
set sdc_copy [file join $::env(CHECK_DIR) timing_${mode}_$corner.sdc]
write_sdc $sdc_copy
set applied {}
set sdc_in [open $sdc_copy]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate|set_max_transition|set_propagated_clock)} $line]} {
    if {$line ni $applied} {
      lappend applied $line
    }
  }
}
close $sdc_in

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "top"
  }
  return [join [lrange $parts 0 end-1] .]
}

proc clock_arrival {pin edge} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 0} {
    return ""
  }
  set value [get_property [lindex $clock_pin 0] arrival_${edge}_rise]
  if {$value eq "" || abs($value) > 1e3} {
    return ""
  }
  return $value
}

# layout object and centre of a pin
# The database keeps the brackets of flattened register names escaped, as in the DEF.
proc db_location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set term [$block findBTerm [get_full_name $pin]]
    set inst $term
  } else {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
  }
  if {$term eq "NULL"} {
    error "no pin [get_full_name $pin] in the layout"
  }
  set box [$term getBBox]
  return [list $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# one line for each worst path: slack, latencies at both ends, and where the path's delay goes
# Every figure is taken from the path ends before any pin is queried, because a query can renew the timing
# and free them.
proc path_lines {side count} {
  set paths {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    if {[llength $paths] == $count} {
      break
    }
    set points {}
    foreach point [get_property $end points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend paths [list [get_property $end slack] [get_property [get_property $end endpoint_clock] full_name] \
      [expr {[$end target_clk_delay] * 1e9}] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_property $end endpoint] $points]
  }

  set lines {}
  set rank 0
  foreach path $paths {
    lassign $path slack clock capture start finish finish_pin points
    set cell_delay 0.0
    set net_delay 0.0
    set levels 0
    set span 0.0
    set longest 0.0
    set last_inst ""
    set last_location ""
    set previous ""
    foreach point $points {
      lassign $point pin arrival
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        set step [expr {$arrival - $previous_arrival}]
        if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
            && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]} {
          set cell_delay [expr {$cell_delay + $step}]
          incr levels
        } else {
          set net_delay [expr {$net_delay + $step}]
        }
      }
      set previous $point
      lassign [db_location $pin] inst location
      if {$inst ne $last_inst && $last_location ne ""} {
        set hop [ord::dbu_to_microns [expr {abs([lindex $location 0] - [lindex $last_location 0])
                                            + abs([lindex $location 1] - [lindex $last_location 1])}]]
        set span [expr {$span + $hop}]
        set longest [expr {max($longest, $hop)}]
      }
      set last_inst $inst
      set last_location $location
    }
    lassign [lindex $points 0] first_pin first_arrival
    set launch [clock_arrival $first_pin [expr {$side eq "max" ? "max" : "min"}]]
    if {$launch eq ""} {
      set launch_text "-"
      set start_text "-"
    } else {
      set launch_text [format %.3f $launch]
      set start_text [format %.3f [expr {$first_arrival - $launch}]]
    }
    lappend lines [format "%2d %8.3f  %-9s %7s %7.3f %6s %6.3f %6.3f %3d %6.0f %6.0f  %s -> %s  (%s -> %s)" \
      [incr rank] $slack $clock $launch_text $capture $start_text $cell_delay $net_delay $levels \
      $span $longest $start $finish [unit_of $first_pin] [unit_of $finish_pin]]
  }
  return $lines
}

set report [file join $::env(CHECK_DIR) timing_${mode}_$corner.rpt]
set out [open $report w]
puts $out "mode $mode, corner $corner"
puts $out "layout $::env(FINAL_DEF)"
puts $out "constraints $::env(MODE_SDC)"
foreach lib $::env([dict get $libs $corner]) {
  puts $out "library $lib"
}
puts $out "parasitics extracted from the routed wires with $::env(RCX_RULES), written to $spef_file and read back"
puts $out "set-up in force:"
foreach line $applied {
  puts $out "  $line"
}
puts $out [format "endpoints: %d register data pins; setup violations %d, hold violations %d" $endpoints \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts $out [format "setup: wns %.3f ns, tns %.3f ns" [expr {$setup * 1e9}] [expr {$tns * 1e9}]]
puts $out [format "hold: wns %.3f ns, tns %.3f ns" [expr {$hold * 1e9}] [expr {$hold_tns * 1e9}]]
set heading " # slack ns  clock      launch capture  start  cells  wires lvl   span    hop  start -> end  (units)"
foreach side {max min} title {setup hold} {
  puts $out "worst $title paths, one per endpoint: clock latency at the launch and capture clock pins, the start"
  puts $out "point's own delay (clock to output), cell and wire delay after it and the logic levels, all in ns;"
  puts $out "the path's length from pin to pin and its longest hop in um"
  puts $out $heading
  foreach line [path_lines $side 10] {
    puts $out $line
  }
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst transition on clock pins against the constraints' clock limit, and on every other pin against the
# design's. Both limits are read back from the set-up in force, because sign-off holds every pin to the design
# limit alone.
set limits [dict create]
foreach line $applied {
  if {[regexp {^set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} $line -> value]} {
    dict set limits clock $value
  } elseif {[regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    dict set limits data $value
  }
}
foreach kind {data clock} {
  if {![dict exists $limits $kind]} {
    error "no $kind transition limit in the set-up in force"
  }
}
set worst [dict create data {0 ""} clock {0 ""}]
set counted 0
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    incr counted
  }
}
set transitions {}
set over 0
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew pin
  set limit [dict get $limits $kind]
  lappend transitions [format "%s %.4f ns at %s (limit %s, margin %.1f ps)" $kind $slew $pin $limit \
    [expr {($limit - $slew) * 1e3}]]
  if {$slew > $limit} {
    set over 1
  }
}
set line "timing $mode $corner transition on $counted pins: [join $transitions {; }]"
puts $line
set out [open $report a]
puts $out $line
close $out

set line [format "timing %s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $mode $corner \
  [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] [expr {$hold_tns * 1e9}]]
puts $line
set summary [open [file join $::env(CHECK_DIR) timing_summary.txt] a]
puts $summary $line
close $summary
if {$setup < 0 || $hold < 0} {
  puts "FAIL: $mode at $corner misses timing"
  exit 1
}
if {$over} {
  puts "FAIL: $mode at $corner has a pin over its transition limit"
  exit 1
}
