# Antenna port registers beside their ports
#
# Every register that an ant_ port reaches through buffers and inverters alone and that global placement left
# more than the given reach (100 um) from its port is moved beside it, at the core's west edge, and legalized with
# the rest. Left to the placer, the registers of ant_frame and ant_valid went 850 um east with the sample
# writer's control logic, onto a branch of the clock tree that reached them 0.2 ns after the other antenna
# registers (release 1.1: 2.05 ns against the port registers' mean of 1.84 ns, a spread of 0.216 ns against the
# 0.2 ns of the specification's section Floorplan and clock tree). Beside the ports they share the leaves of the
# other antenna registers. A placement region for all of them was tried first: it packed the corridor, and the
# estimates then led the sample data to the chip buffers round the west SRAM stack (-3.9 ns at placement).

proc move_port_registers {block pattern reach} {
  set moved 0
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set pin_y [[$bterm getBBox] yCenter]
    set pin_x [[$bterm getBBox] xCenter]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend nets [$out getNet]
            }
          }
          continue
        }
        if {[$inst findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
        if {$distance <= [ord::microns_to_dbu $reach]} continue
        $inst setLocation [expr {[$core xMin] + [ord::microns_to_dbu 5.0]}] $pin_y
        $inst setPlacementStatus PLACED
        puts [format "port registers: %s moved %.0f um to beside %s" [$inst getName] \
          [ord::dbu_to_microns $distance] [$bterm getName]]
        incr moved
      }
    }
  }
  return $moved
}
