# ROUTED CLOCK BALANCE (trial step, not called by the flow)
# Tried in the routed ECO on route-16 and route-17 and not taken: runs/cts-3.rst gives the figures. The
# flow's ECO does not source this file; run_clock_balance below is the call those trials made, after the
# fill was taken out and before the clock-leaf step (flow/clock_leaf_repair.tcl, whose procs it uses).
#
# The tree builder balances clk_core on its own wire estimate. Routed, most stages of the tree come within a
# picosecond of that estimate, but nets of the gated subtrees that span the die take up to 57 ps more, so
# the registers spread over about 110 ps (route-15). This step evens the tree out at its leaves, on the
# router's extraction at SS. Each leaf net (one that drives registers) is judged by the latest and
# earliest arrival at its registers against a window that ends at clock_balance_target:
# - a gated subtree that is late as a whole has its gate fed one buffer further up the ungated tree;
# - a late leaf whose driver or driver's driver is an LVT clock gate gets the SLVT cell of the same size,
#   which has the same footprint;
# - a leaf that is still late is fed from the net one buffer further up its own branch, never past a gate;
# - a late leaf behind a delay buffer of an earlier pass loses that buffer;
# - an early leaf gets buffers in front of its driver, each worth about clock_balance_step at SS, as many as
#   bring its earliest register into the window without its latest leaving it.
# Only clk_core is balanced: clk_mgmt spreads over a few picoseconds.
set clock_balance_target 342.0         ;# ps, the latest arrival aimed at, at SS
set clock_balance_window 26.0          ;# ps, within the plan's 30 ps of skew
set clock_balance_step 16.0            ;# ps that one delay buffer adds, at SS, with the slower edge at the driver
set clock_balance_buffer BUFx4_ASAP7_75t_SL
set clock_balance_reach 30.0          ;# um from a lifted leaf's driver to the driver of its new feed
set clock_balance_gate_reach 60.0     ;# um from a lifted gate to the driver of its new feed
set clock_balance_gate_lift 1
set clock_balance_add 1
set clock_balance_most 4               ;# delay buffers in front of one leaf at most

proc clock_balance_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r\s+[-\d.]+:([-\d.]+)} $text -> late]} { return $late }
  return {}
}

# Leaf nets of clk_core with their driver and the arrivals at their registers.
proc clock_balance_leaves {block} {
  set leaves {}
  dict for {root nets} [clock_leaf_groups $block] {
    foreach net $nets {
      set arrivals {}
      foreach iterm [$net getITerms] {
        if {![clock_leaf_is_register $iterm]} { continue }
        set late [clock_balance_arrival [get_pins "[[$iterm getInst] getName]/CLK"]]
        if {$late ne {}} { lappend arrivals $late }
      }
      if {$arrivals eq {}} { continue }
      dict set leaves $net [list [[$net getFirstOutput] getInst] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  return $leaves
}

# The nearest clock gate above a cell of the tree, or nothing.
proc clock_balance_gate {inst} {
  for {set depth 0} {$depth < 24} {incr depth} {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { return $inst }
    set net [[clock_balance_input $inst] getNet]
    if {$net eq "NULL" || $net eq ""} { return {} }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return {} }
    set inst [$driver getInst]
  }
  return {}
}

proc clock_balance_input {inst} {
  set name [[$inst getMaster] getName]
  $inst findITerm [expr {[regexp {^ICG} $name] ? "CLK" : "A"}]
}

set clock_balance_serial 0
proc balance_clock_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set high $::clock_balance_target
  set low [expr {$high - $::clock_balance_window}]
  set changed {}
  set swapped 0
  set lifted 0
  set delayed 0
  set added 0
  set removed 0
  set gates_lifted 0
  set leaves [clock_balance_leaves $block]
  set spread {}
  dict for {net facts} $leaves { lappend spread [lindex $facts 1] [lindex $facts 2] }
  puts [format "clock balance: %d leaf nets of clk_core, registers at %.1f to %.1f ps, window %.1f to %.1f ps" \
    [dict size $leaves] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $low $high]

  # Gated subtrees that are late as a whole: the gate is fed one buffer further up the ungated tree,
  # where that buffer's input net is driven from within reach, and its leaves wait for the next pass.
  set dbu [$block getDbUnitsPerMicron]
  set subtree {}
  dict for {net facts} $leaves {
    lassign $facts driver early late
    set gate [clock_balance_gate $driver]
    if {$gate eq {}} { continue }
    if {![dict exists $subtree $gate]} { dict set subtree $gate [list $early $late {}] }
    lassign [dict get $subtree $gate] low_at high_at nets
    dict set subtree $gate [list [expr {min($low_at, $early)}] [expr {max($high_at, $late)}] [concat $nets [list $net]]]
  }
  set held {}
  dict for {gate facts} $subtree {
    lassign $facts low_at high_at nets
    if {$high_at <= $high || !$::clock_balance_gate_lift} { continue }
    set input [$gate findITerm CLK]
    set feed [$input getNet]
    set parent [$feed getFirstOutput]
    if {$parent eq "NULL" || $parent eq ""} { continue }
    set parent_inst [$parent getInst]
    if {![regexp {^BUF} [[$parent_inst getMaster] getName]]} { continue }
    set above [[$parent_inst findITerm A] getNet]
    if {$above eq "NULL" || $above eq ""} { continue }
    set source [$above getFirstOutput]
    if {$source eq "NULL" || $source eq ""} { continue }
    set source_inst [$source getInst]
    if {[clock_leaf_distance [clock_leaf_location $gate] [clock_leaf_location $source_inst]] > $::clock_balance_gate_reach * $dbu} { continue }
    set gain [expr {[clock_balance_arrival [get_pins "[$parent_inst getName]/Y"]] - [clock_balance_arrival [get_pins "[$source_inst getName]/[[$source getMTerm] getName]"]]}]
    if {$low_at - $gain < $low - 0.5 * $::clock_balance_step} { continue }
    $input disconnect
    $input connect $above
    dict set changed $feed 1
    dict set changed $above 1
    incr gates_lifted
    foreach net $nets { dict set held $net 1 }
  }

  dict for {net facts} $leaves {
    if {[dict exists $held $net]} { continue }
    lassign $facts driver early late
    set master [[$driver getMaster] getName]
    if {$late > $high} {
      # Late behind a delay buffer of an earlier pass: that buffer goes.
      set input [clock_balance_input $driver]
      set feed [$input getNet]
      set parent [$feed getFirstOutput]
      if {$parent ne "NULL" && $parent ne "" && [string match clock_balance_* [[$parent getInst] getName]]} {
        set buffer [$parent getInst]
        set above [[$buffer findITerm A] getNet]
        $input disconnect
        $input connect $above
        dict set changed $above 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
        incr removed
        continue
      }
      # Late: a faster gate, then one buffer less on the branch.
      if {[regexp {^(ICG.*)_ASAP7_75t_L$} $master -> base]} {
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL" && $faster ne ""} {
          $driver swapMaster $faster
          incr swapped
          continue
        }
      }
      set input [clock_balance_input $driver]
      set feed [$input getNet]
      set parent [$feed getFirstOutput]
      if {$parent eq "NULL" || $parent eq ""} { continue }
      set parent_inst [$parent getInst]
      set parent_master [[$parent_inst getMaster] getName]
      if {[regexp {^(ICG.*)_ASAP7_75t_L$} $parent_master -> base]} {
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL" && $faster ne ""} {
          $parent_inst swapMaster $faster
          incr swapped
        }
        continue
      }
      if {![regexp {^BUF} $parent_master]} { continue }
      set above [[$parent_inst findITerm A] getNet]
      if {$above eq "NULL" || $above eq ""} { continue }
      set source [$above getFirstOutput]
      if {$source eq "NULL" || $source eq ""} { continue }
      set dbu [$block getDbUnitsPerMicron]
      if {[clock_leaf_distance [clock_leaf_location $driver] [clock_leaf_location [$source getInst]]] > $::clock_balance_reach * $dbu} { continue }
      $input disconnect
      $input connect $above
      dict set changed $feed 1
      dict set changed $above 1
      incr lifted
      continue
    }
    if {$early < $low && $::clock_balance_add} {
      # Early: delay buffers in front of the driver, as many as the window allows.
      set room [expr {$high - $late}]
      set need [expr {$low - $early}]
      set count [expr {int(ceil($need / $::clock_balance_step))}]
      while {$count > 0 && $count * $::clock_balance_step > $room + 0.5 * $::clock_balance_step} { incr count -1 }
      set count [expr {min($count, $::clock_balance_most)}]
      if {$count == 0} { continue }
      set input [clock_balance_input $driver]
      set pin [get_pins "[$driver getName]/[[$input getMTerm] getName]"]
      lassign [clock_leaf_location $driver] x y
      set dbu [$block getDbUnitsPerMicron]
      for {set i 0} {$i < $count} {incr i} {
        set name [format "clock_balance_%d" [incr ::clock_balance_serial]]
        dict set changed [$input getNet] 1
        insert_buffer -buffer_cell $::clock_balance_buffer -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name ${name}_net
        dict set changed [$input getNet] 1
        incr added
      }
      incr delayed
    }
  }
  puts "clock balance: $gates_lifted gated subtrees lifted one buffer, $swapped gates made faster, $lifted leaves lifted one buffer, $removed delay buffers removed, $delayed leaves delayed by $added buffers"
  return [dict keys $changed]
}

# PASSES
# Each pass balances, legalises only its new cells, routes only the nets it changed and extracts again.
# The last pass only takes out delay buffers that overshot.
proc run_clock_balance {passes report_dir extract_args route_seconds} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ::clock_balance_add [expr {$pass < $passes}]
    set ::clock_balance_gate_lift [expr {$pass < $passes}]
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { if {[string match clock_balance_* [$inst getName]]} { dict set before [$inst getName] 1 } }
    global_route -start_incremental
    set changed [balance_clock_tree]
    set new_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clock_balance_* [$inst getName]] && ![dict exists $before [$inst getName]]} { dict set new_cells [$inst getName] 1 }
    }
    if {[dict size $new_cells] > 0} {
      set locked {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} { $inst setPlacementStatus LOCKED; lappend locked $inst }
      }
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
    }
    foreach net $changed {
      if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -droute_time_limit $route_seconds -output_drc $report_dir/drc.rpt
    extract_parasitics {*}$extract_args -for_timing
  }
}
