source [file join [file dirname [info script]] load_routed.tcl]
set mode $::env(MODE)

# reset ports
# A reset port is a port in the fan-in of a register's clear pin. A path that leaves a register (the
# synchronizer) belongs to the port that clears that register.
set clear_pins [all_registers -async_pins]
if {[llength $clear_pins] == 0} {
  error "no register clear pins: the design was not read"
}
set reset_ports [lsort [lmap pin [get_fanin -to $clear_pins -flat -startpoints_only] {
  if {![$pin is_top_level_port]} continue
  get_full_name $pin
}]]
if {[llength $reset_ports] == 0} {
  error "no port reaches a register clear pin"
}

set clear_names [dict create]
foreach pin $clear_pins {
  dict set clear_names [get_full_name $pin] 1
}

proc reset_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  global clear_names
  set clear {}
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[dict exists $clear_names [get_full_name $other]]} {
      lappend clear $other
    }
  }
  set ports {}
  foreach start [get_fanin -to $clear -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      lappend ports [get_full_name $start]
    }
  }
  # A register whose clear is tied off, such as the second stage of the edge-asserted reset, belongs to the
  # reset of the registers that feed its data pin.
  if {![llength $ports]} {
    set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == D"]
    foreach start [get_fanin -to $data -flat -startpoints_only] {
      if {![$start is_top_level_port] && [get_full_name $start] ne [get_full_name $pin]} {
        lappend ports [reset_of $start]
      }
    }
    set ports [lsort -unique $ports]
  }
  if {[llength $ports] != 1} {
    error "[get_full_name $pin] starts a reset path, but its own clear comes from [llength $ports] ports"
  }
  return [lindex $ports 0]
}

# worst recovery and removal of each group: reset port, source (the port itself or its synchronizer) and clock
set groups [dict create]
set sources [dict create]
foreach side {max min} check {recovery removal} {
  foreach path [find_timing_paths -to $clear_pins -path_delay $side -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1] {
    if {[$path check_role] ne $check} continue
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    if {![dict exists $sources $start_name]} {
      set source [expr {[$start is_top_level_port] ? "port" : [get_full_name [get_cells -of_objects $start]]}]
      dict set sources $start_name [list [reset_of $start] $source]
    }
    lassign [dict get $sources $start_name] port source
    set clock [get_property [get_property $path endpoint_clock] full_name]
    set key [list $port $source $clock]
    set slack [get_property $path slack]
    dict set groups $key $check count [expr {[dict exists $groups $key $check count] ? [dict get $groups $key $check count] + 1 : 1}]
    if {![dict exists $groups $key $check slack] || $slack < [dict get $groups $key $check slack]} {
      dict set groups $key $check slack $slack
      dict set groups $key $check endpoint [get_full_name [get_property $path endpoint]]
    }
  }
}

# every reset port must be timed from the port, and in the functional mode from its synchronizer too
set missing {}
foreach port $reset_ports {
  set kinds {}
  dict for {key checks} $groups {
    lassign $key group_port source
    if {$group_port eq $port && [dict exists $checks recovery]} {
      lappend kinds [expr {$source eq "port" ? "port" : "synchronizer"}]
    }
  }
  set expected [expr {$mode eq "scan_shift" ? {port} : {port synchronizer}}]
  foreach kind $expected {
    if {$kind ni $kinds} {
      lappend missing "$port from its $kind"
    }
  }
}

set report [file join $::env(CHECK_DIR) reset_${mode}_$corner.rpt]
set out [open $report w]
puts $out "mode $mode, corner $corner"
puts $out "layout $::env(FINAL_DEF)"
puts $out "constraints $::env(MODE_SDC)"
puts $out "parasitics extracted from the routed wires with $::env(RCX_RULES), written to $spef_file and read back"
puts $out "reset ports: $reset_ports"
puts "reset ports: $reset_ports"
puts $out ""
set status 0
dict for {key checks} [lsort -stride 2 -index 0 $groups] {
  lassign $key port source clock
  foreach check {recovery removal} {
    if {[dict exists $checks $check]} {
      set slack [dict get $checks $check slack]
      set line [format "reset %s %s: %s from %s to %s, %s %.3f ns over %d endpoints, worst %s" $mode $corner $port \
        $source $clock $check $slack [dict get $checks $check count] [dict get $checks $check endpoint]]
      if {$slack < 0} {
        set status 1
      }
    } else {
      set line [format "reset %s %s: %s from %s to %s, %s not timed" $mode $corner $port $source $clock $check]
    }
    puts $line
    puts $out $line
  }
}
foreach group $missing {
  puts "FAIL: no recovery check for $group"
  puts $out "FAIL: no recovery check for $group"
  set status 1
}
puts $out ""
close $out

foreach port $reset_ports {
  report_checks -from [get_ports $port] -to $clear_pins -path_delay max -fields {slew cap fanout} -digits 3 >> $report
}
report_checks -to $clear_pins -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -to $clear_pins -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 >> $report
if {$status} {
  puts "FAIL: reset timing of $mode at $corner"
  exit 1
}
