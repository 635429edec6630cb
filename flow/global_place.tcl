source flow/open.tcl

# unconstrained endpoints
# The scan data pins wait for stitching, which follows this step, so they are passed over here only.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set loose {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match *:* $name] || [string match */SCD $name]} continue
  lappend loose $name
}
if {[llength $loose]} {
  puts [join [lrange $loose 0 19] "\n"]
  error "[llength $loose] endpoints are unconstrained"
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven

save_stage
