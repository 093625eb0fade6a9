source [file join [file dirname [info script]] load.tcl]
read_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the clock port that reaches a flop, through clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

# cells left driving nothing once a scan output moves
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# scan flops by domain; a synchronizer's first stage travels with its second
set domains {clk {} reg_clk {}}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  set name [$inst getName]
  if {[string match *stage2* $name]} {
    dict set second_stages $name $inst
    continue
  }
  dict lappend domains $root $inst
}
proc chain_units {flops} {
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $::second_stages $partner]} {
        error "scan: no second stage for $name"
      }
      lappend units [list $inst [dict get $::second_stages $partner]]
      dict unset ::second_stages $partner
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# order by location in rows, alternating direction, then cut into chains of even length
proc stitch {units first_chain chains} {
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set row [expr {int($y / ($::scan_row_height * $::dbu))}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  set chain 0
  set length 0
  set previous ""
  foreach unit $ordered {
    if {$previous eq "" || ($length >= ($chain + 1 - $first_chain) * double($total) / $chains && $chain < $first_chain + $chains - 1)} {
      if {$previous ne ""} {
        close_chain $chain $previous
        incr chain
      } else {
        set chain $first_chain
      }
      set previous [port_net scan_in\[$chain\]]
    }
    foreach inst $unit {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      incr length
      lappend ::chain_order [list $chain [$inst getName]]
    }
  }
  close_chain $chain $previous
  puts "scan: chains $first_chain to $chain hold $total flops"
}
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}
proc close_chain {chain net} {
  set bterm [$::block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  $bterm connect $net
}

set chain_order {}
set core_units [chain_units [dict get $domains clk]]
set register_units [chain_units [dict get $domains reg_clk]]
if {[dict size $second_stages]} {
  error "scan: second stages without a first: [dict keys $second_stages]"
}
stitch $core_units 0 $scan_core_chains
stitch $register_units $scan_core_chains $scan_register_chains

# chain order for the shift simulation
set listing [open $build/scan_chains.tsv w]
foreach entry $chain_order {
  puts $listing [join $entry \t]
}
close $listing

# port buffers and electrical repair, which also builds the scan enable tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1

save_stage 6_scan_stitch
write_verilog -remove_cells [list $tap_cell] $build/fre_scan.v
