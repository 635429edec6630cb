source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# every flop becomes its scan twin, with the enable on scan_en and the scan data pin left for stitching
# The twin has two more pins, so the flop is built anew under its own name and takes over its nets.
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL" && \
      ![string match sg13g2_slgcp* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage
