source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_stage 8_cts

# global route on M2 to M7
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route_checked $reports/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route_checked $reports/congestion_repair.rpt -end_incremental

estimate_parasitics -global_routing
file delete $reports/global_route.txt
report_slack global_route
report_design_area
save_stage 9_global_route

# antennas
set antenna_count [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antenna_count > 0} {
  repair_antennas
  check_placement -verbose
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $reports/antenna_route.rpt]
if {$antenna_count > 0} {
  error "route: $antenna_count antenna violations after detailed routing"
}

# filler cells close every row; the decap cells carry M1 shapes and stay out behind the router
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 10_route

# routed timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
file delete $reports/route.txt
report_slack route
report_design_area
