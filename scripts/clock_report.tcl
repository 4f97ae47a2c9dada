source flow/settings.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/$stage/$stage.odb"}]
# The specification's clock targets, at SS
set skew_limit 30.0
set insertion_limit 350.0
set root_fanout_limit 64
# Sign-off's bars: clock-pin slew at TT, and each register on a port path near its clock's mean arrival
set clock_slew_limit 60.0
set port_offset_share [expr {[info exists ::env(CLOCK_PORT_SHARE)] ? $::env(CLOCK_PORT_SHARE) : 0.05}]
set port_offset_least [expr {[info exists ::env(CLOCK_PORT_LEAST)] ? $::env(CLOCK_PORT_LEAST) : 30.0}]

# LIBRARIES
# The TT views serve only the clock-pin slew.
set typical_libs {}
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
  }
  lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_masters { lappend typical_libs $platform_dir/lib/NLDM/$macro.lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners slow typical fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
set_thread_count $thread_count
read_db $db_file
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set misses 0

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getWire] ne ""} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock report: $db_file, $parasitics"

# LATENCY AT EACH REGISTER
# Late arrival of the active edge at each flop's clock pin; SRAMs and clock gates are no registers here.
proc latencies {clock scene} {
  set found {}
  set head "([get_name $clock] ^) r"
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property [$pin instance] liberty_cell] name]
    if {[regexp {^(ICG|fakeram)} $master]} { continue }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] $late
    }
  }
  return $found
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output, by their clock pins. Paths under a
# set_max_delay (the reset inputs) are left out, as sign-off does.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core clk_mgmt}} { lappend inputs $port }
}
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} { dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1 }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] { dict set port_pins [get_full_name $pin] 1 }
puts "clock report: [dict size $port_pins] register clock pins on port paths"

foreach clock_name {clk_core clk_mgmt} {
  set clock [get_clocks $clock_name]
  set port_bar [expr {max($port_offset_share * [get_property $clock period], $port_offset_least)}]
  set port_net [[$block findBTerm $clock_name] getNet]
  set root_fanout [llength [$port_net getITerms]]
  if {$root_fanout > $root_fanout_limit} {
    puts [format "clock %s: no tree, the port drives %d pins" $clock_name $root_fanout]
    incr misses
    continue
  }
  foreach scene {slow typical fast} {
    set found [latencies $clock $scene]
    if {[dict size $found] == 0} {
      puts "clock $clock_name $scene: no register latency found"
      incr misses
      continue
    }
    set values [dict values $found]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set skew [expr {$high - $low}]
    set verdict ""
    if {$scene eq "slow"} {
      set pass [expr {$skew <= $skew_limit && $high <= $insertion_limit}]
      set verdict [expr {$pass ? " PASS" : " FAIL"}]
      if {!$pass} { incr misses }
    }
    puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps%s" \
      $clock_name $scene [dict size $found] $low $high $mean $skew $verdict]
    set ranked [lsort -real -stride 2 -index 1 $found]
    puts "  earliest [lindex $ranked 0], latest [lindex $ranked end-1]"

    set worst_offset -1.0
    set over 0
    set count 0
    dict for {pin late} $found {
      if {![dict exists $port_pins $pin]} { continue }
      incr count
      set offset [expr {abs($late - $mean)}]
      if {$offset > $port_bar} { incr over }
      if {$offset > $worst_offset} { set worst_offset $offset; set worst_pin $pin }
    }
    if {$count == 0} {
      puts "clock $clock_name $scene: no port register found"
      incr misses
      continue
    }
    set pass [expr {$over == 0}]
    if {!$pass} { incr misses }
    puts [format "clock %s %s: port registers %d, worst %.1f ps from the mean at %s, %d over %.1f ps%s" \
      $clock_name $scene $count $worst_offset $worst_pin $over $port_bar [expr {$pass ? " PASS" : " FAIL"}]]
  }
}

# CLOCK-PIN SLEW AT TT
set worst_slew -1.0
set over 0
set count 0
set typical [list [sta::find_scene typical]]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^fakeram} [get_property [get_property [$pin instance] liberty_cell] name]]} { continue }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 2], [$vertex slew_scenes_string fall $typical max 0 2])}]
  incr count
  if {$slew > $clock_slew_limit} {
    incr over
    set net [[[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [[$net getFirstOutput] getInst]
    lappend slow_pins [format "  %s %.1f ps, net %s from %s (%s), %d pins" [get_full_name $pin] $slew \
      [$net getName] [$driver getName] [[$driver getMaster] getName] [llength [$net getITerms]]]
  }
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
set pass [expr {$count > 0 && $over == 0}]
if {!$pass} { incr misses }
puts [format "clock slew typical: %d clock pins, worst %.1f ps at %s, %d over %.1f ps%s" \
  $count $worst_slew $worst_pin $over $clock_slew_limit [expr {$pass ? " PASS" : " FAIL"}]]
foreach line [lrange $slow_pins 0 39] { puts $line }

# SRAM CLOCKS
# Each SRAM's lead over the mean arrival at the flops that drive its inputs, at SS.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins "[$inst getName]/clk"]]
  if {![regexp {\(clk_core \^\) r\s+[-\d.]+:([-\d.]+)} $text -> macro_late]} {
    puts "sram [$inst getName]: clock pin not reached by clk_core"
    incr misses
    continue
  }
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL" && $net ne ""} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} { break }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} { set net [[$source findITerm A] getNet]; continue }
      if {[regexp {^(SDF|DFF)} $master]} {
        with_output_to_variable flop_text [list report_arrival -scene slow -digits 3 [get_pins "[$source getName]/CLK"]]
        if {[regexp {\(clk_core \^\) r\s+[-\d.]+:([-\d.]+)} $flop_text -> late]} { lappend arrivals $late }
      }
      break
    }
    if {[llength $arrivals] >= 32} { break }
  }
  if {$arrivals eq {}} {
    puts [format "sram %s: clock %.1f ps, no driving flop found" [$inst getName] $macro_late]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "sram %s: clock %.1f ps, driving flops %.1f ps, lead %.1f ps" [$inst getName] $macro_late $mean [expr {$mean - $macro_late}]]
}

report_clock_skew -scenes slow
report_clock_skew -scenes typical
report_clock_skew -scenes fast
puts [expr {$misses ? "clock report: $misses misses" : "clock report: all targets met"}]
exit [expr {$misses ? 1 : 0}]
