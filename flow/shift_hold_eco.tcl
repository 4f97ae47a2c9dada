# SHIFT HOLD ECO
# Run by the layout tool from the repository root after flow/shift_hold_endpoints.tcl (make shift_hold).
# Each pin of its list gets a chain of buffers just ahead of it, enough to lift the pin's hold slack at FF
# to the margin on the extraction of the shift timing check. The pins are SI pins of scan flops, the
# lockup latch's D or SE pins, which only the shift mode uses, so functional paths keep their timing: the
# driver's net loses one load and gains a buffer input. Only the new cells move, and only the nets whose
# pins changed are routed again.
#
# SHIFT_HOLD_LIST     pins to delay, from flow/shift_hold_endpoints.tcl
# SHIFT_HOLD_MARGIN   hold slack in ps that each pin must reach (default 5)
source flow/settings.tcl
set list_file [expr {[info exists ::env(SHIFT_HOLD_LIST)] ? $::env(SHIFT_HOLD_LIST) : "$build_dir/shift_hold/endpoints.txt"}]
set margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 5.0}]
# The buffer and the delay counted for each, below what one adds at FF with its short input net
set buffer_master BUFx2_ASAP7_75t_L
set buffer_ps 6.0
set report_dir $build_dir/shift_hold
file mkdir $report_dir

read_corner_libraries
read_db $build_dir/eco/eco.odb
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The list: pin name, worst slack in ps, clock case
set pins {}
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
    puts "shift hold: unreadable line in $list_file: $line"
    exit 1
  }
  lappend pins $line
}
close $handle
puts "shift hold: [llength $pins] pins to delay"

remove_fillers
global_route -start_incremental

set new_cells {}
set changed_nets {}
set count 0
foreach entry $pins {
  lassign $entry name slack label
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "shift hold: no instance pin $name in the layout"
    exit 1
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lappend changed_nets $net
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffers [expr {max(1, int(ceil(($margin - $slack) / $buffer_ps)))}]
  set load $name
  for {set k 0} {$k < $buffers} {incr k} {
    set load_pin [get_pins -quiet [string map {[ \\[ ] \\]} $load]]
    if {[llength $load_pin] != 1} {
      puts "shift hold: pin $load not found by the timer"
      exit 1
    }
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $load_pin \
      -location $location -buffer_name shift_hold_buf -net_name shift_hold_net]
    # The new instance, as the database's object or the timer's
    set buffer_name [expr {[string match *dbInst* $buffer] ? [$buffer getName] : [get_full_name $buffer]}]
    lappend new_cells [$block findInst $buffer_name]
    set load "$buffer_name/A"
    incr count
  }
  puts [format "shift hold: %s at %.2f ps (%s), %d buffers" $name $slack $label $buffers]
}
puts "shift hold: $count buffers inserted"

# Only the new buffers move to legal sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt

# Clean-up routing, at most twice, while the router's check finds violations
tee -variable log "detailed_route -check_only -output_drc $report_dir/drc.rpt"
set violations 0
regexp {Number of violations = (\d+)} $log -> violations
for {set call 1} {$call <= 2 && $violations ne "0"} {incr call} {
  tee -variable log "detailed_route -output_drc $report_dir/drc.rpt -verbose 1"
  set violations 0
  regexp {.*Number of violations = (\d+)} $log -> violations
  puts "shift hold: clean-up route call $call left $violations violations"
}

# FILL AND CHECKS
filler_placement $fill_masters
global_connect
check_placement
tee -variable log "detailed_route -check_only -output_drc $report_dir/drc.rpt"
set violations 0
regexp {Number of violations = (\d+)} $log -> violations
puts "shift hold: $violations router violations"
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "shift hold: $antennas antenna violations"
save_stage shift_hold shift_hold
if {$violations ne "0" || $antennas != 0} { exit 1 }
