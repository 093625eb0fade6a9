source [file join [file dirname [info script]] load.tcl]
read_stage 4_scan_swap

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1
save_stage 5_global_place
