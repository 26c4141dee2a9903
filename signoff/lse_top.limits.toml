# lse_top, the top level of Horgen-LSE with four lse_slice partitions
kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 cells
cells = 32000

# the top's share of the drop at peak power; with the slice's 0.6%, the 2.4% at peak is 3.0% at 1.25 times peak
[limits]
ir_drop_pct = 1.8

# the top routes on M1 to M7, and M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# ring clock, 250 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# event port, driven unregistered by the parser's last match stage
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# export stream
[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, 40% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one event accepted in every cycle of the workload's measured window
[[goal]]
figure = "bench_event_rate"
min = 0.99

# one sample delivered in every cycle while every closing event pairs
[[goal]]
figure = "bench_sample_rate"
min = 0.99

# the outline at RTL freeze, 403 x 270 um: four slices, a 9 um channel in each row and the spine, about 1.5:1
[[goal]]
figure = "die_area_um2"
max = 108810
