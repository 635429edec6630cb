# gatesyn tools/synth.tcl OUT_DIR [LANES]
set out [lindex $argv 0]
set lanes [expr {[llength $argv] > 1 ? [lindex $argv 1] : $::env(LANES)}]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# registers stay as written, so that the sign-off's register pairing and the scan swap see every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# each lane keeps its own module, so that layout can hold all its cells, not only its registers, in the lane's
# placement region
set_keep_hierarchy rake_lane

# the area inventory keeps every module, so that each unit's cells can be counted
if {[info exists ::env(SYNTH_KEEP_ALL)] && $::env(SYNTH_KEEP_ALL)} {
  set_keep_hierarchy -all
}

read_rtl -top $::env(DESIGN_NAME) -parameter LANES=$lanes {*}$::env(RTL_FILES)

# the constraints read the long-life set-up from the flow folder
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
write_netlist $out/$::env(DESIGN_NAME).v
