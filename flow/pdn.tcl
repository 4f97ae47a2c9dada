source flow/settings.tcl
read_libraries
read_db $build_dir/floorplan/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# KEEP-OUT AND CORE
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box dx]] - $fp_keepout_size) < 0.01 && abs([microns [$box dy]] - $fp_keepout_size) < 0.01} {
    set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {$keepout eq {}} { error "pdn: no keep-out blockage in the floorplan" }
lassign $keepout ko_lx ko_ly ko_ux ko_uy
set keepout_cx [expr {($ko_lx + $ko_ux) / 2.0}]
set keepout_cy [expr {($ko_ly + $ko_uy) / 2.0}]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins

# M5 STRAPS CLEAR OF THE STAGE MACROS' PIN EDGES
# Every wire from a stage macro's 512 M4 data pins turns up through M5 within a few microns of the pin
# edge. A strap pair there left the router's last violations on one run (all within 2.3 um of engine
# 2's pin edge, where a pair stood 1.8 um inside the macro). The M5 offset is chosen on the track grid
# so that the pairs, and the doubled ones around the keep-out halfway between them, stand as far as
# they can from the pin edges of the macros with the most pins.
set pin_edges {}
set most_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    lappend pins_x [[$iterm getBBox] xMin]
  }
  set west [expr {abs([tcl::mathfunc::min {*}$pins_x] - [$box xMin]) < abs([tcl::mathfunc::max {*}$pins_x] - [$box xMax])}]
  set edge [microns [expr {$west ? [$box xMin] : [$box xMax]}]]
  if {[llength $pins_x] > $most_pins} { set most_pins [llength $pins_x]; set pin_edges {} }
  if {[llength $pins_x] == $most_pins} { lappend pin_edges $edge }
}
set m5_pitch [dict get $pdn_m5 pitch]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_track [microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set m5_pair [expr {2 * [dict get $pdn_m5 width] + [dict get $pdn_m5 spacing]}]
set best_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + $m5_track}]} {
  set clearance 1e9
  foreach edge $pin_edges {
    set shifts [list 0.0]
    if {abs($edge - $keepout_cx) < $pdn_dense_reach + $m5_pitch} { lappend shifts [expr {$m5_pitch / 2.0}] }
    foreach shift $shifts {
      set start [expr {$core_lx + $offset + $shift}]
      set gap [expr {fmod($edge - $start, $m5_pitch)}]
      if {$gap < 0} { set gap [expr {$gap + $m5_pitch}] }
      set clearance [expr {min($clearance, $gap - $m5_pair, $m5_pitch - $gap)}]
    }
  }
  if {$clearance > $best_clearance} { set best_clearance $clearance; set best_offset $offset }
}
puts [format "pdn: M5 offset %.3f um, pairs at least %.2f um from %d pin edges of %d pins" $best_offset $best_clearance \
  [llength $pin_edges] $most_pins]

# M5 AND M6 STRAPS
# M5 is doubled in a band around the keep-out. M6 is the only horizontal layer over the stage macros,
# whose pin edges it must also serve, so its straps keep the plain pitch there.
foreach {layer setting low high centre} [list M5 $pdn_m5 $core_lx $core_ux $keepout_cx M6 $pdn_m6 $core_ly $core_uy $keepout_cy] {
  set width [dict get $setting width]
  set spacing [dict get $setting spacing]
  set pitch [dict get $setting pitch]
  set offset [expr {$layer eq "M5" ? $best_offset : $pitch / 4.0}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  if {$layer ne "M5"} { continue }
  set half [expr {fmod($offset + $pitch / 2.0, $pitch)}]
  set first [expr {ceil(($centre - $pdn_dense_reach - $low - $half) / $pitch) * $pitch + $half}]
  set count [expr {int(2.0 * $pdn_dense_reach / $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $first -number_of_straps $count
}

# M8 and M9 straps under the bump rows and columns
# The bump grid has a site at the keep-out centre; each row and column carries two VDD/VSS pairs
# inside the pad, at -7.5, -2.5, +2.5 and +7.5 um of its centre line.
set width [dict get $pdn_top width]
set spacing [dict get $pdn_top spacing]
set pair [expr {$width + $spacing}]
foreach {layer low centre} [list M8 $core_ly $keepout_cy M9 $core_lx $keepout_cx] {
  foreach shift [list [expr {-1.5 * $pair}] [expr {0.5 * $pair}]] {
    set offset [expr {fmod($centre + $shift - $width / 2.0 - $low, $pdn_bump_pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pdn_bump_pitch}] }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pdn_bump_pitch -offset $offset
  }
}

# M8 comes down to the M5 straps where it crosses them, so that M7 carries only the landings of those
# stacks. M6 and M8 both run east to west: joined directly, they share a row of vias wherever a strap of
# one lies over a strap of the other, which closed M7 across the whole width of the die.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn_cut_pitch_m5_m8 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $pdn_m8_res
set_layer_rc -layer M9 -resistance $pdn_m9_res

# BUMPS
# Each bump is a block pin on the M9 straps of its own net under its pad; the site at
# the keep-out centre has none. VDD and VSS alternate as a checkerboard.
set bumps {VDD 0 VSS 0}
set die [$block getDieArea]
set half [expr {$pdn_bump_pad / 2.0}]
set m9 [[ord::get_db_tech] findLayer M9]
set first_column [expr {int(ceil(([microns [$die xMin]] + $half - $keepout_cx) / $pdn_bump_pitch))}]
set last_column [expr {int(floor(([microns [$die xMax]] - $half - $keepout_cx) / $pdn_bump_pitch))}]
set first_row [expr {int(ceil(([microns [$die yMin]] + $half - $keepout_cy) / $pdn_bump_pitch))}]
set last_row [expr {int(floor(([microns [$die yMax]] - $half - $keepout_cy) / $pdn_bump_pitch))}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      if {$column == 0 && $row == 0} { continue }
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} { continue }
      set x [expr {round(($keepout_cx + $column * $pdn_bump_pitch) * $dbu)}]
      set y [expr {round(($keepout_cy + $row * $pdn_bump_pitch) * $dbu)}]
      set pad_dbu [expr {round($half * $dbu)}]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} { continue }
          set lx [expr {max([$sbox xMin], $x - $pad_dbu)}]
          set ux [expr {min([$sbox xMax], $x + $pad_dbu)}]
          set ly [expr {max([$sbox yMin], $y - $pad_dbu)}]
          set uy [expr {min([$sbox yMax], $y + $pad_dbu)}]
          if {$lx < $ux && $ly < $uy} {
            odb::dbBox_create $bpin $m9 $lx $ly $ux $uy
          }
        }
      }
      dict incr bumps $net_name
    }
  }
}
puts [format "pdn: bump columns %d..%d, rows %d..%d, %d VDD and %d VSS bumps" \
  $first_column $last_column $first_row $last_row [dict get $bumps VDD] [dict get $bumps VSS]]

save_stage pdn pdn
