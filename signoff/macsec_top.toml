include = "signoff/macsec_top.limits.toml"
design = "design.json"

[files]
synth = "build/macsec_top/synth.v"
odb = "build/macsec_top/final.odb"
gds = "build/macsec_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/macsec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/macsec_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/macsec_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/macsec_top_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/macsec_top_tap.sdc"]

# TAP clock, taken over by clk in the test modes
[[timing.clock]]
name = ["tap_clk"]
modes = ["func", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tap_clk"]
modes = ["capture"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tap_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan ports outside shift mode: 40% of the period, as in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# descriptor links keep their functional budgets in shift mode
[[timing.port]]
name = ["din*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["dout*"]
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["din*", "dout*", "scan_*", "tms", "tdi", "tdo", "test_mode"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n"]
driver = "BUFx4_ASAP7_75t_L"

# scan structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at every change of clock branch and at every partition crossing, added by scan insertion"

# hardened slice, eight copies
[[macro]]
name = "macsec_slice"
lef = "build/macsec_top/slice/macsec_slice.lef"
gds = "build/macsec_slice/final.gds"
lib = { slow = "build/macsec_top/slice_final/macsec_slice_slow.lib", typical = "build/macsec_top/slice_final/macsec_slice_typical.lib", fast = "build/macsec_top/slice_final/macsec_slice_fast.lib" }

# kit memories inside the slice, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; in the RTL the chains pass only through the slices' tied-low scan outputs"
