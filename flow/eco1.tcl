source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# release 1.3's routed database, edited in the ECO's own folder
read_kit
read_db $::env(ECO_START)
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack eco1_before

# the eleven counters: hit register, clock gate and the register names of the count
set counters {}
for {set i 0} {$i < 9} {incr i} {
  lappend counters drop$i "u_regs.drop_hit\[$i\]\$_SDFF_PP0_" "u_regs.g_drop\[$i\].u_gate.u_cell" \
    "u_regs.g_drop\\\[$i\\\].count\\\[*\\\]\$_SDFF_PP0_"
}
lappend counters fragment {u_regs.fragment_hit$_SDFF_PP0_} u_regs.u_fragment_gate.u_cell \
  {u_regs.fragment_count\[*\]$_SDFF_PP0_}
lappend counters datagram {u_regs.datagram_hit$_SDFF_PP0_} u_regs.u_datagram_gate.u_cell \
  {u_regs.datagram_count\[*\]$_SDFF_PP0_}

# cell names carry escaped brackets in the database
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driver"
}

# follows a net back through buffers and inverters to the register that drives it; gives the
# register and the inversions on the way, counting QN as one
proc trace_register {net} {
  set inversions 0
  while 1 {
    set driver [output_iterm $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      return [list [plain_name $inst] [expr {$inversions % 2}]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc new_cell {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::new_cells $inst
  return $output
}

# places a new cell at the mean of the placed cells that its pins meet; the legalizer then moves it
# to free sites
proc place_among {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  if {$count == 0} {
    error "eco1: [$inst getName] meets no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# cells and pins before the edit, to find the nets that change
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# fillers are set aside and put back after routing, except where a new cell stands
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# each counter's count is shut off at 0xFFFFFFFF: an OR tree of the registers' QN gives "not
# full", and it gates the hit input of the clock gate's enable, so that a clear still opens it
set new_cells {}
set edits {}
foreach {name hit gate pattern} $counters {
  set registers [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set inst
  }]]
  if {[llength $registers] != 32} {
    error "eco1: $name has [llength $registers] registers named $pattern, 32 expected"
  }
  set bits [lmap inst $registers {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} {
      error "eco1: [plain_name $inst] has no QN"
    }
    $iterm getNet
  }]

  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    error "eco1: no clock gate $gate"
  }
  set driver [[output_iterm [[$gate_inst findITerm ENA] getNet]] getInst]
  set hit_pins {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [trace_register [$iterm getNet]]
    if {[lindex $source 0] eq $hit} {
      lappend hit_pins $iterm [lindex $source 1]
    }
  }
  if {[llength $hit_pins] != 2} {
    error "eco1: the enable of $gate meets $hit at [expr {[llength $hit_pins] / 2}] pins of [plain_name $driver], one expected"
  }
  lassign $hit_pins hit_pin inverted

  set groups {}
  for {set k 0} {$k < 8} {incr k} {
    lappend groups [new_cell OR4x1_ASAP7_75t_R eco1_${name}_any$k \
      [list A [lindex $bits [expr {4 * $k}]] B [lindex $bits [expr {4 * $k + 1}]] \
        C [lindex $bits [expr {4 * $k + 2}]] D [lindex $bits [expr {4 * $k + 3}]]]]
  }
  set low [new_cell OR4x1_ASAP7_75t_R eco1_${name}_any_low [list A [lindex $groups 0] B [lindex $groups 1] \
    C [lindex $groups 2] D [lindex $groups 3]]]
  set high [new_cell OR4x1_ASAP7_75t_R eco1_${name}_any_high [list A [lindex $groups 4] B [lindex $groups 5] \
    C [lindex $groups 6] D [lindex $groups 7]]]

  # a pin that sees the hit inverted takes (not hit) or full
  set hit_net [$hit_pin getNet]
  $hit_pin disconnect
  if {$inverted} {
    set full [new_cell NOR2x1_ASAP7_75t_R eco1_${name}_full [list A $low B $high]]
    set enable [new_cell OR2x2_ASAP7_75t_R eco1_${name}_count [list A $hit_net B $full]]
  } else {
    set not_full [new_cell OR2x2_ASAP7_75t_R eco1_${name}_not_full [list A $low B $high]]
    set enable [new_cell AND2x2_ASAP7_75t_R eco1_${name}_count [list A $hit_net B $not_full]]
  }
  $hit_pin connect $enable
  lappend edits [list $name [plain_name $driver]/[[$hit_pin getMTerm] getName] [$hit_net getName] $inverted]
  puts "eco1: $name gates [plain_name $driver]/[[$hit_pin getMTerm] getName] (hit [expr {$inverted ? "inverted" : "true"}])"
}

# new cells from the registers outwards, each beside the cells it meets, then legalized with every
# other cell held
foreach inst $new_cells {
  place_among $inst
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# timing repair on the new cells alone: every cell and net of release 1.3 is held
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set added [lmap inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  set inst
}]

# cells that repair made or remapped take the prefix too, so that every new cell is found by name
foreach inst $added {
  if {![string match eco1_* [$inst getName]]} {
    $inst rename eco1_[$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# only nets whose pins changed lose their wires and are routed again
set touched {}
dict for {net_name pins} [net_pins] {
  if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
    lappend touched $net_name
  }
}
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $added] cells added, [llength $touched] nets routed again"
global_route_checked $reports/congestion_eco1.rpt -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1

# fillers back in place where no new cell stands, and the gaps beside new cells filled
set boxes [lmap inst $added {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
foreach filler $fillers {
  lassign $filler filler_name master x y orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set clear 1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $filler_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "eco1: [expr {[llength $fillers] - $restored}] fillers give way to new cells"
save_stage 12_eco1

# figures of the edit
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack eco1
set summary [open $reports/eco1.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "nets_rerouted [llength $touched]"
puts $summary "fillers_removed [expr {[llength $fillers] - $restored}]"
foreach edit $edits {
  puts $summary "gated [join $edit { }]"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $summary [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $summary
file delete $reports/eco1_paths.rpt
foreach corner {slow fast} path_delay {max min} {
  report_checks -path_delay $path_delay -corner $corner -through [get_pins eco1_*/Y] -group_path_count 5 \
    -format full_clock_expanded >> $reports/eco1_paths.rpt
}
