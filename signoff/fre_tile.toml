# The tile derivative (release 1.8): release 1.6's function, ECO 2's patched copy with the run
# schedule, laid out anew in a 2:1 tile with the fragment input on the north edge, the output on
# the south edge and the register, scan, clock and reset ports on the west edge. Everything below
# the goals is the block's own configuration (signoff/fre.toml), repeated.
include = "signoff/fre_tile.limits.toml"
design = "build/eco2/src/design.json"

# the tile's build folder, and release 1.6's, whose ports it keeps
[vars]
flow = "build/tile/flow"
start = "build/eco2/flow"

# the chip's slice row takes a new outline and pin plan by design, so only the ports are held
[frozen]
start = "$start/fre_final.def"
keep = ["ports"]
reason = "a new floorplan of release 1.6's function for a 2:1 tile between the parser and the policy engine rows: the outline, the pins and their order are new by design, and the ports stay as released"

# power on the workload at TT, the block's goal
[[goal]]
figure = "power_mw"
max = 59.5

[files]
synth = "build/eco2/synth/fre.v"
def = "$flow/fre_final.def"
gds = "$flow/fre_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_shift.sdc"]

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
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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
# (46 VDD and 45 VSS bumps of 16 um on a chequerboard of at most 20 um)
[power]
mode = "func"
sources.VDD = [["M9", 5.68, 2.0], ["M9", 47.908, 2.0], ["M9", 79.579, 2.0], ["M9", 90.136, 2.0], ["M9", 121.807, 2.0], ["M9", 132.364, 2.0], ["M9", 164.035, 2.0], ["M9", 206.263, 2.0], ["M9", 237.934, 2.0], ["M9", 248.491, 2.0], ["M9", 5.68, 5.0], ["M9", 47.908, 5.0], ["M9", 79.579, 5.0], ["M9", 90.136, 5.0], ["M9", 121.807, 5.0], ["M9", 132.364, 5.0], ["M9", 164.035, 5.0], ["M9", 206.263, 5.0], ["M9", 237.934, 5.0], ["M9", 248.491, 5.0], ["M9", 5.68, 8.0], ["M9", 47.908, 8.0], ["M9", 79.579, 8.0], ["M9", 90.136, 8.0], ["M9", 121.807, 8.0], ["M9", 132.364, 8.0], ["M9", 164.035, 8.0], ["M9", 206.263, 8.0], ["M9", 237.934, 8.0], ["M9", 248.491, 8.0], ["M9", 5.68, 11.0], ["M9", 47.908, 11.0], ["M9", 79.579, 11.0], ["M9", 90.136, 11.0], ["M9", 121.807, 11.0], ["M9", 132.364, 11.0], ["M9", 164.035, 11.0], ["M9", 206.263, 11.0], ["M9", 237.934, 11.0], ["M9", 248.491, 11.0], ["M9", 5.68, 14.0], ["M9", 47.908, 14.0], ["M9", 79.579, 14.0], ["M9", 90.136, 14.0], ["M9", 121.807, 14.0], ["M9", 132.364, 14.0], ["M9", 164.035, 14.0], ["M9", 206.263, 14.0], ["M9", 237.934, 14.0], ["M9", 248.491, 14.0], ["M9", 26.794, 20.348], ["M9", 69.022, 20.348], ["M9", 100.693, 20.348], ["M9", 111.25, 20.348], ["M9", 142.921, 20.348], ["M9", 153.478, 20.348], ["M9", 185.149, 20.348], ["M9", 216.82, 20.348], ["M9", 227.377, 20.348], ["M9", 26.794, 23.348], ["M9", 69.022, 23.348], ["M9", 100.693, 23.348], ["M9", 111.25, 23.348], ["M9", 142.921, 23.348], ["M9", 153.478, 23.348], ["M9", 185.149, 23.348], ["M9", 216.82, 23.348], ["M9", 227.377, 23.348], ["M9", 26.794, 26.348], ["M9", 69.022, 26.348], ["M9", 100.693, 26.348], ["M9", 111.25, 26.348], ["M9", 142.921, 26.348], ["M9", 153.478, 26.348], ["M9", 185.149, 26.348], ["M9", 216.82, 26.348], ["M9", 227.377, 26.348], ["M9", 26.794, 29.348], ["M9", 69.022, 29.348], ["M9", 100.693, 29.348], ["M9", 111.25, 29.348], ["M9", 142.921, 29.348], ["M9", 153.478, 29.348], ["M9", 185.149, 29.348], ["M9", 216.82, 29.348], ["M9", 227.377, 29.348], ["M9", 26.794, 32.348], ["M9", 69.022, 32.348], ["M9", 100.693, 32.348], ["M9", 111.25, 32.348], ["M9", 142.921, 32.348], ["M9", 153.478, 32.348], ["M9", 185.149, 32.348], ["M9", 216.82, 32.348], ["M9", 227.377, 32.348], ["M9", 5.68, 38.697], ["M9", 47.908, 38.697], ["M9", 79.579, 38.697], ["M9", 90.136, 38.697], ["M9", 121.807, 38.697], ["M9", 132.364, 38.697], ["M9", 164.035, 38.697], ["M9", 206.263, 38.697], ["M9", 237.934, 38.697], ["M9", 248.491, 38.697], ["M9", 5.68, 41.697], ["M9", 47.908, 41.697], ["M9", 79.579, 41.697], ["M9", 90.136, 41.697], ["M9", 121.807, 41.697], ["M9", 132.364, 41.697], ["M9", 164.035, 41.697], ["M9", 206.263, 41.697], ["M9", 237.934, 41.697], ["M9", 248.491, 41.697], ["M9", 5.68, 44.697], ["M9", 47.908, 44.697], ["M9", 79.579, 44.697], ["M9", 90.136, 44.697], ["M9", 121.807, 44.697], ["M9", 132.364, 44.697], ["M9", 164.035, 44.697], ["M9", 206.263, 44.697], ["M9", 237.934, 44.697], ["M9", 248.491, 44.697], ["M9", 5.68, 47.697], ["M9", 47.908, 47.697], ["M9", 79.579, 47.697], ["M9", 90.136, 47.697], ["M9", 121.807, 47.697], ["M9", 132.364, 47.697], ["M9", 164.035, 47.697], ["M9", 206.263, 47.697], ["M9", 237.934, 47.697], ["M9", 248.491, 47.697], ["M9", 5.68, 50.697], ["M9", 47.908, 50.697], ["M9", 79.579, 50.697], ["M9", 90.136, 50.697], ["M9", 121.807, 50.697], ["M9", 132.364, 50.697], ["M9", 164.035, 50.697], ["M9", 206.263, 50.697], ["M9", 237.934, 50.697], ["M9", 248.491, 50.697], ["M9", 26.794, 57.045], ["M9", 69.022, 57.045], ["M9", 100.693, 57.045], ["M9", 111.25, 57.045], ["M9", 142.921, 57.045], ["M9", 153.478, 57.045], ["M9", 185.149, 57.045], ["M9", 216.82, 57.045], ["M9", 227.377, 57.045], ["M9", 26.794, 60.045], ["M9", 69.022, 60.045], ["M9", 100.693, 60.045], ["M9", 111.25, 60.045], ["M9", 142.921, 60.045], ["M9", 153.478, 60.045], ["M9", 185.149, 60.045], ["M9", 216.82, 60.045], ["M9", 227.377, 60.045], ["M9", 26.794, 63.045], ["M9", 69.022, 63.045], ["M9", 100.693, 63.045], ["M9", 111.25, 63.045], ["M9", 142.921, 63.045], ["M9", 153.478, 63.045], ["M9", 185.149, 63.045], ["M9", 216.82, 63.045], ["M9", 227.377, 63.045], ["M9", 26.794, 66.045], ["M9", 69.022, 66.045], ["M9", 100.693, 66.045], ["M9", 111.25, 66.045], ["M9", 142.921, 66.045], ["M9", 153.478, 66.045], ["M9", 185.149, 66.045], ["M9", 216.82, 66.045], ["M9", 227.377, 66.045], ["M9", 26.794, 69.045], ["M9", 69.022, 69.045], ["M9", 100.693, 69.045], ["M9", 111.25, 69.045], ["M9", 142.921, 69.045], ["M9", 153.478, 69.045], ["M9", 185.149, 69.045], ["M9", 216.82, 69.045], ["M9", 227.377, 69.045], ["M9", 5.68, 75.393], ["M9", 47.908, 75.393], ["M9", 79.579, 75.393], ["M9", 90.136, 75.393], ["M9", 121.807, 75.393], ["M9", 132.364, 75.393], ["M9", 164.035, 75.393], ["M9", 206.263, 75.393], ["M9", 237.934, 75.393], ["M9", 248.491, 75.393], ["M9", 5.68, 78.393], ["M9", 47.908, 78.393], ["M9", 79.579, 78.393], ["M9", 90.136, 78.393], ["M9", 121.807, 78.393], ["M9", 132.364, 78.393], ["M9", 164.035, 78.393], ["M9", 206.263, 78.393], ["M9", 237.934, 78.393], ["M9", 248.491, 78.393], ["M9", 5.68, 81.393], ["M9", 47.908, 81.393], ["M9", 79.579, 81.393], ["M9", 90.136, 81.393], ["M9", 121.807, 81.393], ["M9", 132.364, 81.393], ["M9", 164.035, 81.393], ["M9", 206.263, 81.393], ["M9", 237.934, 81.393], ["M9", 248.491, 81.393], ["M9", 5.68, 84.393], ["M9", 47.908, 84.393], ["M9", 79.579, 84.393], ["M9", 90.136, 84.393], ["M9", 121.807, 84.393], ["M9", 132.364, 84.393], ["M9", 164.035, 84.393], ["M9", 206.263, 84.393], ["M9", 237.934, 84.393], ["M9", 248.491, 84.393], ["M9", 5.68, 87.393], ["M9", 47.908, 87.393], ["M9", 79.579, 87.393], ["M9", 90.136, 87.393], ["M9", 121.807, 87.393], ["M9", 132.364, 87.393], ["M9", 164.035, 87.393], ["M9", 206.263, 87.393], ["M9", 237.934, 87.393], ["M9", 248.491, 87.393], ["M9", 26.794, 93.742], ["M9", 69.022, 93.742], ["M9", 100.693, 93.742], ["M9", 111.25, 93.742], ["M9", 142.921, 93.742], ["M9", 153.478, 93.742], ["M9", 185.149, 93.742], ["M9", 216.82, 93.742], ["M9", 227.377, 93.742], ["M9", 26.794, 96.742], ["M9", 69.022, 96.742], ["M9", 100.693, 96.742], ["M9", 111.25, 96.742], ["M9", 142.921, 96.742], ["M9", 153.478, 96.742], ["M9", 185.149, 96.742], ["M9", 216.82, 96.742], ["M9", 227.377, 96.742], ["M9", 26.794, 99.742], ["M9", 69.022, 99.742], ["M9", 100.693, 99.742], ["M9", 111.25, 99.742], ["M9", 142.921, 99.742], ["M9", 153.478, 99.742], ["M9", 185.149, 99.742], ["M9", 216.82, 99.742], ["M9", 227.377, 99.742], ["M9", 26.794, 102.742], ["M9", 69.022, 102.742], ["M9", 100.693, 102.742], ["M9", 111.25, 102.742], ["M9", 142.921, 102.742], ["M9", 153.478, 102.742], ["M9", 185.149, 102.742], ["M9", 216.82, 102.742], ["M9", 227.377, 102.742], ["M9", 26.794, 105.742], ["M9", 69.022, 105.742], ["M9", 100.693, 105.742], ["M9", 111.25, 105.742], ["M9", 142.921, 105.742], ["M9", 153.478, 105.742], ["M9", 185.149, 105.742], ["M9", 216.82, 105.742], ["M9", 227.377, 105.742], ["M9", 5.68, 112.09], ["M9", 47.908, 112.09], ["M9", 79.579, 112.09], ["M9", 90.136, 112.09], ["M9", 121.807, 112.09], ["M9", 132.364, 112.09], ["M9", 164.035, 112.09], ["M9", 206.263, 112.09], ["M9", 237.934, 112.09], ["M9", 248.491, 112.09], ["M9", 5.68, 115.09], ["M9", 47.908, 115.09], ["M9", 79.579, 115.09], ["M9", 90.136, 115.09], ["M9", 121.807, 115.09], ["M9", 132.364, 115.09], ["M9", 164.035, 115.09], ["M9", 206.263, 115.09], ["M9", 237.934, 115.09], ["M9", 248.491, 115.09], ["M9", 5.68, 118.09], ["M9", 47.908, 118.09], ["M9", 79.579, 118.09], ["M9", 90.136, 118.09], ["M9", 121.807, 118.09], ["M9", 132.364, 118.09], ["M9", 164.035, 118.09], ["M9", 206.263, 118.09], ["M9", 237.934, 118.09], ["M9", 248.491, 118.09], ["M9", 5.68, 121.09], ["M9", 47.908, 121.09], ["M9", 79.579, 121.09], ["M9", 90.136, 121.09], ["M9", 121.807, 121.09], ["M9", 132.364, 121.09], ["M9", 164.035, 121.09], ["M9", 206.263, 121.09], ["M9", 237.934, 121.09], ["M9", 248.491, 121.09], ["M9", 5.68, 124.09], ["M9", 47.908, 124.09], ["M9", 79.579, 124.09], ["M9", 90.136, 124.09], ["M9", 121.807, 124.09], ["M9", 132.364, 124.09], ["M9", 164.035, 124.09], ["M9", 206.263, 124.09], ["M9", 237.934, 124.09], ["M9", 248.491, 124.09]]
sources.VSS = [["M9", 23.194, 2.0], ["M9", 33.751, 2.0], ["M9", 65.422, 2.0], ["M9", 107.65, 2.0], ["M9", 139.321, 2.0], ["M9", 149.878, 2.0], ["M9", 181.549, 2.0], ["M9", 192.106, 2.0], ["M9", 223.777, 2.0], ["M9", 23.194, 5.0], ["M9", 33.751, 5.0], ["M9", 65.422, 5.0], ["M9", 107.65, 5.0], ["M9", 139.321, 5.0], ["M9", 149.878, 5.0], ["M9", 181.549, 5.0], ["M9", 192.106, 5.0], ["M9", 223.777, 5.0], ["M9", 23.194, 8.0], ["M9", 33.751, 8.0], ["M9", 65.422, 8.0], ["M9", 107.65, 8.0], ["M9", 139.321, 8.0], ["M9", 149.878, 8.0], ["M9", 181.549, 8.0], ["M9", 192.106, 8.0], ["M9", 223.777, 8.0], ["M9", 23.194, 11.0], ["M9", 33.751, 11.0], ["M9", 65.422, 11.0], ["M9", 107.65, 11.0], ["M9", 139.321, 11.0], ["M9", 149.878, 11.0], ["M9", 181.549, 11.0], ["M9", 192.106, 11.0], ["M9", 223.777, 11.0], ["M9", 23.194, 14.0], ["M9", 33.751, 14.0], ["M9", 65.422, 14.0], ["M9", 107.65, 14.0], ["M9", 139.321, 14.0], ["M9", 149.878, 14.0], ["M9", 181.549, 14.0], ["M9", 192.106, 14.0], ["M9", 223.777, 14.0], ["M9", 2.08, 20.348], ["M9", 12.637, 20.348], ["M9", 44.308, 20.348], ["M9", 54.865, 20.348], ["M9", 86.536, 20.348], ["M9", 118.207, 20.348], ["M9", 128.764, 20.348], ["M9", 160.435, 20.348], ["M9", 170.992, 20.348], ["M9", 202.663, 20.348], ["M9", 244.891, 20.348], ["M9", 2.08, 23.348], ["M9", 12.637, 23.348], ["M9", 44.308, 23.348], ["M9", 54.865, 23.348], ["M9", 86.536, 23.348], ["M9", 118.207, 23.348], ["M9", 128.764, 23.348], ["M9", 160.435, 23.348], ["M9", 170.992, 23.348], ["M9", 202.663, 23.348], ["M9", 244.891, 23.348], ["M9", 2.08, 26.348], ["M9", 12.637, 26.348], ["M9", 44.308, 26.348], ["M9", 54.865, 26.348], ["M9", 86.536, 26.348], ["M9", 118.207, 26.348], ["M9", 128.764, 26.348], ["M9", 160.435, 26.348], ["M9", 170.992, 26.348], ["M9", 202.663, 26.348], ["M9", 244.891, 26.348], ["M9", 2.08, 29.348], ["M9", 12.637, 29.348], ["M9", 44.308, 29.348], ["M9", 54.865, 29.348], ["M9", 86.536, 29.348], ["M9", 118.207, 29.348], ["M9", 128.764, 29.348], ["M9", 160.435, 29.348], ["M9", 170.992, 29.348], ["M9", 202.663, 29.348], ["M9", 244.891, 29.348], ["M9", 2.08, 32.348], ["M9", 12.637, 32.348], ["M9", 44.308, 32.348], ["M9", 54.865, 32.348], ["M9", 86.536, 32.348], ["M9", 118.207, 32.348], ["M9", 128.764, 32.348], ["M9", 160.435, 32.348], ["M9", 170.992, 32.348], ["M9", 202.663, 32.348], ["M9", 244.891, 32.348], ["M9", 23.194, 38.697], ["M9", 33.751, 38.697], ["M9", 65.422, 38.697], ["M9", 107.65, 38.697], ["M9", 139.321, 38.697], ["M9", 149.878, 38.697], ["M9", 181.549, 38.697], ["M9", 192.106, 38.697], ["M9", 223.777, 38.697], ["M9", 23.194, 41.697], ["M9", 33.751, 41.697], ["M9", 65.422, 41.697], ["M9", 107.65, 41.697], ["M9", 139.321, 41.697], ["M9", 149.878, 41.697], ["M9", 181.549, 41.697], ["M9", 192.106, 41.697], ["M9", 223.777, 41.697], ["M9", 23.194, 44.697], ["M9", 33.751, 44.697], ["M9", 65.422, 44.697], ["M9", 107.65, 44.697], ["M9", 139.321, 44.697], ["M9", 149.878, 44.697], ["M9", 181.549, 44.697], ["M9", 192.106, 44.697], ["M9", 223.777, 44.697], ["M9", 23.194, 47.697], ["M9", 33.751, 47.697], ["M9", 65.422, 47.697], ["M9", 107.65, 47.697], ["M9", 139.321, 47.697], ["M9", 149.878, 47.697], ["M9", 181.549, 47.697], ["M9", 192.106, 47.697], ["M9", 223.777, 47.697], ["M9", 23.194, 50.697], ["M9", 33.751, 50.697], ["M9", 65.422, 50.697], ["M9", 107.65, 50.697], ["M9", 139.321, 50.697], ["M9", 149.878, 50.697], ["M9", 181.549, 50.697], ["M9", 192.106, 50.697], ["M9", 223.777, 50.697], ["M9", 2.08, 57.045], ["M9", 12.637, 57.045], ["M9", 44.308, 57.045], ["M9", 54.865, 57.045], ["M9", 86.536, 57.045], ["M9", 118.207, 57.045], ["M9", 128.764, 57.045], ["M9", 160.435, 57.045], ["M9", 170.992, 57.045], ["M9", 202.663, 57.045], ["M9", 244.891, 57.045], ["M9", 2.08, 60.045], ["M9", 12.637, 60.045], ["M9", 44.308, 60.045], ["M9", 54.865, 60.045], ["M9", 86.536, 60.045], ["M9", 118.207, 60.045], ["M9", 128.764, 60.045], ["M9", 160.435, 60.045], ["M9", 170.992, 60.045], ["M9", 202.663, 60.045], ["M9", 244.891, 60.045], ["M9", 2.08, 63.045], ["M9", 12.637, 63.045], ["M9", 44.308, 63.045], ["M9", 54.865, 63.045], ["M9", 86.536, 63.045], ["M9", 118.207, 63.045], ["M9", 128.764, 63.045], ["M9", 160.435, 63.045], ["M9", 170.992, 63.045], ["M9", 202.663, 63.045], ["M9", 244.891, 63.045], ["M9", 2.08, 66.045], ["M9", 12.637, 66.045], ["M9", 44.308, 66.045], ["M9", 54.865, 66.045], ["M9", 86.536, 66.045], ["M9", 118.207, 66.045], ["M9", 128.764, 66.045], ["M9", 160.435, 66.045], ["M9", 170.992, 66.045], ["M9", 202.663, 66.045], ["M9", 244.891, 66.045], ["M9", 2.08, 69.045], ["M9", 12.637, 69.045], ["M9", 44.308, 69.045], ["M9", 54.865, 69.045], ["M9", 86.536, 69.045], ["M9", 118.207, 69.045], ["M9", 128.764, 69.045], ["M9", 160.435, 69.045], ["M9", 170.992, 69.045], ["M9", 202.663, 69.045], ["M9", 244.891, 69.045], ["M9", 23.194, 75.393], ["M9", 33.751, 75.393], ["M9", 65.422, 75.393], ["M9", 107.65, 75.393], ["M9", 139.321, 75.393], ["M9", 149.878, 75.393], ["M9", 181.549, 75.393], ["M9", 192.106, 75.393], ["M9", 223.777, 75.393], ["M9", 23.194, 78.393], ["M9", 33.751, 78.393], ["M9", 65.422, 78.393], ["M9", 107.65, 78.393], ["M9", 139.321, 78.393], ["M9", 149.878, 78.393], ["M9", 181.549, 78.393], ["M9", 192.106, 78.393], ["M9", 223.777, 78.393], ["M9", 23.194, 81.393], ["M9", 33.751, 81.393], ["M9", 65.422, 81.393], ["M9", 107.65, 81.393], ["M9", 139.321, 81.393], ["M9", 149.878, 81.393], ["M9", 181.549, 81.393], ["M9", 192.106, 81.393], ["M9", 223.777, 81.393], ["M9", 23.194, 84.393], ["M9", 33.751, 84.393], ["M9", 65.422, 84.393], ["M9", 107.65, 84.393], ["M9", 139.321, 84.393], ["M9", 149.878, 84.393], ["M9", 181.549, 84.393], ["M9", 192.106, 84.393], ["M9", 223.777, 84.393], ["M9", 23.194, 87.393], ["M9", 33.751, 87.393], ["M9", 65.422, 87.393], ["M9", 107.65, 87.393], ["M9", 139.321, 87.393], ["M9", 149.878, 87.393], ["M9", 181.549, 87.393], ["M9", 192.106, 87.393], ["M9", 223.777, 87.393], ["M9", 2.08, 93.742], ["M9", 12.637, 93.742], ["M9", 44.308, 93.742], ["M9", 54.865, 93.742], ["M9", 86.536, 93.742], ["M9", 118.207, 93.742], ["M9", 128.764, 93.742], ["M9", 160.435, 93.742], ["M9", 170.992, 93.742], ["M9", 202.663, 93.742], ["M9", 244.891, 93.742], ["M9", 2.08, 96.742], ["M9", 12.637, 96.742], ["M9", 44.308, 96.742], ["M9", 54.865, 96.742], ["M9", 86.536, 96.742], ["M9", 118.207, 96.742], ["M9", 128.764, 96.742], ["M9", 160.435, 96.742], ["M9", 170.992, 96.742], ["M9", 202.663, 96.742], ["M9", 244.891, 96.742], ["M9", 2.08, 99.742], ["M9", 12.637, 99.742], ["M9", 44.308, 99.742], ["M9", 54.865, 99.742], ["M9", 86.536, 99.742], ["M9", 118.207, 99.742], ["M9", 128.764, 99.742], ["M9", 160.435, 99.742], ["M9", 170.992, 99.742], ["M9", 202.663, 99.742], ["M9", 244.891, 99.742], ["M9", 2.08, 102.742], ["M9", 12.637, 102.742], ["M9", 44.308, 102.742], ["M9", 54.865, 102.742], ["M9", 86.536, 102.742], ["M9", 118.207, 102.742], ["M9", 128.764, 102.742], ["M9", 160.435, 102.742], ["M9", 170.992, 102.742], ["M9", 202.663, 102.742], ["M9", 244.891, 102.742], ["M9", 2.08, 105.742], ["M9", 12.637, 105.742], ["M9", 44.308, 105.742], ["M9", 54.865, 105.742], ["M9", 86.536, 105.742], ["M9", 118.207, 105.742], ["M9", 128.764, 105.742], ["M9", 160.435, 105.742], ["M9", 170.992, 105.742], ["M9", 202.663, 105.742], ["M9", 244.891, 105.742], ["M9", 23.194, 112.09], ["M9", 33.751, 112.09], ["M9", 65.422, 112.09], ["M9", 107.65, 112.09], ["M9", 139.321, 112.09], ["M9", 149.878, 112.09], ["M9", 181.549, 112.09], ["M9", 192.106, 112.09], ["M9", 223.777, 112.09], ["M9", 23.194, 115.09], ["M9", 33.751, 115.09], ["M9", 65.422, 115.09], ["M9", 107.65, 115.09], ["M9", 139.321, 115.09], ["M9", 149.878, 115.09], ["M9", 181.549, 115.09], ["M9", 192.106, 115.09], ["M9", 223.777, 115.09], ["M9", 23.194, 118.09], ["M9", 33.751, 118.09], ["M9", 65.422, 118.09], ["M9", 107.65, 118.09], ["M9", 139.321, 118.09], ["M9", 149.878, 118.09], ["M9", 181.549, 118.09], ["M9", 192.106, 118.09], ["M9", 223.777, 118.09], ["M9", 23.194, 121.09], ["M9", 33.751, 121.09], ["M9", 65.422, 121.09], ["M9", 107.65, 121.09], ["M9", 139.321, 121.09], ["M9", 149.878, 121.09], ["M9", 181.549, 121.09], ["M9", 192.106, 121.09], ["M9", 223.777, 121.09], ["M9", 23.194, 124.09], ["M9", 33.751, 124.09], ["M9", 65.422, 124.09], ["M9", 107.65, 124.09], ["M9", 139.321, 124.09], ["M9", 149.878, 124.09], ["M9", 181.549, 124.09], ["M9", 192.106, 124.09], ["M9", 223.777, 124.09]]
