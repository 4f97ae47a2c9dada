source flow/settings.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/final/final.odb"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
file mkdir $view_dir

# MODES
switch $mode {
  func    { set mode_sdc $func_sdc; set view_name $design }
  shift   { set mode_sdc constraints/${design}_shift.sdc; set view_name ${design}_shift }
  default { error "views: VIEW_MODE must be func or shift, not '$mode'" }
}

# TYPICAL LIBRARIES
set typical_libs {}
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
  }
  lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_masters { lappend typical_libs $platform_dir/lib/NLDM/$macro.lib }

# LIBRARIES AND DESIGN
# Each corner and mode has a session of its own: with two corners loaded, the fast model took the slow
# corner's minimum period.
switch $corner {
  common  { set libs {} }
  slow    { set libs $slow_libs }
  typical { set libs $typical_libs }
  fast    { set libs $fast_libs }
  default { error "views: VIEW_CORNER must be common, slow, typical or fast, not '$corner'" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
set_thread_count 4                     ;# four sessions run side by side
read_db $view_db

# A placed database can stand in while the layout is being routed: it has no wires to extract, so its
# parasitics are estimated and its clocks stay ideal.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
puts "views: $corner, $mode mode, from $view_db, [expr {$routed ? {routed} : {not routed}}]"

if {$corner eq "common"} {
  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # KEEP-OUT
  # The abstract closes every layer in use over the whole die, keep-out included. The chip places and
  # routes its sensors in the keep-out, so each layer's die-wide obstruction is split around the
  # block's own obstruction on that layer.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [format "%.3f %.3f %.3f %.3f" {*}[lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$edge / double($dbu)}}]]
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[dict exists $holes $layer]} { error "views: more than one obstruction on $layer" }
    dict set holes $layer [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
  }
  set lef [open $view_dir/$design.lef]
  set lines [split [read -nonewline $lef] \n]
  close $lef
  set lef [open $view_dir/$design.lef w]
  set layer ""
  set opened {}
  foreach line $lines {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {[dict exists $holes $layer] && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]
        && [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1] eq $die_rect} {
      lassign [dict get $holes $layer] hole_x0 hole_y0 hole_x1 hole_y1
      foreach rect [list [list $x0 $y0 $x1 $hole_y0] [list $x0 $hole_y1 $x1 $y1] \
                         [list $x0 $hole_y0 $hole_x0 $hole_y1] [list $hole_x1 $hole_y0 $x1 $hole_y1]] {
        puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      lappend opened $layer
    } else {
      puts $lef $line
    }
  }
  close $lef
  if {[lsort $opened] ne [lsort [dict keys $holes]]} {
    error "views: keep-out opened on {$opened}, but the block obstructs {[dict keys $holes]}"
  }

  write_verilog -remove_cells [concat $fill_masters $fp_tap_master] $view_dir/$design.v
} else {
  # PARASITICS
  # The kit has one set of extraction rules, so every corner gets the same RC. The shift session of a
  # corner follows its functional session and reads the SPEF that that one wrote.
  set spef $view_dir/${design}_$corner.spef
  if {$routed && $mode eq "shift"} {
    read_spef $spef
  } elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  }

  # MODEL CONSTRAINTS
  # The model is timed from a copy of the SDC without set_driving_cell, so that no port driver's delay
  # enters its arcs, and without commands that name an SS library. Once read, the copy is written again
  # with every value resolved, so that it needs nothing of this installation.
  set model_sdc $view_dir/${view_name}_${corner}_model.sdc
  set source [open $mode_sdc]
  set copy [open $model_sdc w]
  set drivers {}
  set command ""
  foreach line [split [read -nonewline $source] \n] {
    append command $line \n
    if {![info complete $command]} { continue }
    if {[regexp {set_driving_cell} $command]} {
      lappend drivers $command
    } elseif {![regexp {_SS_} $command]} {
      puts -nonewline $copy $command
    }
    set command ""
  }
  close $source
  close $copy
  set ::clock_tree_built $routed
  read_sdc $model_sdc
  if {$routed} { set_propagated_clock [all_clocks] }
  write_sdc -no_timestamp $model_sdc

  # TIMING MODEL
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${view_name}_$corner $view_dir/${view_name}_$corner.lib

  # HAND-OFF CONSTRAINTS
  # The slow session writes the mode's SDC with the port drivers put back and every value resolved, the
  # port budgets' reference pins included, so that it reads in any timer with the netlist and the kit.
  if {$corner eq "slow"} {
    foreach command $drivers { uplevel #0 $command }
    write_sdc -no_timestamp $view_dir/$view_name.sdc
  }
}
