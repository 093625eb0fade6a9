# a grade's settings file (FLOW_SETTINGS_FILE) sources the block's and then sets its own
if {[info exists ::env(FLOW_SETTINGS_FILE)]} {
  source $::env(FLOW_SETTINGS_FILE)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# kit views: slow corner for setup, fast for hold, macros typical in both
proc read_kit {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set memories [open $::env(MEMORY_LIST)]
  gets $memories
  set memory_libs {}
  while {[gets $memories line] >= 0} {
    lassign [split $line \t] name lef lib
    read_lef $lef
    lappend memory_libs $lib
  }
  close $memories

  define_corners slow fast
  set lib_dir $platform/lib/NLDM
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
      }
    }
    foreach lib $memory_libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  tee -quiet -file $::reports/sdc.log [list read_sdc $::env(FLOW_SDC)]
  source $::platform/setRC.tcl
}

proc read_stage {name} {
  read_kit
  read_db $::build/$name.odb
  read_constraints
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# slack of a stage, setup at the slow corner and hold at the fast one, added to its summary
proc report_slack {stage} {
  set figures [list setup_wns_ps [worst_slack -max -corner slow] setup_tns_ps [total_negative_slack -max -corner slow] \
    hold_wns_ps [worst_slack -min -corner fast] hold_tns_ps [total_negative_slack -min -corner fast]]
  set summary [open $::reports/$stage.txt a]
  dict for {name value} $figures {
    puts $summary [format "%s %.1f" $name $value]
  }
  close $summary
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast" $stage \
    {*}[dict values $figures]]
  report_checks -path_delay max -corner slow -group_path_count 5 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $::reports/${stage}_hold.rpt
}

# global routing that leaves overflow stops the flow; the congestion report lists every crowded
# gcell, and a full route also prints its table of overflow by layer
proc global_route_checked {report args} {
  file delete $report
  tee -quiet -file $report.log [concat [list global_route -congestion_report_file $report] $args]
  set crowded 0
  if {[file exists $report]} {
    set file [open $report]
    set crowded [regexp -all {violation type} [read $file]]
    close $file
  }
  if {"-end_incremental" ni $args} {
    set file [open $report.log]
    set found [regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $file] -> overflow]
    close $file
    if {!$found} {
      error "global route: no overflow table in $report.log"
    }
    incr crowded $overflow
  }
  if {$crowded > 0} {
    error "global route: overflow left, see $report"
  }
}
