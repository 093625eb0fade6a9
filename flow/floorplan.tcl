source [file join [file dirname [info script]] load.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# macros by master and instance name
proc macro {master pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance $pattern of $master"
}
proc width {inst} { um [[$inst getMaster] getWidth] }
proc height {inst} { um [[$inst getMaster] getHeight] }

# frozen outline; the synthesized area of cells and macros only has to stay within the planned
# range of starting utilization
foreach lib [[$block getDb] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: $name $value um is no whole number of [expr {$step == $site_width ? "sites" : "rows"}]"
  }
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
  error "floorplan: die $die_width x $die_height um is not the core with a margin of $core_margin um"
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
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
lassign $core_utilization_range utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  puts [format "WARNING floorplan: starting utilization %.1f%% is outside the planned %.0f%% to %.0f%% at the frozen outline" \
    [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# page buffer columns in the middle of the length, pins facing the channel: bank 0 in the west
# column and bank 1 in the east one, low halves to the north; each data bit of the writer and of
# the read bank select then joins the two banks straight across the channel, where with the banks
# stacked in one column it ran 84 um along the pin edge; stacked macros keep a gap, since the last
# pin of the lower one lies at its top edge, too close to the obstruction above
set page_b0_lo [macro fakeram_256x128 u_page_b0_lo*]
set page_b1_lo [macro fakeram_256x128 u_page_b1_lo*]
set page_b0_hi [macro fakeram_256x128 u_page_b0_hi*]
set page_b1_hi [macro fakeram_256x128 u_page_b1_hi*]
set page_height [height $page_b0_lo]
set page_bottom [expr {$row_height * round(($core_bottom + $core_height / 2 - $page_height - $macro_gap / 2) / $row_height)}]
set page_upper [expr {$page_bottom + $page_height + $macro_gap}]
set east_column [expr {$core_right - [width $page_b1_lo]}]
place_macro -macro_name [$page_b0_hi getName] -location [list $core_left $page_bottom] -orientation MY
place_macro -macro_name [$page_b0_lo getName] -location [list $core_left $page_upper] -orientation MY
place_macro -macro_name [$page_b1_hi getName] -location [list $east_column $page_bottom] -orientation R0
place_macro -macro_name [$page_b1_lo getName] -location [list $east_column $page_upper] -orientation R0

# north band: tag at the west edge, context memories stacked at the east edge; place_macro moves
# pins onto M4 tracks by up to a pitch, so macros against the top edge start a pitch lower
set m4_pitch 0.048
set tag [macro fakeram7_64x256 u_tag*]
place_macro -macro_name [$tag getName] -location [list $core_left [expr {$core_top - $m4_pitch - [height $tag]}]] -orientation MY
set stack_top [expr {$core_top - $m4_pitch}]
foreach name {u_hole_hi* u_hole_lo* u_state*} {
  set context [macro fakeram7_128x64 $name]
  set stack_top [expr {$stack_top - [height $context]}]
  place_macro -macro_name [$context getName] -location [list [expr {$core_right - [width $context]}] $stack_top] -orientation R0
  set stack_top [expr {$stack_top - $macro_gap}]
}

# south band: link table under the west column
set link [macro fakeregfile_128x64 u_link*]
set link_bottom [expr {$page_bottom - 2 * $macro_halo - [height $link]}]
place_macro -macro_name [$link getName] -location [list $core_left $link_bottom] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs: halo rows go with the taps, a half-density strip in front of each pin edge that
# leaves room for hold buffers; it starts a site behind the end caps, which must not lie under it
# and whose rows snap to the site grid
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
  } else {
    set edge [expr {[um [$box xMin]] - $macro_halo - $end_cap}]
    set strip [list [expr {$edge - $pin_edge_keepout}] $low_y $edge $high_y]
  }
  create_blockage -region $strip -max_density 50
  lappend strips $strip
}

# taps and end caps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# the tap columns run on a grid of their own, so a tap that falls into a strip moves to the side of
# it away from the macro, which stays well within the tap distance
set tap_width [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip low_x low_y high_x high_y
    if {[um [$box xMax]] <= $low_x || [um [$box xMin]] >= $high_x || [um [$box yMax]] <= $low_y || [um [$box yMin]] >= $high_y} continue
    if {$low_x > $core_left + $core_width / 2} {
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

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins: streams on the long edges, register port and scan on the south edge
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set middle [expr {$core_bottom + $core_height / 2}]
set span [expr {$port_span * $core_height / 2}]
set region_low [expr {$middle - $span}]
set region_high [expr {$middle + $span}]
set die_width [expr {$core_right + $core_margin}]
if {[info exists ::env(FLOW_PINS)]} {
  # a later layout inside the released outline takes the released pins shape for shape, because
  # the pin placer follows the netlist and the chip's floorplan holds the released pins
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
  place_pin -pin_name clk -layer $channel_pin_layer -location [list 0 [expr {$middle - 1.0}]] -pin_size {0.064 0.032} -force_to_die_boundary
  place_pin -pin_name rst_n -layer $channel_pin_layer -location [list 0 [expr {$middle + 1.0}]] -pin_size {0.064 0.032} -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports in_*] -region left:$region_low-$region_high
  set_io_pin_constraint -pin_names [get_ports out_*] -region right:$region_low-$region_high
  set_io_pin_constraint -pin_names [concat [get_ports reg_*] [get_ports scan_*]] \
    -region bottom:[expr {$die_width * 0.15}]-[expr {$die_width * 0.85}]
  place_pins -hor_layers $channel_pin_layer -ver_layers $south_pin_layer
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
