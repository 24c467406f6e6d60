# Tracking slice, the hardened partition placed NUM_SLICES times in sirente_dtu.
kind = "block"
kit = "asap7"
cells = 44000                        # twice the estimate of 22,000 cells a slice

[timing]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock, functional and at-speed memory BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0                    # the slice's share of the 3 % static drop; the top has 2 %

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5       # each SRAM macro, for IR

# outline fixed at RTL freeze: 119.664 x 117.180 um, 52 % utilization of its core
[[goal]]
figure = "die_area_um2"
max = 14025
