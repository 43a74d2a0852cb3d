include = "signoff/issue_engine.limits.toml"
design = "designs/issue_engine.json"

# The routed and filled layout, and its GDS streamed by KLayout
[files]
synth = "build/issue_engine/synth/synth.v"
def = "build/issue_engine/final.def"
gds = "build/issue_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_engine.shift.sdc"]

# Port drivers and loads, as at the top's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Partition port budget: every port is registered next to its pin, so the
# engine takes 60% of the period on each side and the top's stations and
# fabric wiring the rest
[[timing.port]]
name = ["rst_n", "bank*", "fab_*", "ctx_*", "cfg_*", "evt_*", "scan_in", "scan_out"]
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
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Unit bench of the engine on its own, with bank and fabric models
[[extra_bench]]
top = "issue_engine_tb"
files = ["tests/cases/issue_engine_tb.sv"]
plusargs = ["+seed=1"]

# Power from the workload's measured window, where clk runs at its signed-off
# period, with register programming at that period too
[power]
workload = "+test=workload +setup_stretch=1"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
