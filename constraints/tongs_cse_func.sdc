# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_mgmt -period 2500 [get_ports clk_mgmt]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_mgmt}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_mgmt}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mgmt [at_mean_arrival clk_mgmt]

# AXI manager, south
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 500 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Snapshot ports, north
set snp_in [get_ports -filter "direction == input" snp_*]
set snp_out [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$core -max 400 $snp_in
set_input_delay {*}$core -min 0 $snp_in
set_output_delay {*}$core -max 400 $snp_out
set_output_delay {*}$core -min 0 $snp_out

# Drain handshakes and loop counters, west
set drn_in [get_ports -filter "direction == input" drn_*]
set drn_out [get_ports -filter "direction == output" drn_*]
set_input_delay {*}$core -max 450 $drn_in
set_input_delay {*}$core -min 0 $drn_in
set_output_delay {*}$core -max 450 $drn_out
set_output_delay {*}$core -min 0 $drn_out

# Management link, east
set mgmt_in [get_ports -filter "direction == input" mgmt_*]
set mgmt_out [get_ports -filter "direction == output" mgmt_*]
set_input_delay {*}$mgmt -max 1000 $mgmt_in
set_input_delay {*}$mgmt -min 0 $mgmt_in
set_output_delay {*}$mgmt -max 1000 $mgmt_out
set_output_delay {*}$mgmt -min 0 $mgmt_out

# Scan, east
# Chain 0 starts on the clk_mgmt flops and crosses to clk_core through its lockup latch, so its input
# is timed on clk_mgmt. Every chain ends on clk_core flops.
set scan_in_mgmt [get_ports {scan_in[0]}]
set scan_in_core [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_out [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$mgmt -max 500 $scan_in_mgmt
set_input_delay {*}$mgmt -min 0 $scan_in_mgmt
set_input_delay {*}$core -max 500 $scan_in_core
set_input_delay {*}$core -min 0 $scan_in_core
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 500 $scan_out
set_output_delay {*}$core -min 0 $scan_out
# The tester holds scan_en low in functional operation, so no path from it is timed in this mode. The
# shift mode times its tree to the SE pins of the 33,800 scan flops and 2,700 clock gates against the
# 10 ns shift clock. That tree cannot meet a 500 ps functional budget and needs none.
set_case_analysis 0 [get_ports scan_en]

# RESETS
# Zero delays only make the pins startpoints of the bound below
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_mgmt 0 [get_ports rst_mgmt_n]
# Both resets are asynchronous at the pins and enter through reset_sync, so they get a bound instead of a budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_mgmt_n}]
# A reset edge may land anywhere in the cycle, so the first synchroniser stage has no hold relation to it
set_false_path -hold -from [get_ports {rst_core_n rst_mgmt_n}]

# CROSSINGS
# The two clocks are asynchronous and every crossing ends in sync_cell or is FIFO data qualified by one, so crossings get a bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# No phase relation between the clocks, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
