include = "signoff/vqc_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vqc_top/vqc_top.v"
def = "build/flow/vqc_top/final/vqc_top.def"
gds = "build/flow/vqc_top/results/asap7/vqc_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vqc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vqc_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vqc_top_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "vqc_slice"
lef = "build/flow/vqc_slice/views/vqc_slice.lef"
gds = "build/flow/vqc_slice/results/asap7/vqc_slice/base/6_final.gds"
lib = { slow = "build/flow/vqc_slice/views/vqc_slice_slow.lib", fast = "build/flow/vqc_slice/views/vqc_slice_fast.lib", typical = "build/flow/vqc_slice/views/vqc_slice_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end the top's chains and separate the core and AXI clock branches"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, taken through two-flop synchronizers on core_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester drives the resets on core_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous clear of the TAP's own flops, which are outside scan; the tester releases it with tms high, so the controller stays in Test-Logic-Reset whichever tck edge sees the release first"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle_q", "u_tap.abort_toggle_q", "u_tap.reset_q"]
reason = "TAP start and abort toggles and the TAP reset, taken to core_clk through the two-flop synchronizer u_mbist_ctrl.u_tap_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done_q", "u_mbist_ctrl.refused_q", "u_mbist_ctrl.bist_sel_q", "u_mbist_ctrl.quiesced_q"]
reason = "BIST status flags, taken to tck through the two-flop synchronizer u_tap.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.result_q"]
reason = "the pass and fail bits change only on the edge that sets done, and the TAP captures them only while its synchronized done is high"
