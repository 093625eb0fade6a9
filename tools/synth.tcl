# gatesyn script: result folder, SDC, memory list, then the RTL files
lassign $argv result_dir sdc_file memory_list
set sources [lrange $argv 3 end]
file mkdir $result_dir/reports

set_thread_count 8

# slow corner, RVT first for the units, then LVT and SLVT, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set memories [open $memory_list]
gets $memories
while {[gets $memories line] >= 0} {
  read_liberty [lindex [split $line \t] 2]
}
close $memories

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells go in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG*}

# registers stay by name and polarity, so that scan and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the LRU list, time stamps and quotas are flop arrays by design
set_memory_limit 65536

read_rtl -top fre {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $result_dir/stages

report_results > $result_dir/reports/results.txt
report_cell_usage > $result_dir/reports/cell_usage.txt
report_design_area > $result_dir/reports/area.txt
report_checks -path_count 20 > $result_dir/reports/paths.txt
write_netlist $result_dir/fre.v
