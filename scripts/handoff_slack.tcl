# worst setup and hold of one mode on the hand-off files of one corner, and the setup slack at one endpoint
# behind sym_ready, in sta
#   HANDOFF=build/handoff CORNER=typ MODE=scan_shift LIBS="cells.lib sram.lib ..." sta -no_init -exit scripts/handoff_slack.tcl
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $handoff/baobab_rake.v
link_design baobab_rake
read_spef $handoff/baobab_rake.$corner.spef
read_sdc $handoff/baobab_rake.$mode.$corner.sdc
set endpoint [get_pins {u_combiner.u_fifo.skid_data[5]$_DFFE_PP_/D}]
puts [format "mode %s corner %s worst setup %.4f hold %.4f endpoint setup %.4f" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [get_property $endpoint slack_max]]

# worst paths by name
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  puts [format "worst %s %.4f from %s to %s" $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# mean clock arrival at the registers of each clock
foreach clock {clk_core hclk} {
  set late {}
  set early {}
  foreach pin [get_pins [all_registers -clock_pins -clock $clock]] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    error "no register on $clock"
  }
  puts [format "clock %s %d registers late mean %.4f early mean %.4f" $clock [llength $late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}
