# settings of the tile derivative: the block's settings, then what the tile sets otherwise, by
# stage; scripts/check_floorplan.py reads the source line and the sets alike
source [file join [file dirname [info script]] settings.tcl]

# floorplan
set floorplan_kind tile
set core_width 250.02
set core_height 125.01
set die_width 252.18
set die_height 126.09
set core_margin 1.08
set core_margin_north_south 0.54
set core_area_target 31222
set core_area_tolerance 0.01
set die_area_max 32183
set aspect_ratio 2.0
# macro, lower-left corner in the core, orientation; pins face east in MY and west in R0
set tile_macros {
  u_page_b0_lo fakeram_256x128 122.040 22.680 MY
  u_page_b1_lo fakeram_256x128 168.750 22.680 R0
  u_page_b0_hi fakeram_256x128 186.570 22.680 MY
  u_page_b1_hi fakeram_256x128 233.280 22.680 R0
  u_tag fakeram7_64x256 0.000 78.030 MY
  u_hole_hi fakeram7_128x64 0.000 55.890 MY
  u_hole_lo fakeram7_128x64 0.000 33.750 MY
  u_state fakeram7_128x64 0.000 11.610 MY
  u_link fakeregfile_128x64 104.274 91.260 R0
}
# the link table's pin edge stands where no M3 track crosses its pins: a site to the west, one
# track ran through them, and the router left 84 spacing faults against its M4 supply shapes
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M6
# pin groups by edge, west to east on the north and south edges and south to north on the west
# edge: ports in order, then the span of the group in die x or y
set north_pins {
  {in_key in_class in_offset in_length in_more in_ipv6 in_next_hdr} 42.9 95.3
  {in_valid in_ready in_first in_last in_hdr in_bytes} 121.9 128.3
  {in_data[0:127]} 136.3 173.4
  {in_data[128:255]} 200.8 237.9
}
set south_pins {
  {out_data[0:127]} 136.3 173.4
  {out_valid out_ready out_first out_last out_hdr out_bytes out_class} 182.2 192.0
  {out_data[128:255]} 200.8 237.9
}
set west_pins {
  {scan_in scan_out scan_en} 14.8 31.8
  {reg_rdata reg_wdata reg_addr reg_write reg_req reg_ack reg_rst_n reg_clk} 33.0 75.0
}

# clock tree
# the trunk runs along the width on a row of the south band clear of the page columns, with clk
# and rst_n on the west edge at that row; two buffers split the 125 um from the pin to the root
set trunk_axis east_west
set trunk_row 8.1
set trunk_entry 2
# the input port's gates fall 13 to 19 ps short of their aim, and the tile's fragment-input
# registers lie farthest from the trunk, so they are aimed 30 ps ahead against the limit of 58.8
set early_clock_advance 30

# spare cells, as in the 1 GHz grade: registers of the register file see two clusters within the
# control reach
set spare_double_units {u_regs}
set spare_reach 20.5
