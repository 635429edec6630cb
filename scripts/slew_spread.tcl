# transition of every signal pin and the wire of every signal net of one routed layout on one SPEF, in openroad
#   TECH_LEF=.. SC_LEF=.. ADDITIONAL_LEFS=".." LIBS=".." LAYOUT_DEF=a.def SPEF=a.slow.spef OUT=dir \
#     openroad -no_init -no_splash -exit scripts/slew_spread.tcl
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS LIBS LAYOUT_DEF SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slew spread: $name is not set"
  }
}
set sdc_files [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(LIBS) $::env(LAYOUT_DEF) \
                $::env(SPEF) $sdc_files] {
  if {![file readable $file]} {
    error "slew spread: cannot read $file"
  }
}
file mkdir $::env(OUT)

# layout and libraries
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# The SPEF is read again after the constraints, because the arrival that the SDC asks for keeps each net's reduced
# model from the first read. Clocks are propagated and the analysis is on-chip variation, as in sign-off.
read_spef $::env(SPEF)
foreach file $sdc_files {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF)

# annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open [file join $::env(OUT) annotation.rpt] w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "slew spread: cannot read report_parasitic_annotation"
}

# every pin on a signal net
set pins_file [open [file join $::env(OUT) pins.tsv] w]
puts $pins_file "# def\t$::env(LAYOUT_DEF)"
puts $pins_file "# spef\t$::env(SPEF)"
puts $pins_file "# sdc\t$sdc_files"
puts $pins_file "# unannotated\t$unannotated"
puts $pins_file [join {pin net direction clock rise fall} \t]
set signal_nets [dict create]
set pin_count 0
foreach net [get_nets *] {
  set net_name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL"} {
    error "slew spread: net $net_name is not in the layout"
  }
  if {[$db_net getSigType] in {POWER GROUND}} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set clock [sta::is_clock $pin]
    puts $pins_file [join [list [get_full_name $pin] $net_name [get_property $pin direction] $clock \
                             [format %.6f $rise] [format %.6f $fall]] \t]
    incr pin_count
    dict set signal_nets $net_name [list $net $db_net]
  }
}
close $pins_file

# wires
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set nets_file [open [file join $::env(OUT) nets.tsv] w]
puts $nets_file [join [concat {net driver master fanout span_um wire_um vias} $layers] \t]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
dict for {net_name objects} $signal_nets {
  lassign $objects net db_net
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] == 1} {
    set driver [get_full_name $drivers]
    set master [get_property [get_cells -of_objects $drivers] ref_name]
  } elseif {[llength $ports] == 1} {
    set driver [get_full_name $ports]
    set master port
  } else {
    error "slew spread: net $net_name has no single driver"
  }
  set fanout [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  set length [dict create]
  foreach layer $layers {
    dict set length $layer 0
  }
  set vias 0
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          incr vias
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $length $layer]} {
          error "slew spread: net $net_name has wire on $layer"
        }
        set width [expr {min([$shape getDX], [$shape getDY])}]
        dict incr length $layer [expr {max([$shape getDX], [$shape getDY]) - $width}]
      }
    }
  }
  set box [$db_net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  set total 0
  foreach layer $layers {
    set microns [ord::dbu_to_microns [dict get $length $layer]]
    dict set length $layer [format %.1f $microns]
    set total [expr {$total + $microns}]
  }
  puts $nets_file [join [concat [list $net_name $driver $master $fanout [format %.1f $span] [format %.1f $total] \
                                  $vias] [dict values $length]] \t]
}
close $nets_file
puts "slew spread: $pin_count pins on [dict size $signal_nets] nets, $unannotated unannotated drivers"
