foreach file [list $::env(FINAL_DEF) $::env(TECH_LEF) $::env(SC_LEF)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# the next scan flop or scan output behind a net, through buffers and inverters, with the inversion on the way
proc next_stage {net inverted depth} {
  if {$depth > 16} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      return [list port [$bterm getName] $inverted]
    }
  }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set inst [$it getInst]
    set pin [[$it getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst $inverted]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      set found [next_stage [[$inst findITerm X] getNet] $inverted [expr {$depth + 1}]]
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      set found [next_stage [[$inst findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
    } else {
      continue
    }
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

set out [open $::env(CHAIN_FILE) w]
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$k\] is not connected"
  }
  set net [$bterm getNet]
  set inverted 0
  set length 0
  set seen [dict create]
  while 1 {
    set found [next_stage $net $inverted 0]
    if {![llength $found]} {
      error "chain $k breaks after $length flops"
    }
    lassign $found kind object inverted
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} {
        error "chain $k ends on $object"
      }
      break
    }
    if {[dict exists $seen [$object getName]]} {
      error "chain $k loops at [$object getName]"
    }
    dict set seen [$object getName] 1
    incr length
    set net [[$object findITerm Q] getNet]
  }
  puts "scan chain $k: $length flops, [expr {$inverted ? "inverted" : "in phase"}]"
  puts $out "$k $length $inverted"
}
close $out
