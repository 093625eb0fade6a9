# The 1 GHz grade (release 1.7): release 1.6's function, ECO 2's copy with the grade's patch, laid
# out anew at 1.000 ns with the block's floorplan, power grid and pins. Everything below the goals is
# the block's own configuration (signoff/fre.toml), repeated, with the grade's constraints.
include = "signoff/fre_1ghz.limits.toml"
design = "build/grade/src/design.json"

# the grade's build folder, and release 1.6's, whose abstract it keeps
[vars]
flow = "build/grade/flow"
start = "build/eco2/flow"

# the chip places the grade where release 1.6 stands: the same outline, pins, pin order and ports,
# so that it drops into the strip between the parser and the policy engine; the cells, the power
# grid's vias and the clock tree are new
[frozen]
start = "$start/fre_final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a new layout of release 1.6's function at 1 GHz for the same slot of the chip: release 1.3's outline, pins, pin order and ports, which release 1.6 kept, stay, and everything inside the outline is laid out anew"

# power on the workload at TT: the block's goal of 59.5 mW scaled by the clock, 59.5 x 1000/850
[[goal]]
figure = "power_mw"
max = 70.0

[files]
synth = "build/grade/synth/fre.v"
def = "$flow/fre_final.def"
gds = "$flow/fre_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_1ghz_shift.sdc"]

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
# (45 VDD and 45 VSS bumps of 16 um on a chequerboard of at most 20 um)
[power]
mode = "func"
sources.VDD = [["M9", 5.68, 2.0], ["M9", 15.823, 2.0], ["M9", 46.252, 2.0], ["M9", 76.681, 2.0], ["M9", 86.824, 2.0], ["M9", 5.68, 5.0], ["M9", 15.823, 5.0], ["M9", 46.252, 5.0], ["M9", 76.681, 5.0], ["M9", 86.824, 5.0], ["M9", 5.68, 8.0], ["M9", 15.823, 8.0], ["M9", 46.252, 8.0], ["M9", 76.681, 8.0], ["M9", 86.824, 8.0], ["M9", 5.68, 11.0], ["M9", 15.823, 11.0], ["M9", 46.252, 11.0], ["M9", 76.681, 11.0], ["M9", 86.824, 11.0], ["M9", 5.68, 14.0], ["M9", 15.823, 14.0], ["M9", 46.252, 14.0], ["M9", 76.681, 14.0], ["M9", 86.824, 14.0], ["M9", 25.966, 21.976], ["M9", 56.395, 21.976], ["M9", 66.538, 21.976], ["M9", 25.966, 24.976], ["M9", 56.395, 24.976], ["M9", 66.538, 24.976], ["M9", 25.966, 27.976], ["M9", 56.395, 27.976], ["M9", 66.538, 27.976], ["M9", 25.966, 30.976], ["M9", 56.395, 30.976], ["M9", 66.538, 30.976], ["M9", 25.966, 33.976], ["M9", 56.395, 33.976], ["M9", 66.538, 33.976], ["M9", 5.68, 41.952], ["M9", 15.823, 41.952], ["M9", 46.252, 41.952], ["M9", 76.681, 41.952], ["M9", 86.824, 41.952], ["M9", 5.68, 44.952], ["M9", 15.823, 44.952], ["M9", 46.252, 44.952], ["M9", 76.681, 44.952], ["M9", 86.824, 44.952], ["M9", 5.68, 47.952], ["M9", 15.823, 47.952], ["M9", 46.252, 47.952], ["M9", 76.681, 47.952], ["M9", 86.824, 47.952], ["M9", 5.68, 50.952], ["M9", 15.823, 50.952], ["M9", 46.252, 50.952], ["M9", 76.681, 50.952], ["M9", 86.824, 50.952], ["M9", 5.68, 53.952], ["M9", 15.823, 53.952], ["M9", 46.252, 53.952], ["M9", 76.681, 53.952], ["M9", 86.824, 53.952], ["M9", 25.966, 61.928], ["M9", 56.395, 61.928], ["M9", 66.538, 61.928], ["M9", 25.966, 64.928], ["M9", 56.395, 64.928], ["M9", 66.538, 64.928], ["M9", 25.966, 67.928], ["M9", 56.395, 67.928], ["M9", 66.538, 67.928], ["M9", 25.966, 70.928], ["M9", 56.395, 70.928], ["M9", 66.538, 70.928], ["M9", 25.966, 73.928], ["M9", 56.395, 73.928], ["M9", 66.538, 73.928], ["M9", 5.68, 81.904], ["M9", 15.823, 81.904], ["M9", 46.252, 81.904], ["M9", 76.681, 81.904], ["M9", 86.824, 81.904], ["M9", 5.68, 84.904], ["M9", 15.823, 84.904], ["M9", 46.252, 84.904], ["M9", 76.681, 84.904], ["M9", 86.824, 84.904], ["M9", 5.68, 87.904], ["M9", 15.823, 87.904], ["M9", 46.252, 87.904], ["M9", 76.681, 87.904], ["M9", 86.824, 87.904], ["M9", 5.68, 90.904], ["M9", 15.823, 90.904], ["M9", 46.252, 90.904], ["M9", 76.681, 90.904], ["M9", 86.824, 90.904], ["M9", 5.68, 93.904], ["M9", 15.823, 93.904], ["M9", 46.252, 93.904], ["M9", 76.681, 93.904], ["M9", 86.824, 93.904], ["M9", 25.966, 101.879], ["M9", 56.395, 101.879], ["M9", 66.538, 101.879], ["M9", 25.966, 104.879], ["M9", 56.395, 104.879], ["M9", 66.538, 104.879], ["M9", 25.966, 107.879], ["M9", 56.395, 107.879], ["M9", 66.538, 107.879], ["M9", 25.966, 110.879], ["M9", 56.395, 110.879], ["M9", 66.538, 110.879], ["M9", 25.966, 113.879], ["M9", 56.395, 113.879], ["M9", 66.538, 113.879], ["M9", 5.68, 121.855], ["M9", 15.823, 121.855], ["M9", 46.252, 121.855], ["M9", 76.681, 121.855], ["M9", 86.824, 121.855], ["M9", 5.68, 124.855], ["M9", 15.823, 124.855], ["M9", 46.252, 124.855], ["M9", 76.681, 124.855], ["M9", 86.824, 124.855], ["M9", 5.68, 127.855], ["M9", 15.823, 127.855], ["M9", 46.252, 127.855], ["M9", 76.681, 127.855], ["M9", 86.824, 127.855], ["M9", 5.68, 130.855], ["M9", 15.823, 130.855], ["M9", 46.252, 130.855], ["M9", 76.681, 130.855], ["M9", 86.824, 130.855], ["M9", 5.68, 133.855], ["M9", 15.823, 133.855], ["M9", 46.252, 133.855], ["M9", 76.681, 133.855], ["M9", 86.824, 133.855], ["M9", 25.966, 141.831], ["M9", 56.395, 141.831], ["M9", 66.538, 141.831], ["M9", 25.966, 144.831], ["M9", 56.395, 144.831], ["M9", 66.538, 144.831], ["M9", 25.966, 147.831], ["M9", 56.395, 147.831], ["M9", 66.538, 147.831], ["M9", 25.966, 150.831], ["M9", 56.395, 150.831], ["M9", 66.538, 150.831], ["M9", 25.966, 153.831], ["M9", 56.395, 153.831], ["M9", 66.538, 153.831], ["M9", 5.68, 161.807], ["M9", 15.823, 161.807], ["M9", 46.252, 161.807], ["M9", 76.681, 161.807], ["M9", 86.824, 161.807], ["M9", 5.68, 164.807], ["M9", 15.823, 164.807], ["M9", 46.252, 164.807], ["M9", 76.681, 164.807], ["M9", 86.824, 164.807], ["M9", 5.68, 167.807], ["M9", 15.823, 167.807], ["M9", 46.252, 167.807], ["M9", 76.681, 167.807], ["M9", 86.824, 167.807], ["M9", 5.68, 170.807], ["M9", 15.823, 170.807], ["M9", 46.252, 170.807], ["M9", 76.681, 170.807], ["M9", 86.824, 170.807], ["M9", 5.68, 173.807], ["M9", 15.823, 173.807], ["M9", 46.252, 173.807], ["M9", 76.681, 173.807], ["M9", 86.824, 173.807], ["M9", 25.966, 181.783], ["M9", 56.395, 181.783], ["M9", 66.538, 181.783], ["M9", 25.966, 184.783], ["M9", 56.395, 184.783], ["M9", 66.538, 184.783], ["M9", 25.966, 187.783], ["M9", 56.395, 187.783], ["M9", 66.538, 187.783], ["M9", 25.966, 190.783], ["M9", 56.395, 190.783], ["M9", 66.538, 190.783], ["M9", 25.966, 193.783], ["M9", 56.395, 193.783], ["M9", 66.538, 193.783], ["M9", 5.68, 201.759], ["M9", 15.823, 201.759], ["M9", 46.252, 201.759], ["M9", 76.681, 201.759], ["M9", 86.824, 201.759], ["M9", 5.68, 204.759], ["M9", 15.823, 204.759], ["M9", 46.252, 204.759], ["M9", 76.681, 204.759], ["M9", 86.824, 204.759], ["M9", 5.68, 207.759], ["M9", 15.823, 207.759], ["M9", 46.252, 207.759], ["M9", 76.681, 207.759], ["M9", 86.824, 207.759], ["M9", 5.68, 210.759], ["M9", 15.823, 210.759], ["M9", 46.252, 210.759], ["M9", 76.681, 210.759], ["M9", 86.824, 210.759], ["M9", 5.68, 213.759], ["M9", 15.823, 213.759], ["M9", 46.252, 213.759], ["M9", 76.681, 213.759], ["M9", 86.824, 213.759], ["M9", 25.966, 221.735], ["M9", 56.395, 221.735], ["M9", 66.538, 221.735], ["M9", 25.966, 224.735], ["M9", 56.395, 224.735], ["M9", 66.538, 224.735], ["M9", 25.966, 227.735], ["M9", 56.395, 227.735], ["M9", 66.538, 227.735], ["M9", 25.966, 230.735], ["M9", 56.395, 230.735], ["M9", 66.538, 230.735], ["M9", 25.966, 233.735], ["M9", 56.395, 233.735], ["M9", 66.538, 233.735], ["M9", 5.68, 241.711], ["M9", 15.823, 241.711], ["M9", 46.252, 241.711], ["M9", 76.681, 241.711], ["M9", 86.824, 241.711], ["M9", 5.68, 244.711], ["M9", 15.823, 244.711], ["M9", 46.252, 244.711], ["M9", 76.681, 244.711], ["M9", 86.824, 244.711], ["M9", 5.68, 247.711], ["M9", 15.823, 247.711], ["M9", 46.252, 247.711], ["M9", 76.681, 247.711], ["M9", 86.824, 247.711], ["M9", 5.68, 250.711], ["M9", 15.823, 250.711], ["M9", 46.252, 250.711], ["M9", 76.681, 250.711], ["M9", 86.824, 250.711], ["M9", 5.68, 253.711], ["M9", 15.823, 253.711], ["M9", 46.252, 253.711], ["M9", 76.681, 253.711], ["M9", 86.824, 253.711], ["M9", 25.966, 261.686], ["M9", 56.395, 261.686], ["M9", 66.538, 261.686], ["M9", 25.966, 264.686], ["M9", 56.395, 264.686], ["M9", 66.538, 264.686], ["M9", 25.966, 267.686], ["M9", 56.395, 267.686], ["M9", 66.538, 267.686], ["M9", 25.966, 270.686], ["M9", 56.395, 270.686], ["M9", 66.538, 270.686], ["M9", 25.966, 273.686], ["M9", 56.395, 273.686], ["M9", 66.538, 273.686], ["M9", 5.68, 281.662], ["M9", 15.823, 281.662], ["M9", 46.252, 281.662], ["M9", 76.681, 281.662], ["M9", 86.824, 281.662], ["M9", 5.68, 284.662], ["M9", 15.823, 284.662], ["M9", 46.252, 284.662], ["M9", 76.681, 284.662], ["M9", 86.824, 284.662], ["M9", 5.68, 287.662], ["M9", 15.823, 287.662], ["M9", 46.252, 287.662], ["M9", 76.681, 287.662], ["M9", 86.824, 287.662], ["M9", 5.68, 290.662], ["M9", 15.823, 290.662], ["M9", 46.252, 290.662], ["M9", 76.681, 290.662], ["M9", 86.824, 290.662], ["M9", 5.68, 293.662], ["M9", 15.823, 293.662], ["M9", 46.252, 293.662], ["M9", 76.681, 293.662], ["M9", 86.824, 293.662], ["M9", 25.966, 301.638], ["M9", 56.395, 301.638], ["M9", 66.538, 301.638], ["M9", 25.966, 304.638], ["M9", 56.395, 304.638], ["M9", 66.538, 304.638], ["M9", 25.966, 307.638], ["M9", 56.395, 307.638], ["M9", 66.538, 307.638], ["M9", 25.966, 310.638], ["M9", 56.395, 310.638], ["M9", 66.538, 310.638], ["M9", 25.966, 313.638], ["M9", 56.395, 313.638], ["M9", 66.538, 313.638], ["M9", 5.68, 321.614], ["M9", 15.823, 321.614], ["M9", 46.252, 321.614], ["M9", 76.681, 321.614], ["M9", 86.824, 321.614], ["M9", 5.68, 324.614], ["M9", 15.823, 324.614], ["M9", 46.252, 324.614], ["M9", 76.681, 324.614], ["M9", 86.824, 324.614], ["M9", 5.68, 327.614], ["M9", 15.823, 327.614], ["M9", 46.252, 327.614], ["M9", 76.681, 327.614], ["M9", 86.824, 327.614], ["M9", 5.68, 330.614], ["M9", 15.823, 330.614], ["M9", 46.252, 330.614], ["M9", 76.681, 330.614], ["M9", 86.824, 330.614], ["M9", 5.68, 333.614], ["M9", 15.823, 333.614], ["M9", 46.252, 333.614], ["M9", 76.681, 333.614], ["M9", 86.824, 333.614], ["M9", 25.966, 341.59], ["M9", 56.395, 341.59], ["M9", 66.538, 341.59], ["M9", 25.966, 344.59], ["M9", 56.395, 344.59], ["M9", 66.538, 344.59], ["M9", 25.966, 347.59], ["M9", 56.395, 347.59], ["M9", 66.538, 347.59], ["M9", 25.966, 350.59], ["M9", 56.395, 350.59], ["M9", 66.538, 350.59], ["M9", 25.966, 353.59], ["M9", 56.395, 353.59], ["M9", 66.538, 353.59]]
sources.VSS = [["M9", 22.366, 2.0], ["M9", 32.509, 2.0], ["M9", 62.938, 2.0], ["M9", 22.366, 5.0], ["M9", 32.509, 5.0], ["M9", 62.938, 5.0], ["M9", 22.366, 8.0], ["M9", 32.509, 8.0], ["M9", 62.938, 8.0], ["M9", 22.366, 11.0], ["M9", 32.509, 11.0], ["M9", 62.938, 11.0], ["M9", 22.366, 14.0], ["M9", 32.509, 14.0], ["M9", 62.938, 14.0], ["M9", 2.08, 21.976], ["M9", 12.223, 21.976], ["M9", 42.652, 21.976], ["M9", 52.795, 21.976], ["M9", 83.224, 21.976], ["M9", 2.08, 24.976], ["M9", 12.223, 24.976], ["M9", 42.652, 24.976], ["M9", 52.795, 24.976], ["M9", 83.224, 24.976], ["M9", 2.08, 27.976], ["M9", 12.223, 27.976], ["M9", 42.652, 27.976], ["M9", 52.795, 27.976], ["M9", 83.224, 27.976], ["M9", 2.08, 30.976], ["M9", 12.223, 30.976], ["M9", 42.652, 30.976], ["M9", 52.795, 30.976], ["M9", 83.224, 30.976], ["M9", 2.08, 33.976], ["M9", 12.223, 33.976], ["M9", 42.652, 33.976], ["M9", 52.795, 33.976], ["M9", 83.224, 33.976], ["M9", 22.366, 41.952], ["M9", 32.509, 41.952], ["M9", 62.938, 41.952], ["M9", 22.366, 44.952], ["M9", 32.509, 44.952], ["M9", 62.938, 44.952], ["M9", 22.366, 47.952], ["M9", 32.509, 47.952], ["M9", 62.938, 47.952], ["M9", 22.366, 50.952], ["M9", 32.509, 50.952], ["M9", 62.938, 50.952], ["M9", 22.366, 53.952], ["M9", 32.509, 53.952], ["M9", 62.938, 53.952], ["M9", 2.08, 61.928], ["M9", 12.223, 61.928], ["M9", 42.652, 61.928], ["M9", 52.795, 61.928], ["M9", 83.224, 61.928], ["M9", 2.08, 64.928], ["M9", 12.223, 64.928], ["M9", 42.652, 64.928], ["M9", 52.795, 64.928], ["M9", 83.224, 64.928], ["M9", 2.08, 67.928], ["M9", 12.223, 67.928], ["M9", 42.652, 67.928], ["M9", 52.795, 67.928], ["M9", 83.224, 67.928], ["M9", 2.08, 70.928], ["M9", 12.223, 70.928], ["M9", 42.652, 70.928], ["M9", 52.795, 70.928], ["M9", 83.224, 70.928], ["M9", 2.08, 73.928], ["M9", 12.223, 73.928], ["M9", 42.652, 73.928], ["M9", 52.795, 73.928], ["M9", 83.224, 73.928], ["M9", 22.366, 81.904], ["M9", 32.509, 81.904], ["M9", 62.938, 81.904], ["M9", 22.366, 84.904], ["M9", 32.509, 84.904], ["M9", 62.938, 84.904], ["M9", 22.366, 87.904], ["M9", 32.509, 87.904], ["M9", 62.938, 87.904], ["M9", 22.366, 90.904], ["M9", 32.509, 90.904], ["M9", 62.938, 90.904], ["M9", 22.366, 93.904], ["M9", 32.509, 93.904], ["M9", 62.938, 93.904], ["M9", 2.08, 101.879], ["M9", 12.223, 101.879], ["M9", 42.652, 101.879], ["M9", 52.795, 101.879], ["M9", 83.224, 101.879], ["M9", 2.08, 104.879], ["M9", 12.223, 104.879], ["M9", 42.652, 104.879], ["M9", 52.795, 104.879], ["M9", 83.224, 104.879], ["M9", 2.08, 107.879], ["M9", 12.223, 107.879], ["M9", 42.652, 107.879], ["M9", 52.795, 107.879], ["M9", 83.224, 107.879], ["M9", 2.08, 110.879], ["M9", 12.223, 110.879], ["M9", 42.652, 110.879], ["M9", 52.795, 110.879], ["M9", 83.224, 110.879], ["M9", 2.08, 113.879], ["M9", 12.223, 113.879], ["M9", 42.652, 113.879], ["M9", 52.795, 113.879], ["M9", 83.224, 113.879], ["M9", 22.366, 121.855], ["M9", 32.509, 121.855], ["M9", 62.938, 121.855], ["M9", 22.366, 124.855], ["M9", 32.509, 124.855], ["M9", 62.938, 124.855], ["M9", 22.366, 127.855], ["M9", 32.509, 127.855], ["M9", 62.938, 127.855], ["M9", 22.366, 130.855], ["M9", 32.509, 130.855], ["M9", 62.938, 130.855], ["M9", 22.366, 133.855], ["M9", 32.509, 133.855], ["M9", 62.938, 133.855], ["M9", 2.08, 141.831], ["M9", 12.223, 141.831], ["M9", 42.652, 141.831], ["M9", 52.795, 141.831], ["M9", 83.224, 141.831], ["M9", 2.08, 144.831], ["M9", 12.223, 144.831], ["M9", 42.652, 144.831], ["M9", 52.795, 144.831], ["M9", 83.224, 144.831], ["M9", 2.08, 147.831], ["M9", 12.223, 147.831], ["M9", 42.652, 147.831], ["M9", 52.795, 147.831], ["M9", 83.224, 147.831], ["M9", 2.08, 150.831], ["M9", 12.223, 150.831], ["M9", 42.652, 150.831], ["M9", 52.795, 150.831], ["M9", 83.224, 150.831], ["M9", 2.08, 153.831], ["M9", 12.223, 153.831], ["M9", 42.652, 153.831], ["M9", 52.795, 153.831], ["M9", 83.224, 153.831], ["M9", 22.366, 161.807], ["M9", 32.509, 161.807], ["M9", 62.938, 161.807], ["M9", 22.366, 164.807], ["M9", 32.509, 164.807], ["M9", 62.938, 164.807], ["M9", 22.366, 167.807], ["M9", 32.509, 167.807], ["M9", 62.938, 167.807], ["M9", 22.366, 170.807], ["M9", 32.509, 170.807], ["M9", 62.938, 170.807], ["M9", 22.366, 173.807], ["M9", 32.509, 173.807], ["M9", 62.938, 173.807], ["M9", 2.08, 181.783], ["M9", 12.223, 181.783], ["M9", 42.652, 181.783], ["M9", 52.795, 181.783], ["M9", 83.224, 181.783], ["M9", 2.08, 184.783], ["M9", 12.223, 184.783], ["M9", 42.652, 184.783], ["M9", 52.795, 184.783], ["M9", 83.224, 184.783], ["M9", 2.08, 187.783], ["M9", 12.223, 187.783], ["M9", 42.652, 187.783], ["M9", 52.795, 187.783], ["M9", 83.224, 187.783], ["M9", 2.08, 190.783], ["M9", 12.223, 190.783], ["M9", 42.652, 190.783], ["M9", 52.795, 190.783], ["M9", 83.224, 190.783], ["M9", 2.08, 193.783], ["M9", 12.223, 193.783], ["M9", 42.652, 193.783], ["M9", 52.795, 193.783], ["M9", 83.224, 193.783], ["M9", 22.366, 201.759], ["M9", 32.509, 201.759], ["M9", 62.938, 201.759], ["M9", 22.366, 204.759], ["M9", 32.509, 204.759], ["M9", 62.938, 204.759], ["M9", 22.366, 207.759], ["M9", 32.509, 207.759], ["M9", 62.938, 207.759], ["M9", 22.366, 210.759], ["M9", 32.509, 210.759], ["M9", 62.938, 210.759], ["M9", 22.366, 213.759], ["M9", 32.509, 213.759], ["M9", 62.938, 213.759], ["M9", 2.08, 221.735], ["M9", 12.223, 221.735], ["M9", 42.652, 221.735], ["M9", 52.795, 221.735], ["M9", 83.224, 221.735], ["M9", 2.08, 224.735], ["M9", 12.223, 224.735], ["M9", 42.652, 224.735], ["M9", 52.795, 224.735], ["M9", 83.224, 224.735], ["M9", 2.08, 227.735], ["M9", 12.223, 227.735], ["M9", 42.652, 227.735], ["M9", 52.795, 227.735], ["M9", 83.224, 227.735], ["M9", 2.08, 230.735], ["M9", 12.223, 230.735], ["M9", 42.652, 230.735], ["M9", 52.795, 230.735], ["M9", 83.224, 230.735], ["M9", 2.08, 233.735], ["M9", 12.223, 233.735], ["M9", 42.652, 233.735], ["M9", 52.795, 233.735], ["M9", 83.224, 233.735], ["M9", 22.366, 241.711], ["M9", 32.509, 241.711], ["M9", 62.938, 241.711], ["M9", 22.366, 244.711], ["M9", 32.509, 244.711], ["M9", 62.938, 244.711], ["M9", 22.366, 247.711], ["M9", 32.509, 247.711], ["M9", 62.938, 247.711], ["M9", 22.366, 250.711], ["M9", 32.509, 250.711], ["M9", 62.938, 250.711], ["M9", 22.366, 253.711], ["M9", 32.509, 253.711], ["M9", 62.938, 253.711], ["M9", 2.08, 261.686], ["M9", 12.223, 261.686], ["M9", 42.652, 261.686], ["M9", 52.795, 261.686], ["M9", 83.224, 261.686], ["M9", 2.08, 264.686], ["M9", 12.223, 264.686], ["M9", 42.652, 264.686], ["M9", 52.795, 264.686], ["M9", 83.224, 264.686], ["M9", 2.08, 267.686], ["M9", 12.223, 267.686], ["M9", 42.652, 267.686], ["M9", 52.795, 267.686], ["M9", 83.224, 267.686], ["M9", 2.08, 270.686], ["M9", 12.223, 270.686], ["M9", 42.652, 270.686], ["M9", 52.795, 270.686], ["M9", 83.224, 270.686], ["M9", 2.08, 273.686], ["M9", 12.223, 273.686], ["M9", 42.652, 273.686], ["M9", 52.795, 273.686], ["M9", 83.224, 273.686], ["M9", 22.366, 281.662], ["M9", 32.509, 281.662], ["M9", 62.938, 281.662], ["M9", 22.366, 284.662], ["M9", 32.509, 284.662], ["M9", 62.938, 284.662], ["M9", 22.366, 287.662], ["M9", 32.509, 287.662], ["M9", 62.938, 287.662], ["M9", 22.366, 290.662], ["M9", 32.509, 290.662], ["M9", 62.938, 290.662], ["M9", 22.366, 293.662], ["M9", 32.509, 293.662], ["M9", 62.938, 293.662], ["M9", 2.08, 301.638], ["M9", 12.223, 301.638], ["M9", 42.652, 301.638], ["M9", 52.795, 301.638], ["M9", 83.224, 301.638], ["M9", 2.08, 304.638], ["M9", 12.223, 304.638], ["M9", 42.652, 304.638], ["M9", 52.795, 304.638], ["M9", 83.224, 304.638], ["M9", 2.08, 307.638], ["M9", 12.223, 307.638], ["M9", 42.652, 307.638], ["M9", 52.795, 307.638], ["M9", 83.224, 307.638], ["M9", 2.08, 310.638], ["M9", 12.223, 310.638], ["M9", 42.652, 310.638], ["M9", 52.795, 310.638], ["M9", 83.224, 310.638], ["M9", 2.08, 313.638], ["M9", 12.223, 313.638], ["M9", 42.652, 313.638], ["M9", 52.795, 313.638], ["M9", 83.224, 313.638], ["M9", 22.366, 321.614], ["M9", 32.509, 321.614], ["M9", 62.938, 321.614], ["M9", 22.366, 324.614], ["M9", 32.509, 324.614], ["M9", 62.938, 324.614], ["M9", 22.366, 327.614], ["M9", 32.509, 327.614], ["M9", 62.938, 327.614], ["M9", 22.366, 330.614], ["M9", 32.509, 330.614], ["M9", 62.938, 330.614], ["M9", 22.366, 333.614], ["M9", 32.509, 333.614], ["M9", 62.938, 333.614], ["M9", 2.08, 341.59], ["M9", 12.223, 341.59], ["M9", 42.652, 341.59], ["M9", 52.795, 341.59], ["M9", 83.224, 341.59], ["M9", 2.08, 344.59], ["M9", 12.223, 344.59], ["M9", 42.652, 344.59], ["M9", 52.795, 344.59], ["M9", 83.224, 344.59], ["M9", 2.08, 347.59], ["M9", 12.223, 347.59], ["M9", 42.652, 347.59], ["M9", 52.795, 347.59], ["M9", 83.224, 347.59], ["M9", 2.08, 350.59], ["M9", 12.223, 350.59], ["M9", 42.652, 350.59], ["M9", 52.795, 350.59], ["M9", 83.224, 350.59], ["M9", 2.08, 353.59], ["M9", 12.223, 353.59], ["M9", 42.652, 353.59], ["M9", 52.795, 353.59], ["M9", 83.224, 353.59]]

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
