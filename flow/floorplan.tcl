source flow/settings.tcl
read_libraries
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER SCAN
# Flops are counted at their scan twin's area, because the swap follows this stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [dict exists $scan_twin $base]} {
    set master [$db findMaster [dict get $scan_twin $base]$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d macros %.1f um2, cells with scan flops %.1f um2" [llength $macros] $macro_area $cell_area]

# MACROS BY ROLE
set engine_macros {}
set ctx_macros {}
set sem_macros {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [regexp $fp_engine_macro_pattern $name -> engine half]} {
    dict set engine_macros $engine $half $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_ctx.*u_ram(\d)} $name -> index]} {
    dict set ctx_macros $index $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_sem.*u_ram(\d)} $name -> index]} {
    dict set sem_macros $index $inst
  } else {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
if {[dict size $engine_macros] != 4 || [dict size $ctx_macros] != 2 || [dict size $sem_macros] != 2} {
  error "floorplan: expected 4 engines of 2 macros, 2 context and 2 semaphore macros"
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size [dict get $engine_macros 0 lo]] engine_w engine_h
lassign [macro_size [dict get $ctx_macros 0]] ctx_w ctx_h
lassign [macro_size [dict get $sem_macros 0]] sem_w sem_h

# OUTLINE
# Utilization counts cells, taps and macros over the core less the keep-out. Taps are
# estimated first and measured after insertion; a second pass corrects the outline.
set keepout_area [expr {$fp_keepout_size * $fp_keepout_size}]
set tap_area 0.0
set widening [expr {$fp_keepout_size - 6.0}]
for {set pass 1} {$pass <= 2} {incr pass} {
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $fp_utilization + $keepout_area}]
  # die (Wc + 2s) : (Hc + 2s) = aspect, with Wc * Hc = core area
  set margin [expr {2.0 * $fp_core_space * ($fp_aspect - 1.0)}]
  set core_h [expr {(-$margin + sqrt($margin * $margin + 4.0 * $fp_aspect * $core_area)) / (2.0 * $fp_aspect)}]
  set rows [expr {int(round($core_h / $row_height))}]
  set core_h [expr {$rows * $row_height}]
  set sites [expr {int(round(($fp_aspect * $core_h + $margin) / $site_width))}]
  set core_w [expr {$sites * $site_width}]
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space $fp_core_space
  source $platform_dir/openRoad/make_tracks.tcl

  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]
  set core_cy [expr {($core_ly + $core_uy) / 2.0}]

  # COLUMNS WEST TO EAST
  set slack [expr {$core_w - $ctx_w - $sem_w - 4 * $engine_w - $widening}]
  set weight_sum [tcl::mathop::+ {*}[dict values $fp_channel_weight]]
  set unit [expr {$slack / $weight_sum}]
  if {$unit < 12.0} {
    error [format "floorplan: channels of %.1f um per weight are too narrow for the macro row" $unit]
  }
  set x [expr {$core_lx + [dict get $fp_channel_weight west] * $unit}]
  set ctx_x $x
  set x [expr {$x + $ctx_w}]
  set sem_x $x
  set x [expr {$x + $sem_w + [dict get $fp_channel_weight sem] * $unit}]
  set engine_x {}
  foreach engine {0 1 2 3} {
    lappend engine_x $x
    set x [expr {$x + $engine_w}]
    if {$engine == 0} { set x [expr {$x + [dict get $fp_channel_weight ch01] * $unit}] }
    if {$engine == 2} {
      set ch23_lx $x
      set x [expr {$x + [dict get $fp_channel_weight ch23] * $unit + $widening}]
      set ch23_ux $x
    }
  }

  # MACRO PLACEMENT
  # Stacked macros stand a small gap apart, since the pins at the top of the lower one and at the foot
  # of the upper one lie on the same M4 tracks; the gap is blocked for cells.
  set gap [expr {$fp_stack_gap / 2.0}]
  foreach engine {0 1 2 3} {
    set orient [lindex $fp_engine_orient $engine]
    set x [lindex $engine_x $engine]
    place_macro -macro_name [[dict get $engine_macros $engine lo] getName] -orientation $orient \
      -location [list $x [expr {$core_cy - $gap - $engine_h}]]
    place_macro -macro_name [[dict get $engine_macros $engine hi] getName] -orientation $orient \
      -location [list $x [expr {$core_cy + $gap}]]
    create_blockage -region [list $x [expr {$core_cy - $gap}] [expr {$x + $engine_w}] [expr {$core_cy + $gap}]]
  }
  place_macro -macro_name [[dict get $ctx_macros 0] getName] -orientation R0 -location [list $ctx_x [expr {$core_cy - $gap - $ctx_h}]]
  place_macro -macro_name [[dict get $ctx_macros 1] getName] -orientation R0 -location [list $ctx_x [expr {$core_cy + $gap}]]
  create_blockage -region [list $ctx_x [expr {$core_cy - $gap}] [expr {$ctx_x + $ctx_w}] [expr {$core_cy + $gap}]]
  set sem_y [expr {$core_cy + $gap + $sem_h}]
  place_macro -macro_name [[dict get $sem_macros 0] getName] -orientation MY -location [list $sem_x [expr {$core_cy + $gap}]]
  place_macro -macro_name [[dict get $sem_macros 1] getName] -orientation MY -location [list $sem_x [expr {$sem_y + 2.0 * $gap}]]
  create_blockage -region [list $sem_x $sem_y [expr {$sem_x + $sem_w}] [expr {$sem_y + 2.0 * $gap}]]
  foreach inst $macros { $inst setPlacementStatus FIRM }

  # KEEP-OUT
  # In the channel between engines 2 and 3, north of the core centre, on the site grid.
  set half [expr {$fp_keepout_size / 2.0}]
  set keepout_cx [expr {round(($ch23_lx + $fp_keepout_channel_share * ($ch23_ux - $ch23_lx)) / $site_width) * $site_width}]
  set keepout_cy [expr {round(($core_cy + $fp_keepout_north) / $row_height) * $row_height}]
  set keepout [list [expr {$keepout_cx - $half}] [expr {$keepout_cy - $half}] [expr {$keepout_cx + $half}] [expr {$keepout_cy + $half}]]
  create_blockage -region $keepout
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    create_obstruction -region $keepout -layer $layer
  }

  # ROWS AROUND THE KEEP-OUT
  # Rows crossing the keep-out are split so that no rail or tap enters it.
  lassign [lmap v $keepout {expr {round($v * $dbu)}}] ko_lx ko_ly ko_ux ko_uy
  set site_dbu [expr {round($site_width * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ko_ly || [$box yMin] >= $ko_uy || [$box xMax] <= $ko_lx || [$box xMin] >= $ko_ux} { continue }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($ko_lx - $row_lx) / $site_dbu}]
    set east_x [expr {$row_lx + (($ko_ux - $row_lx + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {($row_ux - $east_x) / $site_dbu}]
    if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $row_site $row_lx $row_y $orient HORIZONTAL $west_sites $site_dbu }
    if {$east_sites > 0} { odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $site_dbu }
  }

  # TAPS
  tapcell -distance $fp_tap_distance -tapcell_master $fp_tap_master -endcap_master $fp_tap_master \
    -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

  set measured_tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master getName] eq $fp_tap_master} {
      set measured_tap_area [expr {$measured_tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set utilization [expr {($cell_area + $measured_tap_area + $macro_area) / ($core_w * $core_h - $keepout_area)}]
  puts [format "floorplan pass %d: core %.3f x %.3f um, taps %.1f um2, utilization %.2f%%" \
    $pass $core_w $core_h $measured_tap_area [expr {100.0 * $utilization}]]
  if {abs($utilization - $fp_utilization) < 0.001 || $pass == 2} { break }

  set tap_area $measured_tap_area
  tapcell_ripup
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
  foreach inst $macros { $inst setPlacementStatus NONE }
}

set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, keep-out centre (%.3f %.3f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}] $keepout_cx $keepout_cy]

# PIN EDGE STRIPS
# Each stage macro brings 512 data pins out on M4, one on every track, along its pin edge. A soft
# blockage keeps the placer's cells off a strip beside that edge, so that the pins' wires have room to
# turn before they meet the cells' own pins.
foreach engine {0 1 2 3} {
  foreach half {lo hi} {
    set box [[dict get $engine_macros $engine $half] getBBox]
    if {[lindex $fp_engine_orient $engine] eq "MY"} {
      set edge [expr {[$box xMax] / double($dbu)}]
      set strip [list $edge [expr {[$box yMin] / double($dbu)}] [expr {$edge + $fp_pin_edge_strip}] [expr {[$box yMax] / double($dbu)}]]
    } else {
      set edge [expr {[$box xMin] / double($dbu)}]
      set strip [list [expr {$edge - $fp_pin_edge_strip}] [expr {[$box yMin] / double($dbu)}] $edge [expr {[$box yMax] / double($dbu)}]]
    }
    create_blockage -region $strip -soft
  }
}

# PINS
constrain_pin_sides
place_pins -hor_layers $fp_pin_hor_layer -ver_layers $fp_pin_ver_layer -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks

save_stage floorplan floorplan
