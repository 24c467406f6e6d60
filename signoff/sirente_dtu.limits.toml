# Sirente-DTU top level, with its slices as hardened blocks.
kind = "block"
kit = "asap7"
cells = 32000                        # twice the top's own estimate of 16,000 cells

[timing]
max_delay_ns = 1.0                   # crossings between clk and reg_clk, asynchronous inputs

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# south edge: write records from the DMA engine
[[timing.port]]
name = ["wr_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# north edge: AXI4 write master to the NoC router
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# west edge: register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# west edge: scan
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                    # the top's share of the 3 % static drop; each slice has 1 %

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained rate of the top bench's workload, with addresses spread over slices
[[goal]]
figure = "bench_writes_per_cycle"
min = 1.0

# March test over all 24 macros, from start to done
[[goal]]
figure = "bench_bist_cycles"
max = 5000

# outline fixed at RTL freeze: 535.680 x 267.840 um, 2:1, from the slice outline and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 143480
