# lse_slice, the hardened partition of Horgen-LSE, placed four times in lse_top
kind = "block"
kit = "asap7"

# twice the slice's estimate of 26,000 cells
cells = 52000

# the slice's share of the drop at peak power; with the top's 1.8%, the 2.4% at peak is 3.0% at 1.25 times peak
[limits]
ir_drop_pct = 0.6

# slices route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# the outline at RTL freeze, 196.938 x 91.530 um, from 53% utilization on the final layout
[[goal]]
figure = "die_area_um2"
max = 18026
