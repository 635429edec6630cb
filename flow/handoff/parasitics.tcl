source [file join [file dirname [info script]] kit_lefs.tcl]
read_def $::env(FINAL_DEF)

# the extraction of the own checks and of sign-off: routed DEF, the flow's nominal rules, the corner's factor
source [file join [file dirname [info script]] .. corner_spef.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  write_corner_spef $::env(SPEF_PREFIX).$corner.spef $corner
}
