source [file join [file dirname [info script]] load.tcl]

# ECO 2's routing, in a scratch session read from the edited DEF: every net that the edit left alone
# becomes a special net whose wires are special shapes, so that the router sees them as fixed
# metal and can neither move nor rip them up; the changed nets alone are routed. Only their wiring
# is taken back into the edited layout (scripts/splice_def.py).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories [open $::env(MEMORY_LIST)]
gets $memories
while {[gets $memories line] >= 0} {
  lassign [split $line \t] name lef lib
  read_lef $lef
}
close $memories
read_def $build/12_eco2_edit.def
set block [ord::get_db_block]

set list [open $build/eco2_changed_nets.txt]
set changed {}
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# held nets: their shapes copied to special wires, then their own wires removed
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as $shapes special shapes; [dict size $changed] nets to route"

# the changed nets must have no wire left, and each must exist
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco2_route: $name still has a wire"
  }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route_checked $reports/congestion_eco2.rpt -verbose
detailed_route -output_drc $reports/eco2_drc.rpt -droute_end_iter 64 -verbose 1

# antennas are mended by the router's own choice of layers; a violation left stops the flow, since
# a diode would be a new cell
set antennas [check_antennas -report_file $reports/eco2_antennas.rpt]
puts "eco2_route: $antennas antenna violations"

# wire length of each changed net
set lengths [open $reports/eco2_wires.tsv w]
puts $lengths "net\tlength_um\tpins"
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDefUnits])}]
  puts $lengths [format "%s\t%.2f\t%d" $name $length [llength [$net getITerms]]]
}
close $lengths
write_def $build/12_eco2_routed.def
