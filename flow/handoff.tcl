source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set views $build/views
file mkdir $views
set_thread_count $thread_count

# one corner a session, so the timing view carries only that corner's delays
array set corner_tag {slow SS typical TT fast FF}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories [open $::env(MEMORY_LIST)]
gets $memories
while {[gets $memories line] >= 0} {
  lassign [split $line \t] name lef lib
  read_lef $lef
  read_liberty $lib
}
close $memories
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_*.lib*]] 0]
  }
}
read_db $build/$::env(FLOW_FINAL_STAGE).odb

# functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $platform/setRC.tcl

# parasitics and timing view
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fre_$corner.spef
write_timing_model -library_name fre_$corner $views/fre_$corner.lib

# abstract and constraints once
if {$corner eq "slow"} {
  write_abstract_lef $views/fre.lef
  write_sdc $views/fre.sdc
}
