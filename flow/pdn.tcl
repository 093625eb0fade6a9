source [file join [file dirname [info script]] load.tcl]
read_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]

# M9 pairs at the core edges so that the narrowest macro column is crossed, pitch evened out between;
# the outer pairs sit close to the edges, because a rail that ran 9 um past the last strap of its net
# dropped 1.6% at its end under the output buffers
set pair_spacing 2.0
set pair_width [expr {2 * $strap_width + $pair_spacing}]
set m9_span [expr {$core_width - 2 * $m9_edge_offset - $pair_width}]
set m9_count [expr {int(ceil($m9_span / $m9_pitch_max)) + 1}]
set m9_pitch [expr {$m9_span / ($m9_count - 1)}]
puts [format "power grid: %d M9 pairs at %.3f um" $m9_count $m9_pitch]

# M8 ties narrower than a row, each centred on a rail of its own net; VSS rails lie on even row
# boundaries from the core bottom, VDD on odd ones
set row_height 0.27
set m8_vdd_centre [expr {$row_height * (2 * round(($m8_offset - $row_height) / (2 * $row_height)) + 1)}]
set m8_spacing [expr {9 * $row_height - $m8_width}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails on M1 and M2, fed by stacks from every M9 strap that crosses them; each stack is held to a
# few cuts across, because a stack the width of the strap takes every vertical track under it on
# M3, M5 and M7, and a stack from an M8 tie, which runs along its rail, would wall off those layers
# along the whole tie
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing \
  -pitch $m9_pitch -offset $m9_edge_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -starts_with POWER \
  -pitch $m8_pitch -offset $m8_vdd_centre -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch] -max_columns $stack_columns
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch] -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch]

# macro M4 stripes, fed by the M9 straps that cross each macro; stacks of the full strap width
# leave M7 pads wider than the deck's 640 nm, and five cuts give M5 pads of a width it bars
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
# no grid halo: the rows beside each macro are cut already, and a halo here leaves the
# rails under the M8 ties beside the link table and the state memory unfed
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch] -max_columns $stack_columns

pdngen -failed_via_report $reports/pdn_failed_vias.rpt

# the rail under each M8 tie gets no stack where an M9 strap of its net crosses the tie, because
# the tie's own via to M9 stands in the way, and the connection from M2 to M8 gives it only one
# stack in the middle of the tie; fed from that point alone, the rail beside the west page column
# dropped 3% at its end, so each such crossing gets the stack of an ordinary rail up to M8
set tie_stacks 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set straps {}
  set ties {}
  set rails {}
  set stacks {}
  set rail_stacks {}
  set fills {}
  set swire [lindex [$net getSWires] 0]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL"} {
          lassign [$box getViaXY] x y
          dict lappend stacks "$x $y" [$box getBlockVia]
          if {[string match VIA23* [[$box getBlockVia] getName]]} {
            dict lappend rail_stacks $y $x
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "M9"} {
        lappend straps $middle_x
      } elseif {$layer eq "M8" && [$box getWireShapeType] eq "STRIPE" && [$box getDX] > 10 * [$box getDY]} {
        lappend ties [list [$box xMin] [$box xMax] $middle_y]
      } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails $middle_y [list [$box xMin] [$box xMax]]
      } elseif {$layer in {M5 M6} && [$box getWireShapeType] eq "DRCFILL"} {
        dict lappend fills "$middle_x $middle_y" [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # the stack of an ordinary rail, less its via to M9, with the fill that squares its M5 and M6 pads
  set stack {}
  dict for {point vias} $stacks {
    set names [lmap via $vias { $via getName }]
    if {[lsearch -glob $names VIA23*] >= 0 && [lsearch -glob $names via8_9*] >= 0} {
      set stack [lmap via $vias { if {[string match via8_9* [$via getName]]} continue; set via }]
      lassign $point stack_x stack_y
      set stack_fills [expr {[dict exists $fills $point] ? [dict get $fills $point] : {}}]
      break
    }
  }

  foreach tie $ties {
    lassign $tie tie_low tie_high y
    if {![dict exists $rails $y]} continue
    foreach x $straps {
      if {$x < $tie_low || $x > $tie_high} continue
      set taken 0
      if {[dict exists $rail_stacks $y]} {
        foreach other [dict get $rail_stacks $y] {
          if {abs($other - $x) < 2 * $dbu} {
            set taken 1
          }
        }
      }
      if {$taken} continue
      foreach span [dict get $rails $y] {
        lassign $span rail_low rail_high
        if {$x - $dbu < $rail_low || $x + $dbu > $rail_high} continue
        foreach via $stack {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        foreach fill $stack_fills {
          lassign $fill layer x1 y1 x2 y2
          odb::dbSBox_create $swire $layer [expr {$x1 - $stack_x + $x}] [expr {$y1 - $stack_y + $y}] \
            [expr {$x2 - $stack_x + $x}] [expr {$y2 - $stack_y + $y}] DRCFILL
        }
        incr tie_stacks
      }
    }
  }
}
puts "power grid: $tie_stacks stacks from the rails under the M8 ties"
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
save_stage 3_pdn
