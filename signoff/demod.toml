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

# every channel of both lanes restarted in mid-traffic, beside the locked bench; sign-off counts it outside
# --release runs only
[[extra_bench]]
top = "demod_restart_tb"
files = ["tests/restart_all_tb.sv"]
plusargs = ["+test=restart_all"]

# restarts of lane 1 channels written just before or while lane 1 is clamped, which must take effect after
# the clamps open
[[extra_bench]]
top = "demod_clamp_tb"
files = ["tests/clamp_restart_tb.sv"]
plusargs = ["+test=clamp_after", "+test=clamp_before", "+test=clamp_other"]

# runs of the locked bench beyond the twelve that its design file may hold: lost locks, status reads
# with writes right behind them, and restarts with no symbol between them
[[extra_bench]]
top = "demod_tb"
files = ["tb/demod_tb.sv"]
plusargs = ["+test=lost_lock", "+test=lost_lock_flag", "+test=lost_lock_read", "+test=lost_lock_restart",
            "+test=status_order", "+test=restart_repeat"]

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
# Each lane draws the 30.45 mW that covers its own run at the workload (30.41 mW). Without this the lanes
# count with no power until the lane's whole run has passed on the merged GDS, and the drop reads far too low.
macro_mw.demod_lane = 30.45
sources.VDD = [
    ["M9", 132.660, 33.950], ["M9", 132.660, 36.450], ["M9", 132.660, 38.950], ["M9", 132.660, 41.450],
    ["M9", 132.660, 43.950], ["M9", 132.660, 46.450], ["M9", 132.660, 48.950], ["M9", 132.660, 51.450],
    ["M9", 132.660, 53.950], ["M9", 132.660, 56.450], ["M9", 122.660, 33.950], ["M9", 122.660, 36.450],
    ["M9", 122.660, 38.950], ["M9", 122.660, 41.450], ["M9", 122.660, 43.950], ["M9", 122.660, 46.450],
    ["M9", 122.660, 48.950], ["M9", 122.660, 51.450], ["M9", 122.660, 53.950], ["M9", 122.660, 56.450],
    ["M9", 112.898, 33.950], ["M9", 112.898, 36.450], ["M9", 112.898, 38.950], ["M9", 112.898, 41.450],
    ["M9", 112.898, 43.950], ["M9", 112.898, 46.450], ["M9", 112.898, 48.950], ["M9", 112.898, 51.450],
    ["M9", 112.898, 53.950], ["M9", 112.898, 56.450], ["M9", 82.660, 83.950], ["M9", 82.660, 86.450],
    ["M9", 82.660, 88.950], ["M9", 82.660, 91.450], ["M9", 82.660, 93.950], ["M9", 82.660, 96.450],
    ["M9", 82.660, 98.950], ["M9", 82.660, 101.450], ["M9", 82.660, 103.950], ["M9", 82.660, 106.450],
    ["M9", 72.660, 83.950], ["M9", 72.660, 86.450], ["M9", 72.660, 88.950], ["M9", 72.660, 91.450],
    ["M9", 72.660, 93.950], ["M9", 72.660, 96.450], ["M9", 72.660, 98.950], ["M9", 72.660, 101.450],
    ["M9", 72.660, 103.950], ["M9", 72.660, 106.450], ["M9", 62.898, 83.950], ["M9", 62.898, 86.450],
    ["M9", 62.898, 88.950], ["M9", 62.898, 91.450], ["M9", 62.898, 93.950], ["M9", 62.898, 96.450],
    ["M9", 62.898, 98.950], ["M9", 62.898, 101.450], ["M9", 62.898, 103.950], ["M9", 62.898, 106.450],
]
sources.VDD_L1 = [
    ["M9", 231.636, 33.950], ["M9", 231.636, 36.450], ["M9", 231.636, 38.950], ["M9", 231.636, 41.450],
    ["M9", 231.636, 43.950], ["M9", 231.636, 46.450], ["M9", 231.636, 48.950], ["M9", 231.636, 51.450],
    ["M9", 231.636, 53.950], ["M9", 231.636, 56.450], ["M9", 221.636, 33.950], ["M9", 221.636, 36.450],
    ["M9", 221.636, 38.950], ["M9", 221.636, 41.450], ["M9", 221.636, 43.950], ["M9", 221.636, 46.450],
    ["M9", 221.636, 48.950], ["M9", 221.636, 51.450], ["M9", 221.636, 53.950], ["M9", 221.636, 56.450],
    ["M9", 212.386, 33.950], ["M9", 212.386, 36.450], ["M9", 212.386, 38.950], ["M9", 212.386, 41.450],
    ["M9", 212.386, 43.950], ["M9", 212.386, 46.450], ["M9", 212.386, 48.950], ["M9", 212.386, 51.450],
    ["M9", 212.386, 53.950], ["M9", 212.386, 56.450], ["M9", 181.636, 83.950], ["M9", 181.636, 86.450],
    ["M9", 181.636, 88.950], ["M9", 181.636, 91.450], ["M9", 181.636, 93.950], ["M9", 181.636, 96.450],
    ["M9", 181.636, 98.950], ["M9", 181.636, 101.450], ["M9", 181.636, 103.950], ["M9", 181.636, 106.450],
    ["M9", 171.636, 83.950], ["M9", 171.636, 86.450], ["M9", 171.636, 88.950], ["M9", 171.636, 91.450],
    ["M9", 171.636, 93.950], ["M9", 171.636, 96.450], ["M9", 171.636, 98.950], ["M9", 171.636, 101.450],
    ["M9", 171.636, 103.950], ["M9", 171.636, 106.450],
]
sources.VSS = [
    ["M9", 85.898, 33.950], ["M9", 85.898, 36.450], ["M9", 85.898, 38.950], ["M9", 85.898, 41.450],
    ["M9", 85.898, 43.950], ["M9", 85.898, 46.450], ["M9", 85.898, 48.950], ["M9", 85.898, 51.450],
    ["M9", 85.898, 53.950], ["M9", 85.898, 56.450], ["M9", 77.660, 33.950], ["M9", 77.660, 36.450],
    ["M9", 77.660, 38.950], ["M9", 77.660, 41.450], ["M9", 77.660, 43.950], ["M9", 77.660, 46.450],
    ["M9", 77.660, 48.950], ["M9", 77.660, 51.450], ["M9", 77.660, 53.950], ["M9", 77.660, 56.450],
    ["M9", 67.660, 33.950], ["M9", 67.660, 36.450], ["M9", 67.660, 38.950], ["M9", 67.660, 41.450],
    ["M9", 67.660, 43.950], ["M9", 67.660, 46.450], ["M9", 67.660, 48.950], ["M9", 67.660, 51.450],
    ["M9", 67.660, 53.950], ["M9", 67.660, 56.450], ["M9", 185.386, 33.950], ["M9", 185.386, 36.450],
    ["M9", 185.386, 38.950], ["M9", 185.386, 41.450], ["M9", 185.386, 43.950], ["M9", 185.386, 46.450],
    ["M9", 185.386, 48.950], ["M9", 185.386, 51.450], ["M9", 185.386, 53.950], ["M9", 185.386, 56.450],
    ["M9", 176.636, 33.950], ["M9", 176.636, 36.450], ["M9", 176.636, 38.950], ["M9", 176.636, 41.450],
    ["M9", 176.636, 43.950], ["M9", 176.636, 46.450], ["M9", 176.636, 48.950], ["M9", 176.636, 51.450],
    ["M9", 176.636, 53.950], ["M9", 176.636, 56.450], ["M9", 166.636, 33.950], ["M9", 166.636, 36.450],
    ["M9", 166.636, 38.950], ["M9", 166.636, 41.450], ["M9", 166.636, 43.950], ["M9", 166.636, 46.450],
    ["M9", 166.636, 48.950], ["M9", 166.636, 51.450], ["M9", 166.636, 53.950], ["M9", 166.636, 56.450],
    ["M9", 135.898, 83.950], ["M9", 135.898, 86.450], ["M9", 135.898, 88.950], ["M9", 135.898, 91.450],
    ["M9", 135.898, 93.950], ["M9", 135.898, 96.450], ["M9", 135.898, 98.950], ["M9", 135.898, 101.450],
    ["M9", 135.898, 103.950], ["M9", 135.898, 106.450], ["M9", 127.660, 83.950], ["M9", 127.660, 86.450],
    ["M9", 127.660, 88.950], ["M9", 127.660, 91.450], ["M9", 127.660, 93.950], ["M9", 127.660, 96.450],
    ["M9", 127.660, 98.950], ["M9", 127.660, 101.450], ["M9", 127.660, 103.950], ["M9", 127.660, 106.450],
    ["M9", 117.660, 83.950], ["M9", 117.660, 86.450], ["M9", 117.660, 88.950], ["M9", 117.660, 91.450],
    ["M9", 117.660, 93.950], ["M9", 117.660, 96.450], ["M9", 117.660, 98.950], ["M9", 117.660, 101.450],
    ["M9", 117.660, 103.950], ["M9", 117.660, 106.450], ["M9", 235.386, 83.950], ["M9", 235.386, 86.450],
    ["M9", 235.386, 88.950], ["M9", 235.386, 91.450], ["M9", 235.386, 93.950], ["M9", 235.386, 96.450],
    ["M9", 235.386, 98.950], ["M9", 235.386, 101.450], ["M9", 235.386, 103.950], ["M9", 235.386, 106.450],
    ["M9", 226.636, 83.950], ["M9", 226.636, 86.450], ["M9", 226.636, 88.950], ["M9", 226.636, 91.450],
    ["M9", 226.636, 93.950], ["M9", 226.636, 96.450], ["M9", 226.636, 98.950], ["M9", 226.636, 101.450],
    ["M9", 226.636, 103.950], ["M9", 226.636, 106.450], ["M9", 216.636, 83.950], ["M9", 216.636, 86.450],
    ["M9", 216.636, 88.950], ["M9", 216.636, 91.450], ["M9", 216.636, 93.950], ["M9", 216.636, 96.450],
    ["M9", 216.636, 98.950], ["M9", 216.636, 101.450], ["M9", 216.636, 103.950], ["M9", 216.636, 106.450],
]

# The SoC's floorplan, bumps and pin order stay as release 1.5's while the top is laid out again.
[frozen]
start = "build/start15/build/pnr/demod/12_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is laid out again at release 1.5's outline, ports, pins and bumps; the start is release 1.5's top, built at its commit"

# release 1.5: 39,424 um2, 64.06 mW, +119.9 ps setup, +10.3 ps hold, lanes at their own figure
[[goal]]
figure = "die_area_um2"
max = 39500

[[goal]]
figure = "power_mw"
max = 64.3

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0001
