source flow/settings.tcl
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design"}]
set search_ports {axi_rdata[0] axi_rdata[1] snp_rd_rsp_data[0] axi_rvalid drn_issue_ack axi_araddr[0] axi_wdata[0]}

# SIGN-OFF LAYOUT AT SS
# The database and the SS parasitics that a sign-off run has written, with the flow's own SS libraries.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $signoff_dir/layout/final.odb
set start [clock milliseconds]
read_spef $signoff_dir/parasitics/SS.spef
puts [format "port search: SPEF read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set start [clock milliseconds]
set worst [sta::worst_slack_cmd max]
puts [format "port search: full timing in %.1f s, worst setup slack %.1f ps" \
  [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$worst * 1e12}]]

# ONE SEARCH A PORT
# A search from one input port, and one to one output port, for each port named above.
foreach name $search_ports {
  set port [get_ports $name]
  if {$port eq ""} { error "port search: no port $name" }
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set start [clock milliseconds]
  set ends [find_timing_paths $option $port -path_delay min_max]
  puts [format "port search: %s %s, %d path ends, %.2f s" $option $name [llength $ends] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
}
