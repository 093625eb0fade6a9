include = "signoff/fre.limits.toml"
design = "design.json"

# the flow's build folder; a private run names its own with -D flow=DIR
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/fre.v"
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

# bumps over the block, written by scripts/power_sources.py from the final DEF
# (45 VDD and 45 VSS bumps of 16 um on a chequerboard of at most 20 um)
[power]
mode = "func"
sources.VDD = [["M9", 8.68, 2.0], ["M9", 40.885, 2.0], ["M9", 51.62, 2.0], ["M9", 83.825, 2.0], ["M9", 8.68, 5.0], ["M9", 40.885, 5.0], ["M9", 51.62, 5.0], ["M9", 83.825, 5.0], ["M9", 8.68, 8.0], ["M9", 40.885, 8.0], ["M9", 51.62, 8.0], ["M9", 83.825, 8.0], ["M9", 8.68, 11.0], ["M9", 40.885, 11.0], ["M9", 51.62, 11.0], ["M9", 83.825, 11.0], ["M9", 8.68, 14.0], ["M9", 40.885, 14.0], ["M9", 51.62, 14.0], ["M9", 83.825, 14.0], ["M9", 19.415, 21.976], ["M9", 30.15, 21.976], ["M9", 62.355, 21.976], ["M9", 19.415, 24.976], ["M9", 30.15, 24.976], ["M9", 62.355, 24.976], ["M9", 19.415, 27.976], ["M9", 30.15, 27.976], ["M9", 62.355, 27.976], ["M9", 19.415, 30.976], ["M9", 30.15, 30.976], ["M9", 62.355, 30.976], ["M9", 19.415, 33.976], ["M9", 30.15, 33.976], ["M9", 62.355, 33.976], ["M9", 8.68, 41.952], ["M9", 40.885, 41.952], ["M9", 51.62, 41.952], ["M9", 83.825, 41.952], ["M9", 8.68, 44.952], ["M9", 40.885, 44.952], ["M9", 51.62, 44.952], ["M9", 83.825, 44.952], ["M9", 8.68, 47.952], ["M9", 40.885, 47.952], ["M9", 51.62, 47.952], ["M9", 83.825, 47.952], ["M9", 8.68, 50.952], ["M9", 40.885, 50.952], ["M9", 51.62, 50.952], ["M9", 83.825, 50.952], ["M9", 8.68, 53.952], ["M9", 40.885, 53.952], ["M9", 51.62, 53.952], ["M9", 83.825, 53.952], ["M9", 19.415, 61.928], ["M9", 30.15, 61.928], ["M9", 62.355, 61.928], ["M9", 19.415, 64.928], ["M9", 30.15, 64.928], ["M9", 62.355, 64.928], ["M9", 19.415, 67.928], ["M9", 30.15, 67.928], ["M9", 62.355, 67.928], ["M9", 19.415, 70.928], ["M9", 30.15, 70.928], ["M9", 62.355, 70.928], ["M9", 19.415, 73.928], ["M9", 30.15, 73.928], ["M9", 62.355, 73.928], ["M9", 8.68, 81.904], ["M9", 40.885, 81.904], ["M9", 51.62, 81.904], ["M9", 83.825, 81.904], ["M9", 8.68, 84.904], ["M9", 40.885, 84.904], ["M9", 51.62, 84.904], ["M9", 83.825, 84.904], ["M9", 8.68, 87.904], ["M9", 40.885, 87.904], ["M9", 51.62, 87.904], ["M9", 83.825, 87.904], ["M9", 8.68, 90.904], ["M9", 40.885, 90.904], ["M9", 51.62, 90.904], ["M9", 83.825, 90.904], ["M9", 8.68, 93.904], ["M9", 40.885, 93.904], ["M9", 51.62, 93.904], ["M9", 83.825, 93.904], ["M9", 19.415, 101.879], ["M9", 30.15, 101.879], ["M9", 62.355, 101.879], ["M9", 19.415, 104.879], ["M9", 30.15, 104.879], ["M9", 62.355, 104.879], ["M9", 19.415, 107.879], ["M9", 30.15, 107.879], ["M9", 62.355, 107.879], ["M9", 19.415, 110.879], ["M9", 30.15, 110.879], ["M9", 62.355, 110.879], ["M9", 19.415, 113.879], ["M9", 30.15, 113.879], ["M9", 62.355, 113.879], ["M9", 8.68, 121.855], ["M9", 40.885, 121.855], ["M9", 51.62, 121.855], ["M9", 83.825, 121.855], ["M9", 8.68, 124.855], ["M9", 40.885, 124.855], ["M9", 51.62, 124.855], ["M9", 83.825, 124.855], ["M9", 8.68, 127.855], ["M9", 40.885, 127.855], ["M9", 51.62, 127.855], ["M9", 83.825, 127.855], ["M9", 8.68, 130.855], ["M9", 40.885, 130.855], ["M9", 51.62, 130.855], ["M9", 83.825, 130.855], ["M9", 8.68, 133.855], ["M9", 40.885, 133.855], ["M9", 51.62, 133.855], ["M9", 83.825, 133.855], ["M9", 19.415, 141.831], ["M9", 30.15, 141.831], ["M9", 62.355, 141.831], ["M9", 19.415, 144.831], ["M9", 30.15, 144.831], ["M9", 62.355, 144.831], ["M9", 19.415, 147.831], ["M9", 30.15, 147.831], ["M9", 62.355, 147.831], ["M9", 19.415, 150.831], ["M9", 30.15, 150.831], ["M9", 62.355, 150.831], ["M9", 19.415, 153.831], ["M9", 30.15, 153.831], ["M9", 62.355, 153.831], ["M9", 8.68, 161.807], ["M9", 40.885, 161.807], ["M9", 51.62, 161.807], ["M9", 83.825, 161.807], ["M9", 8.68, 164.807], ["M9", 40.885, 164.807], ["M9", 51.62, 164.807], ["M9", 83.825, 164.807], ["M9", 8.68, 167.807], ["M9", 40.885, 167.807], ["M9", 51.62, 167.807], ["M9", 83.825, 167.807], ["M9", 8.68, 170.807], ["M9", 40.885, 170.807], ["M9", 51.62, 170.807], ["M9", 83.825, 170.807], ["M9", 8.68, 173.807], ["M9", 40.885, 173.807], ["M9", 51.62, 173.807], ["M9", 83.825, 173.807], ["M9", 19.415, 181.783], ["M9", 30.15, 181.783], ["M9", 62.355, 181.783], ["M9", 19.415, 184.783], ["M9", 30.15, 184.783], ["M9", 62.355, 184.783], ["M9", 19.415, 187.783], ["M9", 30.15, 187.783], ["M9", 62.355, 187.783], ["M9", 19.415, 190.783], ["M9", 30.15, 190.783], ["M9", 62.355, 190.783], ["M9", 19.415, 193.783], ["M9", 30.15, 193.783], ["M9", 62.355, 193.783], ["M9", 8.68, 201.759], ["M9", 40.885, 201.759], ["M9", 51.62, 201.759], ["M9", 83.825, 201.759], ["M9", 8.68, 204.759], ["M9", 40.885, 204.759], ["M9", 51.62, 204.759], ["M9", 83.825, 204.759], ["M9", 8.68, 207.759], ["M9", 40.885, 207.759], ["M9", 51.62, 207.759], ["M9", 83.825, 207.759], ["M9", 8.68, 210.759], ["M9", 40.885, 210.759], ["M9", 51.62, 210.759], ["M9", 83.825, 210.759], ["M9", 8.68, 213.759], ["M9", 40.885, 213.759], ["M9", 51.62, 213.759], ["M9", 83.825, 213.759], ["M9", 19.415, 221.735], ["M9", 30.15, 221.735], ["M9", 62.355, 221.735], ["M9", 19.415, 224.735], ["M9", 30.15, 224.735], ["M9", 62.355, 224.735], ["M9", 19.415, 227.735], ["M9", 30.15, 227.735], ["M9", 62.355, 227.735], ["M9", 19.415, 230.735], ["M9", 30.15, 230.735], ["M9", 62.355, 230.735], ["M9", 19.415, 233.735], ["M9", 30.15, 233.735], ["M9", 62.355, 233.735], ["M9", 8.68, 241.711], ["M9", 40.885, 241.711], ["M9", 51.62, 241.711], ["M9", 83.825, 241.711], ["M9", 8.68, 244.711], ["M9", 40.885, 244.711], ["M9", 51.62, 244.711], ["M9", 83.825, 244.711], ["M9", 8.68, 247.711], ["M9", 40.885, 247.711], ["M9", 51.62, 247.711], ["M9", 83.825, 247.711], ["M9", 8.68, 250.711], ["M9", 40.885, 250.711], ["M9", 51.62, 250.711], ["M9", 83.825, 250.711], ["M9", 8.68, 253.711], ["M9", 40.885, 253.711], ["M9", 51.62, 253.711], ["M9", 83.825, 253.711], ["M9", 19.415, 261.686], ["M9", 30.15, 261.686], ["M9", 62.355, 261.686], ["M9", 19.415, 264.686], ["M9", 30.15, 264.686], ["M9", 62.355, 264.686], ["M9", 19.415, 267.686], ["M9", 30.15, 267.686], ["M9", 62.355, 267.686], ["M9", 19.415, 270.686], ["M9", 30.15, 270.686], ["M9", 62.355, 270.686], ["M9", 19.415, 273.686], ["M9", 30.15, 273.686], ["M9", 62.355, 273.686], ["M9", 8.68, 281.662], ["M9", 40.885, 281.662], ["M9", 51.62, 281.662], ["M9", 83.825, 281.662], ["M9", 8.68, 284.662], ["M9", 40.885, 284.662], ["M9", 51.62, 284.662], ["M9", 83.825, 284.662], ["M9", 8.68, 287.662], ["M9", 40.885, 287.662], ["M9", 51.62, 287.662], ["M9", 83.825, 287.662], ["M9", 8.68, 290.662], ["M9", 40.885, 290.662], ["M9", 51.62, 290.662], ["M9", 83.825, 290.662], ["M9", 8.68, 293.662], ["M9", 40.885, 293.662], ["M9", 51.62, 293.662], ["M9", 83.825, 293.662], ["M9", 19.415, 301.638], ["M9", 30.15, 301.638], ["M9", 62.355, 301.638], ["M9", 19.415, 304.638], ["M9", 30.15, 304.638], ["M9", 62.355, 304.638], ["M9", 19.415, 307.638], ["M9", 30.15, 307.638], ["M9", 62.355, 307.638], ["M9", 19.415, 310.638], ["M9", 30.15, 310.638], ["M9", 62.355, 310.638], ["M9", 19.415, 313.638], ["M9", 30.15, 313.638], ["M9", 62.355, 313.638], ["M9", 8.68, 321.614], ["M9", 40.885, 321.614], ["M9", 51.62, 321.614], ["M9", 83.825, 321.614], ["M9", 8.68, 324.614], ["M9", 40.885, 324.614], ["M9", 51.62, 324.614], ["M9", 83.825, 324.614], ["M9", 8.68, 327.614], ["M9", 40.885, 327.614], ["M9", 51.62, 327.614], ["M9", 83.825, 327.614], ["M9", 8.68, 330.614], ["M9", 40.885, 330.614], ["M9", 51.62, 330.614], ["M9", 83.825, 330.614], ["M9", 8.68, 333.614], ["M9", 40.885, 333.614], ["M9", 51.62, 333.614], ["M9", 83.825, 333.614], ["M9", 19.415, 341.59], ["M9", 30.15, 341.59], ["M9", 62.355, 341.59], ["M9", 19.415, 344.59], ["M9", 30.15, 344.59], ["M9", 62.355, 344.59], ["M9", 19.415, 347.59], ["M9", 30.15, 347.59], ["M9", 62.355, 347.59], ["M9", 19.415, 350.59], ["M9", 30.15, 350.59], ["M9", 62.355, 350.59], ["M9", 19.415, 353.59], ["M9", 30.15, 353.59], ["M9", 62.355, 353.59]]
sources.VSS = [["M9", 26.55, 2.0], ["M9", 58.755, 2.0], ["M9", 69.49, 2.0], ["M9", 26.55, 5.0], ["M9", 58.755, 5.0], ["M9", 69.49, 5.0], ["M9", 26.55, 8.0], ["M9", 58.755, 8.0], ["M9", 69.49, 8.0], ["M9", 26.55, 11.0], ["M9", 58.755, 11.0], ["M9", 69.49, 11.0], ["M9", 26.55, 14.0], ["M9", 58.755, 14.0], ["M9", 69.49, 14.0], ["M9", 5.08, 21.976], ["M9", 15.815, 21.976], ["M9", 37.285, 21.976], ["M9", 48.02, 21.976], ["M9", 80.225, 21.976], ["M9", 5.08, 24.976], ["M9", 15.815, 24.976], ["M9", 37.285, 24.976], ["M9", 48.02, 24.976], ["M9", 80.225, 24.976], ["M9", 5.08, 27.976], ["M9", 15.815, 27.976], ["M9", 37.285, 27.976], ["M9", 48.02, 27.976], ["M9", 80.225, 27.976], ["M9", 5.08, 30.976], ["M9", 15.815, 30.976], ["M9", 37.285, 30.976], ["M9", 48.02, 30.976], ["M9", 80.225, 30.976], ["M9", 5.08, 33.976], ["M9", 15.815, 33.976], ["M9", 37.285, 33.976], ["M9", 48.02, 33.976], ["M9", 80.225, 33.976], ["M9", 26.55, 41.952], ["M9", 58.755, 41.952], ["M9", 69.49, 41.952], ["M9", 26.55, 44.952], ["M9", 58.755, 44.952], ["M9", 69.49, 44.952], ["M9", 26.55, 47.952], ["M9", 58.755, 47.952], ["M9", 69.49, 47.952], ["M9", 26.55, 50.952], ["M9", 58.755, 50.952], ["M9", 69.49, 50.952], ["M9", 26.55, 53.952], ["M9", 58.755, 53.952], ["M9", 69.49, 53.952], ["M9", 5.08, 61.928], ["M9", 15.815, 61.928], ["M9", 37.285, 61.928], ["M9", 48.02, 61.928], ["M9", 80.225, 61.928], ["M9", 5.08, 64.928], ["M9", 15.815, 64.928], ["M9", 37.285, 64.928], ["M9", 48.02, 64.928], ["M9", 80.225, 64.928], ["M9", 5.08, 67.928], ["M9", 15.815, 67.928], ["M9", 37.285, 67.928], ["M9", 48.02, 67.928], ["M9", 80.225, 67.928], ["M9", 5.08, 70.928], ["M9", 15.815, 70.928], ["M9", 37.285, 70.928], ["M9", 48.02, 70.928], ["M9", 80.225, 70.928], ["M9", 5.08, 73.928], ["M9", 15.815, 73.928], ["M9", 37.285, 73.928], ["M9", 48.02, 73.928], ["M9", 80.225, 73.928], ["M9", 26.55, 81.904], ["M9", 58.755, 81.904], ["M9", 69.49, 81.904], ["M9", 26.55, 84.904], ["M9", 58.755, 84.904], ["M9", 69.49, 84.904], ["M9", 26.55, 87.904], ["M9", 58.755, 87.904], ["M9", 69.49, 87.904], ["M9", 26.55, 90.904], ["M9", 58.755, 90.904], ["M9", 69.49, 90.904], ["M9", 26.55, 93.904], ["M9", 58.755, 93.904], ["M9", 69.49, 93.904], ["M9", 5.08, 101.879], ["M9", 15.815, 101.879], ["M9", 37.285, 101.879], ["M9", 48.02, 101.879], ["M9", 80.225, 101.879], ["M9", 5.08, 104.879], ["M9", 15.815, 104.879], ["M9", 37.285, 104.879], ["M9", 48.02, 104.879], ["M9", 80.225, 104.879], ["M9", 5.08, 107.879], ["M9", 15.815, 107.879], ["M9", 37.285, 107.879], ["M9", 48.02, 107.879], ["M9", 80.225, 107.879], ["M9", 5.08, 110.879], ["M9", 15.815, 110.879], ["M9", 37.285, 110.879], ["M9", 48.02, 110.879], ["M9", 80.225, 110.879], ["M9", 5.08, 113.879], ["M9", 15.815, 113.879], ["M9", 37.285, 113.879], ["M9", 48.02, 113.879], ["M9", 80.225, 113.879], ["M9", 26.55, 121.855], ["M9", 58.755, 121.855], ["M9", 69.49, 121.855], ["M9", 26.55, 124.855], ["M9", 58.755, 124.855], ["M9", 69.49, 124.855], ["M9", 26.55, 127.855], ["M9", 58.755, 127.855], ["M9", 69.49, 127.855], ["M9", 26.55, 130.855], ["M9", 58.755, 130.855], ["M9", 69.49, 130.855], ["M9", 26.55, 133.855], ["M9", 58.755, 133.855], ["M9", 69.49, 133.855], ["M9", 5.08, 141.831], ["M9", 15.815, 141.831], ["M9", 37.285, 141.831], ["M9", 48.02, 141.831], ["M9", 80.225, 141.831], ["M9", 5.08, 144.831], ["M9", 15.815, 144.831], ["M9", 37.285, 144.831], ["M9", 48.02, 144.831], ["M9", 80.225, 144.831], ["M9", 5.08, 147.831], ["M9", 15.815, 147.831], ["M9", 37.285, 147.831], ["M9", 48.02, 147.831], ["M9", 80.225, 147.831], ["M9", 5.08, 150.831], ["M9", 15.815, 150.831], ["M9", 37.285, 150.831], ["M9", 48.02, 150.831], ["M9", 80.225, 150.831], ["M9", 5.08, 153.831], ["M9", 15.815, 153.831], ["M9", 37.285, 153.831], ["M9", 48.02, 153.831], ["M9", 80.225, 153.831], ["M9", 26.55, 161.807], ["M9", 58.755, 161.807], ["M9", 69.49, 161.807], ["M9", 26.55, 164.807], ["M9", 58.755, 164.807], ["M9", 69.49, 164.807], ["M9", 26.55, 167.807], ["M9", 58.755, 167.807], ["M9", 69.49, 167.807], ["M9", 26.55, 170.807], ["M9", 58.755, 170.807], ["M9", 69.49, 170.807], ["M9", 26.55, 173.807], ["M9", 58.755, 173.807], ["M9", 69.49, 173.807], ["M9", 5.08, 181.783], ["M9", 15.815, 181.783], ["M9", 37.285, 181.783], ["M9", 48.02, 181.783], ["M9", 80.225, 181.783], ["M9", 5.08, 184.783], ["M9", 15.815, 184.783], ["M9", 37.285, 184.783], ["M9", 48.02, 184.783], ["M9", 80.225, 184.783], ["M9", 5.08, 187.783], ["M9", 15.815, 187.783], ["M9", 37.285, 187.783], ["M9", 48.02, 187.783], ["M9", 80.225, 187.783], ["M9", 5.08, 190.783], ["M9", 15.815, 190.783], ["M9", 37.285, 190.783], ["M9", 48.02, 190.783], ["M9", 80.225, 190.783], ["M9", 5.08, 193.783], ["M9", 15.815, 193.783], ["M9", 37.285, 193.783], ["M9", 48.02, 193.783], ["M9", 80.225, 193.783], ["M9", 26.55, 201.759], ["M9", 58.755, 201.759], ["M9", 69.49, 201.759], ["M9", 26.55, 204.759], ["M9", 58.755, 204.759], ["M9", 69.49, 204.759], ["M9", 26.55, 207.759], ["M9", 58.755, 207.759], ["M9", 69.49, 207.759], ["M9", 26.55, 210.759], ["M9", 58.755, 210.759], ["M9", 69.49, 210.759], ["M9", 26.55, 213.759], ["M9", 58.755, 213.759], ["M9", 69.49, 213.759], ["M9", 5.08, 221.735], ["M9", 15.815, 221.735], ["M9", 37.285, 221.735], ["M9", 48.02, 221.735], ["M9", 80.225, 221.735], ["M9", 5.08, 224.735], ["M9", 15.815, 224.735], ["M9", 37.285, 224.735], ["M9", 48.02, 224.735], ["M9", 80.225, 224.735], ["M9", 5.08, 227.735], ["M9", 15.815, 227.735], ["M9", 37.285, 227.735], ["M9", 48.02, 227.735], ["M9", 80.225, 227.735], ["M9", 5.08, 230.735], ["M9", 15.815, 230.735], ["M9", 37.285, 230.735], ["M9", 48.02, 230.735], ["M9", 80.225, 230.735], ["M9", 5.08, 233.735], ["M9", 15.815, 233.735], ["M9", 37.285, 233.735], ["M9", 48.02, 233.735], ["M9", 80.225, 233.735], ["M9", 26.55, 241.711], ["M9", 58.755, 241.711], ["M9", 69.49, 241.711], ["M9", 26.55, 244.711], ["M9", 58.755, 244.711], ["M9", 69.49, 244.711], ["M9", 26.55, 247.711], ["M9", 58.755, 247.711], ["M9", 69.49, 247.711], ["M9", 26.55, 250.711], ["M9", 58.755, 250.711], ["M9", 69.49, 250.711], ["M9", 26.55, 253.711], ["M9", 58.755, 253.711], ["M9", 69.49, 253.711], ["M9", 5.08, 261.686], ["M9", 15.815, 261.686], ["M9", 37.285, 261.686], ["M9", 48.02, 261.686], ["M9", 80.225, 261.686], ["M9", 5.08, 264.686], ["M9", 15.815, 264.686], ["M9", 37.285, 264.686], ["M9", 48.02, 264.686], ["M9", 80.225, 264.686], ["M9", 5.08, 267.686], ["M9", 15.815, 267.686], ["M9", 37.285, 267.686], ["M9", 48.02, 267.686], ["M9", 80.225, 267.686], ["M9", 5.08, 270.686], ["M9", 15.815, 270.686], ["M9", 37.285, 270.686], ["M9", 48.02, 270.686], ["M9", 80.225, 270.686], ["M9", 5.08, 273.686], ["M9", 15.815, 273.686], ["M9", 37.285, 273.686], ["M9", 48.02, 273.686], ["M9", 80.225, 273.686], ["M9", 26.55, 281.662], ["M9", 58.755, 281.662], ["M9", 69.49, 281.662], ["M9", 26.55, 284.662], ["M9", 58.755, 284.662], ["M9", 69.49, 284.662], ["M9", 26.55, 287.662], ["M9", 58.755, 287.662], ["M9", 69.49, 287.662], ["M9", 26.55, 290.662], ["M9", 58.755, 290.662], ["M9", 69.49, 290.662], ["M9", 26.55, 293.662], ["M9", 58.755, 293.662], ["M9", 69.49, 293.662], ["M9", 5.08, 301.638], ["M9", 15.815, 301.638], ["M9", 37.285, 301.638], ["M9", 48.02, 301.638], ["M9", 80.225, 301.638], ["M9", 5.08, 304.638], ["M9", 15.815, 304.638], ["M9", 37.285, 304.638], ["M9", 48.02, 304.638], ["M9", 80.225, 304.638], ["M9", 5.08, 307.638], ["M9", 15.815, 307.638], ["M9", 37.285, 307.638], ["M9", 48.02, 307.638], ["M9", 80.225, 307.638], ["M9", 5.08, 310.638], ["M9", 15.815, 310.638], ["M9", 37.285, 310.638], ["M9", 48.02, 310.638], ["M9", 80.225, 310.638], ["M9", 5.08, 313.638], ["M9", 15.815, 313.638], ["M9", 37.285, 313.638], ["M9", 48.02, 313.638], ["M9", 80.225, 313.638], ["M9", 26.55, 321.614], ["M9", 58.755, 321.614], ["M9", 69.49, 321.614], ["M9", 26.55, 324.614], ["M9", 58.755, 324.614], ["M9", 69.49, 324.614], ["M9", 26.55, 327.614], ["M9", 58.755, 327.614], ["M9", 69.49, 327.614], ["M9", 26.55, 330.614], ["M9", 58.755, 330.614], ["M9", 69.49, 330.614], ["M9", 26.55, 333.614], ["M9", 58.755, 333.614], ["M9", 69.49, 333.614], ["M9", 5.08, 341.59], ["M9", 15.815, 341.59], ["M9", 37.285, 341.59], ["M9", 48.02, 341.59], ["M9", 80.225, 341.59], ["M9", 5.08, 344.59], ["M9", 15.815, 344.59], ["M9", 37.285, 344.59], ["M9", 48.02, 344.59], ["M9", 80.225, 344.59], ["M9", 5.08, 347.59], ["M9", 15.815, 347.59], ["M9", 37.285, 347.59], ["M9", 48.02, 347.59], ["M9", 80.225, 347.59], ["M9", 5.08, 350.59], ["M9", 15.815, 350.59], ["M9", 37.285, 350.59], ["M9", 48.02, 350.59], ["M9", 80.225, 350.59], ["M9", 5.08, 353.59], ["M9", 15.815, 353.59], ["M9", 37.285, 353.59], ["M9", 48.02, 353.59], ["M9", 80.225, 353.59]]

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
