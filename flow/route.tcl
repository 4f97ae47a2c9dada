source flow/settings.tcl
read_corner_libraries
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
set report_dir $build_dir/route
file mkdir $report_dir

proc report_slack {step} {
  foreach scene {slow fast} {
    foreach delay {max min} check {setup hold} {
      puts [format "route: %s, worst %s slack at %s %.1f ps, total negative %.1f ps" $step $check $scene \
        [worst_slack -$delay -scene $scene] [total_negative_slack -$delay -scene $scene]]
    }
  }
}

# GLOBAL ROUTE
tee -variable log "global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt"
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $log -> overflow
puts "route: $overflow gcell edges over capacity"
estimate_parasitics -global_routing
report_slack "global route"
report_checks -path_delay max -scene slow -group_path_count 5 -format end

# SETUP REPAIR ON GLOBAL ROUTES
# Only the nets that repair touches are routed again, so that the others keep the routes it timed.
# The aligners' long select and rotation wires miss setup by 600 to 700 ps once routed and extracted,
# against 40 ps to spare on the placement estimate, so setup repair runs here on the routes. Hold waits
# for the ECO on the extracted layout: on global routes the clock nets read too slow, and on one run
# hold repair here added 29,000 buffers for misses that extraction did not confirm, which closed the
# die to routing. Setup repair changes no clock net (no last gasp), so that the tree keeps its skew.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
detailed_placement
check_placement
tee -variable log "global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt"
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $log -> overflow
puts "route: $overflow gcell edges over capacity after repair"
estimate_parasitics -global_routing
report_slack "repaired"
report_checks -path_delay max -scene slow -group_path_count 5 -format end
# Edges over the adjusted capacity that still have free tracks are left to detailed routing; an edge
# without a free track stops the stage.
if {$overflow > 0 && ![regexp {all have free tracks} $log]} {
  error "route: $overflow gcell edges over capacity, some without a free track; detailed routing not started"
}
save_stage route global

# DETAILED ROUTE
# The router cures antenna violations at its end; the count below is held to zero. Its markers are
# written every eight iterations, so that a route that does not close shows where. A call that stops
# with violations left is followed by up to two more, which go on from its wires.
set violations {}
for {set call 1} {$call <= 3 && $violations ne "0"} {incr call} {
  tee -variable log "detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 8 -verbose 1"
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
  puts "route: detailed route call $call left $violations violations"
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $antennas antenna violations"

# FILL
filler_placement $fill_masters
global_connect
check_placement
save_stage route route

# ROUTED TIMING
# After the database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "extracted"
tee -file $report_dir/timing.rpt -quiet "report_checks -path_delay max -scene slow -group_path_count 20 -format summary"
tee -file $report_dir/timing.rpt -append -quiet "report_checks -path_delay min -scene fast -group_path_count 20 -format summary"
tee -file $report_dir/timing.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
