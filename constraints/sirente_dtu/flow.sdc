# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# test_mode, scan_en and bist_mode stay free, so that their fanout trees and the shift paths get repaired too

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk and reg_clk are asynchronous. The register port crosses by a level handshake through
# two-flop synchronizers with its fields held, so every path between the clocks is bounded to one
# core cycle instead of being timed, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Both resets are asynchronous at the pins and enter through reset synchronizers. Each pin is
# bounded to one core cycle from its own clock. Its hold is repaired here although the functional modes
# do not check it, because in shift the tester drives both pins with the shift clock. The bound counts the clock
# latencies, because the input delay is taken at the mean arrival and would otherwise count that latency
# against the bound alone.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports reg_rst_n]
set_max_delay 1000 -from [get_ports {rst_n reg_rst_n}]

# test pins, west edge; they hold still within a mode
set_input_delay {*}$core -max 100 [get_ports {test_mode scan_en bist_mode}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en bist_mode}]
# Into the register port's domain they are bounded like the resets, with the clock latencies counted, since the
# input delay already holds the core clock's mean arrival.
set_max_delay 1000 -from [get_ports {test_mode scan_en bist_mode}] -to [get_clocks reg_clk]

# write-record port, south edge
set_input_delay {*}$core -max 400 [get_ports {wr_valid wr_addr[*] wr_len[*] wr_func[*]}]
set_input_delay {*}$core -min 0 [get_ports {wr_valid wr_addr[*] wr_len[*] wr_func[*]}]
set_output_delay {*}$core -max 400 [get_ports wr_ready]
set_output_delay {*}$core -min 0 [get_ports wr_ready]

# axi write master, north edge
set_input_delay {*}$core -max 500 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_input_delay {*}$core -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_output_delay {*}$core -max 550 [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set_output_delay {*}$core -min 0 [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]

# register port, west edge
set_input_delay {*}$register_port -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan pins carry no data outside shift. They keep a tenth of a core cycle outside, so that every
# endpoint stays constrained without a budget that no chain needs.
set last [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 100 [get_ports scan_in\[$last\]]
set_input_delay {*}$register_port -min 0 [get_ports scan_in\[$last\]]
set_output_delay {*}$register_port -max 100 [get_ports scan_out\[$last\]]
set_output_delay {*}$register_port -min 0 [get_ports scan_out\[$last\]]
