source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF_VIEWS)
set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
set out_dir $views/readback
file mkdir $out_dir
set_thread_count $thread_count

# cell libraries of this corner first, since the first library read sets the time unit
array set corner_tag {slow SS typical TT fast FF}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_*.lib*]] 0]
  }
}
set memory_cells {}
set memories [open $::env(MEMORY_LIST)]
gets $memories
while {[gets $memories line] >= 0} {
  lassign [split $line \t] name lef lib
  read_liberty $lib
  lappend memory_cells $name
}
close $memories

set ::clock_tree_built 1
if {$side eq "flat"} {
  # the handed-off netlist, parasitics and constraints
  read_verilog $views/fre.v
  link_design fre
  read_spef $views/fre_$corner.spef
  read_sdc $views/fre_func.sdc
} else {
  # the abstract and the timing view in a wrapper that passes every pin to a port
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/fre.lef
  read_liberty $views/fre_$corner.lib
  set master [[ord::get_db] findMaster fre]
  set bits {}
  set bus_direction {}
  set bus_indices {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[get_lib_pins -quiet fre_$corner/fre/$name] eq ""} {
      error "pin $name of the abstract is not in the timing view"
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict set bus_direction $base $direction
      dict lappend bus_indices $base $index
    } else {
      dict set bits $name $direction
    }
  }
  set wrapper [open $out_dir/fre_wrapper.v w]
  set names [concat [dict keys $bits] [dict keys $bus_direction]]
  puts $wrapper "module fre_wrapper ([join $names {, }]);"
  dict for {name direction} $bits {
    puts $wrapper "  $direction $name;"
  }
  dict for {name indices} $bus_indices {
    puts $wrapper "  [dict get $bus_direction $name] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
  set connections [lmap name $names { string cat ".$name" "($name)" }]
  puts $wrapper "  fre u_fre ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out_dir/fre_wrapper.v
  link_design fre_wrapper

  # the project's own constraints, because the handed-off ones name registers inside the block;
  # with no register in sight the budgets count from the clock edge at the pin. Their derates act on
  # the view's clock-to-output arcs, which it gives at nominal, and not on its checks, which hold
  # them already.
  read_sdc constraints/$::env(HANDOFF_SDC_PREFIX)_func.sdc
}

proc worst_end {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}
proc through_memory {end} {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [get_property $cell ref_name] in $::memory_cells} {
      return 1
    }
  }
  return 0
}

# slack as signed off, and the clock latency that the chip's tree must allow for
if {$side eq "flat"} {
  source /opt/signoff/sdc.tcl
  set summary [open $out_dir/flat_$corner.txt w]
  foreach {name delay} {setup_wns max hold_wns min} {
    set end [worst_end -path_delay $delay]
    puts $summary "${name}_ps [format %.1f [get_property $end slack]]"
    puts $summary "${name}_through_sram [through_memory $end]"
  }
  foreach clock {clk reg_clk} {
    puts $summary "${clock}_mean_arrival_ps [format %.1f [mean_clock_arrival $clock]]"
  }
  report_clock_latency -digits 1 > $out_dir/flat_${corner}_latency.rpt
  set report [open $out_dir/flat_${corner}_latency.rpt]
  regexp {\n\s+[\d.]+ network latency (\S+)} [read $report] -> latest
  close $report
  set cell [get_cells -of_objects [get_pins $latest]]
  puts $summary "clk_latest_through_sram [expr {[get_property $cell ref_name] in $memory_cells}]"
  close $summary
} else {
  report_clock_latency -include_internal_latency -digits 1 > $out_dir/view_${corner}_latency.rpt
}

# arcs at the pins: the uncertainty is taken out, and the port's own arrival (budget and, flat, the
# mean clock arrival) is taken off each path, so both sides give the same figure for the same arc
set_clock_uncertainty 0 [all_clocks]
set table [open $out_dir/${side}_$corner.tsv w]
puts $table [join {port direction clock setup_ps hold_ps latest_ps earliest_ps through_sram} \t]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set setup -
  set hold -
  set latest -
  set earliest -
  set clock -
  set memory 0
  if {[get_property $port direction] eq "input"} {
    set late [worst_end -from $port -path_delay max]
    if {$late ne ""} {
      set clock [get_name [get_property $late endpoint_clock]]
      set period [get_property [get_clocks $clock] period]
      set start [get_property [lindex [get_property $late points] 0] arrival]
      set setup [format %.1f [expr {$period - [get_property $late slack] - $start}]]
      set memory [through_memory $late]
    }
    set early [worst_end -from $port -path_delay min]
    if {$early ne ""} {
      set start [get_property [lindex [get_property $early points] 0] arrival]
      set hold [format %.1f [expr {$start - [get_property $early slack]}]]
      set memory [expr {$memory || [through_memory $early]}]
    }
  } else {
    # outputs are read without clock reconvergence pessimism removal: the budgets' reference pin lies
    # inside the block, so the removal credits some launch paths more than others, and the path of
    # worst slack is then not always the latest (or earliest) arrival, which is what the view gives
    if {[sta::crpr_enabled]} {
      sta::set_crpr_enabled 0
    }
    set late [worst_end -to $port -path_delay max]
    if {$late ne ""} {
      set clock [get_name [get_property $late startpoint_clock]]
      set latest [format %.1f [get_property $late arrival]]
      set memory [through_memory $late]
    }
    set early [worst_end -to $port -path_delay min]
    if {$early ne ""} {
      set earliest [format %.1f [get_property $early arrival]]
      set memory [expr {$memory || [through_memory $early]}]
    }
  }
  puts $table [join [list [get_full_name $port] [get_property $port direction] $clock $setup $hold $latest $earliest $memory] \t]
}
close $table
