# The tree builder draws branches that clock spare flip-flops alone. The router leaves an sg13g2_buf_2 output
# with a tapered stub off the trunk rule (24 pieces, 5.7 um, on such branches), so their trunk drivers are made
# sg13g2_buf_4, which keeps the spares from adding trunk wire off the rule. No other register lies below them.

# clock pins below a net, through the tree's buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set output ""
      foreach pin {X Y GCLK} {
        if {[$inst findITerm $pin] ne "NULL" && [[$it getMTerm] getName] in {A CLK}} {
          set output [$inst findITerm $pin]
        }
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend todo [$output getNet]
      } elseif {$output eq ""} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc strengthen_spare_branches {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_2"} continue
    set sinks [sinks_below $net]
    if {![llength $sinks]} continue
    set spares_only 1
    foreach sink $sinks {
      if {![string match spare_* [$sink getName]]} {
        set spares_only 0
        break
      }
    }
    if {$spares_only} {
      replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_4
      incr count
    }
  }
  puts "spare branches: $count trunk drivers of branches that clock spares alone made sg13g2_buf_4"
}
