# A metal-only change on the released routed database: the patch script (SPARE_PATCH) reconnects
# spare cells, and only the nets whose pins changed are routed again. Cells, their places, the fill
# and every other wire stay as released.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PROJECT_FLOW)/scripts/spare_util.tcl

report_slack before

# spare groups
proc spare_cell {group kind} {
  set inst [[ord::get_db_block] findInst ${group}_$kind]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "spare eco: no cell ${group}_$kind"
  }
  return $inst
}

# Only a group whose cells are all still on their own tie nets is offered to the patch, at the
# centroid of its cells.
proc spare_groups {} {
  set block [ord::get_db_block]
  set used [dict create]
  set points [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> group kind]} {
      continue
    }
    dict lappend points $group [centre $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${group}_* [$net getName]])} {
        dict set used $group 1
      } elseif {[$iterm isOutputSignal] && ![string match tie_* $kind] && $net ne "NULL"} {
        dict set used $group 1
      }
    }
  }
  set groups [dict create]
  set listing [open $::env(SPARE_GROUPS)]
  while {[gets $listing line] >= 0} {
    set group [lindex $line 0]
    if {$group eq "" || [dict exists $used $group] || ![dict exists $points $group]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point [dict get $points $group] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set count [llength [dict get $points $group]]
    dict set groups $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  close $listing
  return $groups
}

# The mark is cleared on the cell and on the tie nets of its pins, since the database refuses to
# reconnect either while it is set.
proc spare_free {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  lappend ::spares_used [$inst getName]
}
set ::spares_used {}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 984 "spare eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# in ps; an unconstrained pin reads as failing, so that every patch lies on timed paths
proc pin_slack {iterm min_max} {
  set slack [get_property [get_pins [pin_name $iterm]] slack_$min_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : -1e9}]
}

# nets the patch may take
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

# One standard cell drives the net, only standard cells' signal pins load it, and nothing on it is
# a spare, a port or a macro.
proc plain_net {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [llength [$net getBTerms]] > 0 || [string match spare_* [$net getName]]} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      return 0
    }
  }
  return [expr {$drivers == 1}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The leaf nets of the core clock that drive registers alone: traced back through buffers and
# inverters to the clock port, with no clock gate on the way and no macro among the sinks.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

proc register_leaves {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
      continue
    }
    set sinks 0
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match spare_* [[$iterm getInst] getName]]} {
        set sinks -1
        break
      }
      incr sinks
    }
    if {$sinks > 0 && [clock_root $net] eq $clock} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf nearest to a point, by its nearest sink, among leaves that stay within the load of
# the largest leaf once the new sink is added.
proc nearest_leaf {leaves point} {
  set most 0
  foreach net $leaves {
    set most [expr {max($most, [llength [net_loads $net]])}]
  }
  set best ""
  foreach net $leaves {
    if {[llength [net_loads $net]] >= $most} {
      continue
    }
    foreach iterm [net_loads $net] {
      set reach [distance $point [centre [$iterm getInst]]]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $net $reach]
      }
    }
  }
  return [lindex $best 0]
}

# Candidate nets for a patch, nearest first: plain nets of two to sixteen loads, the nearer half
# of whose functional loads (scan pins stay) would move to the new driver, with the free group
# nearest all the loads. The filter is a lambda of the net, its group and the loads to move. Only
# the first few that pass it are timed, and a net qualifies with at least min_slack ps of setup at
# its driver.
proc patch_nets {groups min_slack filter {exclude {}}} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {$net in $exclude || ![plain_net $net]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] < 2 || [llength $loads] > 16} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set nearest ""
    dict for {group site} $groups {
      set reach [distance $site $middle]
      if {$nearest eq "" || $reach < [lindex $nearest 1]} {
        set nearest [list $group $reach]
      }
    }
    set group [lindex $nearest 0]
    set site [dict get $groups $group]
    set functional {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ni {SI SE}} {
        lappend functional $iterm
      }
    }
    if {[llength $functional] == 0} {
      continue
    }
    set ordered [lsort -integer -index 0 [lmap iterm $functional {list [distance $site [centre [$iterm getInst]]] $iterm}]]
    set count [expr {max(1, min([llength $functional], [llength $loads] - 1) / 2)}]
    set moved [lmap entry [lrange $ordered 0 [expr {$count - 1}]] {lindex $entry 1}]
    set cost 0
    foreach iterm $moved {
      incr cost [distance $site [centre [$iterm getInst]]]
    }
    if {[apply $filter $net $group $moved]} {
      lappend candidates [list [expr {$cost / [llength $moved]}] $net $group $moved]
    }
  }
  set passed {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost net group moved
    if {[pin_slack [net_driver $net] max] >= $min_slack} {
      lappend passed [lrange $candidate 1 end]
      if {[llength $passed] == 4} {
        break
      }
    }
  }
  return $passed
}

# Candidate registers to clone, nearest to a free group first: scan flops on an ungated leaf of
# the clock, whose output has a functional load that can move to the clone and one that stays.
# A scan input stays on the register, so the chain is kept. The clone is clocked from another
# leaf, so the register needs hold in hand at its data pin and its output as well as setup.
proc patch_registers {groups leaves min_slack filter {exclude {}}} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || ![string match SDF* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [[pin $inst CLK] getNet]
    set output [[pin $inst QN] getNet]
    if {$clock eq "NULL" || $clock ni $leaves || $output eq "NULL" || $output in $exclude || ![plain_net $output]} {
      continue
    }
    set functional {}
    foreach iterm [net_loads $output] {
      if {[[$iterm getMTerm] getName] ni {SI SE}} {
        lappend functional $iterm
      }
    }
    set loads [llength [net_loads $output]]
    if {[llength $functional] == 0 || $loads < 2} {
      continue
    }
    set nearest ""
    dict for {group site} $groups {
      set reach [distance $site [centre $inst]]
      if {$nearest eq "" || $reach < [lindex $nearest 1]} {
        set nearest [list $group $reach]
      }
    }
    lassign $nearest group reach
    set site [dict get $groups $group]
    set ordered [lsort -integer -index 0 [lmap iterm $functional {list [distance $site [centre [$iterm getInst]]] $iterm}]]
    set keep [expr {[llength $functional] == $loads ? 1 : 0}]
    set count [expr {max(1, ([llength $functional] - $keep + 1) / 2)}]
    set moved [lmap entry [lrange $ordered 0 [expr {$count - 1}]] {lindex $entry 1}]
    if {[apply $filter $inst $group $moved]} {
      lappend candidates [list $reach $inst $group $moved]
    }
  }
  set passed {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate reach inst group moved
    if {[pin_slack [pin $inst QN] max] >= $min_slack && [pin_slack [pin $inst D] max] >= $min_slack
        && [pin_slack [pin $inst QN] min] >= 20 && [pin_slack [pin $inst D] min] >= 20} {
      lappend passed [lrange $candidate 1 end]
      if {[llength $passed] == 4} {
        break
      }
    }
  }
  return $passed
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Patch steps that both levels' patches use. A filter that prefers the nand's group takes that
# group's name as a default argument.
proc prefer_group {group} {
  return [list [list net candidate moved [list want $group]] {expr {$candidate eq $want}}]
}

# a net re-driven through a nand, its other input on the group's high tie, and an inverter, to the
# loads in moved; returns the two cells
proc patch_nand_inverter {group net moved} {
  set nand [spare_cell $group nand_0]
  set inverter [spare_cell $group inverter_0]
  spare_free $nand
  spare_free $inverter
  reconnect [pin $nand A] $net
  set nand_net [odb::dbNet_create $::block ${group}_nand_y]
  [pin $nand Y] connect $nand_net
  reconnect [pin $inverter A] $nand_net
  set inverter_net [odb::dbNet_create $::block ${group}_inverter_y]
  [pin $inverter Y] connect $inverter_net
  foreach iterm $moved {
    reconnect $iterm $inverter_net
  }
  return [list $nand $inverter]
}

# another net, not among exclude, re-driven through an exclusive-or with its other input low, in
# the nand's group where one is near enough and in any free group otherwise; returns the net
proc patch_xor {groups group exclude} {
  lassign [lindex [patch_nets $groups 150 [prefer_group $group] $exclude] 0] source xor_group moved
  if {$source eq ""} {
    lassign [lindex [patch_nets $groups 150 {{net candidate moved} {return 1}} $exclude] 0] source xor_group moved
  }
  if {$source eq ""} {
    utl::error FLW 993 "rehearsal: no net for the exclusive-or patch"
  }
  set xor [spare_cell $xor_group xor]
  spare_free $xor
  reconnect [pin $xor A] $source
  set xor_net [odb::dbNet_create $::block ${xor_group}_xor_y]
  [pin $xor Y] connect $xor_net
  foreach iterm $moved {
    reconnect $iterm $xor_net
  }
  utl::info FLW 994 "rehearsal: [$source getName] through [$xor getName] to\
 [join [lmap iterm $moved {pin_name $iterm}] {, }]"
  return $source
}

# A register cloned on a spare flop, in the nand's group where one is near enough: the clone is
# clocked from the nearest register leaf of the clock, takes the register's D and SE nets, and
# drives one of its functional loads. Its scan input stays on the low tie, so no chain changes.
# Registers whose names match skip are passed over.
proc patch_clone {groups leaves group exclude {skip ""}} {
  set same [list [list inst candidate moved [list want $group] [list skip $skip]] \
    {expr {$candidate eq $want && ($skip eq "" || ![string match $skip [$inst getName]])}}]
  set any [list [list inst candidate moved [list skip $skip]] \
    {expr {$skip eq "" || ![string match $skip [$inst getName]]}}]
  lassign [lindex [patch_registers $groups $leaves 150 $same $exclude] 0] register flop_group moved
  if {$register eq ""} {
    lassign [lindex [patch_registers $groups $leaves 150 $any $exclude] 0] register flop_group moved
  }
  if {$register eq ""} {
    utl::error FLW 993 "rehearsal: no register to clone"
  }
  set flop [spare_cell $flop_group flop]
  spare_free $flop
  set leaf [nearest_leaf $leaves [centre $flop]]
  reconnect [pin $flop CLK] $leaf
  reconnect [pin $flop D] [[pin $register D] getNet]
  reconnect [pin $flop SE] [[pin $register SE] getNet]
  set flop_net [odb::dbNet_create $::block ${flop_group}_flop_qn]
  [pin $flop QN] connect $flop_net
  foreach iterm $moved {
    reconnect $iterm $flop_net
  }
  utl::info FLW 994 "rehearsal: [$register getName] cloned on [$flop getName], clocked from\
 [$leaf getName], to [join [lmap iterm $moved {pin_name $iterm}] {, }]"
}

# nets and pins before the patch
# The changed nets are routed among the held wires in a scratch session (flow/scripts/spare_route.tcl),
# since an incremental route in this session moved kept wires near its violations, the core clock's
# trunk among them (run rehearsal-1).
set released_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_pins [$net getName] [net_pins $net]
  }
}

# patch
source $::env(SPARE_PATCH)
utl::info FLW 985 "spare eco: spares used [join [lsort $::spares_used] {, }]"

# changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne [net_pins $net]} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 986 "spare eco: [llength $changed] nets to route again: [join [lsort [lmap net $changed {$net getName}]] {, }]"

# The route reads the patched DEF and this listing, writes the database, and a session of its own
# checks the changed nets (flow/scripts/spare_check.tcl).
write_def $::env(OBJECTS_DIR)/6_spare_patch.def
file delete -force $::env(OBJECTS_DIR)/6_spare_obstructions.txt $::env(OBJECTS_DIR)/6_spare_freed.txt
set listing [open $::env(OBJECTS_DIR)/6_spare_patch.txt w]
foreach net $changed {
  puts $listing [list net [$net getName]]
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $listing [list untouchable_cell [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $listing [list untouchable_net [$net getName]]
  }
}
close $listing
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final report's constraints are copied from the routing stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
