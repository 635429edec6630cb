# Revision 1.3 on the rebuilt release 1.2 database: STATUS bit 2 (frame_slip) and the metal revision in ID, made
# with spare cells and metal alone. No cell is added, moved, resized or removed.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend.tcl]
read_constraints

set block [ord::get_db_block]

# the router follows the edits from here on
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# Each line takes one pin off its tie or its old net and joins it to a net; a name in capitals is a new net.
# Spare gates serve as follows: nor2 and a21oi with A1 and A2 joined are NOR2; a21oi with B1 left tied, o21ai
# with A2 left tied, and nand2 are NAND2; mux2 with its select on A1 is OR, with its select on A0 is AND.

# set term, in three clusters beside the sample writer's index registers
# index_north = n0 | n1 | n2 | n3 | n4 | n5
# index_south_zero = ~(n6 | n7 | n8 | n10 | n11 | n12 | n14 | n15 | n16)
# index_rest = ~index_south_zero | n9 | n13
# FRAME_SLIP_SET = valid & frame & frame_seen & (index_north | index_rest), sent inverted
set set_term {
  spare_128_nor2_1_0    A   {u_sample_writer.next_index[0]}
  spare_128_nor2_1_0    B   {u_sample_writer.next_index[2]}
  spare_128_nor2_1_0    Y   INDEX_ZERO_0_2
  spare_128_a21oi_1_0   A1  {u_sample_writer.next_index[3]}
  spare_128_a21oi_1_0   A2  {u_sample_writer.next_index[3]}
  spare_128_a21oi_1_0   B1  {u_sample_writer.next_index[4]}
  spare_128_a21oi_1_0   Y   INDEX_ZERO_3_4
  spare_128_nand2_1_0   A   INDEX_ZERO_0_2
  spare_128_nand2_1_0   B   INDEX_ZERO_3_4
  spare_128_nand2_1_0   Y   INDEX_ANY_0_4
  spare_128_inv_1_0     A   {u_sample_writer.next_index[5]}
  spare_128_inv_1_0     Y   INDEX_ZERO_5
  spare_128_o21ai_1_0   A1  _023400_
  spare_128_o21ai_1_0   B1  INDEX_ZERO_5
  spare_128_o21ai_1_0   Y   INDEX_ANY_1_5
  spare_128_mux2_1_0    S   INDEX_ANY_0_4
  spare_128_mux2_1_0    A1  INDEX_ANY_0_4
  spare_128_mux2_1_0    A0  INDEX_ANY_1_5
  spare_128_mux2_1_0    X   INDEX_NORTH_LOCAL
  spare_128_buf_8_0     A   INDEX_NORTH_LOCAL
  spare_128_buf_8_0     X   INDEX_NORTH

  spare_108_o21ai_1_0   A1  _001988_
  spare_108_o21ai_1_0   B1  _001991_
  spare_108_o21ai_1_0   Y   INDEX_ANY_6_7
  spare_108_nor2_1_0    A   {u_sample_writer.next_index[8]}
  spare_108_nor2_1_0    B   {u_sample_writer.next_index[11]}
  spare_108_nor2_1_0    Y   INDEX_ZERO_8_11
  spare_108_mux2_1_0    S   _023397_
  spare_108_mux2_1_0    A0  _023397_
  spare_108_mux2_1_0    A1  net24502
  spare_108_mux2_1_0    X   INDEX_ZERO_10_16
  spare_108_nand2_1_0   A   INDEX_ZERO_8_11
  spare_108_nand2_1_0   B   INDEX_ZERO_10_16
  spare_108_nand2_1_0   Y   INDEX_ANY_8_16
  spare_108_a21oi_1_0   A1  INDEX_ANY_6_7
  spare_108_a21oi_1_0   A2  INDEX_ANY_6_7
  spare_108_a21oi_1_0   B1  INDEX_ANY_8_16
  spare_108_a21oi_1_0   Y   INDEX_SOUTH_ZERO_LOCAL
  spare_108_buf_8_0     A   INDEX_SOUTH_ZERO_LOCAL
  spare_108_buf_8_0     X   INDEX_SOUTH_ZERO

  spare_117_mux2_1_0    S   _023391_
  spare_117_mux2_1_0    A0  _023391_
  spare_117_mux2_1_0    A1  _023395_
  spare_117_mux2_1_0    X   INDEX_ZERO_9_13
  spare_117_nand2_1_0   A   INDEX_SOUTH_ZERO
  spare_117_nand2_1_0   B   INDEX_ZERO_9_13
  spare_117_nand2_1_0   Y   INDEX_REST
  spare_117_nor2_1_0    A   net36903
  spare_117_nor2_1_0    B   _001162_
  spare_117_nor2_1_0    Y   MARK_VALID
  spare_117_o21ai_1_0   A1  INDEX_NORTH
  spare_117_o21ai_1_0   A2  INDEX_REST
  spare_117_o21ai_1_0   B1  MARK_VALID
  spare_117_o21ai_1_0   Y   MARK_OFF_BOUNDARY_N
  spare_117_a21oi_1_0   A1  MARK_OFF_BOUNDARY_N
  spare_117_a21oi_1_0   A2  MARK_OFF_BOUNDARY_N
  spare_117_a21oi_1_0   B1  _024427_
  spare_117_a21oi_1_0   Y   FRAME_SLIP_SET
  spare_117_inv_1_0     A   FRAME_SLIP_SET
  spare_117_inv_1_0     Y   FRAME_SLIP_SET_LOCAL_N
  spare_117_buf_8_0     A   FRAME_SLIP_SET_LOCAL_N
  spare_117_buf_8_0     X   FRAME_SLIP_SET_N
}

# STATUS write decode, beside the bus registers
# STATUS_CLEAR = start & hwrite & (address == STATUS)
set write_decode {
  spare_109_buf_8_0     A   net12287
  spare_109_buf_8_0     X   STATUS_HIT
  spare_129_nand2_1_0   A   STATUS_HIT
  spare_129_nand2_1_0   B   u_ahb.write_q
  spare_129_nand2_1_0   Y   STATUS_WRITE_N
  spare_129_inv_1_0     A   _011915_
  spare_129_inv_1_0     Y   START_N
  spare_129_nor2_1_0    A   STATUS_WRITE_N
  spare_129_nor2_1_0    B   START_N
  spare_129_nor2_1_0    Y   STATUS_WRITE_START
  spare_171_nor2_1_0    A   {u_ahb.addr_q[0]}
  spare_171_nor2_1_0    B   {u_ahb.addr_q[1]}
  spare_171_nor2_1_0    Y   ADDRESS_ALIGNED
  spare_129_mux2_1_0    S   ADDRESS_ALIGNED
  spare_129_mux2_1_0    A0  ADDRESS_ALIGNED
  spare_129_mux2_1_0    A1  STATUS_WRITE_START
  spare_129_mux2_1_0    X   STATUS_CLEAR
}

# the status flip-flop of the core domain, off the scan chains with its scan inputs left tied; a set wins over a
# clear in the same cycle
# Every reset leaf near the register block drives eight loads, the kit's fanout limit, so the flip-flop takes the
# leaf 270 um to the west that drives one.
# FRAME_SLIP <= FRAME_SLIP_SET | (FRAME_SLIP & ~STATUS_CLEAR)
set status_register {
  spare_129_o21ai_1_0   A1       FRAME_SLIP_N
  spare_129_o21ai_1_0   A2       STATUS_CLEAR
  spare_129_o21ai_1_0   B1       FRAME_SLIP_SET_N
  spare_129_o21ai_1_0   Y        FRAME_SLIP_NEXT
  spare_129_sdfrbp_1_0  D        FRAME_SLIP_NEXT
  spare_129_sdfrbp_1_0  RESET_B  rst_core_n_tree_1_161_net
  spare_129_sdfrbp_1_0  Q        FRAME_SLIP
  spare_129_sdfrbp_1_0  Q_N      FRAME_SLIP_N
  spare_129_buf_8_0     A        FRAME_SLIP
  spare_129_buf_8_0     X        FRAME_SLIP_READ
}

# answers: a STATUS write is no longer an error, STATUS bit 2 reads the flip-flop, and ID bit 8 reads 1
# STATUS_OK = STATUS_CLEAR | net14887, the no-error term of the error register's load
# STATUS_BIT2_SELECT = _052353_ & ~(net12287 & FRAME_SLIP_READ), a product term of read data bit 2
# ID_BIT8_SELECT = net26861 & _052232_, where _052232_ is low for an ID read outside a finger-table read
set answers {
  spare_171_mux2_1_0    S   STATUS_CLEAR
  spare_171_mux2_1_0    A1  STATUS_CLEAR
  spare_171_mux2_1_0    A0  net14887
  spare_171_mux2_1_0    X   STATUS_OK
  _126918_              A   STATUS_OK
  spare_109_inv_1_0     A   _052353_
  spare_109_inv_1_0     Y   READ_SELECT_N
  spare_109_a21oi_1_0   A1  net12287
  spare_109_a21oi_1_0   A2  FRAME_SLIP_READ
  spare_109_a21oi_1_0   B1  READ_SELECT_N
  spare_109_a21oi_1_0   Y   STATUS_BIT2_SELECT
  _122037_              A2  STATUS_BIT2_SELECT
  spare_109_mux2_1_0    S   _052232_
  spare_109_mux2_1_0    A0  _052232_
  spare_109_mux2_1_0    A1  net26861
  spare_109_mux2_1_0    X   ID_BIT8_SELECT
  _122000_              A   ID_BIT8_SELECT
}

# nets in the database keep the brackets of flattened names escaped
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "frame_slip: no net $name"
}

set touched [dict create]
set created [dict create]
set taken [dict create]
foreach {inst_name pin_name net_name} [concat $set_term $write_decode $status_register $answers] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "frame_slip: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "frame_slip: $inst_name has no pin $pin_name"
  }
  if {[string match spare_* $inst_name]} {
    if {![$inst isDoNotTouch]} {
      error "frame_slip: $inst_name is not a dont_touch spare"
    }
    dict set taken $inst_name [[$inst getMaster] getName]
  }
  if {$net_name eq [string toupper $net_name]} {
    set net [$block findNet [string tolower $net_name]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [string tolower $net_name]]
      dict set created [$net getName] 1
    }
  } else {
    set net [find_net $net_name]
  }
  set old [$iterm getNet]
  set old_kept 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  dict set touched [$net getName] 1
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {[string match spare_* $inst_name]} {
    $inst setDoNotTouch 1
  }
  if {$old_kept} {
    $old setDoNotTouch 1
  }
  if {$net_kept} {
    $net setDoNotTouch 1
  }
}

# only a tie may be left without a load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "frame_slip: net $name has a single pin after the patch"
    }
    puts "frame_slip: tie [$driver getName] has no load left"
  }
}
puts "frame_slip: [dict size $taken] spares taken, [dict size $touched] nets touched"
set by_type [dict create]
dict for {name master} $taken {
  dict incr by_type $master
}
dict for {master count} $by_type {
  puts "frame_slip: $count $master"
}
set used_file [open $::env(STAGE_OUTPUT).spares_used w]
puts $used_file "# generated by eco/frame_slip.tcl: the spares that the patch takes"
foreach name [lsort [dict keys $taken]] {
  puts $used_file "$name [dict get $taken $name]"
}
close $used_file

# only the touched nets are routed again: their wires go and the router draws them anew
set net_file [open $::env(STAGE_OUTPUT).nets w]
puts $net_file "# generated by eco/frame_slip.tcl: the nets that the patch creates (new) or reconnects (changed)"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $net_file "[expr {[dict exists $created $name] ? "new" : "changed"}] $name"
}
close $net_file
global_route -end_incremental -congestion_report_file [file join $report_dir frame_slip_congestion.rpt]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc [file join $report_dir frame_slip_drc.rpt] {*}[tool_options detailed_route]
check_antennas -report_file [file join $report_dir frame_slip_antenna.rpt]

save_stage
write_sdc $::env(STAGE_OUTPUT).sdc
