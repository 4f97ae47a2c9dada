# CLOCKS
# The tester drives both clock ports with one shift clock
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_mgmt}]
set_clock_uncertainty -setup 75 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Neither reset moves while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
# Neither reset moves while the chains shift
set_case_analysis 1 [get_ports rst_mgmt_n]

# UNUSED DATA AND ENABLE INPUTS
# The tester holds scan_en at 1 through the shift, and it reaches the SE pin of every scan flop and every
# clock gate (scripts/check_floorplan.tcl checks that every SE pin follows scan_en), so the flops capture
# SI and the gates pass the clock whatever their enables do. The kit's cells time D and ENA against the
# clock whatever SE is, so paths that end at these pins are false in this mode. Without this, the
# functional paths between the two clock trees, which are asynchronous in functional mode, read as hold
# misses of up to 108 ps.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == D"]
# Clock gate enables, as above
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]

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
set scan [at_mean_arrival clk_scan]
set chain0_in [get_ports {scan_in[0]}]
set inputs [all_inputs -no_clocks]
set inputs [lsearch -all -inline -not -exact $inputs $chain0_in]
# scan_en is timed like every other shift input, to the SE pins of the scan flops and the clock gates, so
# its tree must settle within the 10 ns shift cycle less a margin of 3,075 ps. That margin is the 3.0 ns
# that the tester and the chip take outside the block, plus the 75 ps setup uncertainty. The port and
# the SE pins have no case analysis, since a constant ends every path into the pin that carries it.
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
# Chain 0 starts on clk_mgmt flops, so its input counts from the clock at its first flop, which follows
# the clk_mgmt port when the tester sets the two ports apart. That edge comes up to 160 ps ahead of the
# mean arrival, which the clk_core flops set, so 3.2 ns here keeps at least 3.0 ns against the mean.
set chain0_first [get_pins -of_objects [get_cells -of_objects [get_fanout -from $chain0_in -flat -endpoints_only]] -filter "name == CLK"]
set_input_delay -clock clk_scan -reference_pin $chain0_first -max 3200 $chain0_in
set_input_delay -clock clk_scan -reference_pin $chain0_first -min 0 $chain0_in
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
