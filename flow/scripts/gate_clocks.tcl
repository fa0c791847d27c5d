# The registers behind a clock gate see the edge through the gate and a subtree of their own, so
# with the gate at a leaf of the main tree they land a subtree's depth late. A gate whose
# registers are later than the free registers by more than the target is hung higher on its own
# branch of the main tree, on the net whose arrival is earlier by that offset. Needs
# port_clocks.tcl.

proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

proc balance_clock_gates {clock_name target_ps} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    return
  }
  set gated {}
  set behind_gates {}
  foreach gate $gates {
    set sinks [gated_sinks $gate]
    dict set gated [$gate getName] $sinks
    lappend behind_gates {*}$sinks
  }
  set behind_gates [lsort -unique $behind_gates]

  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set clock_pins [register_clock_pins $clock_name]
    set free {}
    dict for {name pin} $clock_pins {
      if {[lsearch -sorted -exact $behind_gates $name] < 0} {
        lappend free $pin
      }
    }
    set free_mean [mean_arrival $free $clock_name]

    # every gate's new net is chosen before any moves, from the arrivals of this round
    set moves [dict create]
    set worst 0.0
    foreach gate $gates {
      set sink_pins {}
      foreach name [dict get $gated [$gate getName]] {
        if {[dict exists $clock_pins $name]} {
          lappend sink_pins [dict get $clock_pins $name]
        }
      }
      set gated_mean [mean_arrival $sink_pins $clock_name]
      if {$gated_mean eq ""} {
        continue
      }
      set offset [expr {$gated_mean - $free_mean}]
      set worst [expr {max($worst, $offset)}]
      if {$offset <= $target_ps} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set net [earlier_net $clock_pin $clock_name $offset]
      if {$net ne ""} {
        dict lappend moves "[$net getName]|[[$clock_pin getNet] getName]" $clock_pin
        utl::info FLW 987 [format "gate clocks: %s %+.1f ps behind the free registers, to a buffer\
 under %s" [$gate getName] $offset [$net getName]]
      }
    }
    # one buffer for the gates of one leaf
    dict for {key pins} $moves {
      rehang $pins [$block findNet [lindex [split $key |] 0]] clock_gate_buffer
    }
    utl::info FLW 986 [format "gate clocks: round %d, free registers at %.1f ps, gated up to %+.1f ps,\
 %d new buffers" $round $free_mean $worst [dict size $moves]]
    if {[dict size $moves] == 0} {
      break
    }
    remove_idle_clock_buffers
    estimate_parasitics -placement
  }
}
