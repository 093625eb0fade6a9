# The memory derivative (release 1.9): release 1.6's function on a memory release without register
# files, the link table on two single-port fakeram7_256x32 macros, in release 1.8's tile with its
# pins. Everything below the goals is the tile's own configuration (signoff/fre_tile.toml), repeated.
include = "signoff/fre_tile_sp.limits.toml"
design = "build/tile_sp/src/design.json"

# the derivative's build folder
[vars]
flow = "build/tile_sp/flow"

# the chip's slice row keeps release 1.8's outline, pins and pin order; the start is release 1.8's
# final DEF (build/tile/flow/fre_final.def) without its withdrawn register file, written by
# scripts/def_without.py, since the derivative's memory list has no view to read it by
[frozen]
start = "build/tile_sp/frozen/release_1_8.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative takes release 1.8's slot in the slice row, so its outline, pins, pin order and ports stay as released, while its memories and everything inside the outline change"

# power on the workload at TT, the block's goal
[[goal]]
figure = "power_mw"
max = 59.5

[files]
synth = "build/tile_sp/synth/fre.v"
def = "$flow/fre_final.def"
gds = "$flow/fre_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_tile_sp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_tile_sp_shift.sdc"]

# the kit's simulation models differ from their views, so the project's own stand in
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# register bridge: the handshake through two-flop synchronizers, the fields held while sampled
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "register request into clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
reason = "core acknowledge into reg_clk through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "synchronized core reset into reg_clk through u_core_reset_sync, so that no acknowledge is taken during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_data"]
reason = "copy of the request, held by the handshake and sampled through u_sample_gate once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data"]
reason = "read data, held from access_done and loaded into reg_rdata through u_read_data_gate once the synchronized acknowledge is seen"

# asynchronous resets, each through the two-flop synchronizer of its domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "rst_n and reg_rst_n reach only u_core_reset_sync and u_reg_reset_sync"

# register port bits that the specification leaves without effect
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds bits above 23, and unused bits ignore writes"

[[allow]]
what = "unread_input"
names = ["in_bytes[5]"]
reason = "the writer reads a byte count of 0 in bits 4:0 as 32, so the input rules leave this pin nothing to add"

# bumps over the block, written by scripts/power_sources.py from the final DEF
# (42 VDD and 42 VSS bumps of 16 um on a chequerboard with a column over every two strap pairs)
[power]
mode = "func"
sources.VDD = [["M9", 5.68, 2.0], ["M9", 16.237, 2.0], ["M9", 47.908, 2.0], ["M9", 58.465, 2.0], ["M9", 90.136, 2.0], ["M9", 100.693, 2.0], ["M9", 132.364, 2.0], ["M9", 142.921, 2.0], ["M9", 174.592, 2.0], ["M9", 185.149, 2.0], ["M9", 216.82, 2.0], ["M9", 227.377, 2.0], ["M9", 5.68, 5.0], ["M9", 16.237, 5.0], ["M9", 47.908, 5.0], ["M9", 58.465, 5.0], ["M9", 90.136, 5.0], ["M9", 100.693, 5.0], ["M9", 132.364, 5.0], ["M9", 142.921, 5.0], ["M9", 174.592, 5.0], ["M9", 185.149, 5.0], ["M9", 216.82, 5.0], ["M9", 227.377, 5.0], ["M9", 5.68, 8.0], ["M9", 16.237, 8.0], ["M9", 47.908, 8.0], ["M9", 58.465, 8.0], ["M9", 90.136, 8.0], ["M9", 100.693, 8.0], ["M9", 132.364, 8.0], ["M9", 142.921, 8.0], ["M9", 174.592, 8.0], ["M9", 185.149, 8.0], ["M9", 216.82, 8.0], ["M9", 227.377, 8.0], ["M9", 5.68, 11.0], ["M9", 16.237, 11.0], ["M9", 47.908, 11.0], ["M9", 58.465, 11.0], ["M9", 90.136, 11.0], ["M9", 100.693, 11.0], ["M9", 132.364, 11.0], ["M9", 142.921, 11.0], ["M9", 174.592, 11.0], ["M9", 185.149, 11.0], ["M9", 216.82, 11.0], ["M9", 227.377, 11.0], ["M9", 5.68, 14.0], ["M9", 16.237, 14.0], ["M9", 47.908, 14.0], ["M9", 58.465, 14.0], ["M9", 90.136, 14.0], ["M9", 100.693, 14.0], ["M9", 132.364, 14.0], ["M9", 142.921, 14.0], ["M9", 174.592, 14.0], ["M9", 185.149, 14.0], ["M9", 216.82, 14.0], ["M9", 227.377, 14.0], ["M9", 26.794, 20.348], ["M9", 37.351, 20.348], ["M9", 69.022, 20.348], ["M9", 79.579, 20.348], ["M9", 111.25, 20.348], ["M9", 121.807, 20.348], ["M9", 153.478, 20.348], ["M9", 164.035, 20.348], ["M9", 195.706, 20.348], ["M9", 206.263, 20.348], ["M9", 237.934, 20.348], ["M9", 248.491, 20.348], ["M9", 26.794, 23.348], ["M9", 37.351, 23.348], ["M9", 69.022, 23.348], ["M9", 79.579, 23.348], ["M9", 111.25, 23.348], ["M9", 121.807, 23.348], ["M9", 153.478, 23.348], ["M9", 164.035, 23.348], ["M9", 195.706, 23.348], ["M9", 206.263, 23.348], ["M9", 237.934, 23.348], ["M9", 248.491, 23.348], ["M9", 26.794, 26.348], ["M9", 37.351, 26.348], ["M9", 69.022, 26.348], ["M9", 79.579, 26.348], ["M9", 111.25, 26.348], ["M9", 121.807, 26.348], ["M9", 153.478, 26.348], ["M9", 164.035, 26.348], ["M9", 195.706, 26.348], ["M9", 206.263, 26.348], ["M9", 237.934, 26.348], ["M9", 248.491, 26.348], ["M9", 26.794, 29.348], ["M9", 37.351, 29.348], ["M9", 69.022, 29.348], ["M9", 79.579, 29.348], ["M9", 111.25, 29.348], ["M9", 121.807, 29.348], ["M9", 153.478, 29.348], ["M9", 164.035, 29.348], ["M9", 195.706, 29.348], ["M9", 206.263, 29.348], ["M9", 237.934, 29.348], ["M9", 248.491, 29.348], ["M9", 26.794, 32.348], ["M9", 37.351, 32.348], ["M9", 69.022, 32.348], ["M9", 79.579, 32.348], ["M9", 111.25, 32.348], ["M9", 121.807, 32.348], ["M9", 153.478, 32.348], ["M9", 164.035, 32.348], ["M9", 195.706, 32.348], ["M9", 206.263, 32.348], ["M9", 237.934, 32.348], ["M9", 248.491, 32.348], ["M9", 5.68, 38.697], ["M9", 16.237, 38.697], ["M9", 47.908, 38.697], ["M9", 58.465, 38.697], ["M9", 90.136, 38.697], ["M9", 100.693, 38.697], ["M9", 132.364, 38.697], ["M9", 142.921, 38.697], ["M9", 174.592, 38.697], ["M9", 185.149, 38.697], ["M9", 216.82, 38.697], ["M9", 227.377, 38.697], ["M9", 5.68, 41.697], ["M9", 16.237, 41.697], ["M9", 47.908, 41.697], ["M9", 58.465, 41.697], ["M9", 90.136, 41.697], ["M9", 100.693, 41.697], ["M9", 132.364, 41.697], ["M9", 142.921, 41.697], ["M9", 174.592, 41.697], ["M9", 185.149, 41.697], ["M9", 216.82, 41.697], ["M9", 227.377, 41.697], ["M9", 5.68, 44.697], ["M9", 16.237, 44.697], ["M9", 47.908, 44.697], ["M9", 58.465, 44.697], ["M9", 90.136, 44.697], ["M9", 100.693, 44.697], ["M9", 132.364, 44.697], ["M9", 142.921, 44.697], ["M9", 174.592, 44.697], ["M9", 185.149, 44.697], ["M9", 216.82, 44.697], ["M9", 227.377, 44.697], ["M9", 5.68, 47.697], ["M9", 16.237, 47.697], ["M9", 47.908, 47.697], ["M9", 58.465, 47.697], ["M9", 90.136, 47.697], ["M9", 100.693, 47.697], ["M9", 132.364, 47.697], ["M9", 142.921, 47.697], ["M9", 174.592, 47.697], ["M9", 185.149, 47.697], ["M9", 216.82, 47.697], ["M9", 227.377, 47.697], ["M9", 5.68, 50.697], ["M9", 16.237, 50.697], ["M9", 47.908, 50.697], ["M9", 58.465, 50.697], ["M9", 90.136, 50.697], ["M9", 100.693, 50.697], ["M9", 132.364, 50.697], ["M9", 142.921, 50.697], ["M9", 174.592, 50.697], ["M9", 185.149, 50.697], ["M9", 216.82, 50.697], ["M9", 227.377, 50.697], ["M9", 26.794, 57.045], ["M9", 37.351, 57.045], ["M9", 69.022, 57.045], ["M9", 79.579, 57.045], ["M9", 111.25, 57.045], ["M9", 121.807, 57.045], ["M9", 153.478, 57.045], ["M9", 164.035, 57.045], ["M9", 195.706, 57.045], ["M9", 206.263, 57.045], ["M9", 237.934, 57.045], ["M9", 248.491, 57.045], ["M9", 26.794, 60.045], ["M9", 37.351, 60.045], ["M9", 69.022, 60.045], ["M9", 79.579, 60.045], ["M9", 111.25, 60.045], ["M9", 121.807, 60.045], ["M9", 153.478, 60.045], ["M9", 164.035, 60.045], ["M9", 195.706, 60.045], ["M9", 206.263, 60.045], ["M9", 237.934, 60.045], ["M9", 248.491, 60.045], ["M9", 26.794, 63.045], ["M9", 37.351, 63.045], ["M9", 69.022, 63.045], ["M9", 79.579, 63.045], ["M9", 111.25, 63.045], ["M9", 121.807, 63.045], ["M9", 153.478, 63.045], ["M9", 164.035, 63.045], ["M9", 195.706, 63.045], ["M9", 206.263, 63.045], ["M9", 237.934, 63.045], ["M9", 248.491, 63.045], ["M9", 26.794, 66.045], ["M9", 37.351, 66.045], ["M9", 69.022, 66.045], ["M9", 79.579, 66.045], ["M9", 111.25, 66.045], ["M9", 121.807, 66.045], ["M9", 153.478, 66.045], ["M9", 164.035, 66.045], ["M9", 195.706, 66.045], ["M9", 206.263, 66.045], ["M9", 237.934, 66.045], ["M9", 248.491, 66.045], ["M9", 26.794, 69.045], ["M9", 37.351, 69.045], ["M9", 69.022, 69.045], ["M9", 79.579, 69.045], ["M9", 111.25, 69.045], ["M9", 121.807, 69.045], ["M9", 153.478, 69.045], ["M9", 164.035, 69.045], ["M9", 195.706, 69.045], ["M9", 206.263, 69.045], ["M9", 237.934, 69.045], ["M9", 248.491, 69.045], ["M9", 5.68, 75.393], ["M9", 16.237, 75.393], ["M9", 47.908, 75.393], ["M9", 58.465, 75.393], ["M9", 90.136, 75.393], ["M9", 100.693, 75.393], ["M9", 132.364, 75.393], ["M9", 142.921, 75.393], ["M9", 174.592, 75.393], ["M9", 185.149, 75.393], ["M9", 216.82, 75.393], ["M9", 227.377, 75.393], ["M9", 5.68, 78.393], ["M9", 16.237, 78.393], ["M9", 47.908, 78.393], ["M9", 58.465, 78.393], ["M9", 90.136, 78.393], ["M9", 100.693, 78.393], ["M9", 132.364, 78.393], ["M9", 142.921, 78.393], ["M9", 174.592, 78.393], ["M9", 185.149, 78.393], ["M9", 216.82, 78.393], ["M9", 227.377, 78.393], ["M9", 5.68, 81.393], ["M9", 16.237, 81.393], ["M9", 47.908, 81.393], ["M9", 58.465, 81.393], ["M9", 90.136, 81.393], ["M9", 100.693, 81.393], ["M9", 132.364, 81.393], ["M9", 142.921, 81.393], ["M9", 174.592, 81.393], ["M9", 185.149, 81.393], ["M9", 216.82, 81.393], ["M9", 227.377, 81.393], ["M9", 5.68, 84.393], ["M9", 16.237, 84.393], ["M9", 47.908, 84.393], ["M9", 58.465, 84.393], ["M9", 90.136, 84.393], ["M9", 100.693, 84.393], ["M9", 132.364, 84.393], ["M9", 142.921, 84.393], ["M9", 174.592, 84.393], ["M9", 185.149, 84.393], ["M9", 216.82, 84.393], ["M9", 227.377, 84.393], ["M9", 5.68, 87.393], ["M9", 16.237, 87.393], ["M9", 47.908, 87.393], ["M9", 58.465, 87.393], ["M9", 90.136, 87.393], ["M9", 100.693, 87.393], ["M9", 132.364, 87.393], ["M9", 142.921, 87.393], ["M9", 174.592, 87.393], ["M9", 185.149, 87.393], ["M9", 216.82, 87.393], ["M9", 227.377, 87.393], ["M9", 26.794, 93.742], ["M9", 37.351, 93.742], ["M9", 69.022, 93.742], ["M9", 79.579, 93.742], ["M9", 111.25, 93.742], ["M9", 121.807, 93.742], ["M9", 153.478, 93.742], ["M9", 164.035, 93.742], ["M9", 195.706, 93.742], ["M9", 206.263, 93.742], ["M9", 237.934, 93.742], ["M9", 248.491, 93.742], ["M9", 26.794, 96.742], ["M9", 37.351, 96.742], ["M9", 69.022, 96.742], ["M9", 79.579, 96.742], ["M9", 111.25, 96.742], ["M9", 121.807, 96.742], ["M9", 153.478, 96.742], ["M9", 164.035, 96.742], ["M9", 195.706, 96.742], ["M9", 206.263, 96.742], ["M9", 237.934, 96.742], ["M9", 248.491, 96.742], ["M9", 26.794, 99.742], ["M9", 37.351, 99.742], ["M9", 69.022, 99.742], ["M9", 79.579, 99.742], ["M9", 111.25, 99.742], ["M9", 121.807, 99.742], ["M9", 153.478, 99.742], ["M9", 164.035, 99.742], ["M9", 195.706, 99.742], ["M9", 206.263, 99.742], ["M9", 237.934, 99.742], ["M9", 248.491, 99.742], ["M9", 26.794, 102.742], ["M9", 37.351, 102.742], ["M9", 69.022, 102.742], ["M9", 79.579, 102.742], ["M9", 111.25, 102.742], ["M9", 121.807, 102.742], ["M9", 153.478, 102.742], ["M9", 164.035, 102.742], ["M9", 195.706, 102.742], ["M9", 206.263, 102.742], ["M9", 237.934, 102.742], ["M9", 248.491, 102.742], ["M9", 26.794, 105.742], ["M9", 37.351, 105.742], ["M9", 69.022, 105.742], ["M9", 79.579, 105.742], ["M9", 111.25, 105.742], ["M9", 121.807, 105.742], ["M9", 153.478, 105.742], ["M9", 164.035, 105.742], ["M9", 195.706, 105.742], ["M9", 206.263, 105.742], ["M9", 237.934, 105.742], ["M9", 248.491, 105.742], ["M9", 5.68, 112.09], ["M9", 16.237, 112.09], ["M9", 47.908, 112.09], ["M9", 58.465, 112.09], ["M9", 90.136, 112.09], ["M9", 100.693, 112.09], ["M9", 132.364, 112.09], ["M9", 142.921, 112.09], ["M9", 174.592, 112.09], ["M9", 185.149, 112.09], ["M9", 216.82, 112.09], ["M9", 227.377, 112.09], ["M9", 5.68, 115.09], ["M9", 16.237, 115.09], ["M9", 47.908, 115.09], ["M9", 58.465, 115.09], ["M9", 90.136, 115.09], ["M9", 100.693, 115.09], ["M9", 132.364, 115.09], ["M9", 142.921, 115.09], ["M9", 174.592, 115.09], ["M9", 185.149, 115.09], ["M9", 216.82, 115.09], ["M9", 227.377, 115.09], ["M9", 5.68, 118.09], ["M9", 16.237, 118.09], ["M9", 47.908, 118.09], ["M9", 58.465, 118.09], ["M9", 90.136, 118.09], ["M9", 100.693, 118.09], ["M9", 132.364, 118.09], ["M9", 142.921, 118.09], ["M9", 174.592, 118.09], ["M9", 185.149, 118.09], ["M9", 216.82, 118.09], ["M9", 227.377, 118.09], ["M9", 5.68, 121.09], ["M9", 16.237, 121.09], ["M9", 47.908, 121.09], ["M9", 58.465, 121.09], ["M9", 90.136, 121.09], ["M9", 100.693, 121.09], ["M9", 132.364, 121.09], ["M9", 142.921, 121.09], ["M9", 174.592, 121.09], ["M9", 185.149, 121.09], ["M9", 216.82, 121.09], ["M9", 227.377, 121.09], ["M9", 5.68, 124.09], ["M9", 16.237, 124.09], ["M9", 47.908, 124.09], ["M9", 58.465, 124.09], ["M9", 90.136, 124.09], ["M9", 100.693, 124.09], ["M9", 132.364, 124.09], ["M9", 142.921, 124.09], ["M9", 174.592, 124.09], ["M9", 185.149, 124.09], ["M9", 216.82, 124.09], ["M9", 227.377, 124.09]]
sources.VSS = [["M9", 23.194, 2.0], ["M9", 33.751, 2.0], ["M9", 65.422, 2.0], ["M9", 75.979, 2.0], ["M9", 107.65, 2.0], ["M9", 118.207, 2.0], ["M9", 149.878, 2.0], ["M9", 160.435, 2.0], ["M9", 192.106, 2.0], ["M9", 202.663, 2.0], ["M9", 234.334, 2.0], ["M9", 244.891, 2.0], ["M9", 23.194, 5.0], ["M9", 33.751, 5.0], ["M9", 65.422, 5.0], ["M9", 75.979, 5.0], ["M9", 107.65, 5.0], ["M9", 118.207, 5.0], ["M9", 149.878, 5.0], ["M9", 160.435, 5.0], ["M9", 192.106, 5.0], ["M9", 202.663, 5.0], ["M9", 234.334, 5.0], ["M9", 244.891, 5.0], ["M9", 23.194, 8.0], ["M9", 33.751, 8.0], ["M9", 65.422, 8.0], ["M9", 75.979, 8.0], ["M9", 107.65, 8.0], ["M9", 118.207, 8.0], ["M9", 149.878, 8.0], ["M9", 160.435, 8.0], ["M9", 192.106, 8.0], ["M9", 202.663, 8.0], ["M9", 234.334, 8.0], ["M9", 244.891, 8.0], ["M9", 23.194, 11.0], ["M9", 33.751, 11.0], ["M9", 65.422, 11.0], ["M9", 75.979, 11.0], ["M9", 107.65, 11.0], ["M9", 118.207, 11.0], ["M9", 149.878, 11.0], ["M9", 160.435, 11.0], ["M9", 192.106, 11.0], ["M9", 202.663, 11.0], ["M9", 234.334, 11.0], ["M9", 244.891, 11.0], ["M9", 23.194, 14.0], ["M9", 33.751, 14.0], ["M9", 65.422, 14.0], ["M9", 75.979, 14.0], ["M9", 107.65, 14.0], ["M9", 118.207, 14.0], ["M9", 149.878, 14.0], ["M9", 160.435, 14.0], ["M9", 192.106, 14.0], ["M9", 202.663, 14.0], ["M9", 234.334, 14.0], ["M9", 244.891, 14.0], ["M9", 2.08, 20.348], ["M9", 12.637, 20.348], ["M9", 44.308, 20.348], ["M9", 54.865, 20.348], ["M9", 86.536, 20.348], ["M9", 97.093, 20.348], ["M9", 128.764, 20.348], ["M9", 139.321, 20.348], ["M9", 170.992, 20.348], ["M9", 181.549, 20.348], ["M9", 213.22, 20.348], ["M9", 223.777, 20.348], ["M9", 2.08, 23.348], ["M9", 12.637, 23.348], ["M9", 44.308, 23.348], ["M9", 54.865, 23.348], ["M9", 86.536, 23.348], ["M9", 97.093, 23.348], ["M9", 128.764, 23.348], ["M9", 139.321, 23.348], ["M9", 170.992, 23.348], ["M9", 181.549, 23.348], ["M9", 213.22, 23.348], ["M9", 223.777, 23.348], ["M9", 2.08, 26.348], ["M9", 12.637, 26.348], ["M9", 44.308, 26.348], ["M9", 54.865, 26.348], ["M9", 86.536, 26.348], ["M9", 97.093, 26.348], ["M9", 128.764, 26.348], ["M9", 139.321, 26.348], ["M9", 170.992, 26.348], ["M9", 181.549, 26.348], ["M9", 213.22, 26.348], ["M9", 223.777, 26.348], ["M9", 2.08, 29.348], ["M9", 12.637, 29.348], ["M9", 44.308, 29.348], ["M9", 54.865, 29.348], ["M9", 86.536, 29.348], ["M9", 97.093, 29.348], ["M9", 128.764, 29.348], ["M9", 139.321, 29.348], ["M9", 170.992, 29.348], ["M9", 181.549, 29.348], ["M9", 213.22, 29.348], ["M9", 223.777, 29.348], ["M9", 2.08, 32.348], ["M9", 12.637, 32.348], ["M9", 44.308, 32.348], ["M9", 54.865, 32.348], ["M9", 86.536, 32.348], ["M9", 97.093, 32.348], ["M9", 128.764, 32.348], ["M9", 139.321, 32.348], ["M9", 170.992, 32.348], ["M9", 181.549, 32.348], ["M9", 213.22, 32.348], ["M9", 223.777, 32.348], ["M9", 23.194, 38.697], ["M9", 33.751, 38.697], ["M9", 65.422, 38.697], ["M9", 75.979, 38.697], ["M9", 107.65, 38.697], ["M9", 118.207, 38.697], ["M9", 149.878, 38.697], ["M9", 160.435, 38.697], ["M9", 192.106, 38.697], ["M9", 202.663, 38.697], ["M9", 234.334, 38.697], ["M9", 244.891, 38.697], ["M9", 23.194, 41.697], ["M9", 33.751, 41.697], ["M9", 65.422, 41.697], ["M9", 75.979, 41.697], ["M9", 107.65, 41.697], ["M9", 118.207, 41.697], ["M9", 149.878, 41.697], ["M9", 160.435, 41.697], ["M9", 192.106, 41.697], ["M9", 202.663, 41.697], ["M9", 234.334, 41.697], ["M9", 244.891, 41.697], ["M9", 23.194, 44.697], ["M9", 33.751, 44.697], ["M9", 65.422, 44.697], ["M9", 75.979, 44.697], ["M9", 107.65, 44.697], ["M9", 118.207, 44.697], ["M9", 149.878, 44.697], ["M9", 160.435, 44.697], ["M9", 192.106, 44.697], ["M9", 202.663, 44.697], ["M9", 234.334, 44.697], ["M9", 244.891, 44.697], ["M9", 23.194, 47.697], ["M9", 33.751, 47.697], ["M9", 65.422, 47.697], ["M9", 75.979, 47.697], ["M9", 107.65, 47.697], ["M9", 118.207, 47.697], ["M9", 149.878, 47.697], ["M9", 160.435, 47.697], ["M9", 192.106, 47.697], ["M9", 202.663, 47.697], ["M9", 234.334, 47.697], ["M9", 244.891, 47.697], ["M9", 23.194, 50.697], ["M9", 33.751, 50.697], ["M9", 65.422, 50.697], ["M9", 75.979, 50.697], ["M9", 107.65, 50.697], ["M9", 118.207, 50.697], ["M9", 149.878, 50.697], ["M9", 160.435, 50.697], ["M9", 192.106, 50.697], ["M9", 202.663, 50.697], ["M9", 234.334, 50.697], ["M9", 244.891, 50.697], ["M9", 2.08, 57.045], ["M9", 12.637, 57.045], ["M9", 44.308, 57.045], ["M9", 54.865, 57.045], ["M9", 86.536, 57.045], ["M9", 97.093, 57.045], ["M9", 128.764, 57.045], ["M9", 139.321, 57.045], ["M9", 170.992, 57.045], ["M9", 181.549, 57.045], ["M9", 213.22, 57.045], ["M9", 223.777, 57.045], ["M9", 2.08, 60.045], ["M9", 12.637, 60.045], ["M9", 44.308, 60.045], ["M9", 54.865, 60.045], ["M9", 86.536, 60.045], ["M9", 97.093, 60.045], ["M9", 128.764, 60.045], ["M9", 139.321, 60.045], ["M9", 170.992, 60.045], ["M9", 181.549, 60.045], ["M9", 213.22, 60.045], ["M9", 223.777, 60.045], ["M9", 2.08, 63.045], ["M9", 12.637, 63.045], ["M9", 44.308, 63.045], ["M9", 54.865, 63.045], ["M9", 86.536, 63.045], ["M9", 97.093, 63.045], ["M9", 128.764, 63.045], ["M9", 139.321, 63.045], ["M9", 170.992, 63.045], ["M9", 181.549, 63.045], ["M9", 213.22, 63.045], ["M9", 223.777, 63.045], ["M9", 2.08, 66.045], ["M9", 12.637, 66.045], ["M9", 44.308, 66.045], ["M9", 54.865, 66.045], ["M9", 86.536, 66.045], ["M9", 97.093, 66.045], ["M9", 128.764, 66.045], ["M9", 139.321, 66.045], ["M9", 170.992, 66.045], ["M9", 181.549, 66.045], ["M9", 213.22, 66.045], ["M9", 223.777, 66.045], ["M9", 2.08, 69.045], ["M9", 12.637, 69.045], ["M9", 44.308, 69.045], ["M9", 54.865, 69.045], ["M9", 86.536, 69.045], ["M9", 97.093, 69.045], ["M9", 128.764, 69.045], ["M9", 139.321, 69.045], ["M9", 170.992, 69.045], ["M9", 181.549, 69.045], ["M9", 213.22, 69.045], ["M9", 223.777, 69.045], ["M9", 23.194, 75.393], ["M9", 33.751, 75.393], ["M9", 65.422, 75.393], ["M9", 75.979, 75.393], ["M9", 107.65, 75.393], ["M9", 118.207, 75.393], ["M9", 149.878, 75.393], ["M9", 160.435, 75.393], ["M9", 192.106, 75.393], ["M9", 202.663, 75.393], ["M9", 234.334, 75.393], ["M9", 244.891, 75.393], ["M9", 23.194, 78.393], ["M9", 33.751, 78.393], ["M9", 65.422, 78.393], ["M9", 75.979, 78.393], ["M9", 107.65, 78.393], ["M9", 118.207, 78.393], ["M9", 149.878, 78.393], ["M9", 160.435, 78.393], ["M9", 192.106, 78.393], ["M9", 202.663, 78.393], ["M9", 234.334, 78.393], ["M9", 244.891, 78.393], ["M9", 23.194, 81.393], ["M9", 33.751, 81.393], ["M9", 65.422, 81.393], ["M9", 75.979, 81.393], ["M9", 107.65, 81.393], ["M9", 118.207, 81.393], ["M9", 149.878, 81.393], ["M9", 160.435, 81.393], ["M9", 192.106, 81.393], ["M9", 202.663, 81.393], ["M9", 234.334, 81.393], ["M9", 244.891, 81.393], ["M9", 23.194, 84.393], ["M9", 33.751, 84.393], ["M9", 65.422, 84.393], ["M9", 75.979, 84.393], ["M9", 107.65, 84.393], ["M9", 118.207, 84.393], ["M9", 149.878, 84.393], ["M9", 160.435, 84.393], ["M9", 192.106, 84.393], ["M9", 202.663, 84.393], ["M9", 234.334, 84.393], ["M9", 244.891, 84.393], ["M9", 23.194, 87.393], ["M9", 33.751, 87.393], ["M9", 65.422, 87.393], ["M9", 75.979, 87.393], ["M9", 107.65, 87.393], ["M9", 118.207, 87.393], ["M9", 149.878, 87.393], ["M9", 160.435, 87.393], ["M9", 192.106, 87.393], ["M9", 202.663, 87.393], ["M9", 234.334, 87.393], ["M9", 244.891, 87.393], ["M9", 2.08, 93.742], ["M9", 12.637, 93.742], ["M9", 44.308, 93.742], ["M9", 54.865, 93.742], ["M9", 86.536, 93.742], ["M9", 97.093, 93.742], ["M9", 128.764, 93.742], ["M9", 139.321, 93.742], ["M9", 170.992, 93.742], ["M9", 181.549, 93.742], ["M9", 213.22, 93.742], ["M9", 223.777, 93.742], ["M9", 2.08, 96.742], ["M9", 12.637, 96.742], ["M9", 44.308, 96.742], ["M9", 54.865, 96.742], ["M9", 86.536, 96.742], ["M9", 97.093, 96.742], ["M9", 128.764, 96.742], ["M9", 139.321, 96.742], ["M9", 170.992, 96.742], ["M9", 181.549, 96.742], ["M9", 213.22, 96.742], ["M9", 223.777, 96.742], ["M9", 2.08, 99.742], ["M9", 12.637, 99.742], ["M9", 44.308, 99.742], ["M9", 54.865, 99.742], ["M9", 86.536, 99.742], ["M9", 97.093, 99.742], ["M9", 128.764, 99.742], ["M9", 139.321, 99.742], ["M9", 170.992, 99.742], ["M9", 181.549, 99.742], ["M9", 213.22, 99.742], ["M9", 223.777, 99.742], ["M9", 2.08, 102.742], ["M9", 12.637, 102.742], ["M9", 44.308, 102.742], ["M9", 54.865, 102.742], ["M9", 86.536, 102.742], ["M9", 97.093, 102.742], ["M9", 128.764, 102.742], ["M9", 139.321, 102.742], ["M9", 170.992, 102.742], ["M9", 181.549, 102.742], ["M9", 213.22, 102.742], ["M9", 223.777, 102.742], ["M9", 2.08, 105.742], ["M9", 12.637, 105.742], ["M9", 44.308, 105.742], ["M9", 54.865, 105.742], ["M9", 86.536, 105.742], ["M9", 97.093, 105.742], ["M9", 128.764, 105.742], ["M9", 139.321, 105.742], ["M9", 170.992, 105.742], ["M9", 181.549, 105.742], ["M9", 213.22, 105.742], ["M9", 223.777, 105.742], ["M9", 23.194, 112.09], ["M9", 33.751, 112.09], ["M9", 65.422, 112.09], ["M9", 75.979, 112.09], ["M9", 107.65, 112.09], ["M9", 118.207, 112.09], ["M9", 149.878, 112.09], ["M9", 160.435, 112.09], ["M9", 192.106, 112.09], ["M9", 202.663, 112.09], ["M9", 234.334, 112.09], ["M9", 244.891, 112.09], ["M9", 23.194, 115.09], ["M9", 33.751, 115.09], ["M9", 65.422, 115.09], ["M9", 75.979, 115.09], ["M9", 107.65, 115.09], ["M9", 118.207, 115.09], ["M9", 149.878, 115.09], ["M9", 160.435, 115.09], ["M9", 192.106, 115.09], ["M9", 202.663, 115.09], ["M9", 234.334, 115.09], ["M9", 244.891, 115.09], ["M9", 23.194, 118.09], ["M9", 33.751, 118.09], ["M9", 65.422, 118.09], ["M9", 75.979, 118.09], ["M9", 107.65, 118.09], ["M9", 118.207, 118.09], ["M9", 149.878, 118.09], ["M9", 160.435, 118.09], ["M9", 192.106, 118.09], ["M9", 202.663, 118.09], ["M9", 234.334, 118.09], ["M9", 244.891, 118.09], ["M9", 23.194, 121.09], ["M9", 33.751, 121.09], ["M9", 65.422, 121.09], ["M9", 75.979, 121.09], ["M9", 107.65, 121.09], ["M9", 118.207, 121.09], ["M9", 149.878, 121.09], ["M9", 160.435, 121.09], ["M9", 192.106, 121.09], ["M9", 202.663, 121.09], ["M9", 234.334, 121.09], ["M9", 244.891, 121.09], ["M9", 23.194, 124.09], ["M9", 33.751, 124.09], ["M9", 65.422, 124.09], ["M9", 75.979, 124.09], ["M9", 107.65, 124.09], ["M9", 118.207, 124.09], ["M9", 149.878, 124.09], ["M9", 160.435, 124.09], ["M9", 192.106, 124.09], ["M9", 202.663, 124.09], ["M9", 234.334, 124.09], ["M9", 244.891, 124.09]]
