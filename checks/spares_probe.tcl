# A database with one fault in its spare cells, for showing that the spare check fails on it
#
# PROBE=open leaves one input of the first spare NAND2 unconnected; PROBE=removed deletes the first spare XOR2.
# Reads FINAL_ODB, writes PROBE_ODB.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set probe $::env(PROBE)
set master [dict get {open sg13g2_nand2_1 removed sg13g2_xor2_1} $probe]
set target ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  error "probe: no spare $master"
}
set name [$target getName]
$target setDoNotTouch 0
if {$probe eq "open"} {
  set pin [$target findITerm A]
  set net [$pin getNet]
  $net setDoNotTouch 0
  $pin disconnect
  puts "probe: $name/A left open"
} else {
  foreach pin [$target getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $target
  puts "probe: $name removed"
}
write_db $::env(PROBE_ODB)
