set corner $::env(CORNER)
set def_file $::env(FINAL_DEF)
foreach file [list $def_file $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set libs [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES]
foreach lib $::env([dict get $libs $corner]) {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# parasitics from the routed wires, with the flow's nominal rules and the corner's capacitance factor
source [file join [file dirname [info script]] .. flow corner_spef.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file [file join $::env(CHECK_DIR) $corner.spef]
write_corner_spef $spef_file $corner
read_spef $spef_file

# every driver with loads must have parasitics, or the figures that follow are not the routed design's
# (a net that misses a few pins of its network still counts as read)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "none"} {
    continue
  }
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    incr missing
    if {$missing <= 5} {
      puts "no parasitics on [$net getName], driven by $name"
    }
  }
}
if {$missing} {
  error "$missing loaded nets have no parasitics"
}
