source [file join [file dirname [info script]] load_routed.tcl]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e3} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# core sinks, SRAM clock pins included
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_pins [get_pins -of_objects $macros -filter "name == A_CLK"]
set sinks {}
foreach pin [concat [get_pins [all_registers -clock_pins -clock clk_core]] $macro_pins] {
  lappend sinks [list [arrival $pin] [get_full_name $pin]]
}
if {[llength $sinks] < 100 || [llength $macro_pins] == 0} {
  error "only [llength $sinks] core clock sinks and [llength $macro_pins] SRAM clock pins found"
}
set sinks [lsort -real -index 0 $sinks]
set early [lindex $sinks 0]
set late [lindex $sinks end]
set core_skew [expr {[lindex $late 0] - [lindex $early 0]}]
set failed 0
puts [format "core skew %.3f ns over %d sinks, from %s (%.3f) to %s (%.3f), limit 0.6" $core_skew [llength $sinks] \
  [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0]]
if {$core_skew > 0.6} {
  incr failed
}

# each SRAM against the registers that capture its output
foreach macro $macros {
  set clock [arrival [get_pins -of_objects $macro -filter "name == A_CLK"]]
  set worst 0
  set count 0
  foreach out [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
      if {[get_property $load name] ne "D" || [llength $clock_pins] == 0} {
        continue
      }
      set spread [expr {abs([arrival $clock_pins] - $clock)}]
      set worst [expr {max($worst, $spread)}]
      incr count
    }
  }
  if {$count == 0} {
    error "no capture register found for [get_full_name $macro]"
  }
  puts [format "sram %s: %d capture registers within %.3f ns of its clock pin, limit 0.15" [get_full_name $macro] $count $worst]
  if {$worst > 0.15} {
    incr failed
  }
}

# registers on the antenna and soft-symbol ports, as one group about their mean
proc register_clock {cell} {
  get_pins -quiet -of_objects $cell -filter "name == CLK"
}

proc port_registers {ports direction} {
  set found {}
  set todo {}
  foreach port [get_ports $ports] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
      error "no net on port [get_full_name $port]"
    }
    lappend todo [list $net 0]
  }
  set seen [dict create]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net depth
    set todo [lrange $todo 1 end]
    if {$net eq "" || $depth > 6 || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set far [expr {$direction eq "in" ? "input" : "output"}]
    set near [expr {$direction eq "in" ? "output" : "input"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $far"] {
      set cell [get_cells -of_objects $pin]
      set clock [register_clock $cell]
      if {[llength $clock]} {
        lappend found [get_full_name $clock]
        continue
      }
      # buffers and inverters from repair count as no level
      set level [expr {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]] ? 0 : 1}]
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $near"] {
        lappend todo [list [get_nets -quiet -of_objects $next] [expr {$depth + $level}]]
      }
    }
  }
  return $found
}

set port_pins [concat [port_registers {ant_* sym_ready} in] [port_registers {sym_valid sym_i* sym_q* sym_user* sym_symbol*} out]]
set values {}
foreach name [lsort -unique $port_pins] {
  lappend values [arrival [get_pins $name]]
}
if {[llength $values] < 10} {
  error "only [llength $values] port registers found"
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set spread 0
foreach value $values {
  set spread [expr {max($spread, abs($value - $mean))}]
}
puts [format "port registers: %d within %.3f ns of their mean %.3f ns, limit 0.2" [llength $values] $spread $mean]
if {$spread > 0.2} {
  incr failed
}

# The spare flip-flops are sinks of the tree from the start, so the core skew above holds them. One taken into
# use near the antenna or symbol ports would join the port registers: those within the spare-cell bar of a port
# register are held to the port registers' bar about the same mean. The hclk ones are given against the hclk
# registers.
set spare_core {}
set spare_bus {}
set bus_arrivals {}
foreach pin [get_pins [all_registers -clock_pins -clock hclk]] {
  if {[string match spare_* [get_full_name $pin]]} {
    lappend spare_bus [arrival $pin]
  } else {
    lappend bus_arrivals [arrival $pin]
  }
}
foreach pin [get_pins [all_registers -clock_pins -clock clk_core]] {
  if {[string match spare_* [get_full_name $pin]]} {
    lappend spare_core [list [arrival $pin] [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  }
}
if {[llength $spare_core] == 0} {
  error "no spare flip-flop on clk_core"
}
set port_places {}
foreach name [lsort -unique $port_pins] {
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getBBox]
  lappend port_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
set near {}
foreach entry $spare_core {
  lassign $entry value inst
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach place $port_places {
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $reach} {
      lappend near $value
      break
    }
  }
}
set core_values [lmap entry $spare_core {lindex $entry 0}]
puts [format "spare flip-flops: %d on clk_core, clock %.3f to %.3f ns (core sinks %.3f to %.3f)" [llength $core_values] \
  [tcl::mathfunc::min {*}$core_values] [tcl::mathfunc::max {*}$core_values] [lindex $early 0] [lindex $late 0]]
if {[llength $near]} {
  set near_spread [tcl::mathfunc::max {*}[lmap value $near {expr {abs($value - $mean)}}]]
  puts [format "spare flip-flops near port registers: %d within %.3f ns of the port registers' mean %.3f ns, limit 0.2" \
    [llength $near] $near_spread $mean]
  if {$near_spread > 0.2} {
    incr failed
  }
} else {
  puts "spare flip-flops near port registers: none within $::env(SPARE_DISTANCE) um"
  incr failed
}
if {[llength $spare_bus] == 0 || [llength $bus_arrivals] == 0} {
  error "no spare flip-flop or no register on hclk"
}
puts [format "spare flip-flops: %d on hclk, clock %.3f to %.3f ns (hclk registers %.3f to %.3f)" [llength $spare_bus] \
  [tcl::mathfunc::min {*}$spare_bus] [tcl::mathfunc::max {*}$spare_bus] \
  [tcl::mathfunc::min {*}$bus_arrivals] [tcl::mathfunc::max {*}$bus_arrivals]]

# clock arrival at each interface's port registers, which the chip's own timing budgets
set groups {
  antenna in {ant_*}
  sym_ready in {sym_ready}
  symbols out {sym_valid sym_i* sym_q* sym_user* sym_symbol*}
  bus_inputs in {hsel hwrite hready haddr* htrans* hsize* hwdata*}
  bus_outputs out {hreadyout hresp hrdata*}
}
set table [open [file join $::env(CHECK_DIR) port_clocks_$corner.txt] w]
puts $table "# group registers early_min early_max late_min late_mean late_max (ns, clock pins at $corner)"
foreach {group direction ports} $groups {
  set early {}
  set late {}
  foreach name [lsort -unique [port_registers $ports $direction]] {
    set pin [get_pins $name]
    lappend late [arrival $pin]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    error "no port registers found for $group"
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $table [format "%-12s %4d %7.3f %7.3f %7.3f %7.3f %7.3f" $group [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] $late_mean [tcl::mathfunc::max {*}$late]]
}
close $table

if {$failed} {
  puts "FAIL: $failed clock skew limits missed at $corner"
  exit 1
}
