include = "signoff/depth_slice.limits.toml"
name = "depth_slice-final"
design = "designs/depth_slice_final.json"

# The final revision is an ECO on the base slice's routed database.
[files]
synth = "build/depth_slice/final/results/asap7/depth_slice/base/1_2_yosys.v"
odb = "build/depth_slice/final/results/asap7/depth_slice/base/6_final.odb"
gds = "build/depth_slice/final/results/asap7/depth_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/depth_slice/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/depth_slice/scan.sdc"]

# PORT BUDGETS
# As in the base revision, whose top is reused.
[[timing.port]]
name = ["cmd_*", "result_*", "rst_n"]
modes = ["func", "scan"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["reload_*", "writeback_*", "scan_*"]
modes = ["func", "scan"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "scan"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
reason = "scan flops are swapped in at the floorplan, and chains are stitched by location after global placement and again by clock leaf after the tree"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["cmd_credit[1]"]
reason = "the skid buffer frees at most one entry a cycle, so the top bit of the two-bit credit count is always 0; the port keeps its width of the interface, which allows two"

# COVERAGE
[[coverage.exclude]]
module = "tile_control"
text = ["default: begin"]
reason = "the state register is reset to IDLE and every transition names one of the five encoded states, so no input reaches the three unused codes"

# BASE LAYOUT
# The top places the final slice where the base slice stood, with the same
# pins, so the outline, every pin shape and the pin order along each edge
# stay as in the base slice's signed-off database.
[frozen]
start = "build/depth_slice/base/results/asap7/depth_slice/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# CLOCK INSERTION DELAY
# The top's tree is balanced to the base slice, so the mean clock arrival at
# the final slice's registers stays within 10 ps of the base slice's at every
# corner. The base figures are 304.9, 228.2 and 186.3 ps at SS, TT and FF, from
# the base slice's sign-off run after the ECO's flavour round
# (signoff_slice8), at RTL 6d8de7b. A rebuilt base database needs them measured again.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2949
max = 0.3149

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.2182
max = 0.2382

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1763
max = 0.1963

# UTILIZATION
# Utilization counts standard cells with taps over the core outside the
# macros. At placement the final revision comes near 56% and must stay under
# 58%. The routed database also holds the clock tree and repair, and the base
# slice reads 58.70% here against 53.25% at placement. The ECO keeps the
# base's tree and repair, so the ceiling here is 58.70 + (58 - 53.25).
[[goal]]
figure = "core_utilisation_pct"
value = "100 * (utilisation_pct * core_area_um2 / 100 - macro_area_um2) / (core_area_um2 - macro_area_um2)"
max = 63.45
