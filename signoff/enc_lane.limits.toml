kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_sym*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "rx_sample*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "out_sample*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_msym_per_s"
min = 1062.5

[[goal]]
figure = "die_area_um2"
max = 138609.0
