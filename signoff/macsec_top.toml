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
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "Scan chains and lockup latches are stitched after placement, and each slice's scan_in is then fed by a lockup latch after the top's segment or after the slice before it. In the RTL the chains pass only through the slices' tied-low scan outputs. The slices' scan_in is held at 0, since the slice's own equiv and rtl proofs with scan_en and test_mode at 0 show that its outputs and registers do not depend on it."

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.synced"]
modes = ["func", "bist", "tap"]
reason = "asserted asynchronously and released through the two-stage synchronizer u_reset_sync on clk"

# test_mode bypasses the synchronizer so that the tester drives the core reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "The reset synchronizer is bypassed in test_mode, and the tester holds rst_n through the capture cycles. The SDC bounds the path from the pin to one clk period."

# tap reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist", "tap"]
reason = "Asynchronous TAP reset of IEEE 1149.1, released with tms high or at a falling edge of tck. In Test-Logic-Reset with tms high every register that it clears loads its reset value again (controller, IDCODE instruction, request and tdo low), and a release at a falling edge leaves half a period before the controller's next edge. test_mode blocks it."

# bist handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_test_access.request"]
to = ["u_test_access.u_request_sync.meta"]
modes = ["func", "bist", "tap"]
stages = 2
reason = "the BIST request, a level held until done is seen, enters clk through the two-stage sync_2ff u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_access.run_core", "u_test_access.fail_valid_core"]
to = ["u_test_access.u_status_sync.meta"]
modes = ["func", "bist", "tap"]
stages = 2
reason = "the run flag and the fail-valid flag are levels that form a code in which every change of status changes one bit, and each enters the TAP clock through its own two stages of sync_2ff u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_test_access.fail_core"]
to = ["u_test_access.dr_shift"]
modes = ["func", "bist", "tap"]
reason = "The fail bits load at the end of a march, only while fail_valid_core is low, and BIST_STATUS captures them ANDed with the synchronized flag fail_valid_tck. A run clears the flag a whole march (about 5,400 clk cycles) before the bits change again."

# scan into the slices
[[crossing]]
scheme = "other"
from = ["u_test_access.dr_shift[*]"]
to = ["scan_lockup_*"]
modes = ["func", "bist", "tap"]
reason = "A top chain segment whose last register is in the TAP (tck) ends in a lockup latch on the receiving slice's clock (clk), and the latch drives only that slice's scan_in. The slice reads scan_in only at scan flops with scan_en high, which happens only in shift mode, where test_mode gives the TAP clk."

# tap ports in test mode
[[crossing]]
scheme = "other"
from = ["tms", "tdi"]
modes = ["capture"]
reason = "The TAP's registers run on clk in test_mode, while tck is held and the tester keeps tms and tdi steady. The SDC bounds these paths to one tck period."

[[crossing]]
scheme = "other"
from = ["tdo"]
to = ["tdo"]
modes = ["capture"]
reason = "The tdo register runs on clk in test_mode, and the tester reads the port after the capture clocks have stopped. The SDC bounds the path to one tck period."
