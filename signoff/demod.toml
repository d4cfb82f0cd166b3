include = "signoff/demod.limits.toml"
design = "design.json"

# the lane's views and GDS from its own layout; -D lane=FOLDER points elsewhere
[vars]
lane = "build/pnr/demod_lane"

[files]
synth = "build/synth/demod/demod.v"
def = "build/pnr/demod/12_final.def"
gds = "build/pnr/demod/demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod.sdc"]

[[mode]]
name = "func_l1off"
sdc = ["constraints/demod.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod.sdc"]

# the plan's driver and load on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# test data out, registered in core_clk
[[timing.port]]
name = "tdo"
output_ns = [0.0, 0.5]

# scan chains, half a period outside in every mode
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

# the stream and pass-through budgets hold in shift too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "adc_in_*"
modes = ["shift"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "adc_out_*"
modes = ["shift"]
output_ns = [0.0, 1.2]

[[macro]]
name = "demod_lane"
lef = "$lane/demod_lane.lef"
gds = "$lane/demod_lane.gds"
lib = { slow = "$lane/demod_lane_ss.lib", typical = "$lane/demod_lane_tt.lib", fast = "$lane/demod_lane_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "trst_n", "tck", "tms", "tdi"]
reason = "outside pins, each sampled by a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["adc_rst_n"]
reason = "outside pin, sampled by a two-flop synchronizer in adc_clk"

# IR drop at the real bumps: each net is fed at points 2.5 um apart over its pads' whole footprint, on its
# own M9 straps, as the power grid stage writes them (power_sources.toml)
[power]
# Each lane draws the 30.2 mW that covers its own run at the workload (30.19 mW in release 1.2). Without
# this the lanes count with no power until the lane's whole run has passed on the merged GDS, and the drop
# reads far too low.
macro_mw.demod_lane = 30.2
sources.VDD = [
    ["M9", 141.854, 36.110], ["M9", 141.854, 38.610], ["M9", 141.854, 41.110], ["M9", 141.854, 43.610],
    ["M9", 141.854, 46.110], ["M9", 141.854, 48.610], ["M9", 141.854, 51.110], ["M9", 141.854, 53.610],
    ["M9", 141.854, 56.110], ["M9", 141.854, 58.610], ["M9", 132.660, 36.110], ["M9", 132.660, 38.610],
    ["M9", 132.660, 41.110], ["M9", 132.660, 43.610], ["M9", 132.660, 46.110], ["M9", 132.660, 48.610],
    ["M9", 132.660, 51.110], ["M9", 132.660, 53.610], ["M9", 132.660, 56.110], ["M9", 132.660, 58.610],
    ["M9", 122.660, 36.110], ["M9", 122.660, 38.610], ["M9", 122.660, 41.110], ["M9", 122.660, 43.610],
    ["M9", 122.660, 46.110], ["M9", 122.660, 48.610], ["M9", 122.660, 51.110], ["M9", 122.660, 53.610],
    ["M9", 122.660, 56.110], ["M9", 122.660, 58.610], ["M9", 91.854, 86.110], ["M9", 91.854, 88.610],
    ["M9", 91.854, 91.110], ["M9", 91.854, 93.610], ["M9", 91.854, 96.110], ["M9", 91.854, 98.610],
    ["M9", 91.854, 101.110], ["M9", 91.854, 103.610], ["M9", 91.854, 106.110], ["M9", 91.854, 108.610],
    ["M9", 82.660, 86.110], ["M9", 82.660, 88.610], ["M9", 82.660, 91.110], ["M9", 82.660, 93.610],
    ["M9", 82.660, 96.110], ["M9", 82.660, 98.610], ["M9", 82.660, 101.110], ["M9", 82.660, 103.610],
    ["M9", 82.660, 106.110], ["M9", 82.660, 108.610], ["M9", 72.660, 86.110], ["M9", 72.660, 88.610],
    ["M9", 72.660, 91.110], ["M9", 72.660, 93.610], ["M9", 72.660, 96.110], ["M9", 72.660, 98.610],
    ["M9", 72.660, 101.110], ["M9", 72.660, 103.610], ["M9", 72.660, 106.110], ["M9", 72.660, 108.610],
]
sources.VDD_L1 = [
    ["M9", 238.548, 36.110], ["M9", 238.548, 38.610], ["M9", 238.548, 41.110], ["M9", 238.548, 43.610],
    ["M9", 238.548, 46.110], ["M9", 238.548, 48.610], ["M9", 238.548, 51.110], ["M9", 238.548, 53.610],
    ["M9", 238.548, 56.110], ["M9", 238.548, 58.610], ["M9", 228.548, 36.110], ["M9", 228.548, 38.610],
    ["M9", 228.548, 41.110], ["M9", 228.548, 43.610], ["M9", 228.548, 46.110], ["M9", 228.548, 48.610],
    ["M9", 228.548, 51.110], ["M9", 228.548, 53.610], ["M9", 228.548, 56.110], ["M9", 228.548, 58.610],
    ["M9", 219.298, 36.110], ["M9", 219.298, 38.610], ["M9", 219.298, 41.110], ["M9", 219.298, 43.610],
    ["M9", 219.298, 46.110], ["M9", 219.298, 48.610], ["M9", 219.298, 51.110], ["M9", 219.298, 53.610],
    ["M9", 219.298, 56.110], ["M9", 219.298, 58.610], ["M9", 188.548, 86.110], ["M9", 188.548, 88.610],
    ["M9", 188.548, 91.110], ["M9", 188.548, 93.610], ["M9", 188.548, 96.110], ["M9", 188.548, 98.610],
    ["M9", 188.548, 101.110], ["M9", 188.548, 103.610], ["M9", 188.548, 106.110], ["M9", 188.548, 108.610],
    ["M9", 178.548, 86.110], ["M9", 178.548, 88.610], ["M9", 178.548, 91.110], ["M9", 178.548, 93.610],
    ["M9", 178.548, 96.110], ["M9", 178.548, 98.610], ["M9", 178.548, 101.110], ["M9", 178.548, 103.610],
    ["M9", 178.548, 106.110], ["M9", 178.548, 108.610],
]
sources.VSS = [
    ["M9", 87.660, 36.110], ["M9", 87.660, 38.610], ["M9", 87.660, 41.110], ["M9", 87.660, 43.610],
    ["M9", 87.660, 46.110], ["M9", 87.660, 48.610], ["M9", 87.660, 51.110], ["M9", 87.660, 53.610],
    ["M9", 87.660, 56.110], ["M9", 87.660, 58.610], ["M9", 77.660, 36.110], ["M9", 77.660, 38.610],
    ["M9", 77.660, 41.110], ["M9", 77.660, 43.610], ["M9", 77.660, 46.110], ["M9", 77.660, 48.610],
    ["M9", 77.660, 51.110], ["M9", 77.660, 53.610], ["M9", 77.660, 56.110], ["M9", 77.660, 58.610],
    ["M9", 68.854, 36.110], ["M9", 68.854, 38.610], ["M9", 68.854, 41.110], ["M9", 68.854, 43.610],
    ["M9", 68.854, 46.110], ["M9", 68.854, 48.610], ["M9", 68.854, 51.110], ["M9", 68.854, 53.610],
    ["M9", 68.854, 56.110], ["M9", 68.854, 58.610], ["M9", 192.298, 36.110], ["M9", 192.298, 38.610],
    ["M9", 192.298, 41.110], ["M9", 192.298, 43.610], ["M9", 192.298, 46.110], ["M9", 192.298, 48.610],
    ["M9", 192.298, 51.110], ["M9", 192.298, 53.610], ["M9", 192.298, 56.110], ["M9", 192.298, 58.610],
    ["M9", 183.548, 36.110], ["M9", 183.548, 38.610], ["M9", 183.548, 41.110], ["M9", 183.548, 43.610],
    ["M9", 183.548, 46.110], ["M9", 183.548, 48.610], ["M9", 183.548, 51.110], ["M9", 183.548, 53.610],
    ["M9", 183.548, 56.110], ["M9", 183.548, 58.610], ["M9", 173.548, 36.110], ["M9", 173.548, 38.610],
    ["M9", 173.548, 41.110], ["M9", 173.548, 43.610], ["M9", 173.548, 46.110], ["M9", 173.548, 48.610],
    ["M9", 173.548, 51.110], ["M9", 173.548, 53.610], ["M9", 173.548, 56.110], ["M9", 173.548, 58.610],
    ["M9", 137.660, 86.110], ["M9", 137.660, 88.610], ["M9", 137.660, 91.110], ["M9", 137.660, 93.610],
    ["M9", 137.660, 96.110], ["M9", 137.660, 98.610], ["M9", 137.660, 101.110], ["M9", 137.660, 103.610],
    ["M9", 137.660, 106.110], ["M9", 137.660, 108.610], ["M9", 127.660, 86.110], ["M9", 127.660, 88.610],
    ["M9", 127.660, 91.110], ["M9", 127.660, 93.610], ["M9", 127.660, 96.110], ["M9", 127.660, 98.610],
    ["M9", 127.660, 101.110], ["M9", 127.660, 103.610], ["M9", 127.660, 106.110], ["M9", 127.660, 108.610],
    ["M9", 118.854, 86.110], ["M9", 118.854, 88.610], ["M9", 118.854, 91.110], ["M9", 118.854, 93.610],
    ["M9", 118.854, 96.110], ["M9", 118.854, 98.610], ["M9", 118.854, 101.110], ["M9", 118.854, 103.610],
    ["M9", 118.854, 106.110], ["M9", 118.854, 108.610], ["M9", 242.298, 86.110], ["M9", 242.298, 88.610],
    ["M9", 242.298, 91.110], ["M9", 242.298, 93.610], ["M9", 242.298, 96.110], ["M9", 242.298, 98.610],
    ["M9", 242.298, 101.110], ["M9", 242.298, 103.610], ["M9", 242.298, 106.110], ["M9", 242.298, 108.610],
    ["M9", 233.548, 86.110], ["M9", 233.548, 88.610], ["M9", 233.548, 91.110], ["M9", 233.548, 93.610],
    ["M9", 233.548, 96.110], ["M9", 233.548, 98.610], ["M9", 233.548, 101.110], ["M9", 233.548, 103.610],
    ["M9", 233.548, 106.110], ["M9", 233.548, 108.610], ["M9", 223.548, 86.110], ["M9", 223.548, 88.610],
    ["M9", 223.548, 91.110], ["M9", 223.548, 93.610], ["M9", 223.548, 96.110], ["M9", 223.548, 98.610],
    ["M9", 223.548, 101.110], ["M9", 223.548, 103.610], ["M9", 223.548, 106.110], ["M9", 223.548, 108.610],
]

# The SoC's floorplan takes release 1.1's top, so the top keeps its ports, pins and outline.
[frozen]
start = "build/start11/build/pnr/demod/12_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 gates the hub's clocks and lays the top out again at the same function and pins; the start is release 1.1's top, built at its commit"

# release 1.2 power recovery against release 1.1 (85.07 mW, +61.3 ps setup, +13.7 ps hold), lanes at their own figure
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0001
