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

# nets and pins before the patch
# The incremental route, in this session, moves kept wires near its violations, clock trunks among
# them (run rehearsal-1), so the flow holds them in a scratch session instead (SPARE_ROUTE = held).
set route_mode [expr {[info exists ::env(SPARE_ROUTE)] ? $::env(SPARE_ROUTE) : "incremental"}]
set released_pins [dict create]
set released_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_pins [$net getName] [net_pins $net]
    if {$route_mode eq "incremental" && [$net getWire] ne "NULL"} {
      dict set released_wires [$net getName] [wire_shapes [$net getWire]]
    }
  }
}

source $::env(FASTROUTE_TCL)
if {$route_mode eq "incremental"} {
  global_route -start_incremental
}

# patch
set patch_start [clock seconds]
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

if {$route_mode eq "incremental"} {
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_spare_eco_drc.rpt -verbose 1]
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # The router can stop on a pin of an untouched net that lost its access point (DRT-1231). That
  # net's wire is destroyed as well, and routing starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 6 || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin_name} $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        utl::info FLW 987 "spare eco: net [[$iterm getNet] getName] routed again for pin $pin_name"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
} else {
  # The changed nets are routed in a scratch session from the DEF (flow/scripts/spare_route.tcl),
  # which also writes the database, and checked in another (flow/scripts/spare_check.tcl).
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
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
  exit 0
}
utl::info FLW 989 [format "spare eco: patch and route took %d s" [expr {[clock seconds] - $patch_start}]]

set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0 || ![design_is_routed]} {
  utl::error FLW 990 "spare eco: routing left $route_violations violations or open nets"
}

# kept wires
set changed_names [lmap net $changed {$net getName}]
set disturbed {}
dict for {name shapes} $released_wires {
  set net [$block findNet $name]
  if {$name ni $changed_names && ($net eq "NULL" || [$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes)} {
    lappend disturbed $name
  }
}
utl::info FLW 991 "spare eco: [llength $disturbed] kept nets with changed wires[expr {[llength $disturbed] ? ": [join [lrange $disturbed 0 19] {, }]" : ""}]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final report's constraints are copied from the routing stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_spare_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_spare_eco.spef
}
report_slack after
