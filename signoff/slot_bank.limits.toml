# Slot bank partition (four placements): limits from the specification
kind = "block"
kit = "asap7"
cells = 110000                  # ceiling, twice the 55,000-cell estimate

[limits]
ir_drop_pct = 1.0               # this level's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_128x64 = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline frozen with the RTL: 113.4 x 118.8 um, from the utilization targets at the start
[[goal]]
figure = "die_area_um2"
max = 13472
