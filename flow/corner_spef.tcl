# the nominal extraction written for one corner, its capacitance unit scaled by the corner's factor
proc write_corner_spef {file corner} {
  set scale [dict get $::env(EXTRACTION_CAP_SCALE) $corner]
  write_spef $file
  exec sed -i "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $file
  set spef [open $file]
  set header [read $spef 4096]
  close $spef
  if {![regexp -line "^\\*C_UNIT $scale PF\$" $header]} {
    error "cannot set the capacitance unit of $file to $scale PF"
  }
}
