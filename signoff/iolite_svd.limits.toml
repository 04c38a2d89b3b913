# Iolite-SVD, flat ASAP7 hard macro: the specification's limits.
kind = "block"
kit = "asap7"

# ceiling: twice the 81,000-cell estimate
cells = 162000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop budget for the SRAMs
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0

# core clock, 1.4 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# register-port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# the precoder sits farther away
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# tester budget during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one symbol's results out within a 13.6 us symbol at 1.4 GHz
[[goal]]
figure = "bench_symbol_cycles"
max = 19040

# outline at 62% utilization and about 1.8:1, fixed at RTL freeze.
# Frozen with the two-lane RTL: a die of 330.534 x 184.680 um (1.79:1),
# a core of 328.374 x 182.520 um. Release 1's frozen die was 49,335 um2.
[[goal]]
figure = "die_area_um2"
max = 61043.1
