# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name async_clk -period 5000 [get_ports async_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk async_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk async_clk}]

# async_clk has no phase relation to clk
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks async_clk]

# drivers and inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The west column's clock arrives late from the clock pin in the north-east, so the inputs there need a late minimum.
set_input_delay -clock clk -max 300 [get_ports {data_in quiet_in}]
set_input_delay -clock clk -min 250 [get_ports {data_in quiet_in}]
set_input_delay -clock async_clk -max 200 [get_ports async_in]
set_input_delay -clock async_clk -min 100 [get_ports async_in]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
