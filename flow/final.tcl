source flow/settings.tcl
read_libraries
read_db $build_dir/shift_hold/shift_hold.odb

# FINAL DATABASE
# The DEF is written from the routed database before any extraction, with fill and taps; the netlist
# leaves out the cells that have no logic.
set final_dir $build_dir/final
save_stage final final
write_verilog -remove_cells [concat $fill_masters $fp_tap_master] $final_dir/$design.v
check_placement
drt::check_drc -output_file $final_dir/drc.rpt
set report [open $final_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $markers markers of the router's checker"

# CELL AREA
# Standard cells and taps by their LEF, without the SRAMs and the fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_masters} { continue }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
puts [format "final: %d cells, %.0f um2 of cells and taps" $cells $cell_area]
