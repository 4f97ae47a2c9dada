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
# 2's pin edge, where a pair stood 1.8 um inside the macro). The straps keep their pitch but for the
# pairs that would stand within the clearance of a pin edge of the macros with the most pins; those
# move to the nearer side of that band, on the track grid.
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
set m5_width [dict get $pdn_m5 width]
set m5_spacing [dict get $pdn_m5 spacing]
set m5_pitch [dict get $pdn_m5 pitch]
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_track [microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set m5_straps {}
set moved 0
for {set x [expr {$core_lx + $m5_pitch / 2.0}]} {$x + $m5_pair < $core_ux} {set x [expr {$x + $m5_pitch}]} {
  set start $x
  foreach edge $pin_edges {
    set low [expr {$edge - $pdn_m5_pin_clearance - $m5_pair}]
    set high [expr {$edge + $pdn_m5_pin_clearance}]
    if {$start > $low && $start < $high} {
      set start [expr {$start - $low < $high - $start ? $low : $high}]
      incr moved
    }
  }
  lappend m5_straps [expr {round(($start - $core_lx) / $m5_track) * $m5_track}]
}

# The semaphore SRAMs are 8.4 um wide, so the plain pitch crosses each with two pairs at most, and the
# stacks of those two pairs carried all of its current. Their columns get a pair between every two.
set extra 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $pdn_dense_macro} { continue }
  set box [$inst getBBox]
  foreach offset $m5_straps {
    set start [expr {$core_lx + $offset + $m5_pitch / 2.0}]
    if {$start >= [microns [$box xMin]] && $start + $m5_pair <= [microns [$box xMax]]} {
      lappend m5_straps [expr {round(($start - $core_lx) / $m5_track) * $m5_track}]
      incr extra
    }
  }
}
set m5_straps [lsort -real -unique $m5_straps]
puts [format "pdn: %d M5 pairs at a %.1f um pitch, %d moved to %.1f um from %d pin edges of %d pins, %d over %s" \
  [llength $m5_straps] $m5_pitch $moved $pdn_m5_pin_clearance [llength $pin_edges] $most_pins $extra $pdn_dense_macro]

# M5 STRAPS
# There are no M6 straps. M5 at this pitch and the M8 mesh leave them little current to carry, and M6 is
# the only horizontal layer over the stage macros.
foreach offset $m5_straps {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $offset \
    -number_of_straps 1
}

# M8 AND M9 MESH
# Both layers are a mesh over the whole core. Each strap pitch fits a whole number of times into a bump
# pad, so every pad, VDD or VSS, holds the same number of straps of each net, inset equally from its
# edges. M9 straps are then fed at the same points under every bump.
foreach {layer setting low centre} [list M8 $pdn_m8 $core_ly $keepout_cy M9 $pdn_m9 $core_lx $keepout_cx] {
  set width [dict get $setting width]
  set spacing [dict get $setting spacing]
  set pitch [dict get $setting pitch]
  set pairs [expr {int($pdn_bump_pad / $pitch)}]
  set inset [expr {($pdn_bump_pad - $pairs * $pitch + $spacing) / 2.0}]
  set offset [expr {fmod($centre - $pdn_bump_pad / 2.0 + $inset + $width / 2.0 - $low, $pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $pitch}] }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 comes down to the M5 straps where it crosses them, so that M7 carries only the landings of those
# stacks. M6 and M8 both run east to west: joined directly, they share a row of vias wherever a strap of
# one lies over a strap of the other, which closed M7 across the whole width of the die.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn_cut_pitch_m5_m8 -max_rows $pdn_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# STACKS ON EVERY OTHER M8 STRAP
# Every M5 to M8 stack leaves a pad on M6 that closes the M6 tracks it covers, and with a stack on every
# M8 strap those pads closed a band of M6 every 2.5 um (run route-9). So M8 comes down on every other
# strap of each net only, which keeps the M5 span between stacks at 10 um, but for the straps within
# 10 um of the south and north core edges, which feed the edge rows from one side, and over the
# semaphore SRAMs, which draw the most current for their width.
set dense_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pdn_dense_macro} { lappend dense_boxes [$inst getBBox] }
}
set edge_reach [expr {round(2 * [dict get $pdn_m8 pitch] * $dbu)}]
set removed 0
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set rows {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} { lappend rows [expr {([$sbox yMin] + [$sbox yMax]) / 2}] }
    }
  }
  set rows [lsort -integer -unique $rows]
  set doomed {}
  set patches {}
  set sites [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] in {M6 M7}} { lappend patches $sbox }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] ni {M5 M6 M7} || [[$via getTopLayer] getName] ni {M6 M7 M8}} { continue }
      lassign [$sbox getViaXY] x y
      set row [lsearch -exact -integer $rows $y]
      if {$row < 0 || $row % 2 == 0} { continue }
      if {$y < [$core yMin] + $edge_reach || $y > [$core yMax] - $edge_reach} { continue }
      set dense 0
      foreach box $dense_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set dense 1; break }
      }
      if {$dense} { continue }
      lappend doomed $sbox
      dict set sites "$x $y" 1
    }
  }

  # The generator also draws a patch of M6 at each stack, and it goes with the cuts.
  foreach sbox $patches {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    foreach site [dict keys $sites] {
      lassign $site site_x site_y
      if {$site_x >= [$sbox xMin] && $site_x <= [$sbox xMax] && $site_y >= [$sbox yMin] && $site_y <= [$sbox yMax]} {
        lappend doomed $sbox
        break
      }
    }
  }
  foreach sbox $doomed { odb::dbSBox_destroy $sbox }
  incr removed [dict size $sites]
}
puts "pdn: $removed stacks taken off the odd M8 rows"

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
