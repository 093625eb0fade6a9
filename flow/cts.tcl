source [file join [file dirname [info script]] load.tcl]
read_stage 7_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# memory clocks leave the net before the tree is built, because the tree builder would give them a
# macro tree of their own that runs well ahead of the flops; where a clock gate drives the memory's
# clock pin, the gate's own clock pin is set aside in its place
set core_clock_net [[$block findBTerm clk] getNet]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {$net eq $core_clock_net} {
      lappend memory_clock_pins [list $iterm $iterm]
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $core_clock_net} {
        lappend memory_clock_pins [list [$gate findITerm CLK] $iterm]
      }
    }
  }
}
foreach entry $memory_clock_pins {
  [lindex $entry 0] disconnect
}

# a memory's clock gate drives the macro's pin and its wire alone, so it is sized for that and
# placed beside the pin, outside the halo
set gate_master [$db findMaster $memory_clock_gate]
foreach entry $memory_clock_pins {
  lassign $entry aside iterm
  if {$aside eq $iterm} continue
  set gate [$aside getInst]
  $gate swapMaster $gate_master
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gap [expr {round($macro_halo * $dbu) + [$gate_master getWidth]}]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMin] - $gap}]
  } else {
    set x [expr {[$macro xMax] + round($macro_halo * $dbu)}]
  }
  $gate setLocation $x [expr {$y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
puts "clock tree: [llength $memory_clock_pins] memory clock pins set aside"

# each clock gate moves to the centroid of the registers behind it, where the placer had put it by
# its enable logic, since the tree below a gate starts at the gate; memory gates stay at their pins
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$macro || $count < 2} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# trunk: root in the channel level with the clk pin, and on each level a buffer a quarter of its
# parent's span north and south of the parent, so that every tap sees the same wire; two levels
# give a tap in the middle of each quarter. A wide outline (trunk_axis east_west) runs the trunk
# along its width instead, on the row trunk_row above the core's south edge, and trunk_entry
# buffers, the first at the clk pin, split the wire from the pin to the root
set trunk_cell [$db findMaster $trunk_buffer]
set along_width [expr {[info exists trunk_axis] && $trunk_axis eq "east_west"}]
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set length [expr {$along_width ? [$core xMax] - [$core xMin] : [$core yMax] - [$core yMin]}]
proc trunk_buffer {name position input} {
  set x [expr {$::along_width ? $position : $::trunk_x}]
  set y [expr {$::along_width ? $::middle : $position}]
  set inst [odb::dbInst_create $::block $::trunk_cell $name]
  $inst setLocation [expr {$x - [$::trunk_cell getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
set centre [expr {$along_width ? $trunk_x : $middle}]
set sides [expr {$along_width ? {east west} : {north south}}]
if {$along_width && [info exists trunk_row]} {
  set middle [expr {[$core yMin] + round($trunk_row * $dbu)}]
}
set trunk_input $core_clock_net
if {[info exists trunk_rows]} {
  # two rows of taps, one in each band of a wide outline: the entry buffers carry clk along the pin's
  # row to a split halfway between the rows, and the split feeds a root at the middle of each row
  # over the same wire, so that every tap of either row sees the same tree
  set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_y [expr {([$clk_pin yMin] + [$clk_pin yMax]) / 2}]
  set entry_left [expr {[$core xMin] + round($macro_halo * $dbu)}]
  set split_x [expr {[$core xMin] + round($trunk_split_x * $dbu)}]
  set row_ys [lmap row $trunk_rows {expr {[$core yMin] + round($row * $dbu)}}]
  set split_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]
  for {set index 0} {$index < $trunk_entry} {incr index} {
    set entry [odb::dbInst_create $block $trunk_cell clk_trunk_entry$index]
    set x [expr {$entry_left + $index * ($split_x - $entry_left) / $trunk_entry}]
    $entry setLocation $x [expr {$pin_y - [$trunk_cell getHeight] / 2}]
    $entry setPlacementStatus PLACED
    [$entry findITerm A] connect $trunk_input
    set trunk_input [odb::dbNet_create $block clk_trunk_entry${index}_net]
    $trunk_input setSigType CLOCK
    [$entry findITerm Y] connect $trunk_input
  }
  set middle $split_y
  set split_net [trunk_buffer clk_trunk_split $split_x $trunk_input]

  set tap_nets {}
  set tap_places {}
  foreach row_y $row_ys row_name {south north} {
    set middle $row_y
    set root_net [trunk_buffer clk_trunk_${row_name}_root $centre $split_net]
    set nodes [list [list $root_net $centre $length clk_trunk_${row_name}]]
    for {set level 1} {$level <= $trunk_levels} {incr level} {
      set next {}
      foreach node $nodes {
        lassign $node net position span name
        foreach side $sides {
          set child_position [expr {$position + ($side eq "east" ? 1 : -1) * $span / 4}]
          if {$level == $trunk_levels} {
            set child_name clk_trunk_tap[expr {[llength $tap_nets] + [llength $next]}]
          } else {
            set child_name ${name}_$side
          }
          lappend next [list [trunk_buffer $child_name $child_position $net] $child_position [expr {$span / 2}] $child_name]
        }
      }
      set nodes $next
    }
    foreach node $nodes {
      lappend tap_nets [lindex $node 0]
      lappend tap_places [list [lindex $node 1] $row_y]
    }
  }

  # every clk sink goes to the nearest tap of either row
  foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 0
    set nearest_distance inf
    foreach place $tap_places {
      lassign $place tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [lsearch -exact $tap_places $place]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $nearest]
  }
} else {
  set trunk_input $core_clock_net
  if {[info exists trunk_entry]} {
    set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_y [expr {([$clk_pin yMin] + [$clk_pin yMax]) / 2}]
    set entry_left [expr {[$core xMin] + round($macro_halo * $dbu)}]
    for {set index 0} {$index < $trunk_entry} {incr index} {
      set entry [odb::dbInst_create $block $trunk_cell clk_trunk_entry$index]
      set x [expr {$entry_left + $index * ($trunk_x - $entry_left) / $trunk_entry}]
      $entry setLocation $x [expr {$pin_y - [$trunk_cell getHeight] / 2}]
      $entry setPlacementStatus PLACED
      [$entry findITerm A] connect $trunk_input
      set trunk_input [odb::dbNet_create $block clk_trunk_entry${index}_net]
      $trunk_input setSigType CLOCK
      [$entry findITerm Y] connect $trunk_input
    }
  }
  set root_net [trunk_buffer clk_trunk_root $centre $trunk_input]
  set nodes [list [list $root_net $centre $length clk_trunk_branch]]
  for {set level 1} {$level <= $trunk_levels} {incr level} {
    set next {}
    foreach node $nodes {
      lassign $node net position span name
      foreach side $sides {
        set child_position [expr {$position + ($side in {north east} ? 1 : -1) * $span / 4}]
        if {$level == $trunk_levels} {
          set child_name clk_trunk_tap[llength $next]
        } else {
          set child_name ${name}_$side
        }
        lappend next [list [trunk_buffer $child_name $child_position $net] $child_position [expr {$span / 2}] $child_name]
      }
    }
    set nodes $next
  }
  set tap_nets [lmap node $nodes { lindex $node 0 }]
  set tap_rows [lmap node $nodes { lindex $node 1 }]

  # every clk sink goes to the nearest tap
  foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    set position [lindex [$inst getLocation] [expr {$along_width ? 0 : 1}]]
    set nearest 0
    for {set index 1} {$index < [llength $tap_rows]} {incr index} {
      if {abs($position - [lindex $tap_rows $index]) < abs($position - [lindex $tap_rows $nearest])} {
        set nearest $index
      }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $nearest]
  }
}
foreach net $tap_nets {
  puts "clock tree: [$net getName] has [llength [$net getITerms]] sinks"
}

# trees below the taps and for reg_clk; the trunk is kept as built, and the tree builder balances
# the gated branches against the rest only when it builds the whole clock in one call
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $trunk_buffer -max_skew $clock_skew_max \
  -max_slew $clock_slew_max
report_cts -out_file $reports/cts_tree.rpt

# each memory clock pin gets a buffer of its own beside the nearest leaf buffer of the ungated tree;
# hung on a leaf net itself, the macro pin and its wire slowed the edges of the flops on that net
# past the slew limit
set leaf_drivers {}
set pending $tap_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match {SDF*} [$master getName]]} {
      set leaf 1
    }
  }
  if {$leaf && [string match {BUF*} [[$driver getMaster] getName]]} {
    lappend leaf_drivers $driver
  }
}
set memory_buffer [$db findMaster $memory_clock_buffer]
set memory_buffers {}
foreach entry $memory_clock_pins {
  lassign $entry aside iterm
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer clk_memory_buffer[llength $memory_buffers]]
  if {$aside eq $iterm} {
    $buffer setLocation {*}[$best getLocation]
  } else {
    $buffer setLocation {*}[[$aside getInst] getLocation]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set output [odb::dbNet_create $block clk_memory_net[llength $memory_buffers]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $aside connect $output
  lappend memory_buffers [list $buffer $iterm $best]
}

# the memories hold their inputs 50 ps after the clock at every corner, about what a flop's
# output and a gate take at the fast corner, so each memory is clocked a planned time ahead of the
# flops that write it: its buffer moves up the leaf's branch to the net whose arrival comes
# closest to that aim, which the read paths gain as well. The wire up to the chosen net comes on
# top of the delay of the buffer and gate, so a second round climbs with the delay of the first.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc late_arrival {pin} { get_property $pin arrival_max_rise }

# nets of the branch above a leaf driver, from the leaf up to the first driver that isn't a buffer
proc branch_nets {leaf} {
  set nets {}
  set inst $leaf
  while {$inst ne "NULL"} {
    set net [[$inst findITerm A] getNet]
    lappend nets [list $net $inst]
    set inst "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {$inst ne "NULL" && ![string match {BUF*} [[$inst getMaster] getName]]} {
      set inst "NULL"
    }
  }
  return $nets
}

# a buffer's input moves up the branch above the leaf driver to the net whose arrival, with the
# buffer's own delay, comes closest to the aim
proc climb {buffer leaf buffer_delay aim} {
  set choice [[$buffer findITerm A] getNet]
  set best_error inf
  foreach entry [branch_nets $leaf] {
    lassign $entry net inst
    set error [expr {abs([late_arrival [get_pins [$inst getName]/A]] + $buffer_delay - $aim)}]
    if {$error < $best_error} {
      set best_error $error
      set choice $net
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $choice
  return $choice
}
set advance_report [open $reports/cts_memory_clock.rpt w]
puts $advance_report [format "%-26s %8s %8s %8s %8s  %s" clock_pin flops_ps aim_ps before_ps after_ps source]
foreach entry $memory_buffers {
  lassign $entry buffer iterm leaf
  set macro [[$iterm getInst] getName]
  set clock_pin [get_pins $macro/[[$iterm getMTerm] getName]]
  set inputs [lmap pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set pin
  }]
  set launch {}
  foreach path [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set start [get_cells -of_objects [get_property $path startpoint]]
    set clock_pins [get_pins -of_objects $start -filter "is_register_clock"]
    if {[llength $clock_pins]} {
      dict set launch [get_full_name $start] [late_arrival [lindex $clock_pins 0]]
    }
  }
  set flop_arrival [expr {[tcl::mathop::+ {*}[dict values $launch]] / [dict size $launch]}]
  set aim [expr {$flop_arrival - $memory_clock_advance}]
  set before [late_arrival $clock_pin]
  set buffer_delay [expr {$before - [late_arrival [get_pins [$buffer getName]/A]]}]
  for {set round 0} {$round < 2} {incr round} {
    set choice [climb $buffer $leaf $buffer_delay $aim]
    estimate_parasitics -placement
    set buffer_delay [expr {[late_arrival $clock_pin] - [late_arrival [get_pins [$buffer getName]/A]]}]
  }

  # the levels of a branch lie 20 to 40 ps apart, so each buffer size is timed on the chosen net
  # and on the nets a level above and below it, and the one closest to the aim stays
  set nets [lmap entry [branch_nets $leaf] { lindex $entry 0 }]
  set index [lsearch -exact $nets $choice]
  set best [list inf $choice $memory_clock_buffer]
  foreach net [lrange $nets [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
    foreach size $memory_clock_buffer_sizes {
      $buffer swapMaster [$db findMaster $size]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set error [expr {abs([late_arrival $clock_pin] - $aim)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $net $size]
      }
    }
  }
  lassign $best error choice size
  $buffer swapMaster [$db findMaster $size]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $choice
  set_dont_touch [$buffer getName]
  dict set memory_aims [$iterm getName] [list $flop_arrival $aim $before [$choice getName]]
}
estimate_parasitics -placement
foreach entry $memory_buffers {
  lassign $entry buffer iterm leaf
  set macro [[$iterm getInst] getName]
  lassign [dict get $memory_aims [$iterm getName]] flop_arrival aim before source
  set after [late_arrival [get_pins $macro/[[$iterm getMTerm] getName]]]
  puts $advance_report [format "%-26s %8.1f %8.1f %8.1f %8.1f  %s" [$iterm getName] $flop_arrival $aim $before $after $source]
  puts [format "clock tree: %s clocked %.1f ps ahead of the flops that write it (aim %.1f), from %s" [$iterm getName] \
    [expr {$flop_arrival - $after}] $memory_clock_advance $source]
}
close $advance_report

# the input port's registers take the fragment stream with no hold allowance from the mean clock
# arrival, and behind their gates they came about 45 ps after it at the fast corner; each of their
# gates gets a buffer of its own that moves up the tree to clock them a planned time ahead
set flop_clock_pins [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"]
set mean_arrival [expr {[tcl::mathop::+ {*}[lmap pin $flop_clock_pins { late_arrival $pin }]] / [llength $flop_clock_pins]}]
proc gated_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend flops {*}[gated_flops [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [get_pins [$inst getName]/CLK]
    }
  }
  return $flops
}
set early_buffers {}
foreach name $early_clock_gates {
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  set leaf_net [$clock getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer clk_early_buffer[llength $early_buffers]]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  $clock disconnect
  [$buffer findITerm A] connect $leaf_net
  set output [odb::dbNet_create $block clk_early_net[llength $early_buffers]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $clock connect $output
  lappend early_buffers [list $buffer $gate $leaf]
}
estimate_parasitics -placement
set early_report [open $reports/cts_early_clock.rpt w]
puts $early_report [format "%-34s %8s %8s %8s %8s  %s" gate mean_ps aim_ps before_ps after_ps source]
foreach entry $early_buffers {
  lassign $entry buffer gate leaf
  set pins [gated_flops [[$gate findITerm GCLK] getNet]]
  set before [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins]}]
  set buffer_delay [expr {$before - [late_arrival [get_pins [$buffer getName]/A]]}]
  set aim [expr {$mean_arrival - $early_clock_advance}]
  for {set round 0} {$round < 2} {incr round} {
    set choice [climb $buffer $leaf $buffer_delay $aim]
    estimate_parasitics -placement
    set after [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins]}]
    set buffer_delay [expr {$after - [late_arrival [get_pins [$buffer getName]/A]]}]
  }
  set_dont_touch [$buffer getName]
  puts $early_report [format "%-34s %8.1f %8.1f %8.1f %8.1f  %s" [$gate getName] $mean_arrival $aim $before $after [$choice getName]]
  puts [format "clock tree: %d registers behind %s clocked %.1f ps ahead of the mean (aim %.1f)" [llength $pins] \
    [$gate getName] [expr {$mean_arrival - $after}] $early_clock_advance]
}
close $early_report

source [file join [file dirname [info script]] scan_restitch.tcl]

# timing with the built tree: the port budgets now count from the mean arrival
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup >> $reports/cts_skew.rpt
file delete $reports/cts.txt
report_slack cts
report_design_area

save_stage 8_cts
