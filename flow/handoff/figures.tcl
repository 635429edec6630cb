proc timing_figures {file label} {
  if {[llength [all_registers -data_pins]] == 0} {
    error "$label: no register data pins"
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
    error "$label: no constrained path"
  }
  set line [format "%s setup %.4f tns %.4f hold %.4f hold_tns %.4f" $label [expr {$setup * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {$hold * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  set out [open $file w]
  puts $out $line
  close $out
  puts $line
}

proc worst_port_slack {direction port side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# worst setup and hold slack through each data port, clock ports left out
proc port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file w]
  set timed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set setup [worst_port_slack $direction $port max]
    set hold [worst_port_slack $direction $port min]
    if {$setup ne "-"} {
      incr timed
    }
    puts $out "$name $direction $setup $hold"
  }
  close $out
  if {$timed == 0} {
    error "no port is timed"
  }
  puts "port slacks: $timed timed ports in $file"
}
