# Links the scan flops into chains by location, after global placement. SCAN_CHAINS gives the
# chain numbers of each clock port, as in "clk:0-7 ring_clk:8". A chain's flops all take their
# clock from one port, so no chain needs a lockup latch. The chains are written to
# scan_chains.txt in the results folder, first flop after scan_in first.

set block [ord::get_db_block]
set db [ord::get_db]

# Returns the clock port that drives a flop's clock pin, through clock gates and buffers.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer placed at a port, to which the chain connects.
proc scan_port_buffer {block name term} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Returns the net that the chain's first flop reads, buffered from the scan_in port.
proc scan_input_net {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    utl::error FLW 931 "scan_stitch: the design has no port $port"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $term connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  foreach load $loads {
    utl::error FLW 932 "scan_stitch: $port already drives [[$load getInst] getName]"
  }
  set buffer [scan_port_buffer $block "scan_input_buffer_[regsub -all {\W} $port _]" $term]
  [$buffer findITerm A] connect $net
  set chain_net [odb::dbNet_create $block "scan_input_net_[regsub -all {\W} $port _]"]
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

# Drives the scan_out port from the chain's last flop through a buffer, in place of the tie cell
# that synthesis left on it.
proc scan_output_connect {block port net} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    utl::error FLW 933 "scan_stitch: the design has no port $port"
  }
  set port_net [$term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $term connect $port_net
  }

  set buffer ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal]} {
      utl::error FLW 934 "scan_stitch: $port is read by [$inst getName]"
    } elseif {[string match BUF* $master]} {
      set buffer $inst
    } elseif {[string match TIE* $master]} {
      $iterm disconnect
      scan_remove_idle_tie $inst
    } else {
      utl::error FLW 935 "scan_stitch: $port is driven by $master"
    }
  }

  if {$buffer eq ""} {
    set buffer [scan_port_buffer $block "scan_output_buffer_[regsub -all {\W} $port _]" $term]
    [$buffer findITerm Y] connect $port_net
  } else {
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    if {$old_net ne "NULL"} {
      set sinks 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          set inst [$iterm getInst]
          $iterm disconnect
          scan_remove_idle_tie $inst
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  [$buffer findITerm A] connect $net
}

proc scan_remove_idle_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 936 "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
}

# chain numbers by clock port
set chains_of [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  set numbers {}
  for {set number $first} {$number <= $last} {incr number} {
    lappend numbers $number
  }
  dict set chains_of $port $numbers
}
foreach port [dict keys $flops] {
  if {![dict exists $chains_of $port]} {
    utl::error FLW 937 "scan_stitch: SCAN_CHAINS has no chain for the flops on $port"
  }
}

# Distance from the die edge that holds a pin, and the position along that edge.
proc scan_pin_edge {block term} {
  set die [$block getDieArea]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $name
    }
  }
  return $edge
}

# Each chain starts and ends near its pins' die edge. The flops of one clock are cut into
# stripes square to that edge, one stripe a chain, and each stripe into two lanes. A chain runs
# out from the edge along one lane and back along the other.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set total 0
dict for {port numbers} $chains_of {
  if {![dict exists $flops $port]} {
    utl::error FLW 938 "scan_stitch: no scan flop is clocked from $port"
  }
  set in_term [$block findBTerm "scan_in\[[lindex $numbers 0]\]"]
  if {$in_term eq "NULL"} {
    utl::error FLW 931 "scan_stitch: the design has no port scan_in\[[lindex $numbers 0]\]"
  }
  set edge [scan_pin_edge $block $in_term]
  set die [$block getDieArea]
  set keyed {}
  foreach inst [dict get $flops $port] {
    lassign [scan_center $inst] x y
    switch $edge {
      west  { set out [expr {$x - [$die xMin]}]; set across $y }
      east  { set out [expr {[$die xMax] - $x}]; set across $y }
      south { set out [expr {$y - [$die yMin]}]; set across $x }
      north { set out [expr {[$die yMax] - $y}]; set across $x }
    }
    lappend keyed [list $across $out $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]

  set count [llength $keyed]
  set chain_count [llength $numbers]
  set start 0
  set position 0
  foreach number $numbers {
    incr position
    set end [expr {$position * $count / $chain_count}]
    set stripe [lrange $keyed $start [expr {$end - 1}]]
    set start $end

    set half [expr {[llength $stripe] / 2}]
    set chain {}
    foreach entry [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] {
      lappend chain [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $stripe $half end]] {
      lappend chain [lindex $entry 2]
    }

    # A synchronizer's first stage never ends a chain, so scan_out never reads a flop that may
    # be metastable.
    set last [llength $chain]
    while {$last > 0 && [regexp {_sync\.first_q} [[lindex $chain [expr {$last - 1}]] getName]]} {
      incr last -1
    }
    if {$last == 0} {
      utl::error FLW 943 "scan_stitch: chain $number holds only synchronizer first stages"
    }
    if {$last < [llength $chain]} {
      set moved [lindex $chain [expr {$last - 1}]]
      set chain [concat [lreplace $chain [expr {$last - 1}] [expr {$last - 1}]] [list $moved]]
    }

    set net [scan_input_net $block "scan_in\[$number\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[regsub -all {\W} [$inst getName] _]"]
        [$inst findITerm QN] connect $net
      }
    }
    scan_output_connect $block "scan_out\[$number\]" $net

    puts $report "chain $number $port scan_in\[$number\] scan_out\[$number\] [llength $chain]"
    foreach inst $chain {
      puts $report [$inst getName]
    }
    puts $report "end"
    utl::info FLW 939 "scan_stitch: chain $number on $port, [llength $chain] flops"
    incr total [llength $chain]
  }
}
# Chains of the hardened blocks pass straight through, and are listed with their lengths from
# the block's own chain list.
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set block_chains [dict create]
  set listing [open $::env(SCAN_BLOCK_CHAINS)]
  while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+)$} $line -> number port length]} {
      dict set block_chains $number [list $port $length]
    }
  }
  close $listing

  foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> number]} {
      continue
    }
    if {$number in [concat {*}[dict values $chains_of]]} {
      continue
    }
    set net [$term getNet]
    set pin ""
    for {set depth 0} {$depth < 8 && $net ne "NULL" && $pin eq ""} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        utl::error FLW 941 "scan_stitch: scan_in\[$number\] fans out to [llength $loads] pins"
      }
      set load [lindex $loads 0]
      if {[[[$load getInst] getMaster] isBlock]} {
        set pin $load
      } else {
        set net [[[$load getInst] findITerm Y] getNet]
      }
    }
    if {$pin eq "" || ![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> inner]} {
      utl::error FLW 942 "scan_stitch: scan_in\[$number\] reaches no block chain"
    }
    lassign [dict get $block_chains $inner] port length
    set inst [$pin getInst]
    puts $report "chain $number $port scan_in\[$number\] scan_out\[$number\] $length"
    puts $report "slice [$inst getName] $inner"
    puts $report "end"
    incr total $length
  }
}

close $report
utl::info FLW 940 "scan_stitch: $total flops in [llength [concat {*}[dict values $chains_of]]] chains"

global_connect
