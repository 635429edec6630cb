# The spare cells of a routed database, as a table for checks/spares.py
#
# Reads the database itself, because the dont_touch marks that keep the spares from repair live only there.
# One line a spare cell (every instance named spare_*): name, master, placement status, centre (dbu),
# dont_touch, area (dbu squared), then each signal pin as pin:direction:net:drivers:loads, where drivers are the masters of the
# net's other output pins and loads the count of its other input pins and ports. One line a row and one a hard placement
# blockage, and the database units per micron, the core, and the area of all standard cells but fill (dbu squared).

foreach file [list $::env(FINAL_ODB)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set out [open $::env(SPARE_TABLE) w]
puts $out "dbu [[ord::get_db] getDbuPerMicron]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set fields [list cell [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst isDoNotTouch] \
    [expr {double([$master getWidth]) * [$master getHeight]}]]
  foreach it [$inst getITerms] {
    if {[$it getSigType] in {POWER GROUND}} continue
    set direction [expr {[$it isOutputSignal] ? "out" : "in"}]
    set net [$it getNet]
    if {$net eq "NULL"} {
      lappend fields "[[$it getMTerm] getName]:$direction:-:-:0"
      continue
    }
    set drivers {}
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {$other eq $it} continue
      if {[$other isOutputSignal]} {
        lappend drivers [[[$other getInst] getMaster] getName]
      } else {
        incr loads
      }
    }
    if {![llength $drivers]} {
      set drivers -
    }
    lappend fields "[[$it getMTerm] getName]:$direction:[$net getName]:[join $drivers ,]:$loads"
  }
  puts $out [join $fields " "]
  incr count
}
puts $out "cell_area $cell_area"
close $out
puts "spare table: $count spare cells"
