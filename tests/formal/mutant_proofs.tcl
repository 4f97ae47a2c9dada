set rtl [file normalize [lindex $argv 0]]
set out [file normalize [lindex $argv 1]]
set here [file dirname [file normalize [info script]]]
set limit 600

# STAGING
file delete -force $out
file mkdir $out/work
foreach path [glob $here/*] {
  if {[file tail $path] ne "mutant_proofs.tcl"} {
    file copy $path $out/work
  }
}
file link -symbolic $out/work/rtl $rtl

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc count {text pattern} {
  return [regexp -all -- $pattern $text]
}

# RTL THE PROOFS MODEL
# Each proof restates the mutated logic and lists the readers of the mutated signal. If the RTL moves
# away from what they state, the proofs stop here rather than pass on a stale model.
set guards {
  cfg_decoder.sv      {if \(!rst_n \|\| flush\) begin\s+flit_count <= 2'd0;}  1
  cfg_decoder.sv      {\mflit_count\M}                                          10
  cfg_decoder.sv      {assign cmd_pop = rst_n & }                               1
  byte_aligner.sv     {assign advance = ~pack & position_sum\[5\];}             1
  stream_engine.sv    {\.pack\s+\(save_mode\)}                                  1
  stream_scheduler.sv {swap_restore_crc <= }                                    2
  drain_sequencer.sv  {\mswap_restore_crc\M}                                    3
  tongs_cse.sv        {\mswap_restore_crc\M}                                    5
  stream_engine.sv    {assign kill = save_mode & capture_valid & ~w_accept & \(s1_valid \| s2_valid\);} 1
  stream_engine.sv    {\mkill\M}                                                6
}

set failures {}
foreach {file pattern expected} $guards {
  set found [count [read_text $rtl/$file] $pattern]
  if {$found != $expected} {
    lappend failures "rtl/$file: '$pattern' found $found times, the proofs expect $expected"
  }
}

# MUTANT ALIGNER
set aligner [read_text $rtl/byte_aligner.sv]
set mutant [string map {{assign advance = ~pack & position_sum[5];} {assign advance = ~1'b0 & position_sum[5];}} $aligner]
set channel [open $out/work/byte_aligner_mutant.sv w]
puts -nonewline $channel $mutant
close $channel

# PROOFS
set proofs {
  unit_reset_entry      sby  "every unit resets once the pin has been low for five edges"
  reset_partner_order   sby  "the management side's cause and flushed flags reach the core in order"
  decoder_flit_count    sby  "survivor 3, the decoder's flit count without its reset"
  aligner_advance       ys   "survivor 8, engine 3's advance with pack stuck"
  scheduler_restore_crc sby  "survivor 102, the restore CRC with its store select inverted"
  sequencer_crc_read    ys   "survivor 102, the sequencer reads the restore CRC only with swap_done"
  engine_kill           sby  "survivor 108, engine 3's kill with both stages taken as full"
}

set rows {}
foreach {name kind what} $proofs {
  set start [clock milliseconds]
  cd $out/work
  if {$kind eq "sby"} {
    set command [list timeout $limit sby -f -d $out/$name $name.sby]
  } else {
    set command [list timeout $limit yosys -q -l $out/$name.log -s $name.ys]
  }
  set status PASS
  if {[catch {exec {*}$command >& $out/$name.out} message]} {
    set status FAIL
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
      set status TIMEOUT
    }
  }
  if {$status eq "PASS"} {
    if {$kind eq "sby" && ![regexp {DONE \(PASS} [read_text $out/$name.out]]} {
      set status FAIL
    }
    if {$kind eq "ys" && ![regexp {Equivalence successfully proven} [read_text $out/$name.log]]} {
      set status FAIL
    }
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend rows [format "%-8s %7.1f s  %-22s %s" $status $seconds $name $what]
  if {$status ne "PASS"} {
    lappend failures "$name: $status, see $out/$name.out"
  }
}

# SUMMARY
foreach row $rows {
  puts $row
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "mutant proofs: FAIL"
  exit 1
}
puts "mutant proofs: PASS"
