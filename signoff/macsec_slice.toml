include = "signoff/macsec_slice.limits.toml"
design = "designs/macsec_slice.json"

[files]
synth = "build/macsec_slice/synth.v"
odb = "build/macsec_slice/final.odb"
gds = "build/macsec_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/macsec_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/macsec_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/macsec_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/macsec_slice_bist.sdc"]

# kit memories, with the project's own models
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
reason = "scan chains and lockup latches are stitched after placement; the RTL ties scan_out low"

# scan structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at every change of clock branch, added by scan insertion"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the slice's scan interface, and the slice's clock gates take scan_en, so no slice logic reads it"

# port budgets of the slice, derived from the top's in the specification
[[timing.port]]
name = ["din_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["dout_*"]
input_ns = [0.0, 0.628]
output_ns = [0.0, 0.628]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["pnreq_*", "pnrsp_*", "bankreq_*", "bankrsp_*", "cfgup_*", "cfgbc_*", "bist_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["slice_id*"]
input_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"
