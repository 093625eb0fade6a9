source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(STUDY_THREADS)
set run $::env(STUDY_RUN)
set def $::env(STUDY_DEF)
set out $::env(STUDY_TSV)

# parasitics and constraints of sign-off's session for func at SS, from the script that it wrote
namespace eval ::so {}
set script [open $run/timing/func/SS/sta.tcl]
set found 0
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(spef|sdc|vars) } $line]} {
    eval $line
    incr found
  }
}
close $script
if {$found != 3} {
  error "timing study: $run/timing/func/SS/sta.tcl names $found of spef, sdc and vars"
}
if {[dict get $::so::vars SIGNOFF_MODE] ne "func" || [dict get $::so::vars SIGNOFF_CORNER] ne "SS"} {
  error "timing study: $run/timing/func/SS/sta.tcl is not the session of func at SS"
}

# the layout must be the DEF that sign-off exported
set script [open $run/layout/export.tcl]
set exported [regexp -line {^set ::so::def "([^"]*)"} [read $script] -> signed_def]
close $script
if {!$exported || [file normalize $signed_def] ne [file normalize $def]} {
  error "timing study: sign-off timed another layout than $def"
}

read_kit
read_def $def
read_spef -corner slow $::so::spef

# the port budgets are set from the clock arrival, so the tree counts as built, and the parasitics are
# read again after the loads of the constraints, as sign-off does
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::so::sdc {
  read_sdc $sdc
}
read_spef -corner slow $::so::spef
set_cmd_units -time ns

set table [open $out w]
puts $table [join [list source $def $::so::spef {*}$::so::sdc] \t]
puts $table [join [list worst max [format %.6f [worst_slack -max -corner slow]]] \t]
puts $table [join [list tns max [format %.6f [total_negative_slack -max -corner slow]]] \t]

# worst setup paths, one per endpoint; twenty of each group hold the twenty worst of all
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach end [lrange $ends 0 19] {
  set start [get_property $end startpoint]
  set launch [expr {[$start is_top_level_port] ? "" : [$start instance]}]
  set cells {}
  set vt {R 0 L 0 SL 0 other 0}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [$pin instance] eq $launch} continue
    set master [get_property [$pin instance] ref_name]
    lappend cells $master
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
      dict incr vt $kind
    } else {
      dict incr vt other
    }
  }
  set launch_cell [expr {$launch eq "" ? "port" : [get_property $launch ref_name]}]
  set slack [format %.6f [get_property $end slack]]
  set endpoint [get_full_name [get_property $end endpoint]]
  puts $table [join [list path [incr rank] $slack [get_full_name $start] $endpoint [llength $cells] {*}[dict values $vt] \
    $launch_cell [join $cells " "]] \t]
}

# cells by threshold voltage; fillers, taps and macros are left out and ties count
foreach kind {R L SL} {
  set count($kind) 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    error "timing study: [$inst getName] is a [$master getName] of type $type, which no Vt class covers"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind]} {
    error "timing study: [$master getName] of [$inst getName] has no Vt suffix"
  }
  incr count($kind)
}
foreach kind {R L SL} {
  puts $table [join [list vt $kind $count($kind)] \t]
}
puts $table end
close $table
puts "timing study: $rank paths, [expr {$count(R) + $count(L) + $count(SL)}] cells by Vt in $out"
