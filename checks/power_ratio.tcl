source [file join [file dirname [info script]] load_routed.tcl]

# standard-cell power of one activity file: the design's total less macros and pads
proc cell_power {vcd} {
  if {![file readable $vcd]} {
    error "cannot read $vcd"
  }
  read_vcd -scope baobab_rake_tb/dut $vcd
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  return [expr {$total - $macro - $pad}]
}

set idle [cell_power $::env(IDLE_VCD)]
set full [cell_power $::env(FULL_VCD)]
if {$full <= 0} {
  error "no standard-cell power under full load"
}
set ratio [expr {100.0 * $idle / $full}]
puts [format "power: standard cells %.3f mW idle, %.3f mW under full load, ratio %.1f %%, limit 15 %%" \
  [expr {$idle * 1e3}] [expr {$full * 1e3}] $ratio]
if {$ratio > 15.0} {
  puts "FAIL: idle power is over 15 % of full load"
  exit 1
}
