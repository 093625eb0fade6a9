# the core chains follow the built tree, because a shift path between flops whose clocks part high
# in the tree keeps the derates of both branches, and most hold buffers once sat on such paths

# snake order in rows, as the first stitch
proc snake_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($::scan_row_height * $::dbu))}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}
proc sorted_by_place {insts} {
  set keyed [lmap inst $insts { list {*}[snake_key $inst] $inst }]
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# scan flops in depth-first order of the tree, the flops of a net ahead of its branches
proc tree_flops {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend branches $inst
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend branches $inst
    }
  }
  set order [sorted_by_place $flops]
  foreach inst [sorted_by_place $branches] {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend order {*}[tree_flops [$output getNet]]
      }
    }
  }
  return $order
}

# a scan path driver left with no load goes, with the buffers in front of it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded $input
  }
}

# the core chains as stitched, with the nets at their ends
set stitched {}
set register_chain {}
set listing [open $build/scan_chains.tsv]
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain name
  if {$chain < $scan_core_chains} {
    dict lappend stitched $chain $name
  } else {
    lappend register_chain [list $chain $name]
  }
}
close $listing
set chain_starts {}
set chain_ends {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [$block findInst [lindex [dict get $stitched $chain] 0]]
  dict set chain_starts $chain [[$first findITerm SI] getNet]
  set port [$block findBTerm scan_out\[$chain\]]
  set end_net [$port getNet]
  set end $port
  foreach iterm [$end_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set end [[$iterm getInst] findITerm A]
    }
  }
  dict set chain_ends $chain $end
}

# units in tree order; a synchronizer's second stage follows its first
set members {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  foreach name [dict get $stitched $chain] {
    dict set members $name 1
  }
}
set units {}
set placed {}
foreach inst [tree_flops $core_clock_net] {
  set name [$inst getName]
  if {![dict exists $members $name] || [dict exists $placed $name]} continue
  if {[string match *stage2* $name]} continue
  set unit [list $inst]
  if {[string match *stage1* $name]} {
    lappend unit [$block findInst [string map {stage1 stage2} $name]]
  }
  foreach member $unit {
    dict set placed [$member getName] 1
  }
  lappend units $unit
}
if {[dict size $placed] != [dict size $members]} {
  error "scan: the clock tree reaches [dict size $placed] of the [dict size $members] flops of the core chains"
}

# old shift paths off, then the chains again in equal lengths
set old_nets {}
dict for {name unused} $members {
  set si [[$block findInst $name] findITerm SI]
  set net [$si getNet]
  $si disconnect
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
  }
}
dict for {chain end} $chain_ends {
  set net [$end getNet]
  $end disconnect
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
  }
}
set total [dict size $members]
set chain 0
set length 0
set previous [dict get $chain_starts 0]
set chain_order {}
foreach unit $units {
  if {$length >= ($chain + 1) * double($total) / $scan_core_chains && $chain < $scan_core_chains - 1} {
    [dict get $chain_ends $chain] connect $previous
    incr chain
    set previous [dict get $chain_starts $chain]
  }
  foreach inst $unit {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    set previous [$qn getNet]
    incr length
    lappend chain_order [list $chain [$inst getName]]
  }
}
[dict get $chain_ends $chain] connect $previous
dict for {name net} $old_nets {
  if {[$block findNet $name] ne "NULL"} {
    remove_unloaded $net
  }
}
lappend chain_order {*}$register_chain
set listing [open $build/scan_chains_tree.tsv w]
foreach entry $chain_order {
  puts $listing [join $entry \t]
}
close $listing
puts "scan: [expr {$chain + 1}] core chains stitched again along the clock tree, $total flops"
