source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_stage $::env(FLOW_FINAL_STAGE)

write_def $build/fre_final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build/fre_final.v

# router's own check of the final wiring
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations 0
set report [open $reports/final_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match {violation type:*} $line]} {
    incr violations
  }
}
close $report

set summary [open $reports/final.txt w]
puts $summary "router_violations $violations"
close $summary
puts "final: $violations router violations"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack final
report_design_area
