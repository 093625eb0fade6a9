# settings of the memory derivative: the tile's settings, then what the derivative sets otherwise,
# by stage
source [file join [file dirname [info script]] settings_tile.tcl]

# floorplan
# the link table's two macros stand at the north edge where the register file stood, facing each
# other across a channel, each under a whole pair of M9 straps
set tile_macros {
  u_page_b0_lo fakeram_256x128 122.040 22.680 MY
  u_page_b1_lo fakeram_256x128 168.750 22.680 R0
  u_page_b0_hi fakeram_256x128 186.570 22.680 MY
  u_page_b1_hi fakeram_256x128 233.280 22.680 R0
  u_tag fakeram7_64x256 0.000 78.030 MY
  u_hole_hi fakeram7_128x64 0.000 55.890 MY
  u_hole_lo fakeram7_128x64 0.000 33.750 MY
  u_state fakeram7_128x64 0.000 11.610 MY
  u_link_even fakeram7_256x32 74.844 82.620 MY
  u_link_odd fakeram7_256x32 104.274 82.620 R0
}
# the own-field table's 1,792 flops and the write queue add about 790 um2 of cells to release 1.8's,
# and the mended lookup, reclaim and writer about 105 um2 more, which takes the routed utilization to
# about 71% and the north band, where the port logic of the pin edge lies, to 72% to 74% from one
# layout to the next; the layout routes without a fault there, so the check's bounds rise by two
# points overall and four in the bands
set utilization_max 0.72
set band_density_max 0.74
# the rows of the link channel lie between the two macros' pin-edge strips, so they take a tap of
# their own between the strips
set channel_taps {93.744}

# clock tree
# taps on a row of each band, fed from a split on the descriptor side halfway between the rows
set trunk_rows {8.1 116.1}
set trunk_split_x 108.0
# with the north row the port registers came within 24.0 ps of the mean at SS (release 1.8: 55.7 ps),
# so the input port's gates are aimed a little further ahead, which buys hold margin at the fragment
# inputs; aimed 40 ps ahead, the skid gate took a branch 47.6 ps ahead by the flow's estimate, too
# close to the limit, and aimed 32 ps ahead it takes one 13.9 ps ahead and the head gate 33.3 ps
set early_clock_advance 32
