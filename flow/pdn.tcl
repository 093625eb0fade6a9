source [file join [file dirname [info script]] load.tcl]
read_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]

# M9 pairs at the core edges so that the narrowest macro column is crossed, pitch evened out between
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
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
save_stage 3_pdn
