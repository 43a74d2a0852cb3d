include = "signoff/slot_bank.limits.toml"
design = "designs/slot_bank.json"

[files]
synth = "build/slot_bank/synth/synth.v"
def = "build/slot_bank/final.def"
gds = "build/slot_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slot_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slot_bank.shift.sdc"]

# Port drivers and loads, as at the top's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Partition port budget: every port is registered next to its pin, so the
# bank takes 60% of the period on each side and the top's stations and mesh
# adapters the rest
[[timing.port]]
name = ["rst_n", "mesh_*", "iss_*", "cpl_*", "cfg_*", "evt_*", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The same share of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Unit bench of the bank on its own, with directed cases and random traffic
[[extra_bench]]
top = "slot_bank_tb"
files = ["tests/cases/slot_bank_tb.sv"]
plusargs = ["+seed=1"]

# The state register takes only its six named codes from reset on
[[coverage.exclude]]
module = "bank_slot"
text = ["default: begin"]
reason = "the slot state is reset to FREE and every transition names one of its six states, so the two spare codes are never reached"

# Power from the workload's measured window, where clk runs at its signed-off
# period, with register programming at that period too
[power]
workload = "+test=workload +setup_stretch=1"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
