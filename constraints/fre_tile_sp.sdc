# Constraints of the memory derivative: the block's constraints (fre.sdc, frozen with release 1.3)
# with the SRAM derates on the kit's fakeram macros alone, since its memory list holds no register file
# times in ps, capacitance in fF
if {![info exists fre_mode]} {
  set fre_mode func
}

# clocks
if {$fre_mode eq "func"} {
  set core_period 1176
} else {
  set core_period 10000
}
set register_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable, fixed only in the sign-off views
if {[info exists fre_scan_en]} {
  # the scan enable is static within a mode: 0 in func, 1 in shift
  set_case_analysis $fre_scan_en [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
if {$fre_mode eq "func"} {
  set_load 3 [get_ports in_ready]
  set_load 10 [get_ports -filter "direction == output" {out_* reg_* scan_*}]
} else {
  set_load 10 [all_outputs]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set core_scan_in [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_in[$index]" }]
set core_scan_out [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_out[$index]" }]
set register_inputs [get_ports -filter "direction == input && name != reg_clk" reg_*]

if {$fre_mode eq "func"} {
  # fragment input
  set_input_delay {*}$core_clock -max 470 [get_ports -filter "direction == input" in_*]
  set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" in_*]
  set_output_delay {*}$core_clock -max 470 [get_ports in_ready]
  set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

  # reassembled output
  set_input_delay {*}$core_clock -max 588 [get_ports out_ready]
  set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
  set_output_delay {*}$core_clock -max 588 [get_ports -filter "direction == output" out_*]
  set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" out_*]

  # register port
  set_input_delay {*}$register_clock -max 5000 $register_inputs
  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_output_delay {*}$register_clock -max 5000 [get_ports -filter "direction == output" reg_*]
  set_output_delay {*}$register_clock -min 0 [get_ports -filter "direction == output" reg_*]

  # core reset and scan at half the period of their clock
  set_input_delay {*}$core_clock -max 588 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$core_clock -max 588 [concat [get_ports scan_en] $core_scan_in]
  set_input_delay {*}$core_clock -min 0 [concat [get_ports scan_en] $core_scan_in]
  set_input_delay {*}$register_clock -max 5000 [get_ports {scan_in[15]}]
  set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
  set_output_delay {*}$core_clock -max 588 $core_scan_out
  set_output_delay {*}$core_clock -min 0 $core_scan_out
  set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[15]}]
  set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
} else {
  # every port at half the tester period
  set core_inputs [concat [get_ports -filter "direction == input" {in_* out_*}] [get_ports rst_n] $core_scan_in]
  set core_outputs [concat [get_ports -filter "direction == output" {in_* out_*}] $core_scan_out]
  set register_outputs [concat [get_ports -filter "direction == output" reg_*] [get_ports {scan_out[15]}]]
  set_input_delay {*}$core_clock -max 5000 [concat $core_inputs [get_ports scan_en]]
  set_input_delay {*}$core_clock -min 0 [concat $core_inputs [get_ports scan_en]]
  set_input_delay {*}$register_clock -max 5000 [concat $register_inputs [get_ports {scan_in[15]}]]
  set_input_delay {*}$register_clock -min 0 [concat $register_inputs [get_ports {scan_in[15]}]]
  set_output_delay {*}$core_clock -max 5000 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
  set_output_delay {*}$register_clock -max 5000 $register_outputs
  set_output_delay {*}$register_clock -min 0 $register_outputs
}

# crossings and asynchronous resets
# clk and reg_clk are asynchronous: the register bridge passes a four-phase handshake through
# synchronizers and holds its data stable, so each crossing is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the synchronizer's second stage makes hold across the crossing meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# rst_n and reg_rst_n are asynchronous and reach only their reset synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
# the reset synchronizers take any arrival, so only the bound above applies
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
