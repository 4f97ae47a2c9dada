source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/final.def"}]
set slvt_most 32.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

# COUNT BY THRESHOLD VOLTAGE
# Taps and fill carry no logic and are left out, as are the macros.
set lvt 0
set slvt 0
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    incr lvt
  } else {
    incr other
  }
}
set cells [expr {$lvt + $slvt + $other}]
if {$cells == 0} {
  puts "vt share: no standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "vt share: %d cells, LVT %d, SLVT %d, other %d, SLVT %.1f%% (at most %.0f%%) in %s" \
  $cells $lvt $slvt $other $share $slvt_most $def_file]
exit [expr {$share > $slvt_most || $other > 0 ? 1 : 0}]
