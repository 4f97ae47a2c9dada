source flow/settings.tcl
read_libraries
read_db $build_dir/scan/scan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $place_min_layer-$place_max_layer -clock $place_clock_min_layer-$place_max_layer
set_global_routing_layer_adjustment $place_min_layer-$place_max_layer $place_layer_adjustment

# GLOBAL PLACEMENT
# Incremental from the scan stage, so that chains and scan enable groups stay local.
global_placement -timing_driven -incremental -density $place_density
# Every switching port gets a buffer of its own, which also leaves hold repair a net to pad.
buffer_ports -buffer_cell $scan_port_buffer_master
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# A second round after legalisation wins back what the moves to legal sites cost the late paths.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
save_stage place placed

# PLACED TIMING
set report_dir $build_dir/place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
tee -file $report_dir/timing.rpt -quiet "report_checks -path_delay max -group_path_count $place_report_paths -format summary"
tee -file $report_dir/timing.rpt -append -quiet {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}
tee -file $report_dir/timing.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
foreach clock {clk_core clk_mgmt} {
  foreach delay {max min} check {setup hold} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 -to [get_clocks $clock]] {get_property $path slack}]
    if {$slacks ne {}} { puts [format "place: worst %s slack to %s registers %.1f ps" $check $clock [tcl::mathfunc::min {*}$slacks]] }
  }
}
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# CONGESTION
foreach {layer adjustment} $route_layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
