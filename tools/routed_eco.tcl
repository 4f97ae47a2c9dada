# ROUTED TIMING ECO
# Run by laypnr from the repository root after the route stage (make eco). It repairs setup, hold, slew
# and capacitance on the routed database with the router's extraction, routes only what changed, and
# takes back any round that made the layout worse (repair_routed_timing). Fill is taken out first, so
# that new and resized cells find sites, and laid again after.
source flow/settings.tcl
read_corner_libraries
read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
# scan_en is released from the functional SDC's case analysis, so that the repairs see its nets, and is
# timed to the SE pins as the shift mode times it: 3.0 ns outside the block, the rest of the 10 ns shift
# cycle, and hold on the launch edge. Only the setup uncertainty differs, clk_core's 30 ps against the
# shift clock's 75 ps. The late delay reuses the SDC's reference pin ($core), so that it replaces the
# functional 500 ps.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
# The shift mode refers scan_en to the mean arrival of the shift clock over the sinks of both clock ports,
# which the earlier clk_mgmt tree pulls ahead of clk_core's mean: sign-off read the hold of one SE pin 4.4
# ps worse than this script on route-22 (signoff-13). The early delay is set 10 ps before clk_core's mean.
set_input_delay {*}$core -min -10 [get_ports scan_en]
# The SDC's crossing false path leaves the clk_mgmt registers' SE pins without hold from clk_core. They
# are held here against their own clock 300 ps late, the offset between the clock ports that the shift
# timing script allows.
set_input_delay {*}$mgmt -min -300 -add_delay [get_ports scan_en]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
set report_dir $build_dir/eco
file mkdir $report_dir

proc report_slack {step} {
  foreach scene {slow fast} {
    foreach delay {max min} check {setup hold} {
      puts [format "eco: %s, worst %s slack at %s %.1f ps, total negative %.1f ps" $step $check $scene \
        [worst_slack -$delay -scene $scene] [total_negative_slack -$delay -scene $scene]]
    }
  }
}

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing
report_slack "routed"

# REPAIR
# The clock tree stays as routed: evening it out on one trial cost 26 ps of setup at SS. Sign-off reads
# its own extraction, so setup and hold keep eco_setup_margin and eco_hold_margin in hand. Routing in each round
# is bounded, so that a round that does not close ends and is taken back.
remove_fillers

# CLOCK LEAVES
# Registers far from their leaf buffer move to a nearer leaf net of the same gate, or under a new buffer;
# only the nets that changed are routed again.
source flow/clock_leaf_repair.tcl
global_route -start_incremental
set changed [repair_clock_leaves]
set new_cells [lmap inst [[ord::get_db_block] getInsts] { if {[string match clock_leaf_* [$inst getName]]} { set inst } else { continue } }]
lappend new_cells {*}$clock_leaf_resized
if {$new_cells ne {}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
foreach net $changed {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_time_limit $eco_route_seconds -output_drc $report_dir/drc.rpt
extract_parasitics {*}$extract_args -for_timing
report_slack "clock leaves"

# The routed repair's own setup pass changed nothing on one layout that missed by 105 ps, while a plain
# setup repair on the same extraction closed it; so the plain repair comes first and the routed rounds
# route its cells and mend hold and limits.
repair_timing -setup -setup_margin $eco_setup_margin
report_slack "setup repair"
repair_routed_timing -rounds 3 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $extract_args -repair_args {-skip_last_gasp} \
  -route_args [list -droute_time_limit $eco_route_seconds -output_drc $report_dir/drc.rpt]

# CLEAN-UP ROUTING
# The rounds' routing is bounded and may leave violations; the router is called again on the whole
# design, at most twice, while any remain.
tee -variable log "detailed_route -check_only -output_drc $report_dir/drc.rpt"
set violations 0
regexp {Number of violations = (\d+)} $log -> violations
for {set call 1} {$call <= 2 && $violations ne "0"} {incr call} {
  tee -variable log "detailed_route -output_drc $report_dir/drc.rpt -verbose 1"
  set violations 0
  regexp {.*Number of violations = (\d+)} $log -> violations
  puts "eco: clean-up route call $call left $violations violations"
}

# FILL AND CHECKS
filler_placement $fill_masters
global_connect
check_placement
tee -variable log "detailed_route -check_only -output_drc $report_dir/drc.rpt"
set violations 0
regexp {Number of violations = (\d+)} $log -> violations
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $antennas antenna violations"
save_stage eco eco

# ECO TIMING
extract_parasitics {*}$extract_args -for_timing
report_slack "repaired"
tee -file $report_dir/timing.rpt -quiet "report_checks -path_delay max -scene slow -group_path_count 20 -format summary"
tee -file $report_dir/timing.rpt -append -quiet "report_checks -path_delay min -scene fast -group_path_count 20 -format summary"
tee -file $report_dir/timing.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
