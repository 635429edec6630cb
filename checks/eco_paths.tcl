source [file join [file dirname [info script]] load_routed.tcl]

# the nets that the layout patch created or reconnected, as it listed them; constant nets carry no path
set listed [open $::env(PATCH_NETS)]
set lines [split [string trim [read $listed]] "\n"]
close $listed
set nets {}
set new_nets {}
foreach line $lines {
  if {[string match #* $line]} {
    continue
  }
  lassign $line kind name
  if {$kind ni {new changed}} {
    error "unparsed line of $::env(PATCH_NETS): $line"
  }
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    set net [get_nets -quiet [string map {\\ {}} $name]]
  }
  if {[llength $net] == 0} {
    error "net $name of the patch is not in the layout"
  }
  if {[string match *_tie_* $name]} {
    continue
  }
  lappend nets $net
  if {$kind eq "new"} {
    lappend new_nets $net
  }
}
if {[llength $new_nets] == 0} {
  error "no new net in $::env(PATCH_NETS)"
}
puts "eco paths: [llength $new_nets] new nets, [llength $nets] new and reconnected nets with a driver"

# worst paths through the new nets, and through every net that the patch touched, with the constraints' derates
# and uncertainty
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set label [expr {$kind eq "max" ? "setup" : "hold"}]
set failed 0
foreach {group through} [list new $new_nets touched $nets] {
  set paths [find_timing_paths -through $through -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no constrained path through the $group nets"
  }
  set worst [lindex $paths 0]
  puts [format "eco paths: %s %s through %s nets worst %.3f ns over %d endpoints, to %s" $label $corner $group \
    [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst endpoint]]]
  if {[get_property $worst slack] < 0} {
    puts "FAIL: $label slack below zero through the $group nets at $corner"
    set failed 1
  }
}
report_checks -through $new_nets -path_delay $kind -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3

# transition at every pin of the patch nets against the specification's 0.5 ns
set worst_slew 0
set worst_pin ""
set by_net {}
foreach net $nets {
  set net_slew 0
  foreach pin [get_pins -of_objects $net] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew eq ""} {
        error "no slew at [get_full_name $pin]"
      }
      set net_slew [expr {max($net_slew, $slew)}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  lappend by_net [list $net_slew [get_full_name $net]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $by_net] 0 9] {
  puts [format "eco paths: net %s transition %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "eco paths: transition %s worst %.3f ns at %s" $corner $worst_slew $worst_pin]

if {$worst_slew > 0.5} {
  puts "FAIL: transition over 0.5 ns on a patch net at $corner"
  set failed 1
}
if {!$failed} {
  puts "ECO PATHS PASS $corner"
}
