source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_stage 10_route

set block [ord::get_db_block]

# parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the layout before the edits
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}
remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]

# routing layer adjustments as in the route stage
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# repair in an incremental routing session; cells change on failing paths alone and stay in place,
# so that the rest of the routing holds
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# only new, resized and moved cells are legalized, the rest stay where they were routed
set changed {}
set cells_repaired [cell_state]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [dict get $cells_repaired $name]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved are routed again
set pins_after [net_pins]
set cells_after [cell_state]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells added, resized or moved, [dict size $touched] nets routed again"
global_route_checked $reports/congestion_eco.rpt -end_incremental

# detailed route, then fill the rows again
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 11_eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $reports/eco.txt w]
puts $summary "cells_changed [llength $changed]\nnets_rerouted [dict size $touched]"
close $summary
report_slack eco
