# design
set design_top fre
set kit_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set thread_count 8
set slvt_share_max 0.28

# floorplan; the outline is frozen with the RTL, and synthesis is only held to the range of
# starting utilization that it leaves
set core_width 88.344
set core_height 353.43
set die_width 90.504
set die_height 355.59
set core_margin 1.08
set core_utilization_range {0.48 0.58}
set utilization_max 0.70
set band_density_max 0.70
set macro_halo 2.0
set macro_gap 0.54
set pin_edge_keepout 3.0
set channel_pin_layer M6
set south_pin_layer M5
set port_span 0.5
set tap_distance 25

# power grid
set rail_layers {M1 M2}
set strap_width 1.6
set m9_pitch_max 10.8
set m9_edge_offset 1.0
set m8_width 0.2
set m8_pitch 21.6
set m8_offset 10.8
set m8_cut_pitch 0.114
set stack_columns 4

# scan
set scan_core_chains 15
set scan_register_chains 1
set scan_row_height 10.8

# placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# spare cells, release 1.5 only: one cluster of this mix covers every logic bin within the reach,
# control registers within the shorter one; its inputs share two tie-low cells
set spare_cells {INVx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2 ICGx1_ASAP7_75t_R 1}
set spare_tie_low_cell TIELOx1_ASAP7_75t_R
set spare_tie_low_count 2
set spare_tie_high_cell TIEHIx1_ASAP7_75t_R
set spare_tie_loads_max 28
set spare_control_units {u_regs u_bridge u_context u_lookup}
set spare_bin 3.0
set spare_bin_cells_min 4
set spare_cluster_radius 2.0
set spare_reach 19
set spare_reach_control 11
set spare_distance_max 22
set spare_distance_control_max 14
set spare_share_range {0.01 0.02}

# clock tree
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_levels 2
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_max 30
set clock_slew_max 45
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_clock_gate ICGx4_ASAP7_75t_L
set early_clock_gates {u_in_port.u_head_gate.u_cell u_in_port.u_skid_gate.u_cell}
set early_clock_advance 50
set memory_clock_advance 60
set setup_margin 0
# hold is repaired to 8 ps inside the block, because flat timing at the top reads hold a few ps
# worse than the block alone
set hold_margin 8
# hold buffers that the layout may hold at most, counted by flow/checks.tcl
set hold_buffers_max 3000

# routing
# M6 is the only horizontal layer over the page buffer, where the fragment input crosses the west
# column between the supply stacks, so it keeps no tracks in reserve; it is an eighth used
set route_adjustments {M2-M7 0.25 M6 0}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
