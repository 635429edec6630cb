source [file join [file dirname [info script]] corner.tcl]
read_db $::env(FINAL_ODB)
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(MODE)_$corner -cell_name $::env(DESIGN_NAME) $::env(MODEL_OUTPUT)
