source flow/settings.tcl
set def_file [expr {[info exists ::env(SHIFT_TIMING_DEF)] ? $::env(SHIFT_TIMING_DEF) : "$build_dir/final/final.def"}]
set work_dir [expr {[info exists ::env(SHIFT_TIMING_DIR)] ? $::env(SHIFT_TIMING_DIR) : "build/shift_timing"}]
set skew [expr {[info exists ::env(SHIFT_SKEW_PS)] ? $::env(SHIFT_SKEW_PS) : 300}]
file mkdir $work_dir
set failures 0

# LIBRARIES AND LAYOUT
# Setup is judged at SS and hold at FF
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
set_thread_count 4
read_def $def_file
puts "shift timing: $def_file"

# PARASITICS
# The extraction reaches the timer only through a SPEF file.
set spef $work_dir/$design.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Only drivers of nets without loads may be left unannotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength [get_pins -quiet -of_objects $net]] > ($pin ne "" ? 1 : 0)} { incr bare }
}
if {![regexp {Found \d+ unannotated} $annotation] || $bare > 0} {
  puts "shift timing: parasitics not confirmed, $bare nets with loads left unannotated FAIL"
  incr failures
}

# SHIFT CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE
# The shift SDC leaves scan_en free, so that its paths are timed, and a constant on an ICG's SE pin
# would also drop the gate's only rising clock arc in OpenSTA. scan_en must reach SE pins alone.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set scan_enables [get_fanout -from [get_ports scan_en] -flat -endpoints_only]
foreach pin $scan_enables {
  set cell [get_property [$pin instance] ref_name]
  if {[get_property $pin name] ne "SE" || ![regexp {^(SDF|ICG)} $cell]} {
    puts "shift timing: scan_en also reaches [get_full_name $pin] ($cell) FAIL"
    incr failures
  }
}

# CHAIN ENDPOINTS
# In shift the flops take SI and the clock gates are open, so nothing at the D pins, the SRAM inputs
# or the clock-gate enables reaches the chains. OpenSTA would still time the D pins, because the kit's
# scan flops carry an unconditional D check beside the ones qualified by SE.
set lockup [get_cells -quiet scan_lockup_0]
if {$lockup eq ""} {
  puts "shift timing: no lockup latch scan_lockup_0 FAIL"
  incr failures
}
set chain_ends [concat [get_pins -of_objects $scan_flops -filter "name == SI"] \
  [get_pins -quiet -of_objects $lockup -filter "name == D"] [get_ports scan_out*]]
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set chain_names {}
foreach pin $chain_ends { dict set chain_names [get_full_name $pin] 1 }
set open_ends 0
foreach name [lrange [split [string trim $unconstrained] \n] 1 end] {
  if {[dict exists $chain_names [string trim $name]]} { incr open_ends }
}
puts "shift timing: [llength $chain_ends] chain endpoints, $open_ends unconstrained [expr {$open_ends ? {FAIL} : {PASS}}]"
if {$open_ends} { incr failures }

# Registers on the clk_mgmt tree; the rest hang on clk_core
set mgmt_cells {}
set mgmt_registers {}
foreach pin [get_fanout -from [get_ports clk_mgmt] -flat -endpoints_only] {
  lappend mgmt_registers [$pin instance]
  dict set mgmt_cells [get_full_name [$pin instance]] 1
}

# Chain paths from clk_core flops into clk_mgmt flops, if any
set mgmt_inputs [get_pins -of_objects $mgmt_registers -filter "name == SI"]
set crossings {}
foreach path [find_timing_paths -path_delay max -scenes slow -to $mgmt_inputs -group_path_count [llength $mgmt_inputs] \
                -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] > 0 && ![dict exists $mgmt_cells [file dirname $start]]} {
    lappend crossings [list [get_property $path startpoint] [get_property $path endpoint]]
  }
}
puts "shift timing: [llength $crossings] chain paths from clk_core into clk_mgmt"

# Port and source latency of each clock in a full_clock_expanded report
proc clock_sources {report} {
  set pattern {(-?[\d.]+)\s+-?[\d.]+\s+clock source latency\n\s*-?[\d.]+\s+-?[\d.]+ [v^] (\w+) \(in\)}
  set pairs {}
  foreach {match latency port} [regexp -all -inline $pattern $report] { lappend pairs [list $port $latency] }
  return $pairs
}

# The offset must show on every clock of the report, and each port named must be among them.
proc offsets_shown {report ports latency} {
  set pairs [clock_sources $report]
  if {$pairs eq "" || [regexp {unconstrained|No paths found} $report]} { return 0 }
  foreach port $ports {
    if {[lsearch -exact -index 0 $pairs $port] < 0} { return 0 }
  }
  foreach pair $pairs {
    lassign $pair port value
    if {![dict exists $latency $port] || abs($value - [dict get $latency $port]) > 0.005} { return 0 }
  }
  return 1
}

# CASES
# The later port gets the offset as source latency on the one shift clock.
set clock [get_clocks clk_scan]
foreach {label core_ps mgmt_ps} [list aligned 0 0 "mgmt +$skew ps" 0 $skew "core +$skew ps" $skew 0] {
  set_clock_latency -source -clock $clock $core_ps [get_ports clk_core]
  set_clock_latency -source -clock $clock $mgmt_ps [get_ports clk_mgmt]
  set latency [dict create clk_core $core_ps clk_mgmt $mgmt_ps]

  # Crossing through the lockup latch, from a clk_mgmt flop to a clk_core flop
  if {$lockup ne ""} {
    with_output_to_variable into { report_checks -path_delay min_max -to [get_pins scan_lockup_0/D] -format full_clock_expanded }
    with_output_to_variable out_of { report_checks -path_delay min_max -through [get_pins scan_lockup_0/Q] -format full_clock_expanded }
    puts $into
    puts $out_of
    # Two paths into the latch and two out of it, each with a launch and a capture clock
    set shown [expr {[offsets_shown $into clk_mgmt $latency] && [offsets_shown $out_of {clk_mgmt clk_core} $latency]
                     && [llength [clock_sources $into$out_of]] == 8}]
    puts "shift timing: $label, lockup paths: clk_core +$core_ps ps, clk_mgmt +$mgmt_ps ps [expr {$shown ? {PASS} : {FAIL}}]"
    if {!$shown} { incr failures }
  }

  # The worst crossing from clk_core into clk_mgmt
  if {$crossings ne ""} {
    lassign [lindex $crossings 0] start end
    with_output_to_variable report { report_checks -path_delay min_max -from $start -to $end -format full_clock_expanded }
    puts $report
    set shown [offsets_shown $report {clk_core clk_mgmt} $latency]
    puts "shift timing: $label, clk_core into clk_mgmt: clk_core +$core_ps ps, clk_mgmt +$mgmt_ps ps [expr {$shown ? {PASS} : {FAIL}}]"
    if {!$shown} { incr failures }
  }

  # Worst slack over the chain endpoints, and over scan_en's paths to the SE pins
  foreach {what ends} [list "" $chain_ends "scan_en, " $scan_enables] {
    foreach {check delay scene} {setup max slow hold min fast} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $ends -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts "shift timing: $label, $what$check at $scene: no path FAIL"
        incr failures
        continue
      }
      # Path ends die with the next search, so their properties are taken before the report.
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      report_checks -path_delay $delay -scenes $scene -to $end -format full_clock_expanded
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
      if {$slack < 0} { incr failures }
      puts [format "shift timing: %s, %s%s at %s: worst %.1f ps (%s -> %s) %s" $label $what $check $scene $slack \
        [get_full_name $start] [get_full_name $end] $verdict]
    }
  }
}

puts "shift timing: [expr {$failures ? "$failures failures" : "all cases pass"}]"
exit [expr {$failures ? 1 : 0}]
