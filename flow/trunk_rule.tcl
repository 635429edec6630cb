# the trunk rule on every clock net whose loads are all clock tree cells
proc clock_tree_output {inst} {
  foreach pin {X Y GCLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return $pin
    }
  }
  return ""
}
proc assign_trunk_rule {block} {
  set trunk_nets {}
  set todo {}
  foreach port {clk_core hclk} {
    lappend todo [[$block findBTerm $port] getNet]
  }
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set leaf 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set inst [$it getInst]
      set output [clock_tree_output $inst]
      if {$output ne "" && [[$it getMTerm] getName] in {A CLK}} {
        lappend todo [[$inst findITerm $output] getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk_nets $net
    }
  }
  set new_nets {}
  foreach net $trunk_nets {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
      lappend new_nets $net
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  run_hook trunk_nets $trunk_nets
  puts "trunk rule: clock_trunk on [llength $trunk_nets] nets above the leaf level, [llength $new_nets] of them new"
  return $new_nets
}

# the rule on nets that joined the trunk since it was last given, with their leaf wires taken up for routing again
proc retrunk {block} {
  set nets [assign_trunk_rule $block]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}
