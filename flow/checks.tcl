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
# ports that drive nothing, which are no endpoints and are left to the sign-off structure check
check_setup -verbose > $reports/check_setup_$stage.rpt
set report [open $reports/check_setup_$stage.rpt]
set sections {}
set unread {}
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
  lset sections end [concat [lindex $sections end] [list $line]]
}
close $report
foreach section $sections {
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
