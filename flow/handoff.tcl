source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
file mkdir $views
set_thread_count $thread_count

# kit views of this corner alone: with several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top
array set corner_tag {slow SS typical TT fast FF}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# cell libraries before the memories', since the first library read sets the time unit
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_*.lib*]] 0]
  }
}
set memories [open $::env(MEMORY_LIST)]
gets $memories
while {[gets $memories line] >= 0} {
  lassign [split $line \t] name lef lib
  read_lef $lef
  read_liberty $lib
}
close $memories
read_db $build/$::env(FLOW_FINAL_STAGE).odb

if {[info exists ::env(HANDOFF_MODE)]} {
  # constraints of one mode as the layout was signed off, driving cell included, with the budgets'
  # reference pins chosen on the extracted layout
  read_spef $views/fre_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/$::env(HANDOFF_SDC_PREFIX)_$::env(HANDOFF_MODE).sdc
  write_sdc $views/fre_$::env(HANDOFF_MODE).sdc
} else {
  # parasitics, read back so that the view is timed with them
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/fre_$corner.spef
  read_spef $views/fre_$corner.spef

  # functional constraints with the built tree; the copy has no set_driving_cell, which a model
  # writer can count into every arc through the clock port
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  report_checks -path_delay min_max -format end -group_path_count 3
  puts [format "mean clock arrival from the pins, at $corner: clk %.1f ps, reg_clk %.1f ps" \
    [mean_clock_arrival clk] [mean_clock_arrival reg_clk]]

  # spread of the clk insertion over the register clock pins, for the chip's tree
  set arrivals [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
    get_property $pin arrival_max_rise
  }]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set square [tcl::mathop::+ {*}[lmap value $arrivals { expr {($value - $mean) ** 2} }]]
  set insertion [open $views/clock_insertion_$corner.txt w]
  puts $insertion [format "clk_registers %d\nclk_mean_ps %.1f\nclk_sigma_ps %.1f\nclk_min_ps %.1f\nclk_max_ps %.1f" \
    $count [mean_clock_arrival clk] [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $insertion

  # timing view
  write_timing_model -library_name fre_$corner -cell_name fre $views/fre_$corner.lib

  # abstract, whose supply pins and M9 scripts/abstract_lef.py then trims
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fre_raw.lef
  }
}
