source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/placed.def"}]
# The outline gives exactly 54% to the synthesized cells with their scan twins, taps and macros. That
# is judged on the scan stage's database, which adds only the scan enable tree and the lockup latch.
# Repair buffers and sizing then add about two points, which the placed figure bounds for routability.
# Row and site snapping moves either by under 0.1 point.
set utilization_below 0.2
set utilization_above 1.5
set placed_utilization_max 60.0
set scan_def [expr {[info exists ::env(CHECK_SCAN_DEF)] ? $::env(CHECK_SCAN_DEF) : "$build_dir/scan/scan.def"}]
set aspect_tolerance 0.005

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc figure {name value pass} {
  puts [format "%-28s %-50s %s" $name $value [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::misses }
}
proc microns {value} { return [expr {$value / double($::dbu)}] }
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
# ROUTED WIRES
# A net's routing is held as a path encoding, read here with the decoder: a list of {layer xmin ymin
# xmax ymax} for each segment between two points of a path, and for each via its top layer at its point.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return $shapes }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT
        || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend shapes [list [[$decoder getLayer] getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne {}} {
        lassign $last x y
        lappend shapes [list [[$via getTopLayer] getName] $x $y $x $y]
      }
    }
  }

  return $shapes
}
proc source_of {net} {
  # ::source_inversions counts the inverters passed on the way, so that a caller can ask for the
  # port's own polarity.
  set ::source_inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} { incr ::source_inversions }
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
figure aspect_ratio [format "%.4f (%.3f x %.3f um), target %.1f" $aspect [microns [$die dx]] [microns [$die dy]] $fp_aspect] \
  [expr {abs($aspect - $fp_aspect) <= $aspect_tolerance && [$die dx] > [$die dy]}]

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box getDX]] - $fp_keepout_size) < 0.01 && abs([microns [$box getDY]] - $fp_keepout_size) < 0.01} {
    set keepout [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
figure keepout_blockage [expr {$keepout eq {} ? "none of $fp_keepout_size um" : [format "%.3f %.3f %.3f %.3f" [microns [$keepout xMin]] [microns [$keepout yMin]] [microns [$keepout xMax]] [microns [$keepout yMax]]]}] \
  [expr {$keepout ne {}}]
set keepout_area 0.0
if {$keepout ne {}} {
  set keepout_area [expr {[microns [$keepout dx]] * [microns [$keepout dy]]}]
  set northeast [expr {[$keepout xCenter] > [$die xCenter] && [$keepout yCenter] > [$die yCenter]}]
  figure keepout_northeast [format "centre (%.3f %.3f), die centre (%.3f %.3f)" [microns [$keepout xCenter]] [microns [$keepout yCenter]] [microns [$die xCenter]] [microns [$die yCenter]]] $northeast
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
          && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} { set covered 1 }
    }
    if {!$covered} { lappend missing $layer }
  }
  figure keepout_obstructions [expr {$missing eq {} ? "M1 to M8 blocked" : "missing on $missing"}] [expr {$missing eq {}}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
  }
  figure keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 2]" [expr {[llength $intruders] == 0}]
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [$sbox getTechLayer]
        } elseif {[$sbox getBlockVia] ne "NULL"} {
          set layer [[$sbox getBlockVia] getBottomLayer]
        } else {
          set layer [[$sbox getTechVia] getBottomLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] <= 8 && [overlaps $sbox $keepout]} { incr wires }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer_name x0 y0 x1 y1
      set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
      if {$level > 0 && $level <= 8 && $x0 < [$keepout xMax] && [$keepout xMin] < $x1 && $y0 < [$keepout yMax]
          && [$keepout yMin] < $y1} { incr wires }
    }
  }
  figure keepout_wires "$wires wire or via shapes on M1 to M8 inside" [expr {$wires == 0}]
}

# UTILIZATION
proc area_of_block {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_area}]
lassign [area_of_block $block] cell_area macro_area
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {[file exists $scan_def]} {
  set scan_db [odb::dbDatabase_create]
  odb::read_lef $scan_db $tech_lef
  foreach lef $cell_lefs { odb::read_lef $scan_db $lef }
  odb::read_def [$scan_db getTech] $scan_def
  lassign [area_of_block [[$scan_db getChip] getBlock]] scan_cell_area scan_macro_area
  set utilization [expr {100.0 * ($scan_cell_area + $scan_macro_area) / $core_area}]
  figure utilization_pct [format "%.2f%% (cells and taps %.0f, macros %.0f, core less keep-out %.0f um2, scan stage), target %.0f -%.1f +%.1f" \
    $utilization $scan_cell_area $scan_macro_area $core_area [expr {100 * $fp_utilization}] $utilization_below $utilization_above] \
    [expr {$utilization >= 100.0 * $fp_utilization - $utilization_below && $utilization <= 100.0 * $fp_utilization + $utilization_above}]
} else {
  figure utilization_pct "no scan stage database $scan_def" 0
}
# The bound is for routability at placement. The final layout adds the clock trees and the hold and
# ECO buffers; its figure is printed, not judged.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  puts [format "%-28s %s" final_utilization_pct [format "%.2f%% (cells and taps %.0f, fill not counted), not judged" $placed_utilization $cell_area]]
} else {
  figure placed_utilization_pct [format "%.2f%% (cells and taps %.0f), at most %.0f%%" $placed_utilization $cell_area $placed_utilization_max] \
    [expr {$placed_utilization <= $placed_utilization_max}]
}

# MACROS
set bad_orient {}
set outside {}
set overlapping {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad_orient "[$inst getName] [$inst getOrient]" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend outside [$inst getName]
  }
  if {$keepout ne {} && [overlaps $box $keepout]} { lappend overlapping "[$inst getName]/keep-out" }
  foreach other $macros {
    if {$other ne $inst && [$inst getName] < [$other getName] && [overlaps $box [$other getBBox]]} {
      lappend overlapping "[$inst getName]/[$other getName]"
    }
  }
}
figure macro_count "[llength $macros] macros, expected 12" [expr {[llength $macros] == 12}]
figure macro_orientation [expr {$bad_orient eq {} ? "R0 MY MX R180 only" : [lrange $bad_orient 0 2]}] [expr {$bad_orient eq {}}]
figure macro_legality "[llength $outside] unplaced or outside the core, [llength $overlapping] overlaps" \
  [expr {[llength $outside] + [llength $overlapping] == 0}]
set slices {}
foreach inst $macros {
  if {[regexp $fp_engine_macro_pattern [$inst getName] -> engine half]} { dict set slices $engine $half $inst }
}
set slice_faults {}
foreach engine {0 1 2 3} {
  if {![dict exists $slices $engine lo] || ![dict exists $slices $engine hi]} { lappend slice_faults "engine $engine incomplete"; continue }
  set lo [dict get $slices $engine lo]
  set hi [dict get $slices $engine hi]
  set orient [lindex $fp_engine_orient $engine]
  if {[$lo getOrient] ne $orient || [$hi getOrient] ne $orient} { lappend slice_faults "engine $engine not $orient" }
  if {[[$lo getBBox] xMin] != [[$hi getBBox] xMin] || [[$lo getBBox] yMax] > [[$hi getBBox] yMin]} { lappend slice_faults "engine $engine not stacked" }
}
if {$keepout ne {} && [dict exists $slices 2 lo] && [dict exists $slices 3 lo]} {
  if {[$keepout xMin] < [[[dict get $slices 2 lo] getBBox] xMax] || [$keepout xMax] > [[[dict get $slices 3 lo] getBBox] xMin]} {
    lappend slice_faults "keep-out not between engines 2 and 3"
  }
}
figure engine_slices [expr {$slice_faults eq {} ? "stacked, mirrored $fp_engine_orient" : [join $slice_faults ", "]}] [expr {$slice_faults eq {}}]

# PIN SIDES
set wrong {}
set counts {left 0 right 0 top 0 bottom 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $fp_pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
  }
  set box [$bterm getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : "none"}]
  if {$side ne "none"} { dict incr counts $side }
  if {$expected eq "" || $side ne $expected} { lappend wrong "$name $side" }
}
figure pin_sides "[llength $wrong] misplaced [lrange $wrong 0 2]; west [dict get $counts left], east [dict get $counts right], north [dict get $counts top], south [dict get $counts bottom]" \
  [expr {[llength $wrong] == 0}]

# SCAN CHAINS
# The next scan load of a net, through the buffers that repair may have put into the chain.
proc next_scan_load {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 24 && $nets ne {}} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list out {}] }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} $master] && $pin eq "SI"} { return [list flop $inst] }
        if {[regexp {^DLL} $master] && $pin eq "D"} { return [list latch $inst] }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  return {none {}}
}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} { lappend flops $inst }
  if {[regexp {^(DFF|DHL)} $master]} { lappend plain [$inst getName] }
}
figure scan_flops "[llength $flops] scan flops, [llength $plain] plain flops" [expr {[llength $flops] > 0 && [llength $plain] == 0}]
set lengths {}
set chain_faults {}
set seen 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [expr {$port eq "NULL" || $port eq "" ? "NULL" : [$port getNet]}]
  set length 0
  set crossings 0
  set clock ""
  set last ""
  set ended 0
  set latched 0
  for {set step 0} {$step < 100000 && $net ne "NULL" && $net ne ""} {incr step} {
    lassign [next_scan_load $net $chain] kind inst
    set net NULL
    if {$kind eq "out"} { set ended 1; break }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "flop"} {
      lassign [source_of [[$inst findITerm CLK] getNet]] - root
      if {$clock ne "" && $root ne $clock} {
        if {!$latched} { lappend chain_faults "chain $chain crosses without a lockup latch" }
        incr crossings
      }
      set latched 0
      set clock $root
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
  if {$crossings > 1} { lappend chain_faults "chain $chain crosses $crossings times" }
  if {$last ne ""} {
    lassign [source_of [[$last findITerm D] getNet]] kind driver
    if {$kind eq "port" && [string match rst_* $driver]} { lappend chain_faults "chain $chain ends on a synchroniser" }
    if {$kind eq "inst" && [regexp {^SDF} [[$driver getMaster] getName]]} {
      lassign [source_of [[$driver findITerm CLK] getNet]] - driver_clock
      if {$driver_clock ne $clock} { lappend chain_faults "chain $chain ends on a synchroniser" }
    }
  }
  lappend lengths $length
  incr seen $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
figure scan_chains "[llength $lengths] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $seen of [llength $flops] chained" \
  [expr {[llength $lengths] == $scan_chain_count && $spread <= 1 && $seen == [llength $flops] && [llength $flops] > 0}]
figure scan_chain_rules [expr {$chain_faults eq {} ? "one crossing at most, through a lockup latch; no synchroniser at an end" : [lrange $chain_faults 0 2]}] \
  [expr {$chain_faults eq {}}]

# CLOCK GATE TEST ENABLE
set gate_count 0
set off_scan {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  incr gate_count
  lassign [source_of [[$inst findITerm SE] getNet]] kind driver
  if {$kind ne "port" || $driver ne "scan_en" || $::source_inversions % 2} { lappend off_scan [$inst getName] }
}
figure clock_gate_scan_enable "$gate_count clock gates, [llength $off_scan] with a test enable off scan_en [lrange $off_scan 0 2]" \
  [expr {$gate_count > 0 && [llength $off_scan] == 0}]

# SCAN FLOP SHIFT ENABLE
# The shift mode's constraints take every scan flop's D input and every clock gate's ENA input as
# unused, which holds only while each SE pin follows scan_en, through buffers and an even number of
# inverters.
set off_scan {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm SE] getNet]] kind driver
  if {$kind ne "port" || $driver ne "scan_en" || $::source_inversions % 2} { lappend off_scan [$inst getName] }
}
figure scan_flop_scan_enable "[llength $flops] scan flops, [llength $off_scan] with a shift enable off scan_en [lrange $off_scan 0 2]" \
  [expr {[llength $flops] > 0 && [llength $off_scan] == 0}]

# ROUTING LAYERS
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach shape [wire_shapes $net] {
    if {[[[ord::get_db_tech] findLayer [lindex $shape 0]] getRoutingLevel] > 7} { lappend high [$net getName] }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high [$bterm getName] }
      }
    }
  }
}
figure signal_layers "flow $place_min_layer to $place_max_layer, [llength [lsort -unique $high]] signal nets or pins above M7" \
  [expr {$place_max_layer eq "M7" && [llength $high] == 0}]

# SUPPLY CONNECTIONS
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || $net eq "" || [$net getName] ne $want} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
figure supply_pins "[llength $loose] supply pins off VDD or VSS [lrange $loose 0 2]" [expr {[llength $loose] == 0}]

puts [expr {$misses ? "floorplan check: $misses misses" : "floorplan check: all targets met"}]
exit [expr {$misses ? 1 : 0}]
