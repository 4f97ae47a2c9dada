lassign $argv out sdc
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock gates
foreach vt {LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $kit/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $kit/fakeram7_64x256.lib $kit/fakeram_256x128.lib $kit/fakeram7_256x32.lib

# CELLS
# Scan flops come from the layout, DFFHQx4 has no scan twin to be swapped for, and the x1p and xp sizes
# crowd the lower metals
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_*}
set_thread_count 8

# SOURCES
# The clock_gate wrapper is mapped straight onto the kit's ICG with its test enable
set rtl {}
foreach file $sources {
  if {[file tail $file] ni {clock_gate.sv}} { lappend rtl $file }
}
read_rtl -top tongs_cse -ignore_assertions {*}$rtl [file dirname [info script]]/clock_gate_icg.v

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so the netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the registers' mean clock arrival, so the clocks arrive as given and the ports gain no tree depth
set_clock_latency 0 [all_clocks]

# SYNTHESIS AND REPORTS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/tongs_cse.v
