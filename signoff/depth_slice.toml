include = "signoff/depth_slice.limits.toml"
name = "depth_slice-$revision"
design = "designs/depth_slice.json"

[vars]
revision = "base"

[files]
synth = "build/depth_slice/$revision/results/asap7/depth_slice/base/1_synth.v"
odb = "build/depth_slice/$revision/results/asap7/depth_slice/base/6_final.odb"
gds = "build/depth_slice/$revision/results/asap7/depth_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/depth_slice/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/depth_slice/scan.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched by location after global placement"
