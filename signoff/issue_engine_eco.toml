include = "signoff/issue_engine.limits.toml"
design = "designs/issue_engine_eco.json"

# Release 1.1: the metal-only ECO of the released engine, proved against
# the synthesis of the patched RTL
[files]
synth = "build/eco/issue_engine/synth/synth.v"
def = "build/eco/issue_engine/final.def"
gds = "build/eco/issue_engine/final.gds"

# Everything but the metal stays as released. The ECO takes three spare
# cells and moves one pin of the tick's reset AND, and the router takes the
# touched nets and some neighbours again on M1 to M5 and the vias between,
# so only the layers above stay frozen.
[frozen]
start = "build/issue_engine/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "netlist", "logic"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_1_invx2", "spare_9_bufx4", "spare_9_ao22x1", "_093917_", "u_queues.tick"]
reason = "the change itself: the spare INVx2, BUFx4 and AO22x1 leave their clusters' ties to carry period != 0 to the tick's reset AND (_093917_), whose A pin moves to them, so the tick register's logic is the patched RTL's"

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

# The engine forwards only the page offset of a store address (bits 11 to
# 0), since the bank has already checked the rest against the window, and
# test_mode has no reset synchronizer to bypass here
[[allow]]
what = "unread_input"
names = ["bank*_iss_addr", "test_mode"]
reason = "store address bits above the page offset are used in the bank alone, and the engine has no reset synchronizer"

# Unit bench of the engine on its own, with bank and fabric models
[[extra_bench]]
top = "issue_engine_tb"
files = ["build/eco/src/tests/cases/issue_engine_tb.sv"]
plusargs = ["+seed=1"]

# Power from the workload's measured window, where clk runs at its signed-off
# period, with register programming at that period too
[power]
workload = "+test=workload +setup_stretch=1"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# ECO targets: no cell added, removed, resized or moved, few nets routed
# again, and the partition margins of 5 ps setup and 8 ps hold kept
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.008
