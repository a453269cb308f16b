# txdpd_m3: limits of the specification for the derivative at M = 3
kind = "block"
kit = "asap7"

# 55,000 cells estimated at M = 3; ceiling at twice that, since synthesis settings alone move the count by half
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis at the slow corner, with the specification's macro powers
[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.4
macro_mw.fakeram7_64x28 = 0.5

# core clock in functional mode, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "lb_in_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "tx_out_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.420]

# ports that the specification gives no budget (tx_in_tready, and rst_n and the scan pins in func mode) take TX in's input and the status output budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# scan shift: tester budgets at 30% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# one complex sample per cycle in the sustained run
[[goal]]
figure = "bench_forward_samples_per_cycle"
min = 1.0

# input register to output register, longest over all runs
[[goal]]
figure = "bench_max_forward_latency_cycles"
max = 16

# one update per 256 cycles at M = 3 (13 unknowns), growing with the square of the unknowns
[[goal]]
figure = "update_interval_at_13_unknowns"
value = "bench_update_interval_cycles * 169 / bench_unknowns ** 2"
max = 256

# each update's recursion completes within its interval
[[goal]]
figure = "update_margin_cycles"
value = "bench_update_interval_cycles - bench_max_update_cycles"
min = 0

# the derivative's bench runs at M = 3 itself, so the interval above is measured, not scaled
[[goal]]
figure = "bench_unknowns"
min = 13
max = 13

# outline fixed at the first full pass: the 2:1 core at 45% starting utilization (231.660 x 115.830 um) in a 235.980 x 120.150 um die
[[goal]]
figure = "die_area_um2"
min = 28345
max = 28360
