source [file join [file dirname [info script]] load.tcl]
set stage $::env(FLOW_CHECK_STAGE)
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_stage $stage

# a test case may break the database first, to show that the checks fail on it
if {[info exists ::env(FLOW_CHECK_EDIT)]} {
  source $::env(FLOW_CHECK_EDIT)
}

set block [ord::get_db_block]
set failures {}

# constraint names that match nothing; STA-1122 is the kit's FF library naming itself 250407
set log [open $reports/sdc.log]
foreach line [split [read $log] \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line] && ![string match {*STA-1122*} $line]} {
    lappend failures "constraints: $line"
  }
}
close $log

# unconstrained endpoints and other gaps; once the clocks are propagated the timer also lists input
# ports that drive nothing, which are no endpoints and are left to the sign-off structure check.
# Spare flops have their clock pins tied low until a change in metal uses them.
check_setup -verbose > $reports/check_setup_$stage.rpt
set report [open $reports/check_setup_$stage.rpt]
set sections {}
set unread {}
set spare_pins 0
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {*STA-1122*} $line] || [string match {wrote *} $line]} continue
  if {![string match { *} $line]} {
    lappend sections [list $line]
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend unread $name
    continue
  }
  if {[regexp {^spare_\d+_sdfhx1_\d+/CLK$} $name] && [string match {*unclocked register*} [lindex $sections end 0]]} {
    incr spare_pins
    continue
  }
  lset sections end [concat [lindex $sections end] [list $line]]
}
close $report
if {$spare_pins} {
  puts "note: $spare_pins clock pins of spare flops are tied low"
}
foreach section $sections {
  if {[string match {*unclocked register*} [lindex $section 0]] && [llength $section] == 1 && $spare_pins} continue
  if {[llength $section] > 1 || ![string match {*unconstrained endpoints*} [lindex $section 0]]} {
    foreach line $section {
      lappend failures "check_setup: $line"
    }
  }
}
if {[llength $unread]} {
  puts "note: [llength $unread] input ports drive nothing: [join $unread {, }]"
}

# macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_${net}_$stage.rpt} message]} {
    lappend failures "supply: $net grid is not connected ($message)"
  }
}

# Vt mix
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / $logic_cells}]
puts [format "Vt mix: %d of %d cells SLVT (%.1f%%)" $slvt_cells $logic_cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_max} {
  lappend failures [format "Vt mix: SLVT is %.1f%% of cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

# hold buffers, counted by the class of the end point that each chain of them feeds
proc hold_class {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} { return sram_pins }
  if {[[$iterm getMTerm] getName] eq "SI"} { return scan_inputs }
  if {[string match u_writer.g_word* $name]} { return writer_word_queue }
  if {[string match u_in_port.* $name] || [regexp {^input\d+$} $name]} { return port_inputs }
  return register_to_register
}
set hold_classes [dict create writer_word_queue 0 port_inputs 0 scan_inputs 0 sram_pins 0 register_to_register 0 output_ports 0]
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_buffers
  set class ""
  set net [[$inst findITerm Y] getNet]
  while {$class eq ""} {
    if {[llength [$net getBTerms]]} {
      set class output_ports
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match hold* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set class [hold_class $iterm]
        break
      }
    }
    if {$class eq ""} {
      if {$next eq ""} {
        set class register_to_register
      } else {
        set net $next
      }
    }
  }
  dict incr hold_classes $class
}
puts "hold buffers: $hold_buffers ([join [lmap {class count} $hold_classes {format "%s %d" $class $count}] {, }])"
if {$hold_buffers > $hold_buffers_max} {
  lappend failures "hold buffers: $hold_buffers, over $hold_buffers_max"
}

# legal placement once the cells are on rows
if {[info exists ::env(FLOW_CHECK_LEGAL)] && $::env(FLOW_CHECK_LEGAL)} {
  if {[catch {check_placement -verbose -report_file_name $reports/placement_$stage.rpt} message]} {
    lappend failures "placement: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "checks on $stage: [llength $failures] failures"
  exit 1
}
puts "checks on $stage: passed"
