set netlist $::env(SHIFT_NETLIST)
set chain_file $::env(SHIFT_CHAINS)
set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} { read_lef $kit/lef/$macro.lef }
suppress_message ORD 2011
read_verilog $netlist
link_design tongs_cse

set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
if {$chain_count == 0} { error "chains: no scan_out port in $netlist" }

# WALK BACK FROM SCAN OUT
# Each chain is followed from its scan_out port back to the scan_in port that feeds it. The QN of a
# scan flop and every inverter invert the bit. Buffers and the lockup latch pass it unchanged.
set on_chain {}
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set flops 0
  set inversions 0
  set latches 0
  set start ""
  while {$start eq ""} {
    if {$net eq "NULL" || $net eq ""} { error "chains: chain $chain is open after $flops flops" }
    set ports [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { continue }
      $bterm getName
    }]
    if {[llength $ports] > 0} {
      set start [lindex $ports 0]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { error "chains: net [$net getName] of chain $chain has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    switch -regexp -matchvar match -- "$master/$pin" {
      {^SDFH\w+/QN$} {
        if {[dict exists $on_chain $inst]} { error "chains: [$inst getName] is on chain [dict get $on_chain $inst] and on chain $chain" }
        dict set on_chain $inst $chain
        incr flops
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      {^(INVx|CKINV)\w+/Y$} {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      {^(BUFx|HB)\w+/Y$} {
        set net [[$inst findITerm A] getNet]
      }
      {^DLLx\w+/Q$} {
        incr latches
        set net [[$inst findITerm D] getNet]
      }
      default { error "chains: chain $chain reaches $master pin $pin of [$inst getName] after $flops flops" }
    }
  }
  if {$start ne "scan_in\[$chain\]"} { error "chains: scan_out\[$chain\] is fed from $start" }
  lappend lines [format "%d %d %d" $flops [expr {$inversions % 2}] $latches]
  puts [format "chains: chain %2d, %5d flops, %d inversions, %d lockup latches" $chain $flops $inversions $latches]
}

# EVERY SCAN FLOP ON ONE CHAIN
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [dict size $on_chain]} {
  error "chains: [dict size $on_chain] of $scan_flops scan flops are on a chain"
}
puts "chains: $scan_flops scan flops on $chain_count chains"

set file [open $chain_file w]
puts $file [join $lines "\n"]
close $file
