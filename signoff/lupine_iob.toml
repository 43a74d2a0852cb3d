include = "signoff/lupine_iob.limits.toml"
design = "designs/lupine_iob.json"

[files]
synth = "build/lupine_iob/synth/synth.v"
def = "build/lupine_iob/final.def"
gds = "build/lupine_iob/assembled.gds"

[[mode]]
name = "func"
sdc = ["constraints/lupine_iob.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lupine_iob.shift.sdc"]

# Scan ports in functional mode, where the chains are idle: the mesh port's
# budget, on reg_clk for the reg_clk chain
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

# Tester budget in shift, 40% of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Top-level sweeps over every queue, slot and response channel, the urgent
# doorbell rule under a full port, and the round-robin pick after a retry
[[extra_bench]]
top = "lupine_iob_sweep_tb"
files = ["tests/cases/lupine_iob_sweep_tb.sv"]
plusargs = ["+test=queues", "+test=slots", "+test=urgent", "+test=pick", "+test=spare"]

# Register port under a lone rst_n or reg_rst_n: reg_ack low from the
# assertion, with a write's acknowledge in the reg_clk synchronizer or
# reg_ack already high
[[extra_bench]]
top = "reg_reset_ack_tb"
files = ["tests/cases/reg_reset_ack_tb.sv"]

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

# Register addresses are multiples of 4, so their two low bits are not read
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, a multiple of 4"

# Clock domain crossings

# rst_n and reg_rst_n are asynchronous and each reaches only the two-flop
# reset synchronizers of the domains that it resets (rst_n both clk and
# reg_clk, reg_rst_n reg_clk alone)
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

# In shift, test_mode bypasses the synchronizers and the tester drives the
# resets straight, held steady while the chains shift
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw resets to the flops, and the tester holds them while shifting"

# Register port handshake: request and flush toward clk, acknowledges back
# toward reg_clk, each through a sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.cross_req", "u_reg_front.flush_req", "u_reg_bridge.cross_ack", "u_reg_bridge.flush_ack"]
reason = "four-phase request and acknowledge of the register port, and the flush handshake after a reg_clk reset"

# Direction, address and write data are held from before the request rises
# until its acknowledge is seen, and the read data from before the
# acknowledge rises until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_reg_front.cross_we", "u_reg_front.cross_addr", "u_reg_front.cross_wdata", "u_reg_bridge.cross_rdata"]
reason = "held data of the handshake, loaded on the synchronized request or acknowledge"

# Functional mode holds scan_en at 0, so the scan inputs load no flop and
# have no setup check there (shift mode times them)
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0, so no flop loads its scan input; the chains are timed in shift mode"

# Supply feed points from the chip grid, one every 40 um along each M9 strap,
# written by flow/lupine_iob/power_sources.py from the final DEF
[power]
sources.VDD = [["M9", 7.200, 4.530], ["M9", 7.200, 44.530], ["M9", 7.200, 84.530], ["M9", 7.200, 124.530], ["M9", 13.400, 4.530], ["M9", 13.400, 44.530], ["M9", 13.400, 84.530], ["M9", 13.400, 124.530], ["M9", 19.800, 4.530], ["M9", 19.800, 44.530], ["M9", 19.800, 84.530], ["M9", 19.800, 124.530], ["M9", 27.200, 4.530], ["M9", 27.200, 44.530], ["M9", 27.200, 84.530], ["M9", 27.200, 124.530], ["M9", 33.400, 4.530], ["M9", 33.400, 44.530], ["M9", 33.400, 84.530], ["M9", 33.400, 124.530], ["M9", 39.800, 4.530], ["M9", 39.800, 44.530], ["M9", 39.800, 84.530], ["M9", 39.800, 124.530], ["M9", 47.200, 4.530], ["M9", 47.200, 44.530], ["M9", 47.200, 84.530], ["M9", 47.200, 124.530], ["M9", 53.400, 4.530], ["M9", 53.400, 44.530], ["M9", 53.400, 84.530], ["M9", 53.400, 124.530], ["M9", 59.800, 4.530], ["M9", 59.800, 44.530], ["M9", 59.800, 84.530], ["M9", 59.800, 124.530], ["M9", 67.200, 4.530], ["M9", 67.200, 44.530], ["M9", 67.200, 84.530], ["M9", 67.200, 124.530], ["M9", 73.400, 4.530], ["M9", 73.400, 44.530], ["M9", 73.400, 84.530], ["M9", 73.400, 124.530], ["M9", 79.800, 4.530], ["M9", 79.800, 44.530], ["M9", 79.800, 84.530], ["M9", 79.800, 124.530], ["M9", 87.200, 4.530], ["M9", 87.200, 44.530], ["M9", 87.200, 84.530], ["M9", 87.200, 124.530], ["M9", 93.400, 4.530], ["M9", 93.400, 44.530], ["M9", 93.400, 84.530], ["M9", 93.400, 124.530], ["M9", 99.800, 4.530], ["M9", 99.800, 44.530], ["M9", 99.800, 84.530], ["M9", 99.800, 124.530], ["M9", 107.200, 4.530], ["M9", 107.200, 44.530], ["M9", 107.200, 84.530], ["M9", 107.200, 124.530], ["M9", 113.400, 4.530], ["M9", 113.400, 44.530], ["M9", 113.400, 84.530], ["M9", 113.400, 124.530], ["M9", 119.800, 4.530], ["M9", 119.800, 44.530], ["M9", 119.800, 84.530], ["M9", 119.800, 124.530], ["M9", 127.200, 4.530], ["M9", 127.200, 44.530], ["M9", 127.200, 84.530], ["M9", 127.200, 124.530], ["M9", 133.400, 4.530], ["M9", 133.400, 44.530], ["M9", 133.400, 84.530], ["M9", 133.400, 124.530], ["M9", 139.800, 4.530], ["M9", 139.800, 44.530], ["M9", 139.800, 84.530], ["M9", 139.800, 124.530], ["M9", 147.200, 4.530], ["M9", 147.200, 44.530], ["M9", 147.200, 84.530], ["M9", 147.200, 124.530], ["M9", 153.400, 4.530], ["M9", 153.400, 44.530], ["M9", 153.400, 84.530], ["M9", 153.400, 124.530], ["M9", 159.800, 4.530], ["M9", 159.800, 44.530], ["M9", 159.800, 84.530], ["M9", 159.800, 124.530], ["M9", 167.200, 4.530], ["M9", 167.200, 44.530], ["M9", 167.200, 84.530], ["M9", 167.200, 124.530], ["M9", 173.400, 4.530], ["M9", 173.400, 44.530], ["M9", 173.400, 84.530], ["M9", 173.400, 124.530], ["M9", 179.800, 4.530], ["M9", 179.800, 44.530], ["M9", 179.800, 84.530], ["M9", 179.800, 124.530], ["M9", 187.200, 4.530], ["M9", 187.200, 44.530], ["M9", 187.200, 84.530], ["M9", 187.200, 124.530], ["M9", 193.400, 4.530], ["M9", 193.400, 44.530], ["M9", 193.400, 84.530], ["M9", 193.400, 124.530], ["M9", 199.800, 4.530], ["M9", 199.800, 44.530], ["M9", 199.800, 84.530], ["M9", 199.800, 124.530], ["M9", 207.200, 4.530], ["M9", 207.200, 44.530], ["M9", 207.200, 84.530], ["M9", 207.200, 124.530], ["M9", 213.400, 4.530], ["M9", 213.400, 44.530], ["M9", 213.400, 84.530], ["M9", 213.400, 124.530], ["M9", 219.800, 4.530], ["M9", 219.800, 44.530], ["M9", 219.800, 84.530], ["M9", 219.800, 124.530], ["M9", 227.200, 4.530], ["M9", 227.200, 44.530], ["M9", 227.200, 84.530], ["M9", 227.200, 124.530], ["M9", 233.400, 4.530], ["M9", 233.400, 44.530], ["M9", 233.400, 84.530], ["M9", 233.400, 124.530], ["M9", 239.800, 4.530], ["M9", 239.800, 44.530], ["M9", 239.800, 84.530], ["M9", 239.800, 124.530], ["M9", 247.200, 4.530], ["M9", 247.200, 44.530], ["M9", 247.200, 84.530], ["M9", 247.200, 124.530], ["M9", 253.400, 4.530], ["M9", 253.400, 44.530], ["M9", 253.400, 84.530], ["M9", 253.400, 124.530], ["M9", 259.800, 4.530], ["M9", 259.800, 44.530], ["M9", 259.800, 84.530], ["M9", 259.800, 124.530], ["M9", 267.200, 4.530], ["M9", 267.200, 44.530], ["M9", 267.200, 84.530], ["M9", 267.200, 124.530], ["M9", 273.400, 4.530], ["M9", 273.400, 44.530], ["M9", 273.400, 84.530], ["M9", 273.400, 124.530], ["M9", 279.800, 4.530], ["M9", 279.800, 44.530], ["M9", 279.800, 84.530], ["M9", 279.800, 124.530], ["M9", 287.200, 4.530], ["M9", 287.200, 44.530], ["M9", 287.200, 84.530], ["M9", 287.200, 124.530], ["M9", 293.400, 4.530], ["M9", 293.400, 44.530], ["M9", 293.400, 84.530], ["M9", 293.400, 124.530], ["M9", 299.800, 4.530], ["M9", 299.800, 44.530], ["M9", 299.800, 84.530], ["M9", 299.800, 124.530], ["M9", 307.200, 4.530], ["M9", 307.200, 44.530], ["M9", 307.200, 84.530], ["M9", 307.200, 124.530], ["M9", 313.400, 4.530], ["M9", 313.400, 44.530], ["M9", 313.400, 84.530], ["M9", 313.400, 124.530], ["M9", 319.800, 4.530], ["M9", 319.800, 44.530], ["M9", 319.800, 84.530], ["M9", 319.800, 124.530], ["M9", 327.200, 4.530], ["M9", 327.200, 44.530], ["M9", 327.200, 84.530], ["M9", 327.200, 124.530], ["M9", 333.400, 4.530], ["M9", 333.400, 44.530], ["M9", 333.400, 84.530], ["M9", 333.400, 124.530], ["M9", 339.800, 4.530], ["M9", 339.800, 44.530], ["M9", 339.800, 84.530], ["M9", 339.800, 124.530], ["M9", 347.200, 4.530], ["M9", 347.200, 44.530], ["M9", 347.200, 84.530], ["M9", 347.200, 124.530], ["M9", 353.400, 4.530], ["M9", 353.400, 44.530], ["M9", 353.400, 84.530], ["M9", 353.400, 124.530], ["M9", 359.800, 4.530], ["M9", 359.800, 44.530], ["M9", 359.800, 84.530], ["M9", 359.800, 124.530], ["M9", 367.200, 4.530], ["M9", 367.200, 44.530], ["M9", 367.200, 84.530], ["M9", 367.200, 124.530], ["M9", 373.400, 4.530], ["M9", 373.400, 44.530], ["M9", 373.400, 84.530], ["M9", 373.400, 124.530], ["M9", 379.800, 4.530], ["M9", 379.800, 44.530], ["M9", 379.800, 84.530], ["M9", 379.800, 124.530], ["M9", 387.200, 4.530], ["M9", 387.200, 44.530], ["M9", 387.200, 84.530], ["M9", 387.200, 124.530], ["M9", 393.400, 4.530], ["M9", 393.400, 44.530], ["M9", 393.400, 84.530], ["M9", 393.400, 124.530], ["M9", 399.800, 4.530], ["M9", 399.800, 44.530], ["M9", 399.800, 84.530], ["M9", 399.800, 124.530], ["M9", 407.200, 4.530], ["M9", 407.200, 44.530], ["M9", 407.200, 84.530], ["M9", 407.200, 124.530], ["M9", 413.400, 4.530], ["M9", 413.400, 44.530], ["M9", 413.400, 84.530], ["M9", 413.400, 124.530], ["M9", 419.800, 4.530], ["M9", 419.800, 44.530], ["M9", 419.800, 84.530], ["M9", 419.800, 124.530], ["M9", 427.200, 4.530], ["M9", 427.200, 44.530], ["M9", 427.200, 84.530], ["M9", 427.200, 124.530], ["M9", 433.400, 4.530], ["M9", 433.400, 44.530], ["M9", 433.400, 84.530], ["M9", 433.400, 124.530], ["M9", 439.800, 4.530], ["M9", 439.800, 44.530], ["M9", 439.800, 84.530], ["M9", 439.800, 124.530], ["M9", 447.200, 4.530], ["M9", 447.200, 44.530], ["M9", 447.200, 84.530], ["M9", 447.200, 124.530], ["M9", 453.400, 4.530], ["M9", 453.400, 44.530], ["M9", 453.400, 84.530], ["M9", 453.400, 124.530], ["M9", 459.800, 4.530], ["M9", 459.800, 44.530], ["M9", 459.800, 84.530], ["M9", 459.800, 124.530], ["M9", 467.200, 4.530], ["M9", 467.200, 44.530], ["M9", 467.200, 84.530], ["M9", 467.200, 124.530], ["M9", 473.400, 4.530], ["M9", 473.400, 44.530], ["M9", 473.400, 84.530], ["M9", 473.400, 124.530], ["M9", 479.800, 4.530], ["M9", 479.800, 44.530], ["M9", 479.800, 84.530], ["M9", 479.800, 124.530], ["M9", 487.200, 4.530], ["M9", 487.200, 44.530], ["M9", 487.200, 84.530], ["M9", 487.200, 124.530], ["M9", 493.400, 4.530], ["M9", 493.400, 44.530], ["M9", 493.400, 84.530], ["M9", 493.400, 124.530], ["M9", 499.800, 4.530], ["M9", 499.800, 44.530], ["M9", 499.800, 84.530], ["M9", 499.800, 124.530], ["M9", 507.200, 4.530], ["M9", 507.200, 44.530], ["M9", 507.200, 84.530], ["M9", 507.200, 124.530], ["M9", 513.400, 4.530], ["M9", 513.400, 44.530], ["M9", 513.400, 84.530], ["M9", 513.400, 124.530], ["M9", 519.800, 4.530], ["M9", 519.800, 44.530], ["M9", 519.800, 84.530], ["M9", 519.800, 124.530], ["M9", 527.200, 4.530], ["M9", 527.200, 44.530], ["M9", 527.200, 84.530], ["M9", 527.200, 124.530], ["M9", 533.400, 4.530], ["M9", 533.400, 44.530], ["M9", 533.400, 84.530], ["M9", 533.400, 124.530], ["M9", 539.800, 4.530], ["M9", 539.800, 44.530], ["M9", 539.800, 84.530], ["M9", 539.800, 124.530], ["M9", 547.200, 4.530], ["M9", 547.200, 44.530], ["M9", 547.200, 84.530], ["M9", 547.200, 124.530], ["M9", 553.400, 4.530], ["M9", 553.400, 44.530], ["M9", 553.400, 84.530], ["M9", 553.400, 124.530], ["M9", 559.800, 4.530], ["M9", 559.800, 44.530], ["M9", 559.800, 84.530], ["M9", 559.800, 124.530], ["M9", 567.200, 4.530], ["M9", 567.200, 44.530], ["M9", 567.200, 84.530], ["M9", 567.200, 124.530], ["M9", 573.400, 4.530], ["M9", 573.400, 44.530], ["M9", 573.400, 84.530], ["M9", 573.400, 124.530], ["M9", 579.800, 4.530], ["M9", 579.800, 44.530], ["M9", 579.800, 84.530], ["M9", 579.800, 124.530], ["M9", 587.200, 4.530], ["M9", 587.200, 44.530], ["M9", 587.200, 84.530], ["M9", 587.200, 124.530], ["M9", 593.400, 4.530], ["M9", 593.400, 44.530], ["M9", 593.400, 84.530], ["M9", 593.400, 124.530], ["M9", 599.800, 4.530], ["M9", 599.800, 44.530], ["M9", 599.800, 84.530], ["M9", 599.800, 124.530], ["M9", 607.200, 4.530], ["M9", 607.200, 44.530], ["M9", 607.200, 84.530], ["M9", 607.200, 124.530], ["M9", 613.400, 4.530], ["M9", 613.400, 44.530], ["M9", 613.400, 84.530], ["M9", 613.400, 124.530], ["M9", 619.800, 4.530], ["M9", 619.800, 44.530], ["M9", 619.800, 84.530], ["M9", 619.800, 124.530], ["M9", 627.200, 4.530], ["M9", 627.200, 44.530], ["M9", 627.200, 84.530], ["M9", 627.200, 124.530], ["M9", 633.400, 4.530], ["M9", 633.400, 44.530], ["M9", 633.400, 84.530], ["M9", 633.400, 124.530], ["M9", 639.800, 4.530], ["M9", 639.800, 44.530], ["M9", 639.800, 84.530], ["M9", 639.800, 124.530], ["M9", 647.200, 4.530], ["M9", 647.200, 44.530], ["M9", 647.200, 84.530], ["M9", 647.200, 124.530], ["M9", 653.400, 4.530], ["M9", 653.400, 44.530], ["M9", 653.400, 84.530], ["M9", 653.400, 124.530], ["M9", 659.800, 4.530], ["M9", 659.800, 44.530], ["M9", 659.800, 84.530], ["M9", 659.800, 124.530], ["M9", 667.200, 4.530], ["M9", 667.200, 44.530], ["M9", 667.200, 84.530], ["M9", 667.200, 124.530], ["M9", 673.400, 4.530], ["M9", 673.400, 44.530], ["M9", 673.400, 84.530], ["M9", 673.400, 124.530], ["M9", 679.800, 4.530], ["M9", 679.800, 44.530], ["M9", 679.800, 84.530], ["M9", 679.800, 124.530], ["M9", 687.200, 4.530], ["M9", 687.200, 44.530], ["M9", 687.200, 84.530], ["M9", 687.200, 124.530]]
sources.VSS = [["M9", 4.000, 4.530], ["M9", 4.000, 44.530], ["M9", 4.000, 84.530], ["M9", 4.000, 124.530], ["M9", 10.200, 4.530], ["M9", 10.200, 44.530], ["M9", 10.200, 84.530], ["M9", 10.200, 124.530], ["M9", 16.600, 4.530], ["M9", 16.600, 44.530], ["M9", 16.600, 84.530], ["M9", 16.600, 124.530], ["M9", 24.000, 4.530], ["M9", 24.000, 44.530], ["M9", 24.000, 84.530], ["M9", 24.000, 124.530], ["M9", 30.200, 4.530], ["M9", 30.200, 44.530], ["M9", 30.200, 84.530], ["M9", 30.200, 124.530], ["M9", 36.600, 4.530], ["M9", 36.600, 44.530], ["M9", 36.600, 84.530], ["M9", 36.600, 124.530], ["M9", 44.000, 4.530], ["M9", 44.000, 44.530], ["M9", 44.000, 84.530], ["M9", 44.000, 124.530], ["M9", 50.200, 4.530], ["M9", 50.200, 44.530], ["M9", 50.200, 84.530], ["M9", 50.200, 124.530], ["M9", 56.600, 4.530], ["M9", 56.600, 44.530], ["M9", 56.600, 84.530], ["M9", 56.600, 124.530], ["M9", 64.000, 4.530], ["M9", 64.000, 44.530], ["M9", 64.000, 84.530], ["M9", 64.000, 124.530], ["M9", 70.200, 4.530], ["M9", 70.200, 44.530], ["M9", 70.200, 84.530], ["M9", 70.200, 124.530], ["M9", 76.600, 4.530], ["M9", 76.600, 44.530], ["M9", 76.600, 84.530], ["M9", 76.600, 124.530], ["M9", 84.000, 4.530], ["M9", 84.000, 44.530], ["M9", 84.000, 84.530], ["M9", 84.000, 124.530], ["M9", 90.200, 4.530], ["M9", 90.200, 44.530], ["M9", 90.200, 84.530], ["M9", 90.200, 124.530], ["M9", 96.600, 4.530], ["M9", 96.600, 44.530], ["M9", 96.600, 84.530], ["M9", 96.600, 124.530], ["M9", 104.000, 4.530], ["M9", 104.000, 44.530], ["M9", 104.000, 84.530], ["M9", 104.000, 124.530], ["M9", 110.200, 4.530], ["M9", 110.200, 44.530], ["M9", 110.200, 84.530], ["M9", 110.200, 124.530], ["M9", 116.600, 4.530], ["M9", 116.600, 44.530], ["M9", 116.600, 84.530], ["M9", 116.600, 124.530], ["M9", 124.000, 4.530], ["M9", 124.000, 44.530], ["M9", 124.000, 84.530], ["M9", 124.000, 124.530], ["M9", 130.200, 4.530], ["M9", 130.200, 44.530], ["M9", 130.200, 84.530], ["M9", 130.200, 124.530], ["M9", 136.600, 4.530], ["M9", 136.600, 44.530], ["M9", 136.600, 84.530], ["M9", 136.600, 124.530], ["M9", 144.000, 4.530], ["M9", 144.000, 44.530], ["M9", 144.000, 84.530], ["M9", 144.000, 124.530], ["M9", 150.200, 4.530], ["M9", 150.200, 44.530], ["M9", 150.200, 84.530], ["M9", 150.200, 124.530], ["M9", 156.600, 4.530], ["M9", 156.600, 44.530], ["M9", 156.600, 84.530], ["M9", 156.600, 124.530], ["M9", 164.000, 4.530], ["M9", 164.000, 44.530], ["M9", 164.000, 84.530], ["M9", 164.000, 124.530], ["M9", 170.200, 4.530], ["M9", 170.200, 44.530], ["M9", 170.200, 84.530], ["M9", 170.200, 124.530], ["M9", 176.600, 4.530], ["M9", 176.600, 44.530], ["M9", 176.600, 84.530], ["M9", 176.600, 124.530], ["M9", 184.000, 4.530], ["M9", 184.000, 44.530], ["M9", 184.000, 84.530], ["M9", 184.000, 124.530], ["M9", 190.200, 4.530], ["M9", 190.200, 44.530], ["M9", 190.200, 84.530], ["M9", 190.200, 124.530], ["M9", 196.600, 4.530], ["M9", 196.600, 44.530], ["M9", 196.600, 84.530], ["M9", 196.600, 124.530], ["M9", 204.000, 4.530], ["M9", 204.000, 44.530], ["M9", 204.000, 84.530], ["M9", 204.000, 124.530], ["M9", 210.200, 4.530], ["M9", 210.200, 44.530], ["M9", 210.200, 84.530], ["M9", 210.200, 124.530], ["M9", 216.600, 4.530], ["M9", 216.600, 44.530], ["M9", 216.600, 84.530], ["M9", 216.600, 124.530], ["M9", 224.000, 4.530], ["M9", 224.000, 44.530], ["M9", 224.000, 84.530], ["M9", 224.000, 124.530], ["M9", 230.200, 4.530], ["M9", 230.200, 44.530], ["M9", 230.200, 84.530], ["M9", 230.200, 124.530], ["M9", 236.600, 4.530], ["M9", 236.600, 44.530], ["M9", 236.600, 84.530], ["M9", 236.600, 124.530], ["M9", 244.000, 4.530], ["M9", 244.000, 44.530], ["M9", 244.000, 84.530], ["M9", 244.000, 124.530], ["M9", 250.200, 4.530], ["M9", 250.200, 44.530], ["M9", 250.200, 84.530], ["M9", 250.200, 124.530], ["M9", 256.600, 4.530], ["M9", 256.600, 44.530], ["M9", 256.600, 84.530], ["M9", 256.600, 124.530], ["M9", 264.000, 4.530], ["M9", 264.000, 44.530], ["M9", 264.000, 84.530], ["M9", 264.000, 124.530], ["M9", 270.200, 4.530], ["M9", 270.200, 44.530], ["M9", 270.200, 84.530], ["M9", 270.200, 124.530], ["M9", 276.600, 4.530], ["M9", 276.600, 44.530], ["M9", 276.600, 84.530], ["M9", 276.600, 124.530], ["M9", 284.000, 4.530], ["M9", 284.000, 44.530], ["M9", 284.000, 84.530], ["M9", 284.000, 124.530], ["M9", 290.200, 4.530], ["M9", 290.200, 44.530], ["M9", 290.200, 84.530], ["M9", 290.200, 124.530], ["M9", 296.600, 4.530], ["M9", 296.600, 44.530], ["M9", 296.600, 84.530], ["M9", 296.600, 124.530], ["M9", 304.000, 4.530], ["M9", 304.000, 44.530], ["M9", 304.000, 84.530], ["M9", 304.000, 124.530], ["M9", 310.200, 4.530], ["M9", 310.200, 44.530], ["M9", 310.200, 84.530], ["M9", 310.200, 124.530], ["M9", 316.600, 4.530], ["M9", 316.600, 44.530], ["M9", 316.600, 84.530], ["M9", 316.600, 124.530], ["M9", 324.000, 4.530], ["M9", 324.000, 44.530], ["M9", 324.000, 84.530], ["M9", 324.000, 124.530], ["M9", 330.200, 4.530], ["M9", 330.200, 44.530], ["M9", 330.200, 84.530], ["M9", 330.200, 124.530], ["M9", 336.600, 4.530], ["M9", 336.600, 44.530], ["M9", 336.600, 84.530], ["M9", 336.600, 124.530], ["M9", 344.000, 4.530], ["M9", 344.000, 44.530], ["M9", 344.000, 84.530], ["M9", 344.000, 124.530], ["M9", 350.200, 4.530], ["M9", 350.200, 44.530], ["M9", 350.200, 84.530], ["M9", 350.200, 124.530], ["M9", 356.600, 4.530], ["M9", 356.600, 44.530], ["M9", 356.600, 84.530], ["M9", 356.600, 124.530], ["M9", 364.000, 4.530], ["M9", 364.000, 44.530], ["M9", 364.000, 84.530], ["M9", 364.000, 124.530], ["M9", 370.200, 4.530], ["M9", 370.200, 44.530], ["M9", 370.200, 84.530], ["M9", 370.200, 124.530], ["M9", 376.600, 4.530], ["M9", 376.600, 44.530], ["M9", 376.600, 84.530], ["M9", 376.600, 124.530], ["M9", 384.000, 4.530], ["M9", 384.000, 44.530], ["M9", 384.000, 84.530], ["M9", 384.000, 124.530], ["M9", 390.200, 4.530], ["M9", 390.200, 44.530], ["M9", 390.200, 84.530], ["M9", 390.200, 124.530], ["M9", 396.600, 4.530], ["M9", 396.600, 44.530], ["M9", 396.600, 84.530], ["M9", 396.600, 124.530], ["M9", 404.000, 4.530], ["M9", 404.000, 44.530], ["M9", 404.000, 84.530], ["M9", 404.000, 124.530], ["M9", 410.200, 4.530], ["M9", 410.200, 44.530], ["M9", 410.200, 84.530], ["M9", 410.200, 124.530], ["M9", 416.600, 4.530], ["M9", 416.600, 44.530], ["M9", 416.600, 84.530], ["M9", 416.600, 124.530], ["M9", 424.000, 4.530], ["M9", 424.000, 44.530], ["M9", 424.000, 84.530], ["M9", 424.000, 124.530], ["M9", 430.200, 4.530], ["M9", 430.200, 44.530], ["M9", 430.200, 84.530], ["M9", 430.200, 124.530], ["M9", 436.600, 4.530], ["M9", 436.600, 44.530], ["M9", 436.600, 84.530], ["M9", 436.600, 124.530], ["M9", 444.000, 4.530], ["M9", 444.000, 44.530], ["M9", 444.000, 84.530], ["M9", 444.000, 124.530], ["M9", 450.200, 4.530], ["M9", 450.200, 44.530], ["M9", 450.200, 84.530], ["M9", 450.200, 124.530], ["M9", 456.600, 4.530], ["M9", 456.600, 44.530], ["M9", 456.600, 84.530], ["M9", 456.600, 124.530], ["M9", 464.000, 4.530], ["M9", 464.000, 44.530], ["M9", 464.000, 84.530], ["M9", 464.000, 124.530], ["M9", 470.200, 4.530], ["M9", 470.200, 44.530], ["M9", 470.200, 84.530], ["M9", 470.200, 124.530], ["M9", 476.600, 4.530], ["M9", 476.600, 44.530], ["M9", 476.600, 84.530], ["M9", 476.600, 124.530], ["M9", 484.000, 4.530], ["M9", 484.000, 44.530], ["M9", 484.000, 84.530], ["M9", 484.000, 124.530], ["M9", 490.200, 4.530], ["M9", 490.200, 44.530], ["M9", 490.200, 84.530], ["M9", 490.200, 124.530], ["M9", 496.600, 4.530], ["M9", 496.600, 44.530], ["M9", 496.600, 84.530], ["M9", 496.600, 124.530], ["M9", 504.000, 4.530], ["M9", 504.000, 44.530], ["M9", 504.000, 84.530], ["M9", 504.000, 124.530], ["M9", 510.200, 4.530], ["M9", 510.200, 44.530], ["M9", 510.200, 84.530], ["M9", 510.200, 124.530], ["M9", 516.600, 4.530], ["M9", 516.600, 44.530], ["M9", 516.600, 84.530], ["M9", 516.600, 124.530], ["M9", 524.000, 4.530], ["M9", 524.000, 44.530], ["M9", 524.000, 84.530], ["M9", 524.000, 124.530], ["M9", 530.200, 4.530], ["M9", 530.200, 44.530], ["M9", 530.200, 84.530], ["M9", 530.200, 124.530], ["M9", 536.600, 4.530], ["M9", 536.600, 44.530], ["M9", 536.600, 84.530], ["M9", 536.600, 124.530], ["M9", 544.000, 4.530], ["M9", 544.000, 44.530], ["M9", 544.000, 84.530], ["M9", 544.000, 124.530], ["M9", 550.200, 4.530], ["M9", 550.200, 44.530], ["M9", 550.200, 84.530], ["M9", 550.200, 124.530], ["M9", 556.600, 4.530], ["M9", 556.600, 44.530], ["M9", 556.600, 84.530], ["M9", 556.600, 124.530], ["M9", 564.000, 4.530], ["M9", 564.000, 44.530], ["M9", 564.000, 84.530], ["M9", 564.000, 124.530], ["M9", 570.200, 4.530], ["M9", 570.200, 44.530], ["M9", 570.200, 84.530], ["M9", 570.200, 124.530], ["M9", 576.600, 4.530], ["M9", 576.600, 44.530], ["M9", 576.600, 84.530], ["M9", 576.600, 124.530], ["M9", 584.000, 4.530], ["M9", 584.000, 44.530], ["M9", 584.000, 84.530], ["M9", 584.000, 124.530], ["M9", 590.200, 4.530], ["M9", 590.200, 44.530], ["M9", 590.200, 84.530], ["M9", 590.200, 124.530], ["M9", 596.600, 4.530], ["M9", 596.600, 44.530], ["M9", 596.600, 84.530], ["M9", 596.600, 124.530], ["M9", 604.000, 4.530], ["M9", 604.000, 44.530], ["M9", 604.000, 84.530], ["M9", 604.000, 124.530], ["M9", 610.200, 4.530], ["M9", 610.200, 44.530], ["M9", 610.200, 84.530], ["M9", 610.200, 124.530], ["M9", 616.600, 4.530], ["M9", 616.600, 44.530], ["M9", 616.600, 84.530], ["M9", 616.600, 124.530], ["M9", 624.000, 4.530], ["M9", 624.000, 44.530], ["M9", 624.000, 84.530], ["M9", 624.000, 124.530], ["M9", 630.200, 4.530], ["M9", 630.200, 44.530], ["M9", 630.200, 84.530], ["M9", 630.200, 124.530], ["M9", 636.600, 4.530], ["M9", 636.600, 44.530], ["M9", 636.600, 84.530], ["M9", 636.600, 124.530], ["M9", 644.000, 4.530], ["M9", 644.000, 44.530], ["M9", 644.000, 84.530], ["M9", 644.000, 124.530], ["M9", 650.200, 4.530], ["M9", 650.200, 44.530], ["M9", 650.200, 84.530], ["M9", 650.200, 124.530], ["M9", 656.600, 4.530], ["M9", 656.600, 44.530], ["M9", 656.600, 84.530], ["M9", 656.600, 124.530], ["M9", 664.000, 4.530], ["M9", 664.000, 44.530], ["M9", 664.000, 84.530], ["M9", 664.000, 124.530], ["M9", 670.200, 4.530], ["M9", 670.200, 44.530], ["M9", 670.200, 84.530], ["M9", 670.200, 124.530], ["M9", 676.600, 4.530], ["M9", 676.600, 44.530], ["M9", 676.600, 84.530], ["M9", 676.600, 124.530], ["M9", 684.000, 4.530], ["M9", 684.000, 44.530], ["M9", 684.000, 84.530], ["M9", 684.000, 124.530], ["M9", 690.200, 4.530], ["M9", 690.200, 44.530], ["M9", 690.200, 84.530], ["M9", 690.200, 124.530]]

# Power from the workload's measured window, where clk runs at its signed-off
# period, with register programming at that period too
workload = "+test=workload +setup_stretch=1"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# Spare codes of state registers that reset to a named state and move only
# between named states
[[coverage.exclude]]
module = "bank_slot"
text = ["default: begin"]
reason = "the slot state is reset to FREE and every transition names one of its six states, so the two spare codes are never reached"

[[coverage.exclude]]
module = "reg_bridge"
text = ["default: begin"]
reason = "the bridge state is reset to IDLE and moves only between IDLE, BUSY and ACKED, so its fourth code is never reached"

[[coverage.exclude]]
module = "reg_front"
text = ["default: begin"]
reason = "the front state is reset to FLUSH and moves only between its five named states, so its three spare codes are never reached"
