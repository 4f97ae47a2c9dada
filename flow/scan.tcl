source flow/settings.tcl
read_libraries
read_db $build_dir/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DRIVER THROUGH BUFFERS
# Follows a net back through buffers, inverters and clock gates to a port or a register pin.
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# SCAN FLOPS
# Q-type flops get an inverter behind the scan twin's QN, so that every register keeps its polarity.
set flops {}
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix] || ![dict exists $scan_twin $base]} { continue }
  set twin [$db findMaster [dict get $scan_twin $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} { [$scan findITerm $pin] connect [dict get $nets $pin] }
  }
  if {[dict exists $nets Q]} {
    set net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $net
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_master] ${name}_q]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  lappend flops $scan
}
puts "scan: [llength $flops] flops swapped, $inverted with an inverter for Q"
global_connect

# FIRST PLACEMENT
global_placement -density $place_density
constrain_pin_sides
place_pins -hor_layers $fp_pin_hor_layer -ver_layers $fp_pin_ver_layer -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks

# DOMAINS AND SYNCHRONISERS
set domain_flops {}
set first_stages {}
foreach flop $flops {
  lassign [source_of [[$flop findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} { error "scan: no clock port found for [$flop getName]" }
  dict lappend domain_flops $clock $flop
  set domain($flop) $clock
}
foreach flop $flops {
  lassign [source_of [[$flop findITerm D] getNet]] kind driver
  if {($kind eq "port" && $driver in $scan_async_ports) ||
      ($kind eq "inst" && [info exists domain($driver)] && $domain($driver) ne $domain($flop))} {
    dict set first_stages $flop 1
  }
}
puts "scan: [join [lmap {clock list} $domain_flops {format "%s %d" $clock [llength $list]}] {, }] flops, [dict size $first_stages] first synchroniser stages"

# ORDER BY LOCATION
# Serpentine over vertical strips, east to west, so that the chain that crosses domains
# runs from the management flops at the east edge into the core flops beside them.
set die [$block getDieArea]
set strip [expr {[$die dx] / double($scan_chain_count)}]
proc serpentine {insts strip die} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(([$die xMax] - $x) / $strip)}]
    set height [expr {$column % 2 ? [$die yMax] - $y : $y - [$die yMin]}]
    lappend keyed [list $column $height $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set order {}
foreach clock {clk_mgmt clk_core} {
  if {[dict exists $domain_flops $clock]} {
    lappend order {*}[serpentine [dict get $domain_flops $clock] $strip $die]
  }
}
if {[llength $order] != [llength $flops]} { error "scan: flops on clocks other than clk_core and clk_mgmt" }

# CHAINS
set total [llength $order]
set start 0
set scan_en_net [[$block findBTerm scan_en] getNet]
set inverter_master [$db findMaster $scan_port_buffer_master]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain never ends on the first stage of a synchroniser.
  set last [expr {$length - 1}]
  for {set i $last} {$i > 0 && [dict exists $first_stages [lindex $members $i]]} {incr i -1} {}
  if {$i != $last} {
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
  }

  set previous_net [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous_net eq "NULL" || $previous_net eq ""} {
    set previous_net [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm scan_in\[$chain\]] connect $previous_net
  }
  set previous_clock ""
  set crossings 0
  foreach flop $members {
    if {$previous_clock ne "" && $domain($flop) ne $previous_clock} {
      # Lockup latch, open while the launching clock is low, holds the last bit of the
      # launching domain for half a cycle.
      set launch_flop $previous_flop
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] scan_lockup_$chain]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$launch_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous_net
      lassign [$launch_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr crossings
    }
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect $scan_en_net
    set qn [$flop findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL" || $previous_net eq ""} {
      set previous_net [odb::dbNet_create $block [$flop getName]_scan]
      $qn connect $previous_net
    }
    set previous_clock $domain($flop)
    set previous_flop $flop
  }
  if {$crossings > 1} { error "scan: chain $chain crosses clock domains $crossings times" }

  # Scan out through a port buffer; the constant that held the port is left to dead-logic removal.
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] { $iterm disconnect }
  set buffer [odb::dbInst_create $block $inverter_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  lassign [$previous_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan: chain %2d, %5d flops, %d crossing, ends on %s" $chain $length $crossings [$previous_flop getName]]
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of the clock gates that it infers low. Each goes to scan_en, or shift
# would stop at every register behind such a gate.
set retied 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  incr gate_count
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en_net} {
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr retied
  }
}
puts "scan: $gate_count clock gates, $retied test enables moved from a tie to scan_en"
eliminate_dead_logic

# SCAN ENABLE TREE
# Loads are grouped in placement order, a leaf buffer for each group, trunk buffers over the leaves.
proc buffer_groups {loads master fanout prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set members [lrange $loads $first [expr {$first + $fanout - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$group]
    set net [odb::dbNet_create $block ${prefix}_${group}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr group
  }
  return $inputs
}
set loads [lmap iterm [$scan_en_net getITerms] {list [$iterm getInst] $iterm}]
set ordered [serpentine [lmap item $loads {lindex $item 0}] $strip $die]
set position {}
foreach inst $ordered { dict set position $inst [dict size $position] }
set loads [lmap item [lsort -integer -index 0 [lmap item $loads {list [dict get $position [lindex $item 0]] [lindex $item 1]}]] {lindex $item 1}]
set level 0
set inputs [buffer_groups $loads $scan_enable_leaf_master $scan_enable_leaf_fanout scan_en_leaf]
while {[llength $inputs] > $scan_enable_trunk_fanout} {
  set inputs [buffer_groups $inputs $scan_enable_trunk_master $scan_enable_trunk_fanout scan_en_trunk_$level]
  incr level
}
foreach iterm $inputs { $iterm connect $scan_en_net }
puts "scan: scan_en drives [llength $loads] pins through [expr {$level + 1}] buffer levels"

global_connect
save_stage scan scan
