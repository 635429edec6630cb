# worst setup and hold of the func mode on the hand-off files of one corner, and the setup slack at one
# endpoint behind sym_ready, in sta
#   HANDOFF=build/handoff CORNER=typ LIBS="cells.lib sram.lib ..." sta -no_init -exit scripts/handoff_slack.tcl
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $handoff/baobab_rake.v
link_design baobab_rake
read_spef $handoff/baobab_rake.$corner.spef
read_sdc $handoff/baobab_rake.func.$corner.sdc
set endpoint [get_pins {u_combiner.u_fifo.skid_data[5]$_DFFE_PP_/D}]
puts [format "corner %s worst setup %.4f hold %.4f endpoint setup %.4f" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [get_property $endpoint slack_max]]
