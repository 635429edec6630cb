source [file join [file dirname [info script]] corner.tcl]
read_db $::env(FINAL_ODB)
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

# table points of the model
set transitions [dict create]
set loads [dict create]
set arcs {}
set grid [open $::env(GRID)]
foreach line [split [read $grid] "\n"] {
  switch -- [lindex $line 0] {
    clock {dict set transitions [lindex $line 1] [lrange $line 2 end]}
    output {dict set loads [lindex $line 1] [lindex $line 2] [lmap load [lrange $line 4 end] {expr {max(0.0, $load - [lindex $line 3])}}]}
    arc {lappend arcs [lrange $line 1 2]}
  }
}
close $grid
if {![llength $arcs]} {
  error "no clock-to-output arc in $::env(GRID)"
}

set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] $clock
  }
}

# arrival at the port from the clock's edge, with the session's derates, as the timer reads it
proc port_arrival {clock edge port side} {
  set path [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
  if {![llength $path]} {
    return "-"
  }
  set point [lindex [get_property $path points] end]
  return [format %.5f [get_property $point arrival]]
}

set out [open $::env(TIMED_OUTPUT) w]
set rows [llength [lindex [dict values $transitions] 0]]
# A pin whose own capacitance falls on a breakpoint has a column fewer, so the sweep runs to the longest
# row and holds each pin at its last load beyond its own.
set columns 0
dict for {port edges} $loads {
  dict for {edge values} $edges {
    set columns [expr {max($columns, [llength $values])}]
  }
}
for {set row 0} {$row < $rows} {incr row} {
  dict for {port values} $transitions {
    set_input_transition [lindex $values $row] [get_ports $port]
  }
  for {set column 0} {$column < $columns} {incr column} {
    foreach edge {rise fall} {
      dict for {port edges} $loads {
        set points [dict get $edges $edge]
        set_load -pin_load [lindex $points [expr {min($column, [llength $points] - 1)}]] [get_ports $port]
      }
      foreach arc $arcs {
        lassign $arc port clock_port
        if {$column >= [llength [dict get $loads $port $edge]]} {
          continue
        }
        foreach side {max min} {
          puts $out "$port $clock_port $edge $side $row $column\
            [port_arrival [dict get $clocks $clock_port] $edge [get_ports $port] $side]"
        }
      }
    }
  }
}
close $out
puts "clock-to-output: [llength $arcs] arcs timed at $rows x $columns points"
