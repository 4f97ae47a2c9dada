# SHIFT HOLD ENDPOINTS
# Run by openroad from the repository root after the routed ECO. It extracts the routed wires as the shift
# timing check does (scripts/shift_skew_timing.tcl: the extraction rules, a SPEF file, the shift SDC at FF),
# and lists every chain endpoint and SE pin whose hold slack at FF falls below the margin in any of the
# check's three clock cases: ports aligned, clk_mgmt late and clk_core late by the offset. The shift hold
# ECO (flow/shift_hold_eco.tcl) delays each listed pin. The routed ECO judges hold on the router's own
# extraction, which read one chain path 9 ps better than this one on route-23.
#
# SHIFT_HOLD_DEF      routed DEF to judge (default: the routed ECO's)
# SHIFT_HOLD_LIST     file written, one line for each pin: pin name, worst slack in ps, case
# SHIFT_HOLD_MARGIN   hold slack in ps that each pin must reach (default 5)
source flow/settings.tcl
set def_file [expr {[info exists ::env(SHIFT_HOLD_DEF)] ? $::env(SHIFT_HOLD_DEF) : "$build_dir/eco/eco.def"}]
set list_file [expr {[info exists ::env(SHIFT_HOLD_LIST)] ? $::env(SHIFT_HOLD_LIST) : "$build_dir/shift_hold/endpoints.txt"}]
set margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 5.0}]
set skew 300
file mkdir [file dirname $list_file]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
set_thread_count 4
read_def $def_file

set spef [file rootname $list_file].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Nets with loads must all be annotated, as in the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength [get_pins -quiet -of_objects $net]] > ($pin ne "" ? 1 : 0)} { incr bare }
}
if {![regexp {Found \d+ unannotated} $annotation] || $bare > 0} {
  puts "shift hold: parasitics not confirmed, $bare nets with loads left unannotated"
  exit 1
}

set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]

# Chain endpoints and SE pins, as the check times them
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set ends [concat [get_pins -of_objects $scan_flops -filter "name == SI"] \
  [get_pins -quiet -of_objects [get_cells -quiet scan_lockup_0] -filter "name == D"] \
  [get_ports -quiet scan_out*] [get_fanout -from [get_ports scan_en] -flat -endpoints_only]]
if {[llength $ends] < [llength $scan_flops]} {
  puts "shift hold: only [llength $ends] endpoints for [llength $scan_flops] scan flops"
  exit 1
}

# Worst slack of each pin below the margin over the three cases
set clock [get_clocks clk_scan]
set worst [dict create]
foreach {label core_ps mgmt_ps} [list aligned 0 0 "mgmt_late" 0 $skew "core_late" $skew 0] {
  set_clock_latency -source -clock $clock $core_ps [get_ports clk_core]
  set_clock_latency -source -clock $clock $mgmt_ps [get_ports clk_mgmt]
  set count 0
  set last ""
  foreach path [find_timing_paths -path_delay min -scenes fast -to $ends -group_path_count [llength $ends] \
                  -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}] -sort_by_slack] {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    incr count
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $label]
    }
  }
  puts "shift hold: $label, $count endpoints below $margin ps at FF"
}

set out [open $list_file w]
puts $out "# pin worst_hold_slack_ps case (margin $margin ps, $def_file)"
dict for {name value} $worst {
  lassign $value slack label
  puts $out [format "%s %.2f %s" $name $slack $label]
  puts [format "shift hold: %s %.2f ps (%s)" $name $slack $label]
}
close $out
puts "shift hold: [dict size $worst] pins listed in $list_file"
