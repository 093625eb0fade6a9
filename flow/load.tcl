source [file join [file dirname [info script]] settings.tcl]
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
