# DESIGN
set design tongs_cse
set build_dir [file normalize build/$design]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$design/synth/$design.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
set thread_count 8

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL}
set cell_lefs {}
set slow_libs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2*.lib.gz]
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
# The SRAMs have a typical view only, which serves both corners under the SDC's macro derate.
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
foreach macro $macro_masters {
  lappend cell_lefs $platform_dir/lef/$macro.lef
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
  lappend fast_libs $platform_dir/lib/NLDM/$macro.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# FLOORPLAN
set fp_utilization 0.54
set fp_aspect 1.5
set fp_core_space 2.16                 ;# 8 rows, 40 sites
set fp_keepout_size 24.0
set fp_keepout_north 22.0              ;# keep-out centre above the core centre
set fp_engine_orient {MY R0 MY R0}     ;# engines 0..3, pairs face a shared channel
# Engine macros by instance path, g_engine[N].u_engine.u_stage_lo.u_mem and similar, brackets escaped or not
set fp_engine_macro_pattern {_engine\\?\[(\d+)\\?\]\..*\mu_stage_(lo|hi)\M}
# West to east: channel weights share what the macros leave of the core width.
# Engine channels carry the 512 data pins of each macro edge and their registers, so they take the
# width that the east strip and the semaphore channel do not use. Engine 2 shares its side of the
# keep-out with the through traffic of the middle of the die, so the keep-out sits east of the centre
# of its channel.
set fp_channel_weight {west 0.8 sem 0.45 ch01 1.4 ch23 1.65 east 0.3}
set fp_keepout_channel_share 0.56      ;# keep-out centre across the channel of engines 2 and 3, west to east
set fp_macro_halo 1.08
set fp_stack_gap 0.54                  ;# um between stacked macros, two rows
set fp_pin_edge_strip 3.0              ;# um of soft placement blockage beside each stage macro's pin edge
set fp_tap_master TAPCELL_ASAP7_75t_L
set fp_tap_distance 25
set fp_pin_hor_layer M4
set fp_pin_ver_layer M5
set fp_pin_sides {
  bottom {axi_*}
  top    {snp_*}
  left   {drn_* clk_core rst_core_n}
  right  {mgmt_* scan_* clk_mgmt rst_mgmt_n}
}

# POWER GRID
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4}
set pdn_m5_pin_clearance 2.2          ;# um from a stage macro's pin edge to the nearest M5 strap
set pdn_m8 {width 1.5 spacing 1.0 pitch 5.0}    ;# four VDD/VSS pairs in each bump pad
set pdn_m9 {width 1.5 spacing 1.0 pitch 5.0}
set pdn_bump_pitch 45.0
set pdn_bump_pad 20.0
set pdn_cut_pitch_m5_m8 {0.34 0.08}
set pdn_stack_rows 3                    ;# cut rows of an M5 to M8 stack, and so the height of its M6 pad
set pdn_dense_macro fakeram7_256x32    ;# macros whose columns get M5 at half the pitch
set pdn_cut_pitch_m8_m9 0.114
set pdn_m8_res 8.4e-3
set pdn_m9_res 8.9e-3

# SCAN
set scan_chain_count 16
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
               DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}
set scan_async_ports {rst_core_n rst_mgmt_n}
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_inverter_master INVx2_ASAP7_75t_L
set scan_enable_leaf_master BUFx4_ASAP7_75t_L
set scan_enable_trunk_master BUFx8_ASAP7_75t_L
set scan_enable_leaf_fanout 16
set scan_enable_trunk_fanout 16
set scan_enable_leaf_reach 25.0          ;# um from a leaf buffer to its loads, after the clock tree
set scan_port_buffer_master BUFx4_ASAP7_75t_L

# PLACEMENT
set place_density 0.64
set place_min_layer M2
set place_max_layer M7
set place_clock_min_layer M4
set place_layer_adjustment 0.25
set place_setup_margin 0
set place_report_paths 20

# CLOCK TREE AND REPAIR
set cts_wire_layer M5
set route_clock_min_layer M4
set repair_setup_margin 0
set repair_hold_margin 5

# ROUTED ECO
set eco_setup_margin 5
set eco_hold_margin 8
set eco_route_seconds 1800

# ROUTING
set route_min_layer M2
set route_max_layer M7
# Cell pins crowd M2 to M4; above them the reserve for detailed routing can be smaller.
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
# Fill: decoupling cells from 22 sites down, then the plain fillers for the last one or two sites. The
# decaps add capacitance between the rails, and with them the fill takes 191,000 cells in place of 864,000
# (route-12), which makes the routed database a third smaller for every tool that reads it.
set fill_masters [concat {*}[lmap vt $vt_tags {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]

# LIBRARIES AND DESIGN
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
  set_dont_use $::dont_use
  set_thread_count $::thread_count
}

# Setup at SS and hold at FF, for the stages from the clock tree on
proc read_corner_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  set_dont_use $::dont_use
  set_thread_count $::thread_count
}

proc save_stage {stage name} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$name.odb
  write_def $::build_dir/$stage/$name.def
}

proc constrain_pin_sides {} {
  foreach {side patterns} $::fp_pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    set_io_pin_constraint -pin_names $names -region $side:*
  }
}
