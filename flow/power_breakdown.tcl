set signoff $::env(POWER_SIGNOFF)
set out $::env(POWER_OUT)
file mkdir $out

# inputs of sign-off's power check, from the script that it wrote
set script [open $signoff/power/power.tcl]
set found 0
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    namespace eval ::so {}
    eval $line
    incr found
  }
}
close $script
if {$found != 4} {
  error "power breakdown: $signoff/power/power.tcl names $found of the 4 inputs"
}
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $::so::annotate

set block [ord::get_db_block]
# layout names keep the netlist's escapes; the tables use plain names
set layout_inst {}
foreach inst [$block getInsts] {
  dict set layout_inst [string map {\\ {}} [$inst getName]] $inst
}
proc is_register {master} { regexp {^(SDF|DFF|DHL|DLL|DLH)} [$master getName] }
proc is_gate {master} { string match ICG* [$master getName] }
proc is_buffer {master} { regexp {^(BUF|INV|CKINV|HB)} [$master getName] }

# the clock networks from their ports: every buffer, inverter and gate that carries a clock, and
# the gate, if any, in front of each register
set class {}
set gate_of {}
set registers_of_gate {}
foreach port {clk reg_clk} {
  set pending [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set class $name macro
      } elseif {[is_register $master]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match CLK [[$iterm getMTerm] getName]]} continue
        dict set class $name register
        dict set gate_of $name $gate
        if {$gate ne ""} { dict lappend registers_of_gate $gate $name }
      } elseif {[is_gate $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict set class $name clock_gate
        lappend pending [list [[$inst findITerm GCLK] getNet] $name]
      } elseif {[is_buffer $master]} {
        if {[string match clk_trunk_* $name]} {
          dict set class $name clock_trunk
        } elseif {[string match clk_memory_buffer* $name]} {
          dict set class $name memory_clock_buffer
        } else {
          dict set class $name clock_tree
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gate]
          }
        }
      }
    }
  }
}

# power of every instance with the workload's activity
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tgate"
set registers {}
set rows {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {![dict exists $layout_inst $name]} {
    error "power breakdown: no layout instance for $name"
  }
  set odb_inst [dict get $layout_inst $name]
  set master [$odb_inst getMaster]
  if {[dict exists $class [$odb_inst getName]]} {
    set kind [dict get $class [$odb_inst getName]]
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[is_register $master]} {
    error "power breakdown: register [$odb_inst getName] is on no clock network"
  } elseif {[string match hold* [$odb_inst getName]]} {
    set kind hold_buffer
  } elseif {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    set kind physical
  } else {
    set kind combinational
  }
  if {$kind in {register macro}} { lappend registers $inst }
  set gate ""
  if {$kind eq "register"} {
    set gate [string map {\\ {}} [dict get $gate_of [$odb_inst getName]]]
  }
  dict set rows $name [list $cell $kind {*}[sta::instance_power $inst [sta::cmd_scene]] $gate]
}

# registers and macros again with only their clock pins toggling, which leaves the internal power
# of those pins
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
set clock_pin {}
foreach inst $registers {
  dict set clock_pin [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}
dict for {name row} $rows {
  set clock_w [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0}]
  puts $table [join [concat [list $name] [lrange $row 0 5] [list $clock_w [lindex $row 6]]] \t]
}
close $table

# clock gates: how many registers each one clocks, and how often its enable is high
set gates [open $out/gates.tsv w]
puts $gates "gate\tregisters\tenable_duty\tenable_density"
foreach inst [$block getInsts] {
  if {![is_gate [$inst getMaster]]} continue
  set name [$inst getName]
  set count [expr {[dict exists $registers_of_gate $name] ? [llength [dict get $registers_of_gate $name]] : 0}]
  set key [string map {/ .} [string map {\\ {}} $name]].ENA
  if {![info exists ::so::activity($key)]} {
    error "power breakdown: the workload gives no activity for $key"
  }
  lassign $::so::activity($key) density duty
  puts $gates [join [list [string map {\\ {}} $name] $count $duty $density] \t]
}
close $gates
puts "power breakdown: [dict size $rows] instances, [llength $registers] registers and macros"
