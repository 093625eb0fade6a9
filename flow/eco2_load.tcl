source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# ECO 2's layout: the edited DEF with the changed nets' wiring spliced in, read as the stage's
# database, with its slack and the paths through the rewired spares
read_kit
read_def $build/12_eco2.def
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set antennas [check_antennas -report_file $reports/eco2_antennas_final.rpt]
if {$antennas > 0} {
  error "eco2: $antennas antenna violations on the spliced layout"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack eco2
file delete $reports/eco2_paths.rpt
set spares [open $build/spare_cells.tsv]
set rewired {}
while {[gets $spares line] >= 0} {
  lassign [split $line \t] name type x y orient state
  if {$state eq "eco2"} {
    lappend rewired $name/Y
  }
}
close $spares
# setup and hold slack of the worst path through each rewired spare's output
set table [open $reports/eco2_spare_slack.tsv w]
puts $table "spare\tsetup_slack_ps\thold_slack_ps"
foreach pin $rewired {
  puts $table [format "%s\t%.1f\t%.1f" [file dirname $pin] [get_property [get_pins $pin] slack_max] \
    [get_property [get_pins $pin] slack_min]]
}
close $table
foreach corner {slow fast} path_delay {max min} {
  report_checks -path_delay $path_delay -corner $corner -through [get_pins $rewired] -group_path_count 12 \
    -endpoint_path_count 1 -format full_clock_expanded >> $reports/eco2_paths.rpt
}
save_stage 12_eco2
