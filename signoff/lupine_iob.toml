include = "signoff/lupine_iob.limits.toml"
design = "designs/lupine_iob.json"

# Until the top is routed, the placed DEF stands for the layout
[files]
synth = "build/lupine_iob/synth/synth.v"
def = "build/lupine_iob/place.def"

[[mode]]
name = "func"
sdc = ["constraints/lupine_iob.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lupine_iob.shift.sdc"]

# Tester budget in shift, 40% of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Hardened partitions
[[macro]]
name = "slot_bank"
lef = "build/slot_bank/abstract/slot_bank.lef"
gds = "build/slot_bank/final.gds"
lib = { slow = "build/slot_bank/abstract/slot_bank_ss.lib", typical = "build/slot_bank/abstract/slot_bank_tt.lib", fast = "build/slot_bank/abstract/slot_bank_ff.lib" }

[[macro]]
name = "issue_engine"
lef = "build/issue_engine/abstract/issue_engine.lef"
gds = "build/issue_engine/final.gds"
lib = { slow = "build/issue_engine/abstract/issue_engine_ss.lib", typical = "build/issue_engine/abstract/issue_engine_tt.lib", fast = "build/issue_engine/abstract/issue_engine_ff.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
