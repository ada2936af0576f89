include = ["signoff/depth_merge.limits.toml", "signoff/depth_merge_power.toml"]
name = "depth_merge-final"
design = "designs/depth_merge_final.json"
patience = 4

# The final revision reuses the base top's layout with the final slice views,
# after an ECO that repairs hold on them.
[files]
synth = "build/depth_merge/final/results/asap7/depth_merge/base/1_2_yosys.v"
odb = "build/depth_merge/final/results/asap7/depth_merge/base/6_final.odb"
gds = "build/depth_merge/final/results/asap7/depth_merge/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/depth_merge/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/depth_merge/scan.sdc"]

# HARDENED SLICE
[[macro]]
name = "depth_slice"
lef = "build/depth_slice/final/views/depth_slice.lef"
gds = "build/depth_slice/final/views/depth_slice.gds"
lib = { slow = "build/depth_slice/final/views/depth_slice_slow.lib", fast = "build/depth_slice/final/views/depth_slice_fast.lib", typical = "build/depth_slice/final/views/depth_slice_typ.lib" }

# MEMORIES INSIDE THE SLICE
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# CROSSINGS
# The skid buffer frees at most one entry a cycle, so the upper bit of each
# slice's two-bit credit count is tied low in the slice, and the slice's
# timing view has no arc on that pin. The top reads it into its credit
# counters as the interface defines it (0 to 2).
[[crossing]]
scheme = "static"
from = ["slice*.cmd_credit[1]"]
to = ["quad_ingress.credit", "quad_ingress.fits"]
reason = "constant 0: the slice ties cmd_credit[1] low (one skid entry freed a cycle at most), so its view has no timing arc"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# COVERAGE
[[coverage.exclude]]
module = "tile_control"
text = ["default: begin"]
reason = "the state register is reset to IDLE and every transition names one of the five encoded states, so no input reaches the three unused codes"

# BASE LAYOUT
# The outline, every pin and the pin order along each edge, the notch walls
# included, stay as in the base top's signed-off database. The ECO keeps every
# cell of the base where it stood, the eight slices with their orientation
# among them, and only adds hold buffers; a cell that it must remove or move
# is listed under except, with its reason.
[frozen]
start = "build/depth_merge/base/results/asap7/depth_merge/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
