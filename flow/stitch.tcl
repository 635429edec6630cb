set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set it [$driver findITerm $pin]
      if {$it ne "NULL"} {
        set next $it
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return [$it getInst]
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port behind its CLK pin"
  }
  dict lappend domains $source $inst
  dict set domain_of [$inst getName] $source
}
foreach source [dict keys $domains] {
  puts "stitch: [llength [dict get $domains $source]] scan flops on $source"
}

# synchronizer first stages are kept directly ahead of their second stage,
# so that their output reaches nothing but the second stage
proc cone_domains {net domain_of limit} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] && $limit > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    incr limit -1
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $seen [$driver getName]]} {
      continue
    }
    dict set seen [$driver getName] 1
    if {[dict exists $domain_of [$driver getName]]} {
      lappend found [dict get $domain_of [$driver getName]]
      continue
    }
    if {[string match "*tie*" [[$driver getMaster] getName]]} {
      lappend found tie
      continue
    }
    foreach it [$driver getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
        lappend todo [$it getNet]
      }
    }
  }
  lsort -unique $found
}

set first_stage [dict create]
foreach source [dict keys $domains] {
  foreach inst [dict get $domains $source] {
    set cone [cone_domains [[$inst findITerm D] getNet] $domain_of 64]
    set foreign [lsearch -all -inline -not -exact $cone $source]
    if {[llength $cone] == 0 || [llength $foreign] == 0} {
      continue
    }
    set loads {}
    foreach it [[[$inst findITerm Q] getNet] getITerms] {
      if {[$it isInputSignal]} {
        lappend loads $it
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set second [[lindex $loads 0] getInst]
    if {![dict exists $domain_of [$second getName]] || [dict get $domain_of [$second getName]] ne $source} {
      continue
    }
    if {[[[lindex $loads 0] getMTerm] getName] eq "D"} {
      dict set first_stage [$inst getName] $second
    }
  }
}
puts "stitch: [dict size $first_stage] synchronizer first stages kept ahead of their second stage"
foreach name [lsort [dict keys $first_stage]] {
  puts "stitch:   $name -> [[dict get $first_stage $name] getName]"
}

# order a group by location: up the west half of its strip, down the east half
proc snake {insts} {
  if {[llength $insts] == 0} {
    return {}
  }
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [location $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [location $inst] x y
    if {$x < $middle} {
      lappend up [list $y $x $inst]
    } else {
      lappend down [list $y $x $inst]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 $up] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 $down] {
    lappend order [lindex $item 2]
  }
  return $order
}

# chain 0 is the bus domain, chains 1 to 7 split the core domain into strips
set chain_domain {hclk clk_core clk_core clk_core clk_core clk_core clk_core clk_core}
foreach source [dict keys $domains] {
  if {[lsearch -exact $chain_domain $source] < 0} {
    error "scan flops on $source, which has no chain"
  }
}
set chains [dict create]
foreach source [lsort -unique $chain_domain] {
  set indices [lsearch -all -exact $chain_domain $source]
  set units {}
  set seconds [dict create]
  foreach name [dict keys $first_stage] {
    dict set seconds [[dict get $first_stage $name] getName] 1
  }
  foreach inst [dict get $domains $source] {
    if {![dict exists $seconds [$inst getName]]} {
      lappend units [list {*}[location $inst] $inst]
    }
  }
  set units [lsort -integer -index 0 $units]
  set total [llength [dict get $domains $source]]
  set count [llength $indices]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set stop [expr {($k + 1) * [llength $units] / $count}]
    set group {}
    foreach unit [lrange $units $start [expr {$stop - 1}]] {
      lappend group [lindex $unit 2]
    }
    set start $stop
    set order {}
    foreach inst [snake $group] {
      lappend order $inst
      if {[dict exists $first_stage [$inst getName]]} {
        lappend order [dict get $first_stage [$inst getName]]
      }
    }
    if {[dict exists $first_stage [[lindex $order end] getName]]} {
      error "chain [lindex $indices $k] would end on a synchronizer first stage"
    }
    dict set chains [lindex $indices $k] $order
  }
}

# port buffers and chain wiring
set buffer [$db findMaster sg13g2_buf_2]
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach k [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $k]
  set in_net [port_net $block "scan_in\[$k\]"]
  set out_net [port_net $block "scan_out\[$k\]"]
  foreach it [$out_net getITerms] {
    set inst [$it getInst]
    $it disconnect
    if {[string match "*tie*" [[$inst getMaster] getName]]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [lsearch {POWER GROUND} [$other getSigType]] < 0} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }

  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$k"]
  [$head findITerm A] connect $in_net
  set head_net [odb::dbNet_create $block "scan_chain_${k}_head"]
  [$head findITerm X] connect $head_net
  place_near $head {*}[location [lindex $order 0]]

  set previous $head_net
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q_net
    }
    set previous $q_net
  }

  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$tail findITerm A] connect $previous
  [$tail findITerm X] connect $out_net
  place_near $tail {*}[location [lindex $order end]]
  puts "stitch: chain $k on [lindex $chain_domain $k], [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# scan enable tree, eight loads a buffer, built along the chain order
set enable_loads {}
foreach k [lsort -integer [dict keys $chains]] {
  foreach inst [dict get $chains $k] {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne "NULL"} {
      $sce disconnect
    }
    lappend enable_loads $sce
  }
}
set enable_net [port_net $block scan_en]
foreach it [$enable_net getITerms] {
  $it disconnect
  lappend enable_loads $it
}
set enable_buffer [$db findMaster sg13g2_buf_4]
set level 0
while {[llength $enable_loads] > 8} {
  set drivers {}
  set index 0
  for {set start 0} {$start < [llength $enable_loads]} {incr start 8} {
    set group [lrange $enable_loads $start [expr {$start + 7}]]
    set inst [odb::dbInst_create $block $enable_buffer "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${index}_net"]
    [$inst findITerm X] connect $net
    set sx 0
    set sy 0
    foreach it $group {
      $it connect $net
      lassign [location [$it getInst]] x y
      incr sx $x
      incr sy $y
    }
    place_near $inst [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    lappend drivers [$inst findITerm A]
    incr index
  }
  puts "stitch: scan enable level $level, $index buffers"
  set enable_loads $drivers
  incr level
}
foreach it $enable_loads {
  $it connect $enable_net
}
