# Lupine-IOB top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                   # ceiling, twice the top's own 23,000-cell estimate

[limits]
ir_drop_pct = 2.0               # this level's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Port budgets, functional mode
[[timing.port]]
name = ["mesh*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Sustained throughput: two 64-byte writes every five cycles at the fabric port
[[goal]]
figure = "bench_fabric_writes_per_kcycle"
min = 400

# ... while device round trips reach 999 cycles
[[goal]]
figure = "bench_device_round_trip_cycles"
min = 999

# Completion at the fabric port to the first beat of the dependent write
[[goal]]
figure = "bench_dependent_write_cycles"
max = 16

# Outline frozen with the RTL: 694.17 x 129.06 um, from the utilization targets at the start
[[goal]]
figure = "die_area_um2"
max = 89590
