# design
set design_top fre
set kit_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set thread_count 8
set slvt_share_max 0.28

# floorplan
set core_utilization 0.52
set utilization_max 0.70
set band_density_max 0.70
set core_aspect 4.0
set core_margin 1.08
set macro_halo 2.0
set pin_edge_keepout 3.0
set channel_pin_layer M6
set south_pin_layer M5
set port_span 0.5
set tap_distance 25

# power grid
set rail_layers {M1 M2}
set strap_width 1.6
set m9_pitch_max 10.8
set m9_edge_offset 4.0
set m8_width 0.2
set m8_pitch 21.6
set m8_offset 10.8
set m8_cut_pitch 0.114

# scan
set scan_core_chains 15
set scan_register_chains 1
set scan_row_height 10.8

# placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
