source [file join [file dirname [info script]] load.tcl]
# release 1.5 places its spare cells between the scan stitch and this stage
if {[info exists ::env(FLOW_PLACE_FROM)]} {
  read_stage $::env(FLOW_PLACE_FROM)
} else {
  read_stage 6_scan_stitch
}

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, ideal clocks
estimate_parasitics -placement
file delete $reports/place_detail.txt
report_slack place_detail
report_design_area

save_stage 7_detail_place
write_def $build/fre_placed.def
