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
