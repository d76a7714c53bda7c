include = ["signoff/enc_lane.limits.toml", "signoff/enc_lane.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/enc_lane/results/1_2_yosys.v"
odb = "build/enc_lane/results/6_final.odb"
gds = "build/enc_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_lane.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored as the interface specifies"

[[macro]]
name = "enc_tile"
lef = "build/enc_tile/views/enc_tile.lef"
gds = "build/enc_tile/results/6_final.gds"
lib = { slow = "build/enc_tile/views/enc_tile_slow.lib", typical = "build/enc_tile/views/enc_tile_typical.lib", fast = "build/enc_tile/views/enc_tile_fast.lib" }
report = "build/signoff/enc_tile_record/report.json"

# Every tile counts at the highest full-load power in place (tile 5 of run L21,
# 16.034 mW), so that power and drop are judged at the current of full load. The
# workload configurations include this file, and their ratios subtract that share.
[power]
macro_mw.enc_tile = 16.04

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain; each synchronizer's output is registered once (rtop, u_apb_regs.apb_reset), and every other register, clock gate and request flop of the domain takes that register, as does PREADY, which is its inverse, so the domain acts on one value at each edge and enters reset at one edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apply_req", "u_apb_regs.coef_req", "u_core_ctrl.apply_ack", "u_core_ctrl.coef_ack", "rtop"]
reason = "four-phase requests and acknowledges and the core-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.tile_enable", "u_apb_regs.tile_first", "u_apb_regs.tile_pair", "u_apb_regs.step", "u_apb_regs.loop_delay", "u_apb_regs.freeze", "u_apb_regs.sum_enable", "u_apb_regs.coef_tile", "u_apb_regs.coef_tap", "u_apb_regs.coef_wdata", "u_apb_regs.coef_write", "u_core_ctrl.core_rdata"]
reason = "held by the four-phase handshake while the other domain samples them after its synchronized request or acknowledge, under either reset: presetn resets the register file at the second pclk edge after it falls, after the core has acted on a risen request (within three clk_core edges), and core_rdata has no reset and loads only when a read completes, so rst_core_n cannot change it while the pclk side may sample it"
