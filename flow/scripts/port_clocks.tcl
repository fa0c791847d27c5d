# Sign-off holds every register on a port path to within 5% of the period of the mean clock
# arrival. The tree builder balances all sinks alike, so a few port registers at the end of a long
# leaf wire land late. Those are moved up the tree, past their leaf buffer, until they are inside
# the target.

proc clock_arrival {pin clock_name} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    if {$clock ne $clock_name || $mark ne "^"} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# database names escape brackets, the timer's full names don't
proc db_name {sta_name} {
  return [string map {[ \\[ ] \\]} $sta_name]
}

# register clock pins by database instance name
proc register_clock_pins {clock_name} {
  set pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
    dict set pins [db_name [get_full_name [$pin instance]]] $pin
  }
  return $pins
}

proc mean_arrival {pins clock_name} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $clock_name]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $total / $count}]
}

# Registers reached from an input port, or reaching an output port, through logic alone. The
# scan enable reaches every flop and is left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set forward {}
  set backward {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$port getName] eq "scan_en"} {
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          lappend registers [$inst getName]
        }
        continue
      }
      if {[dict exists $seen f[$inst getName]]} {
        continue
      }
      dict set seen f[$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend registers [$inst getName]
        continue
      }
      if {[dict exists $seen b[$inst getName]]} {
        continue
      }
      dict set seen b[$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# the nets from a clock pin's leaf up to the clock port, each with the arrival at its driver's
# output and the driver
proc tree_ancestors {clock_pin clock_name} {
  set ancestors {}
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set time [clock_arrival [get_pins [$driver getName]/Y] $clock_name]
    lappend ancestors [list $net $time $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $ancestors
}

# The net above the leaf whose arrival, plus a new buffer's delay, is nearest to the leaf's
# arrival less the offset. A trunk net ahead of the tap serves only pins within 80 um of its
# buffer, because the trunk runs far from most of the tree.
proc earlier_net {clock_pin clock_name offset} {
  set ancestors [tree_ancestors $clock_pin $clock_name]
  set wanted [expr {[lindex $ancestors 0 1] - $offset - $::clock_buffer_delay}]
  set box [[$clock_pin getInst] getBBox]
  set best ""
  foreach entry [lrange $ancestors 1 end] {
    lassign $entry net time driver
    if {[string match clock_trunk_* [$driver getName]] && [$net getName] ne "clock_trunk_tap"} {
      set location [$driver getBBox]
      set distance [expr {abs([$location xMin] - [$box xMin]) + abs([$location yMin] - [$box yMin])}]
      if {$distance > [ord::microns_to_dbu 80]} {
        continue
      }
    }
    if {$best eq "" || abs($time - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best $entry
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 0]}]
}

# Hangs a group of clock pins on a new buffer from the given net, placed at their centre, so that
# the earlier net takes one buffer's load and wire.
set ::clock_buffer_delay 15.0
proc rehang {clock_pins net prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $clock_pins {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $output
  }
  set count [llength $clock_pins]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# clock buffers left without a load
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1
          && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
}

proc balance_port_registers {clock_name target_ps} {
  set block [ord::get_db_block]
  set ports [port_registers]
  for {set round 0} {$round < 3} {incr round} {
    # arrivals are read from the timer's paths, which a slack query brings up to date
    sta::worst_slack_cmd max
    set clock_pins [register_clock_pins $clock_name]
    set mean [mean_arrival [dict values $clock_pins] $clock_name]
    if {$mean eq ""} {
      utl::error FLW 981 "port clocks: no register on $clock_name"
    }

    set groups {}
    set worst 0.0
    set count 0
    foreach name $ports {
      if {![dict exists $clock_pins $name]} {
        continue
      }
      incr count
      set offset [expr {[clock_arrival [dict get $clock_pins $name] $clock_name] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      set clock_pin [[$block findInst $name] findITerm CLK]
      if {$offset < -$target_ps} {
        # early: one buffer more below its own leaf
        dict lappend groups "[[$clock_pin getNet] getName]|[[$clock_pin getNet] getName]" $clock_pin
        utl::info FLW 984 [format "port clocks: %s %+.1f ps from the mean, behind a buffer on its leaf" \
          $name $offset]
        continue
      }
      if {$offset <= $target_ps} {
        continue
      }
      set net [earlier_net $clock_pin $clock_name $offset]
      if {$net ne ""} {
        dict lappend groups "[$net getName]|[[$clock_pin getNet] getName]" $clock_pin
        utl::info FLW 982 [format "port clocks: %s %+.1f ps from the mean, to a buffer under %s" \
          $name $offset [$net getName]]
      }
    }
    # one buffer for the registers of one leaf
    dict for {key pins} $groups {
      rehang $pins [$block findNet [lindex [split $key |] 0]] clock_port_buffer
    }
    utl::info FLW 983 [format "port clocks: round %d, %d port registers on %s, mean %.1f ps,\
 worst offset %.1f ps, %d new buffers" $round $count $clock_name $mean $worst [dict size $groups]]
    if {[dict size $groups] == 0} {
      break
    }
    remove_idle_clock_buffers
    estimate_parasitics -placement
  }
}
