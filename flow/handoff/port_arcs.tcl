source [file join [file dirname [info script]] corner.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set out [open $::env(OUTPUT) w]

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

# The views time from the block's pins, so the driving cells are replaced by the transitions they give there.
if {$::env(PHASE) eq "transitions"} {
  foreach port [all_inputs] {
    puts $out "transition [get_full_name $port] [join [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      get_property $port $property
    }]]"
  }
  foreach side {max min} {
    puts $out "worst $side [ns [sta::worst_slack_cmd $side]]"
  }
  close $out
  exit
}

source $::env(TRANSITIONS)
set_clock_uncertainty 0 [all_clocks]
if {!$::env(DERATES)} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate $type -early 1.0
    set_timing_derate $type -late 1.0
  }
}

set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] $clock
  }
}

proc worst {paths property} {
  set worst ""
  foreach path $paths {
    set value [get_property $path $property]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set arcs {}
set resets {}
foreach line [split [read [open $::env(ARCS)]] "\n"] {
  if {[llength $line] != 3} continue
  lappend arcs $line
  if {[lindex $line 0] eq "reset"} {
    lappend resets [lindex $line 1]
  }
}

# A reset is bounded from its port with set_max_delay -ignore_clock_latency, which the view turns into a setup
# check against each clock. It is timed here as such a check, from its port at that clock's edge alone.
if {[llength $resets]} {
  unset_path_exceptions -from [get_ports $resets]
}

# arcs against each clock of the view: setup and hold from the worst slacks, clock-to-output from arrivals
foreach arc $arcs {
  lassign $arc kind port clock_port
  set clock [dict get $clocks $clock_port]
  set period [get_property $clock period]
  if {$kind eq "reset"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach edge {rise fall} {
    if {$kind in {input reset}} {
      set setup [worst [find_timing_paths -${edge}_from [get_ports $port] -rise_to $clock -path_delay max -group_path_count 1] slack]
      puts $out "$port $clock_port $edge setup [expr {$setup eq "" ? "-" : [format %.5f [expr {$period - $setup}]]}]"
      if {$kind eq "reset"} continue
      set hold [worst [find_timing_paths -${edge}_from [get_ports $port] -rise_to $clock -path_delay min -group_path_count 1] slack]
      puts $out "$port $clock_port $edge hold [expr {$hold eq "" ? "-" : [format %.5f [expr {-$hold}]]}]"
    } else {
      foreach side {max min} {
        set path [find_timing_paths -rise_from $clock -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1]
        set arrival [expr {[llength $path] ? [format %.5f [get_property [lindex [get_property $path points] end] arrival]] : "-"}]
        puts $out "$port $clock_port $edge $side $arrival"
      }
    }
  }
}
foreach side {max min} {
  puts $out "worst $side [ns [sta::worst_slack_cmd $side]]"
}
close $out
