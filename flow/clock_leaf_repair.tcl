# CLOCK LEAF OUTLIERS
# The tree builder clusters registers by placement with its wire estimate on M5, and a few leaf nets
# reach registers 30 to 60 um from their buffer. Routed on the lower metals, their slew broke sign-off's
# clock-pin limit (89 ps at TT on route-5, against 60). On a leaf net whose slew at SS passes
# clock_leaf_slew, each register beyond clock_leaf_reach of the buffer moves to the nearest leaf net of
# the same gate whose buffer is within reach and arrives within clock_leaf_window of its own. Those left
# go, in groups, under a new buffer beside them, fed from the input of the old one. A leaf net takes
# moved registers only up to clock_leaf_take pins, because one that took seven on route-10 left its
# registers at 72 ps at TT. A leaf net over the slew with no register out of reach, or with more than
# clock_leaf_take within reach, also splits: the farther half of those within reach goes under a new
# buffer.
# Sourced by the routed ECO, with the design timed on its extraction.
set clock_leaf_slew 70.0               ;# ps at SS, about 52 ps at TT
set clock_leaf_reach 20.0              ;# um from a leaf buffer to its registers
set clock_leaf_window 15.0             ;# ps between the old and the new buffer's arrival
set clock_leaf_fanout 20
set clock_leaf_take 12                 ;# pins of a leaf net that takes moved registers
set clock_leaf_buffer BUFx6f_ASAP7_75t_SL ;# under a clock gate that drives registers itself
set clock_leaf_gate ICGx4                 ;# least size of a clock gate that feeds new leaf buffers
set clock_leaf_resized {}

proc clock_leaf_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_leaf_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc clock_leaf_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(clk_\w+ \^\) r\s+[-\d.]+:([-\d.]+)} $text -> late]} { return $late }
  return {}
}

proc clock_leaf_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set slow [list [sta::find_scene slow]]
  expr {max([$vertex slew_scenes_string rise $slow max 0 2], [$vertex slew_scenes_string fall $slow max 0 2])}
}

proc clock_leaf_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL)} [$master getName]]}
}

proc clock_leaf_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Leaf nets of each gate: the clock ports and the clock gates' outputs are the roots, and buffers pass
# the walk on.
proc clock_leaf_groups {block} {
  set roots {}
  foreach name {clk_core clk_mgmt} { lappend roots [[$block findBTerm $name] getNet] }
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend roots [[$inst findITerm GCLK] getNet] }
  }
  set groups {}
  foreach root $roots {
    if {$root eq "NULL" || $root eq ""} { continue }
    set pending [list $root]
    while {$pending ne {}} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        if {[clock_leaf_is_register $iterm]} {
          incr registers
        } elseif {[clock_leaf_is_buffer $inst]} {
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL" && [$out getNet] ne ""} { lappend pending [$out getNet] }
        }
      }
      set driver [$net getFirstOutput]
      if {$registers > 0 && $driver ne "NULL" && $driver ne ""} { dict lappend groups [$root getName] $net }
    }
  }
  return $groups
}

proc repair_clock_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::clock_leaf_reach * $dbu)}]
  set changed {}
  set moved 0
  set added 0

  dict for {root nets} [clock_leaf_groups $block] {
    # Drivers of the group's leaf nets, with their place and late arrival at SS
    set drivers {}
    foreach net $nets {
      set driver [[$net getFirstOutput] getInst]
      set pin [get_pins "[$driver getName]/[[[$net getFirstOutput] getMTerm] getName]"]
      dict set drivers $net [list [clock_leaf_location $driver] [clock_leaf_arrival $pin] [llength [$net getITerms]]]
    }

    foreach net $nets {
      lassign [dict get $drivers $net] home arrival
      set loads [lmap iterm [$net getITerms] { if {[clock_leaf_is_register $iterm]} { set iterm } else { continue } }]
      set worst [tcl::mathfunc::max {*}[lmap iterm $loads { clock_leaf_slew $iterm }]]
      if {$worst <= $::clock_leaf_slew} { continue }

      set far {}
      foreach iterm $loads {
        set distance [clock_leaf_distance $home [clock_leaf_location [$iterm getInst]]]
        if {$distance > $reach} { lappend far [list $distance $iterm] }
      }
      set near [expr {[llength $loads] - [llength $far]}]
      if {$far eq {} || $near > $::clock_leaf_take} {
        set far_pins [lmap item $far { lindex $item 1 }]
        set by_distance [lsort -integer -decreasing -index 0 [lmap iterm $loads {
          if {[lsearch -exact $far_pins $iterm] >= 0} { continue }
          list [clock_leaf_distance $home [clock_leaf_location [$iterm getInst]]] $iterm
        }]]
        set split [lrange $by_distance 0 [expr {$near / 2 - 1}]]
        set far [concat $far $split]
        puts [format "clock leaves: %s at %.1f ps with %d registers within reach, %d split off" [$net getName] $worst $near [llength $split]]
      }
      set left {}
      foreach item [lsort -integer -decreasing -index 0 $far] {
        set iterm [lindex $item 1]
        set at [clock_leaf_location [$iterm getInst]]
        set best {}
        set best_distance {}
        dict for {other facts} $drivers {
          if {$other eq $net} { continue }
          lassign $facts place other_arrival pins
          if {$other_arrival eq {} || $arrival eq {}} { continue }
          if {abs($other_arrival - $arrival) > $::clock_leaf_window || $pins >= $::clock_leaf_take} { continue }
          set distance [clock_leaf_distance $at $place]
          if {$distance <= $reach && ($best eq {} || $distance < $best_distance)} { set best $other; set best_distance $distance }
        }
        if {$best eq {}} { lappend left $iterm; continue }
        $iterm disconnect
        $iterm connect $best
        dict set drivers $best [lreplace [dict get $drivers $best] 2 2 [expr {[lindex [dict get $drivers $best] 2] + 1}]]
        dict set changed $net 1
        dict set changed $best 1
        incr moved
        puts [format "clock leaves: %s from %s to %s, %.1f um" [[$iterm getInst] getName] [$net getName] \
          [$best getName] [expr {double($best_distance) / $dbu}]]
      }

      # The rest under new buffers beside them, as siblings of the old one where it is a buffer.
      set driver [[$net getFirstOutput] getInst]
      set added_here $added
      while {$left ne {}} {
        set seed [clock_leaf_location [[lindex $left 0] getInst]]
        set members {}
        set rest {}
        foreach iterm $left {
          if {[llength $members] < $::clock_leaf_fanout && [clock_leaf_distance $seed [clock_leaf_location [$iterm getInst]]] <= $reach} {
            lappend members $iterm
          } else {
            lappend rest $iterm
          }
        }
        set left $rest
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
          lassign [clock_leaf_location [$iterm getInst]] x y
          incr sum_x $x
          incr sum_y $y
        }
        set location [list [expr {$sum_x / double([llength $members]) / $dbu}] [expr {$sum_y / double([llength $members]) / $dbu}]]
        set name [format "clock_leaf_%d" $added]
        set pins [lmap iterm $members { get_pins "[[$iterm getInst] getName]/CLK" }]
        set master [expr {[clock_leaf_is_buffer $driver] ? [[$driver getMaster] getName] : $::clock_leaf_buffer}]
        insert_buffer -buffer_cell $master -load_pins $pins -location $location \
          -buffer_name $name -net_name ${name}_net
        set buffer [[[[lindex $members 0] getNet] getFirstOutput] getInst]
        if {[clock_leaf_is_buffer $driver]} {
          set feed [$buffer findITerm A]
          set parent [[$driver findITerm A] getNet]
          dict set changed [$feed getNet] 1
          $feed disconnect
          $feed connect $parent
          dict set changed $parent 1
        }
        dict set changed $net 1
        dict set changed [[$buffer findITerm Y] getNet] 1
        incr added
        puts [format "clock leaves: %d registers of %s under %s at %.1f %.1f" [llength $members] [$net getName] $name {*}$location]
      }

      # A small clock gate that now feeds new buffers drives their wires too: ICGx1 under four of them
      # reached 472 ps of slew at SS, against the 320 ps limit. It is sized up and placed again.
      set feeder $driver
      if {[clock_leaf_is_buffer $driver]} { set feeder [[[[$driver findITerm A] getNet] getFirstOutput] getInst] }
      set master [[$feeder getMaster] getName]
      if {$added > $added_here && [lsearch -exact $::clock_leaf_resized $feeder] < 0 && [regexp {^ICGx[12]_(.*)$} $master -> suffix]} {
        replace_cell [$feeder getName] ${::clock_leaf_gate}_$suffix
        foreach iterm [$feeder getITerms] {
          set gate_net [$iterm getNet]
          if {$gate_net ne "NULL" && [$gate_net getSigType] in {SIGNAL CLOCK}} { dict set changed $gate_net 1 }
        }
        lappend ::clock_leaf_resized $feeder
        puts "clock leaves: [$feeder getName] from $master to ${::clock_leaf_gate}_$suffix"
      }
    }
  }
  puts "clock leaves: $moved registers moved to other leaf nets, $added buffers added"
  return [dict keys $changed]
}
