include = "signoff/fre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fre.v"
def = "build/flow/fre_final.def"
gds = "build/flow/fre_final.gds"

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

# bumps over the block, written by scripts/power_sources.py from the final DEF
# (20 VDD and 19 VSS bumps of 16 um on a 25 um chequerboard)
[power]
mode = "func"
sources.VDD = [["M9", 18.589, 11.185], ["M9", 68.134, 11.185], ["M9", 18.589, 16.185], ["M9", 68.134, 16.185], ["M9", 18.589, 21.185], ["M9", 68.134, 21.185], ["M9", 38.407, 36.185], ["M9", 48.316, 36.185], ["M9", 38.407, 41.185], ["M9", 48.316, 41.185], ["M9", 38.407, 46.185], ["M9", 48.316, 46.185], ["M9", 18.589, 61.185], ["M9", 68.134, 61.185], ["M9", 18.589, 66.185], ["M9", 68.134, 66.185], ["M9", 18.589, 71.185], ["M9", 68.134, 71.185], ["M9", 38.407, 86.185], ["M9", 48.316, 86.185], ["M9", 38.407, 91.185], ["M9", 48.316, 91.185], ["M9", 38.407, 96.185], ["M9", 48.316, 96.185], ["M9", 18.589, 111.185], ["M9", 68.134, 111.185], ["M9", 18.589, 116.185], ["M9", 68.134, 116.185], ["M9", 18.589, 121.185], ["M9", 68.134, 121.185], ["M9", 38.407, 136.185], ["M9", 48.316, 136.185], ["M9", 38.407, 141.185], ["M9", 48.316, 141.185], ["M9", 38.407, 146.185], ["M9", 48.316, 146.185], ["M9", 18.589, 161.185], ["M9", 68.134, 161.185], ["M9", 18.589, 166.185], ["M9", 68.134, 166.185], ["M9", 18.589, 171.185], ["M9", 68.134, 171.185], ["M9", 38.407, 186.185], ["M9", 48.316, 186.185], ["M9", 38.407, 191.185], ["M9", 48.316, 191.185], ["M9", 38.407, 196.185], ["M9", 48.316, 196.185], ["M9", 18.589, 211.185], ["M9", 68.134, 211.185], ["M9", 18.589, 216.185], ["M9", 68.134, 216.185], ["M9", 18.589, 221.185], ["M9", 68.134, 221.185], ["M9", 38.407, 236.185], ["M9", 48.316, 236.185], ["M9", 38.407, 241.185], ["M9", 48.316, 241.185], ["M9", 38.407, 246.185], ["M9", 48.316, 246.185], ["M9", 18.589, 261.185], ["M9", 68.134, 261.185], ["M9", 18.589, 266.185], ["M9", 68.134, 266.185], ["M9", 18.589, 271.185], ["M9", 68.134, 271.185], ["M9", 38.407, 286.185], ["M9", 48.316, 286.185], ["M9", 38.407, 291.185], ["M9", 48.316, 291.185], ["M9", 38.407, 296.185], ["M9", 48.316, 296.185], ["M9", 18.589, 311.185], ["M9", 68.134, 311.185], ["M9", 18.589, 316.185], ["M9", 68.134, 316.185], ["M9", 18.589, 321.185], ["M9", 68.134, 321.185]]
sources.VSS = [["M9", 34.807, 11.185], ["M9", 44.716, 11.185], ["M9", 34.807, 16.185], ["M9", 44.716, 16.185], ["M9", 34.807, 21.185], ["M9", 44.716, 21.185], ["M9", 14.989, 36.185], ["M9", 24.898, 36.185], ["M9", 64.534, 36.185], ["M9", 74.443, 36.185], ["M9", 14.989, 41.185], ["M9", 24.898, 41.185], ["M9", 64.534, 41.185], ["M9", 74.443, 41.185], ["M9", 14.989, 46.185], ["M9", 24.898, 46.185], ["M9", 64.534, 46.185], ["M9", 74.443, 46.185], ["M9", 34.807, 61.185], ["M9", 44.716, 61.185], ["M9", 34.807, 66.185], ["M9", 44.716, 66.185], ["M9", 34.807, 71.185], ["M9", 44.716, 71.185], ["M9", 14.989, 86.185], ["M9", 24.898, 86.185], ["M9", 64.534, 86.185], ["M9", 74.443, 86.185], ["M9", 14.989, 91.185], ["M9", 24.898, 91.185], ["M9", 64.534, 91.185], ["M9", 74.443, 91.185], ["M9", 14.989, 96.185], ["M9", 24.898, 96.185], ["M9", 64.534, 96.185], ["M9", 74.443, 96.185], ["M9", 34.807, 111.185], ["M9", 44.716, 111.185], ["M9", 34.807, 116.185], ["M9", 44.716, 116.185], ["M9", 34.807, 121.185], ["M9", 44.716, 121.185], ["M9", 14.989, 136.185], ["M9", 24.898, 136.185], ["M9", 64.534, 136.185], ["M9", 74.443, 136.185], ["M9", 14.989, 141.185], ["M9", 24.898, 141.185], ["M9", 64.534, 141.185], ["M9", 74.443, 141.185], ["M9", 14.989, 146.185], ["M9", 24.898, 146.185], ["M9", 64.534, 146.185], ["M9", 74.443, 146.185], ["M9", 34.807, 161.185], ["M9", 44.716, 161.185], ["M9", 34.807, 166.185], ["M9", 44.716, 166.185], ["M9", 34.807, 171.185], ["M9", 44.716, 171.185], ["M9", 14.989, 186.185], ["M9", 24.898, 186.185], ["M9", 64.534, 186.185], ["M9", 74.443, 186.185], ["M9", 14.989, 191.185], ["M9", 24.898, 191.185], ["M9", 64.534, 191.185], ["M9", 74.443, 191.185], ["M9", 14.989, 196.185], ["M9", 24.898, 196.185], ["M9", 64.534, 196.185], ["M9", 74.443, 196.185], ["M9", 34.807, 211.185], ["M9", 44.716, 211.185], ["M9", 34.807, 216.185], ["M9", 44.716, 216.185], ["M9", 34.807, 221.185], ["M9", 44.716, 221.185], ["M9", 14.989, 236.185], ["M9", 24.898, 236.185], ["M9", 64.534, 236.185], ["M9", 74.443, 236.185], ["M9", 14.989, 241.185], ["M9", 24.898, 241.185], ["M9", 64.534, 241.185], ["M9", 74.443, 241.185], ["M9", 14.989, 246.185], ["M9", 24.898, 246.185], ["M9", 64.534, 246.185], ["M9", 74.443, 246.185], ["M9", 34.807, 261.185], ["M9", 44.716, 261.185], ["M9", 34.807, 266.185], ["M9", 44.716, 266.185], ["M9", 34.807, 271.185], ["M9", 44.716, 271.185], ["M9", 14.989, 286.185], ["M9", 24.898, 286.185], ["M9", 64.534, 286.185], ["M9", 74.443, 286.185], ["M9", 14.989, 291.185], ["M9", 24.898, 291.185], ["M9", 64.534, 291.185], ["M9", 74.443, 291.185], ["M9", 14.989, 296.185], ["M9", 24.898, 296.185], ["M9", 64.534, 296.185], ["M9", 74.443, 296.185], ["M9", 34.807, 311.185], ["M9", 44.716, 311.185], ["M9", 34.807, 316.185], ["M9", 44.716, 316.185], ["M9", 34.807, 321.185], ["M9", 44.716, 321.185]]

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are scan flops on their chains, and the resets reach nothing else"
