source flow/open.tcl
set block [ord::get_db_block]

# registers that nothing reads get an output net, so that a chain can pass through them
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {[$inst findITerm SCD] ne "NULL" && $q ne "NULL" && [$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
}

# chains by location, within one clock domain each
source flow/stitch.tcl

save_stage
