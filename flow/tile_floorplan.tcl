source [file join [file dirname [info script]] load.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# outline on the site and row grid, twice as wide as it is tall, core area held to the block's
foreach lib [[$block getDb] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height \
  die_width $die_width $site_width die_height $die_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: $name $value um is no whole number of [expr {$step == $site_width ? "sites" : "rows"}]"
  }
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin_north_south) > 1e-6} {
  error "floorplan: die $die_width x $die_height um is not the core with margins of $core_margin and $core_margin_north_south um"
}
foreach {what width height} [list core $core_width $core_height die $die_width $die_height] {
  if {abs($width - $aspect_ratio * $height) > $site_width / 2} {
    error "floorplan: $what $width x $height um is not $aspect_ratio:1 within a site"
  }
}
set core_area [expr {$core_width * $core_height}]
if {abs($core_area / $core_area_target - 1) > $core_area_tolerance} {
  error [format "floorplan: core area %.1f um2 is more than %.0f%% from %.0f um2" $core_area [expr {100 * $core_area_tolerance}] $core_area_target]
}
if {$die_width * $die_height > $die_area_max} {
  error [format "floorplan: die area %.1f um2 is over %.0f um2" [expr {$die_width * $die_height}] $die_area_max]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um (%.1f um2), starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $core_area $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * $utilization}]]
lassign $core_utilization_range utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  puts [format "WARNING floorplan: starting utilization %.1f%% is outside the planned %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

set core_left $core_margin
set core_bottom $core_margin_north_south
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros at their planned places; each is found by its master and the start of its name, and
# exactly one must match
foreach {name master x y orientation} $tile_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $name* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $name"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep-outs: halo rows go with the taps, a half-density strip in front of each pin edge that
# leaves room for hold buffers; it starts a site behind the end caps, which must not lie under it
set end_cap [expr {[um [[[ord::get_db] findMaster $tap_cell] getWidth]] + $site_width}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low_y [um [$box yMin]]
  set high_y [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[um [$box xMax]] + $macro_halo + $end_cap}]
    set strip [list $edge $low_y [expr {$edge + $pin_edge_keepout}] $high_y]
    set away east
  } else {
    set edge [expr {[um [$box xMin]] - $macro_halo - $end_cap}]
    set strip [list [expr {$edge - $pin_edge_keepout}] $low_y $edge $high_y]
    set away west
  }
  create_blockage -region $strip -max_density 50
  lappend strips [concat $strip $away]
}

# taps and end caps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# a tap that falls into a strip moves to the side of it away from the macro
set tap_width [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip low_x low_y high_x high_y away
    if {[um [$box xMax]] <= $low_x || [um [$box xMin]] >= $high_x || [um [$box yMax]] <= $low_y || [um [$box yMin]] >= $high_y} continue
    if {$away eq "west"} {
      set x [expr {$core_left + $site_width * floor(($low_x - $tap_width - $core_left) / $site_width)}]
    } else {
      set x [expr {$core_left + $site_width * ceil(($high_x - $core_left) / $site_width)}]
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [$box yMin]
    $inst setPlacementStatus $status
    incr moved
  }
}
puts "floorplan: $moved taps moved out of the pin-edge strips"

# no filler stands in a pin-edge strip, so a row between two macros' strips reaches neither end's
# tap; each row shorter than the tap distance that holds an x of channel_taps (core x in um) takes
# a tap there
if {[info exists channel_taps]} {
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set added 0
  foreach channel_x $channel_taps {
    set x [expr {round(($core_left + $site_width * round($channel_x / $site_width)) * $dbu)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x + [$tap_master getWidth] > [$box xMax]} continue
      if {[um [expr {[$box xMax] - [$box xMin]}]] >= $tap_distance} continue
      set tap [odb::dbInst_create $block $tap_master PHY_CHANNEL_TAP_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus FIRM
      incr added
    }
  }
  puts "floorplan: $added taps in the rows between pin-edge strips"
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins: each group in the order given, bits from 0 up, within its span of the edge; clk and
# rst_n on the west edge at the clock trunk's row
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
proc group_ports {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports [get_ports "$base\[$bit\]"]
      }
    } elseif {[$::block findBTerm $name] ne "NULL"} {
      lappend ports [get_ports $name]
    } else {
      set bit 0
      while {[$::block findBTerm "$name\[$bit\]"] ne "NULL"} {
        lappend ports [get_ports "$name\[$bit\]"]
        incr bit
      }
      if {!$bit} {
        error "floorplan: no port matches $name"
      }
    }
  }
  return $ports
}
if {[info exists ::env(FLOW_PINS)]} {
  # a later layout in a released tile takes the released pins shape for shape, because the pin
  # placer skips the tracks over a macro that now stands under a pin group
  set tech [ord::get_db_tech]
  set pins [open $::env(FLOW_PINS)]
  while {[gets $pins line] >= 0} {
    lassign [split $line \t] name layer low_x low_y high_x high_y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the netlist has no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $low_x $low_y $high_x $high_y
    $bpin setPlacementStatus PLACED
  }
  close $pins
} else {
  set clock_row [expr {$core_bottom + $trunk_row}]
  place_pin -pin_name clk -layer $west_pin_layer -location [list 0 $clock_row] -pin_size {0.064 0.032} -force_to_die_boundary
  place_pin -pin_name rst_n -layer $west_pin_layer -location [list 0 [expr {$clock_row + 2.0}]] -pin_size {0.064 0.032} -force_to_die_boundary
  foreach {edge groups} [list top $north_pins bottom $south_pins left $west_pins] {
    foreach {names low high} $groups {
      set_io_pin_constraint -group -order -pin_names [group_ports $names] -region $edge:$low-$high
    }
  }
  place_pins -hor_layers $west_pin_layer -ver_layers $north_pin_layer
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# pin shapes, for a later layout that must keep them
set pins [open $build/pins.tsv w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $pins [join [list [$bterm getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
    }
  }
}
close $pins

report_design_area
save_stage 2_floorplan
