include = "signoff/vqc_slice.limits.toml"
design = "designs/vqc_slice.json"

[files]
synth = "build/synth/vqc_slice/vqc_slice.v"
def = "build/flow/vqc_slice/final/vqc_slice.def"
gds = "build/flow/vqc_slice/results/asap7/vqc_slice/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vqc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqc_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vqc_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vqc_slice_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their end latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end every scan chain at the slice edge"

# PORT BUDGETS
# The slice's share of each top path between a spine register and a slice register, as the
# constraints derive it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
