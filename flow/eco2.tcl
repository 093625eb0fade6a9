source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# ECO 2 on release 1.5's routed database: ID reads revision 0x02 and STATUS bit 24 is set while a
# statistics counter stands at 0xFFFFFFFF. Only spare cells of release 1.5 take the new logic: no
# cell is added, removed, moved or resized, fillers included. This step rewires the spares and
# writes the edited layout with the wires of the changed nets removed; flow/eco2_route.tcl routes
# those nets with every other wire held.
read_kit
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDefUnits]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: net [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers whose outputs reach a net through logic, up to a depth: the net's sources
proc source_registers {net depth} {
  set found {}
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [plain_name $inst]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend found {*}[source_registers [$iterm getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# the nets that carry the ECO's inputs, as scripts/find_nets.py found them by simulating release
# 1.5's final netlist; each is checked here by structure before it is used
set table [open $::env(ECO2_NETS)]
set found {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match function* $line]} continue
  lassign [split $line \t] function polarity net driver
  dict lappend found $function [list $polarity $net $driver]
}
close $table

proc the_net {function polarity} {
  if {![dict exists $::found $function] || [llength [dict get $::found $function]] != 1} {
    error "eco2: [expr {[dict exists $::found $function] ? [llength [dict get $::found $function]] : 0}] nets carry $function, one expected"
  }
  lassign [lindex [dict get $::found $function] 0] got name driver
  if {$got ne $polarity} {
    error "eco2: $function is carried $got, the change is drawn for it $polarity"
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name ($function) in the database"
  }
  if {[plain_name [[driver_of $net] getInst]] ne $driver} {
    error "eco2: $name ($function) is driven by [plain_name [[driver_of $net] getInst]], not $driver"
  }
  return $net
}

# each counter's "not full": driven by logic of its own 32 registers alone, and loaded by the
# logic of its clock gate's enable
set counters {}
for {set i 0} {$i < 9} {incr i} {
  lappend counters [lindex {overlap holes size quota cap set_full pool timeout pressure} $i] \
    "u_regs.g_drop\[$i\].count" "u_regs.g_drop\[$i\].u_gate.u_cell"
}
lappend counters fragments u_regs.fragment_count u_regs.u_fragment_gate.u_cell
lappend counters datagrams u_regs.datagram_count u_regs.u_datagram_gate.u_cell

set registers [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  plain_name $inst
}]
set not_full {}
foreach {name register gate} $counters {
  set net [the_net full_$name inverted]
  set sources [source_registers $net 6]
  set expected [lsort [lmap inst $registers {
    if {[string first "$register\[" $inst] != 0} continue
    set inst
  }]]
  if {[llength $expected] != 32 || $sources ne $expected} {
    error "eco2: not full of $name ([$net getName]) comes from [llength $sources] registers, not the 32 of $register"
  }
  set enable [[[$block findInst $gate] findITerm ENA] getNet]
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    foreach out [$load getITerms] {
      if {[$out isOutputSignal] && [$out getNet] eq $enable} {
        set reaches 1
      }
    }
  }
  if {!$reaches} {
    error "eco2: not full of $name ([$net getName]) does not drive the enable of $gate"
  }
  lappend not_full $net
  dict set counter_of [$net getName] $name
}

# the address decodes: "not ID" and "not STATUS", both from the access address registers alone
set not_id [the_net id_select inverted]
set not_status [the_net status_select inverted]
foreach net [list $not_id $not_status] {
  foreach source [source_registers $net 6] {
    if {![string match {u_bridge.access_address\[*} $source]} {
      error "eco2: [$net getName] comes from $source as well as the access address"
    }
  }
}

# the read data registers of bits 0, 1 and 24, and the inverters that drive them
set read_data {}
foreach bit {0 1 24} {
  set flop [$block findInst "u_regs.access_read_data\[$bit\]\$_DFF_P_"]
  if {$flop eq "NULL"} {
    error "eco2: no read data register for bit $bit"
  }
  set d [$flop findITerm D]
  set net [the_net read_data_$bit true]
  if {[$d getNet] ne $net} {
    error "eco2: [$net getName] does not reach the D pin of bit $bit"
  }
  set inverter [[driver_of $net] getInst]
  if {![string match INV* [[$inverter getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "eco2: bit $bit is not driven by an inverter alone"
  }
  dict set read_data $bit [list $flop $d $net [[$inverter findITerm A] getNet] $inverter]
}

# free spares: every input on its cluster's tie nets and the output open
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      set open 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      set open 0
    }
  }
  if {$open && ![string match TIE* [[$inst getMaster] getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# the changed nets, the used spares and the tie nets they leave
set changed {}
set used {}
proc note_changed {net} {
  dict set ::changed [$net getName] 1
}

# takes the free spare of a type that lies nearest the mean of points, and connects its inputs
# (pin net pairs) and its output to a new net
proc use_spare {master role points inputs} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "eco2: no free $master left"
  }
  set best ""
  foreach inst [dict get $::free $master] {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      note_changed $tie
      $iterm disconnect
    }
  }
  foreach {pin net} $inputs {
    [$best findITerm $pin] connect $net
    note_changed $net
  }
  set output [odb::dbNet_create $::block eco2_$role]
  [$best findITerm Y] connect $output
  note_changed $output
  $best setDoNotTouch 1
  lappend ::used [list $best $role [format %.1f [um $best_distance]]]
  puts [format "eco2: %-14s %s %s, %.1f um from the mean of its pins" $role [$best getName] $master [um $best_distance]]
  return $output
}

proc driver_point {net} {
  return [centre [[driver_of $net] getInst]]
}

# counter_full: any of the eleven counters full, from their "not full" nets, in groups by place
set order [lsort -integer -index 1 [lmap net $not_full {list $net [lindex [driver_point $net] 1]}]]
set groups [list [lrange $order 0 2] [lrange $order 3 5] [lrange $order 6 8] [lrange $order 9 10]]
set any {}
set index 0
foreach group $groups {
  set nets [lmap item $group {lindex $item 0}]
  set points [lmap net $nets {driver_point $net}]
  puts "eco2: any_full_$index takes the counters [join [lmap net $nets {dict get $counter_of [$net getName]}] {, }]"
  if {[llength $nets] == 3} {
    lappend any [use_spare NAND3x1_ASAP7_75t_R any_full_$index $points [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2]]]
  } else {
    lappend any [use_spare NAND2x1_ASAP7_75t_R any_full_$index $points [list A [lindex $nets 0] B [lindex $nets 1]]]
  }
  incr index
}
set none_low [use_spare NOR2x1_ASAP7_75t_R none_full_0 [lmap net [lrange $any 0 1] {driver_point $net}] \
  [list A [lindex $any 0] B [lindex $any 1]]]
set none_high [use_spare NOR2x1_ASAP7_75t_R none_full_1 [lmap net [lrange $any 2 3] {driver_point $net}] \
  [list A [lindex $any 2] B [lindex $any 3]]]
set none_full [use_spare AND2x2_ASAP7_75t_R none_full [list [driver_point $none_low] [driver_point $none_high]] \
  [list A $none_low B $none_high]]

# the read data: bit 24 = old | (STATUS & counter_full), as OAI21(none_full, not STATUS, old
# inverted), in place of the inverter; bit 1 = old | ID, as NAND2(old inverted, not ID), in place of
# the inverter; bit 0 = old & not ID
proc take_read_bit {bit master role inputs} {
  lassign [dict get $::read_data $bit] flop d net inverted inverter
  set points [list [centre $flop]]
  foreach {pin input} $inputs {
    lappend points [driver_point $input]
  }
  set new [use_spare $master $role $points $inputs]
  $d disconnect
  $d connect $new
  note_changed $net
  return $new
}

lassign [dict get $read_data 24] - - old24 inverted24 inverter24
take_read_bit 24 OAI21x1_ASAP7_75t_R read_data_24 [list A1 $none_full A2 $not_status B $inverted24]
lassign [dict get $read_data 1] - - old1 inverted1 inverter1
take_read_bit 1 NAND2x1_ASAP7_75t_R read_data_1 [list A $inverted1 B $not_id]
lassign [dict get $read_data 0] - - old0
take_read_bit 0 AND2x2_ASAP7_75t_R read_data_0 [list A $old0 B $not_id]

# the inverters that drove bits 1 and 24 now drive nothing: their output nets go, the cells stay
foreach {net inverter} [list $old1 $inverter1 $old24 $inverter24] {
  if {[llength [$net getITerms]] != 1} {
    error "eco2: [$net getName] still has loads"
  }
  [$inverter findITerm Y] disconnect
  dict unset changed [$net getName]
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
}

# the changed nets lose their wires; every other wire stays
set rerouted 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

set list [open $build/eco2_changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

# the spares, used by ECO 2 or free, with their places
set spares [open $build/spare_cells.tsv w]
puts $spares "# written by flow/eco2.tcl"
puts $spares "name\ttype\tx_um\ty_um\torient\tstate\trole"
set roles {}
foreach item $used {
  dict set roles [[lindex $item 0] getName] [lindex $item 1]
}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  list [$inst getName] $inst
}]] {
  lassign $inst name inst
  lassign [$inst getLocation] x y
  set state [expr {[dict exists $roles $name] ? "eco2" : "free"}]
  puts $spares [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name [[$inst getMaster] getName] [um $x] [um $y] \
    [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE} [$inst getOrient]] $state [expr {[dict exists $roles $name] ? [dict get $roles $name] : "-"}]]
}
close $spares

set summary [open $reports/eco2.txt w]
puts $summary "spares_used [llength $used]"
puts $summary "nets_changed $rerouted"
puts $summary "nets_removed [llength $removed_nets]"
puts $summary "farthest_spare_um [tcl::mathfunc::max {*}[lmap item $used {lindex $item 2}]]"
close $summary
puts "eco2: [llength $used] spares used, $rerouted nets to route again, [llength $removed_nets] nets removed ([join $removed_nets {, }])"

save_stage 12_eco2_edit
write_def $build/12_eco2_edit.def
