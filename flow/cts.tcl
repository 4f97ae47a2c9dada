source flow/settings.tcl
read_corner_libraries
read_db $build_dir/place/placed.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, balanced against nothing. They are taken
# off here and hung on the register tree below, ahead of the flops that drive them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set iterm [$inst findITerm clk]
  set macro_clock_net($inst) [$iterm getNet]
  $iterm disconnect
}

# TREES
# SLVT cells take about a fifth off the insertion delay of LVT ones at SS, for about 2,000 cells of the
# share of 32%. BUFx12f at the root and in the trunks is faster than BUFx16f and BUFx24 on their loads.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx12f_ASAP7_75t_SL
# The skew and slew aims and the treatment of clock gates come from CTS_ARGS, which the layout include
# sets: skew within 25 of the 30 ps that the tree may have at SS, slew under 80 ps at SS, clock gates
# copied down to their register groups, and the two asynchronous trees built without waiting on each other.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Late arrival at a pin, at the slow corner.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} { return $late }
  return {}
}

# Flops whose outputs reach an instance's inputs through buffers and inverters only.
proc input_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} { break }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$source findITerm A] getNet]
      } else {
        if {[regexp {^(SDF|DFF)} $master]} { lappend flops $source }
        break
      }
    }
  }
  return [lsort -unique $flops]
}

# Ungated nets of the clk_core tree, from the port down to the clock gates, with their drivers.
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  dict set tree_nets $net [expr {$driver eq "NULL" || $driver eq "" ? "" : $driver}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set load [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$load getMaster] getName]]} {
      foreach out [$load getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [$out getNet] ne ""} { lappend pending [$out getNet] }
      }
    }
  }
}
set net_arrival {}
dict for {net driver} $tree_nets {
  if {$driver eq ""} { continue }
  set arrival [late_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {$arrival ne {}} { dict set net_arrival $net $arrival }
}

# Each SRAM gets a buffer at its clock pin, fed from the nearest tree net that arrives early enough
# for the buffer to land the edge the lead ahead of the mean arrival at its driving flops.
set macro_buffer BUFx4_ASAP7_75t_SL
set macro_buffer_delay 15.0
set macro_lead 20                      ;# ps, least lead of an SRAM clock over the flops that drive it
foreach inst $macros {
  set flops [input_flops $inst]
  set arrivals {}
  foreach flop [lrange $flops 0 63] {
    set arrival [late_arrival [get_pins -quiet "[$flop getName]/CLK"]]
    if {$arrival ne {}} { lappend arrivals $arrival }
  }
  if {$arrivals eq {}} { error "cts: no clocked flop drives [$inst getName]" }
  set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$flop_mean - $macro_lead - $macro_buffer_delay}]

  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance {}
  dict for {net arrival} $net_arrival {
    if {$arrival > $target || $arrival < $target - 60.0} { continue }
    set driver [dict get $tree_nets $net]
    if {$driver eq ""} { continue }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq {}} {
    # No net in the window: take the latest that is still early enough.
    dict for {net arrival} $net_arrival {
      if {$arrival <= $target && ($best eq {} || $arrival > [dict get $net_arrival $best])} { set best $net }
    }
  }
  [$inst findITerm clk] connect $best
  # The pins face west in R0 and east in MY; the buffer stands just outside the macro's halo.
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {[[$inst getBBox] xMax] / double($dbu) + 1.5}]
  } else {
    set x [expr {[[$inst getBBox] xMin] / double($dbu) - 2.5}]
  }
  set location [list $x [expr {$pin_y / double($dbu)}]]
  set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins "[$inst getName]/clk"] \
    -location $location -buffer_name ${base}_clock -net_name ${base}_clock

  # The wire to a far net can eat the lead, so the buffer moves up the tree until the lead holds.
  set feed [[[[[$inst findITerm clk] getNet] getFirstOutput] getInst] findITerm A]
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set lead [expr {$flop_mean - [late_arrival [get_pins "[$inst getName]/clk"]]}]
    if {$lead >= $macro_lead} { break }
    set driver [[$feed getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { break }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {![dict exists $tree_nets $parent]} { break }
    $feed disconnect
    $feed connect $parent
  }
  puts [format "cts: %s clock from %s, lead %.1f ps over its driving flops at %.1f ps" [$inst getName] \
    [[$feed getNet] getName] $lead $flop_mean]
}
# SCAN ENABLE LEAVES AFTER THE TREE
# The tree builder copies clock gates down to their register groups and hangs each copy's test enable
# on the original gate's scan_en leaf net, so a leaf net gains loads far from its buffer (on one
# layout, 1,485 copies and 19 pins over the 320 ps slew limit at SS). The functional SDC holds scan_en
# at 0, so the repairs below never see these nets. Each net keeps the SE pins within the reach of its
# driver, up to the leaf fanout; the rest are grouped by place under new leaf buffers, each fed from the
# input of the nearest leaf buffer, so that the tree keeps its depth. Only SE pins move: the placement's
# repairs leave some buffers of the tree on leaf nets, and moving those closed loops on a trial.
proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
set reach [expr {round($scan_enable_leaf_reach * $dbu)}]
set leaves {}
set se_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} { lappend leaves [list $inst [$inst getLocation]] }
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} { continue }
  dict lappend se_nets [$iterm getNet] $iterm
}
set moved {}
dict for {net iterms} $se_nets {
  set driver [$net getFirstOutput]
  set at [expr {$driver eq "NULL" || $driver eq "" ? {} : [[$driver getInst] getLocation]}]
  set keyed [lmap iterm $iterms {list [expr {$at eq {} ? 1e12 : [manhattan $at [[$iterm getInst] getLocation]]}] $iterm}]
  set kept 0
  foreach item [lsort -real -index 0 $keyed] {
    lassign $item distance iterm
    if {$kept < $scan_enable_leaf_fanout && $distance <= $reach} { incr kept; continue }
    lappend moved $iterm
  }
}
set pool [lmap iterm $moved {list $iterm [[$iterm getInst] getLocation]}]
set group 0
while {$pool ne {}} {
  # Seed with the pin farthest west, then take its nearest neighbours within twice the reach.
  set seed [lindex [lsort -integer -index 0 [lmap item $pool {list [lindex $item 1 0] $item}]] 0 1]
  set keyed [lmap item $pool {list [manhattan [lindex $seed 1] [lindex $item 1]] $item}]
  set members {}
  set rest {}
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item distance entry
    if {[llength $members] < $scan_enable_leaf_fanout && $distance <= 2 * $reach} { lappend members $entry } else { lappend rest $entry }
  }
  set pool $rest
  set sum_x 0
  set sum_y 0
  foreach entry $members { incr sum_x [lindex $entry 1 0]; incr sum_y [lindex $entry 1 1] }
  set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {list [manhattan $centre [lindex $leaf 1]] [lindex $leaf 0]}]] 0 1]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_leaf_master] scan_en_leaf_tree_$group]
  set net [odb::dbNet_create $block scan_en_leaf_tree_${group}_net]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  foreach entry $members {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED
  incr group
}
puts "cts: [llength $moved] scan_en loads moved off their leaves under $group new leaf buffers"

# A buffer that the tree builder put on a scan_en leaf net can lose every SE pin it fed to the moves
# above (104 on route-11). It then drives nothing, and the shift timing finds scan_en reaching a pin
# that is no SE pin. Such buffers go, and so does a buffer up the tree that they leave without a load.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}
# The moved pins' former nets are the candidates.
set emptied [dict keys $se_nets]
set removed 0
while {$emptied ne {}} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[net_loads $net] > 0} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { continue }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$feed ne "NULL" && $feed ne ""} { lappend next $feed }
  }
  set emptied $next
}
puts "cts: $removed scan_en buffers left without a load removed"

global_connect
detailed_placement

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING AND HOLD REPAIR
# Setup is judged at SS and hold at FF; the SRAM inputs carry the macros' own 50 ps hold.
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement
save_stage cts cts

# CLOCK TREE TIMING
set report_dir $build_dir/cts
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach scene {slow fast} {
  foreach delay {max min} check {setup hold} {
    puts [format "cts: worst %s slack at %s %.1f ps, total negative %.1f ps" $check $scene \
      [worst_slack -$delay -scene $scene] [total_negative_slack -$delay -scene $scene]]
  }
}
tee -file $report_dir/timing.rpt -quiet "report_checks -path_delay max -scene slow -group_path_count 20 -format summary"
tee -file $report_dir/timing.rpt -append -quiet "report_checks -path_delay min -scene fast -group_path_count 20 -format summary"
tee -file $report_dir/timing.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
