source [file join [file dirname [info script]] kit_lefs.tcl]
source [file join [file dirname [info script]] corner.tcl]
read_verilog $::env(SUPPLY_NETLIST)
link_design $::env(DESIGN_NAME)

# every supply pin of every instance is connected, to a net of the block's own supply ports
set block [ord::get_db_block]
set open 0
set supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr open
    } else {
      dict incr supplies [$net getName]
    }
  }
}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set foreign [lmap name [dict keys $supplies] {expr {$name in $ports ? [continue] : $name}}]
puts "supply netlist: [llength [$block getInsts]] instances, supply pins on [join [lmap {name count} $supplies {format "%s %d" $name $count}] {, }], $open open"
if {$open || [llength $foreign] || [dict size $supplies] == 0} {
  error "supply pins open or on nets that are no port: $open open, [join $foreign { }]"
}
