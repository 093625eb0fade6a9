source [file join [file dirname [info script]] load.tcl]
read_stage 6_scan_stitch

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set summary [open $reports/place_detail.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup_wns $setup_tns $hold_wns]
close $summary
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" $setup_wns $setup_tns $hold_wns]
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/place_detail_setup.rpt
report_design_area

save_stage 7_detail_place
write_def $build/fre_placed.def
