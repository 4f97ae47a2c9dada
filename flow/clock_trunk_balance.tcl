# ROUTED TRUNK BALANCE (trial step, not called by the flow)
# Tried in the routed ECO on route-20 and not taken: runs/cts-4.rst gives the figures. That trial called
# run_clock_trunk_balance with three passes after the fill was taken out and before the clock-leaf step.
#
# Routed, the tree of clk_core comes out late in the east of the die and early in the west, by up to
# 30 ps between the subtrees of one level (runs/route-18.rst). This step delays the early subtrees of
# one level of the ungated tree as a whole, on the router's extraction at SS. Each subtree whose
# registers arrive on average more than half a step before the latest subtree's mean gets a copy of
# its driver cell in front of its net, one a pass. The copy drives the routed net as before, so the
# subtree keeps its own balance and slews.
set clock_trunk_level 7                ;# levels below the port, 8 subtrees on route-18
set clock_trunk_step 18.0              ;# ps that one copy of a trunk buffer adds at SS, 14 to 22 on route-20

proc clock_trunk_late {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r\s+[-\d.]+:([-\d.]+)} $text -> late]} { return $late }
  return {}
}

proc clock_trunk_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Nets of the ungated tree at a level, counted in buffers below the port.
proc clock_trunk_nets {block level} {
  set nets [list [[$block findBTerm clk_core] getNet]]
  for {set depth 0} {$depth < $level} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend next {*}[clock_trunk_outputs $inst] }
      }
    }
    set nets $next
  }
  return $nets
}

# Mean arrival of the registers below a net, through buffers and clock gates.
proc clock_trunk_mean {net} {
  set total 0.0
  set count 0
  set pending [list $net]
  while {$pending ne {}} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend pending {*}[clock_trunk_outputs $inst]
      } elseif {![$master isBlock] && [$iterm getMTerm] eq [$master findMTerm CLK]} {
        set late [clock_trunk_late [get_pins "[$inst getName]/CLK"]]
        if {$late ne {}} { set total [expr {$total + $late}]; incr count }
      }
    }
  }
  return [expr {$count ? $total / $count : {}}]
}

set clock_trunk_serial 0
proc balance_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set means {}
  foreach net [clock_trunk_nets $block $::clock_trunk_level] {
    set mean [clock_trunk_mean $net]
    if {$mean ne {}} { dict set means $net $mean }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set changed {}
  dict for {net mean} $means {
    set short [expr {$target - $mean}]
    puts [format "clock trunk: %s mean %.1f ps, %.1f ps before the latest subtree" [$net getName] $mean $short]
    if {$short < 0.5 * $::clock_trunk_step} { continue }
    set driver [$net getFirstOutput]
    set cell [[$driver getInst] getMaster]
    lassign [[$driver getInst] getLocation] x y
    set name [format "clock_trunk_%d" [incr ::clock_trunk_serial]]
    set old_driver [$driver getInst]
    insert_buffer -buffer_cell [$cell getName] -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    lappend changed {*}[clock_trunk_outputs $old_driver]
    foreach inst [$block getInsts] {
      if {[$inst getName] eq $name || [string match ${name}_* [$inst getName]]} { lappend changed {*}[clock_trunk_outputs $inst] }
    }
  }
  return $changed
}

# PASSES
# Each pass delays by one copy at most, legalises the new cells, routes the nets it changed and extracts.
proc run_clock_trunk_balance {passes report_dir extract_args route_seconds} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { if {[string match clock_trunk_* [$inst getName]]} { dict set before [$inst getName] 1 } }
    global_route -start_incremental
    set changed [balance_clock_trunk]
    if {$changed eq {}} { global_route -end_incremental; break }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && !([string match clock_trunk_* [$inst getName]] && ![dict exists $before [$inst getName]])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach net $changed {
      if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -droute_time_limit $route_seconds -output_drc $report_dir/drc.rpt
    extract_parasitics {*}$extract_args -for_timing
  }
}
