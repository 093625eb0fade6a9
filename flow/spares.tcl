source [file join [file dirname [info script]] load.tcl]
read_stage 6_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# keep-outs: each macro with its halo, and the half-density strip in front of each pin edge, which
# the macro pins' wires and their hold buffers need; both grown by the half size of a cluster
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {$macro_halo + $spare_cluster_radius}]
  lappend keepouts [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
    [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - $spare_cluster_radius}] [expr {[um [$box yMin]] - $spare_cluster_radius}] \
    [expr {[um [$box xMax]] + $spare_cluster_radius}] [expr {[um [$box yMax]] + $spare_cluster_radius}]]
}
# macros with their halos alone, where global placement may still have left cells
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
      return 1
    }
  }
  return 0
}

# the clock tree stage moves each clock gate to the centroid of the registers behind it, unless it
# drives a macro, so a gate counts from there
proc gate_place {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set place [$inst getLocation]
  if {$net eq "NULL"} {
    return $place
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $place
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count < 2} {
    return $place
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# placed logic in bins; control registers are the register file's, the bridge's, the context
# engine's and the lookup's with its LRU list and timeout scanner, since synthesis names only
# registers and clock gates by their unit. Cells that global placement left over a macro are
# counted only once detailed placement has moved them out, by the check of the final layout.
# registers of the units in spare_double_units (a grade's setting) want two clusters within the
# control reach, so that a change that empties one cluster still finds every type near them
if {![info exists spare_double_units]} {
  set spare_double_units {}
}
set double_bins {}
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $tap_cell || [string match TIE* [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {[string match ICG* [$master getName]]} {
    lassign [gate_place $inst] x y
  }
  if {[inside [um $x] [um $y] $macro_boxes]} continue
  set key [list [expr {int([um $x] / $spare_bin)}] [expr {int([um $y] / $spare_bin)}]]
  set control 0
  if {[regexp {^(SDF|ICG)} [$master getName]]} {
    foreach prefix $spare_control_units {
      if {[string match $prefix.* [$inst getName]]} {
        set control 1
      }
    }
    foreach prefix $spare_double_units {
      if {[string match SDF* [$master getName]] && [string match $prefix.* [$inst getName]]} {
        dict set double_bins [list [expr {int([um $x] / $spare_bin)}] [expr {int([um $y] / $spare_bin)}]] 1
      }
    }
  }
  if {![dict exists $bins $key]} {
    dict set bins $key {0 0}
  }
  lassign [dict get $bins $key] cells controls
  dict set bins $key [list [incr cells] [incr controls $control]]
}

# cluster sites: greedy cover of every bin, control bins within the shorter reach; a bin's weight
# is its cell count, tripled where control registers stand, so that clusters go where most logic
# is still uncovered
set centres {}
set reach {}
set weight {}
dict for {key counts} $bins {
  lassign $key column row
  lassign $counts cells controls
  set centre [list [expr {($column + 0.5) * $spare_bin}] [expr {($row + 0.5) * $spare_bin}]]
  dict set centres $key $centre
  dict set reach $key [expr {$controls ? $spare_reach_control : $spare_reach}]
  dict set weight $key [expr {$controls ? 3 * $cells : $cells}]
}
set candidates {}
dict for {key centre} $centres {
  lassign [dict get $bins $key] cells
  if {$cells >= $spare_bin_cells_min && ![inside {*}$centre $keepouts]} {
    lappend candidates $key
  }
}
set span [expr {int(ceil(max($spare_reach, $spare_reach_control) / $spare_bin))}]
set covered_by {}
foreach candidate $candidates {
  lassign $candidate column row
  lassign [dict get $centres $candidate] x y
  set keys {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $centres $key]} continue
      lassign [dict get $centres $key] bin_x bin_y
      if {hypot($bin_x - $x, $bin_y - $y) <= [dict get $reach $key]} {
        lappend keys $key
      }
    }
  }
  dict set covered_by $candidate $keys
}
set uncovered [dict map {key counts} $bins { expr 1 }]
dict for {key flag} $double_bins {
  dict set uncovered $key 2
}
set clusters {}
while {[dict size $uncovered]} {
  set best ""
  set best_score 0
  dict for {candidate keys} $covered_by {
    set score 0
    foreach key $keys {
      if {[dict exists $uncovered $key]} {
        incr score [dict get $weight $key]
      }
    }
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    set examples [lmap key [lrange [dict keys $uncovered] 0 9] { dict get $centres $key }]
    error "spares: [dict size $uncovered] bins of logic lie beyond the reach of every cluster site, such as $examples"
  }
  lappend clusters [dict get $centres $best]
  foreach key [dict get $covered_by $best] {
    if {[dict exists $uncovered $key] && [dict get $uncovered $key] > 1} {
      dict incr uncovered $key -1
    } else {
      dict unset uncovered $key
    }
  }
  dict unset covered_by $best
}
puts "spares: [llength $clusters] clusters over [dict size $bins] bins of logic"

# each cluster: the spare cells side by side in a few rows around its site, every input on one of
# the cluster's tie-low nets, outputs open; each cell's inputs go to the tie net that carries the
# fewest so far, and the tie-high cell gives a later change its constant one
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set rows_per_cluster 4
set cells {}
foreach {name count} $spare_cells {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cells $name
  }
}
for {set copy 0} {$copy < $spare_tie_low_count} {incr copy} {
  lappend cells $spare_tie_low_cell
}
lappend cells $spare_tie_high_cell
set row_width 0.0
foreach name $cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  set row_width [expr {$row_width + [um [$master getWidth]]}]
}
set row_width [expr {$row_width / $rows_per_cluster}]

set added {}
set spare_area 0.0
set index 0
foreach centre $clusters {
  lassign $centre x y
  set tie_nets {}
  set tie_loads {}
  for {set copy 1} {$copy <= $spare_tie_low_count} {incr copy} {
    lappend tie_nets [odb::dbNet_create $block spare_${index}_tie_lo_$copy]
    lappend tie_loads 0
  }
  set row 0
  set cursor [expr {$x - $row_width / 2}]
  set serial 0
  set tie_serial 0
  foreach name $cells {
    set master [$db findMaster $name]
    regsub {_ASAP7_75t_.*$} $name {} kind
    set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]_[incr serial]]
    set base_y [expr {round($y * $dbu / $row_height - $rows_per_cluster / 2 + $row) * $row_height}]
    $inst setLocation [expr {round($cursor * $dbu)}] $base_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [um [$master getWidth]]}]
    if {$cursor > $x + $row_width / 2 && $row < $rows_per_cluster - 1} {
      incr row
      set cursor [expr {$x - $row_width / 2}]
    }
    if {$name eq $spare_tie_low_cell} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect [lindex $tie_nets $tie_serial]
        }
      }
      incr tie_serial
    } elseif {$name ne $spare_tie_high_cell} {
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$mterm getName]
        }
      }
      set lightest [lsearch -exact $tie_loads [tcl::mathfunc::min {*}$tie_loads]]
      foreach pin $inputs {
        [$inst findITerm $pin] connect [lindex $tie_nets $lightest]
      }
      lset tie_loads $lightest [expr {[lindex $tie_loads $lightest] + [llength $inputs]}]
    }
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend added $inst
  }
  incr index
}
global_connect

# repair leaves the spare gates, ties and tie nets alone; flops and clock gates stay free, because
# the tree builder stops on a flop that may not be touched, and nothing that repair does reaches
# a cell whose inputs are tied and whose outputs are open
foreach inst $added {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo_* [$net getName]]} {
    set_dont_touch [$net getName]
  }
}

# plan figures of the placed stage: area share and reach of the clusters
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set farthest 0.0
set farthest_control 0.0
dict for {key centre} $centres {
  lassign $centre bin_x bin_y
  set nearest 1e9
  foreach cluster $clusters {
    lassign $cluster x y
    set nearest [expr {min($nearest, hypot($bin_x - $x, $bin_y - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {[lindex [dict get $bins $key] 1]} {
    set farthest_control [expr {max($farthest_control, $nearest)}]
  }
}
set summary [open $reports/spares.txt w]
puts $summary [format "clusters %d" [llength $clusters]]
puts $summary [format "spare_cells %d" [llength $added]]
puts $summary [format "spare_area_um2 %.2f" $spare_area]
puts $summary [format "logic_area_um2 %.2f" $logic_area]
puts $summary [format "spare_share_pct %.2f" [expr {100 * $spare_area / $logic_area}]]
puts $summary [format "reach_bins_um %.1f" $farthest]
puts $summary [format "reach_control_bins_um %.1f" $farthest_control]
close $summary
puts [format "spares: %d cells, %.1f um2 (%.2f%% of %.0f um2 of logic); bins reach a cluster within %.1f um, control bins within %.1f um" \
  [llength $added] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area $farthest $farthest_control]

save_stage 6_spares
