# Repeaters for nets that cross the east SRAM stack
#
# The east column is a stack of SRAMs flush with the east edge, with channels between them. Metal5 runs
# horizontally and the SRAMs block the layers below it, so a net from one of these channels to another has no
# way across the stack: it runs west along its channel, round the stack's west end and back east along the
# other channel, often 2 to 3.5 mm for 300 to 500 um between its pins. Repair places its buffers on the straight
# line between the pins, which legalizing moves to the channel ends, and leaves the detour unbuffered (final-3:
# every pin over the slew limit and the sym_ready setup miss lay on such nets). Each such net therefore gets a
# repeater at the west mouth of its driver's channel, which takes over the loads outside that channel, and one
# at the mouth of each other channel with loads, which drives those; each wire then runs one straight way.
# Timing repair in later stages buffers nets again by the straight line, so every repairing stage runs this
# pass after its repairs.

proc stack_macros {block core} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $middle} {
      lappend boxes [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin]
    }
  }
  if {[llength $boxes] < 6} {
    error "stack repeaters: fewer than two SRAMs in the east column"
  }
  return [lsort -integer -stride 3 -index 0 $boxes]
}

# channel of a point: -1 west of the stack, else the number of stack SRAMs below it; a point on an SRAM (its
# pin) belongs to the channel on the nearer side
proc stack_channel {x y stack stack_x} {
  if {$x < $stack_x} {
    return -1
  }
  set channel 0
  foreach {y0 y1 x0} $stack {
    if {$y >= $y1 || ($y > $y0 && $y1 - $y < $y - $y0)} {
      incr channel
    }
  }
  return $channel
}

proc terminal_point {terminal} {
  # a port has no instance; an SRAM's pin lies on its edge
  if {[catch {$terminal getInst} inst]} {
    set box [$terminal getBBox]
  } elseif {[[$inst getMaster] isBlock]} {
    set box [$terminal getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_repeater {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

proc move_loads {terminals net} {
  foreach terminal $terminals {
    $terminal disconnect
    $terminal connect $net
  }
}

proc stack_repeaters {buffer_cell halo prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "stack repeaters: no cell $buffer_cell"
  }
  set stack [stack_macros $block $core]
  set stack_x [lindex [lsort -integer [lmap {y0 y1 x0} $stack {set x0}]] 0]
  # the mouth lies in the rows west of the stack's halo
  set mouth_x [expr {$stack_x - [ord::microns_to_dbu [expr {$halo + 20.0}]]}]

  set nets 0
  set repeaters 0
  foreach net [$block getNets] {
    # clock nets belong to the tree, and dont_touch nets (the spare cells' ties) stay as they are
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch]
        || [string match clknet* [$net getName]] || [string match *clock* [$net getName]]} continue
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$clock || $driver eq "" || [llength $loads] == 0} continue
    lassign [terminal_point $driver] dx dy
    set home [stack_channel $dx $dy $stack $stack_x]
    if {$home < 0} continue

    # loads by channel; only nets with loads in another channel of the stack are changed
    set by_channel [dict create]
    foreach load $loads {
      lassign [terminal_point $load] lx ly
      dict lappend by_channel [stack_channel $lx $ly $stack $stack_x] [list $load $ly]
    }
    set others [lsearch -all -inline -not -exact [dict keys $by_channel] $home]
    if {[llength [lsearch -all -inline -not -exact $others -1]] == 0} continue

    incr nets
    set name "${prefix}_[$net getId]"
    set trunk [add_repeater $block $master ${name}_0 $mouth_x $dy $net]
    incr repeaters
    foreach channel $others {
      set members [dict get $by_channel $channel]
      set terminals [lmap member $members {lindex $member 0}]
      if {$channel < 0} {
        move_loads $terminals $trunk
        continue
      }
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
      set branch [add_repeater $block $master ${name}_[expr {$channel + 1}] $mouth_x $y $trunk]
      incr repeaters
      move_loads $terminals $branch
    }
  }
  puts "stack repeaters ($prefix): $repeaters repeaters on $nets nets that cross the east SRAM stack"
}
