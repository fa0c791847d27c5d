# Timing repair on the routed database, with the extracted parasitics at both corners. Threshold
# swaps go first, since they keep every footprint, wire and fill cell. Buffering and sizing follow,
# and only the nets whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The worst slack of a corner, in ps, from the timer's worst paths. After replace_cell on run
# release-4's top, sta::worst_slack_scene and report_worst_slack read -571.19 ps at the slow
# corner while report_checks found no path below +5.3 ps and no endpoint failed, so the figure
# is taken from the paths themselves.
proc worst_path_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 994 "eco: no $side path at the $corner corner"
  }
  return [expr {$worst * 1e12}]
}

# The fanout count crashes unless a check report has run first.
proc report_figures {when} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner $::env(CORNERS) {
    utl::info FLW 973 [format "eco %s, %s: setup %.2f ps, hold %.2f ps" $when $corner \
      [worst_path_slack $corner max] [worst_path_slack $corner min]]
  }
  utl::info FLW 974 "eco $when: [sta::endpoint_violation_count max] setup and\
 [sta::endpoint_violation_count min] hold endpoints, [sta::max_slew_violation_count] slew,\
 [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout\
 violations"
}

report_figures before

# Returns the cell of another threshold with the same footprint, or "" when the kit has none.
proc threshold_twin {inst threshold} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem current]} {
    return ""
  }
  if {$current eq $threshold} {
    return ""
  }
  set cells [get_lib_cells -quiet */$stem$threshold]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# The cells of a path's data part, from its start to its end. The timer's path also runs back
# through the clock network to the clock port, and a swap there moves the clock of every register
# below that buffer. Release-1's top ECO swapped 11 of the tree's buffers (9 to SLVT, 2 to RVT) and
# the guarded trial on release-2's top one; release-2's own ECO, whose netlist was not kept, made
# 107 swaps, and its flat timing put the top's registers 40 ps after the slices' where the
# trial's tree gave 1.3 ps. Cells that drive a clock net are therefore left out. The timer lists
# a path's pins from its end.
proc path_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![$pin is_driver]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    set cell [$pin instance]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  return $cells
}

# A swap that speeds a cell up can break hold through it, and one that slows it down can break
# setup. A cell is therefore swapped only if the other check's slack at its output, read before
# the round's swaps, leaves room for the change: the guard. On the top of run release-2, swaps
# without that guard went from -5.9 ps of setup and +2.2 ps of hold to -57.8 ps and -1.5 ps:
# 49 swaps to SLVT for setup broke hold, and 58 swaps back to RVT for hold then slowed setup
# paths through the same cells. The paths' cells, then their slacks, are read before any swap,
# since a swap or a slack query invalidates the paths that the timer returned.
proc output_slack {inst min_max} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc guarded_cells {ends guarded floor_ps} {
  # every path's cells first: a slack query also invalidates the paths
  set paths [lmap path_end $ends {path_cells $path_end}]
  set result {}
  set skipped 0
  foreach path $paths {
    set cells {}
    foreach inst $path {
      set slack [output_slack $inst $guarded]
      if {$slack eq "" || $slack >= $floor_ps} {
        lappend cells $inst
      } else {
        incr skipped
      }
    }
    lappend result $cells
  }
  incr ::swaps_guarded $skipped
  return $result
}
set ::swaps_guarded 0

# setup: the cells of each failing path to SLVT, worst paths first, if their hold slack keeps
# 10 ps over the hold margin
set swapped_up 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach cells [guarded_cells $ends min [expr {$::env(ECO_HOLD_MARGIN) + 10}]] {
    foreach inst $cells {
      set twin [threshold_twin $inst SL]
      if {$twin ne ""} {
        replace_cell [get_full_name $inst] [get_full_name $twin]
        incr swapped_up
      }
    }
  }
}

# hold: the first cell of each failing path that has a slower twin goes to RVT, if its setup
# slack keeps 30 ps over the setup margin
set swapped_down 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach cells [guarded_cells $ends max [expr {$::env(ECO_SETUP_MARGIN) + 30}]] {
    foreach inst $cells {
      set master_name [[[sta::sta_to_db_inst $inst] getMaster] getName]
      if {[string match *_SL $master_name] || [string match *_L $master_name]} {
        set twin [threshold_twin $inst R]
        if {$twin ne ""} {
          replace_cell [get_full_name $inst] [get_full_name $twin]
          incr swapped_down
          break
        }
      }
    }
  }
}

# slew: the driver of each net over its slew limit to SLVT, whose output is stronger
set swapped_slew 0
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    set twin [threshold_twin $inst SL]
    if {$twin ne ""} {
      replace_cell [get_full_name $inst] [get_full_name $twin]
      incr swapped_slew
    }
  }
}
utl::info FLW 971 "eco: $swapped_up swaps to SLVT for setup, $swapped_down to RVT for hold,\
 $swapped_slew to SLVT for slew, $::swaps_guarded cells kept by the guard"
report_figures "after the swaps"

# swaps alone keep every wire, so the database is written as it stands
if {[info exists ::env(ECO_BUFFERING)] && !$::env(ECO_BUFFERING)} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      utl::info FLW 972 "eco: net [$net getName] renamed [$net getName]_net"
      $net rename [$net getName]_net
    }
  }
  utl::info FLW 977 "eco: threshold swaps only, nothing routed again"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
  exit 0
}

# The threshold flavours of a cell share one layout, so a swap needs no new wire.
proc footprint {inst} {
  return [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# cells and nets as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# The resizer builds its buffer trees on global routes, and the guides kept in the routed database
# miss pins (RSZ-0074), while the global router takes a net with wires as already connected. The
# wires are therefore detached, every net is routed globally, and each wire goes back to its net
# once the repair is placed, unless the net changed. New and changed nets take their parasitics
# from the incremental global routes, and every other net keeps its extracted ones.
remove_fillers
source $::env(FASTROUTE_TCL)
set wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    dict set wires [$net getName] $wire
  }
}
global_route -allow_congestion -verbose
global_route -start_incremental
est::set_parasitics_src global_routing

# The global router replaces every net's parasitics with its estimate, so the extracted ones are
# read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# A net that shares its name with an instance cannot be written as Verilog, so it is renamed, once
# its parasitics have been read under the old name.
set renamed [dict create]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::info FLW 972 "eco: net [$net getName] renamed [$net getName]_net"
    dict set renamed [$net getName] [$net getName]_net
    $net rename [$net getName]_net
  }
}

# slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# setup and hold
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -verbose
# The resizer prices a hold buffer's setup cost at about twice what the timer then reports: on
# the slice of run release-1 it refused the 12.5 ps that a chain's first flop needed at the fast
# corner, with 55 ps of setup slack at the slow one, and the timer gave that buffer 26 ps. The
# hold misses left take a second pass with no setup margin and the smaller last hold margin;
# the report after extraction below judges setup again.
if {[sta::endpoint_violation_count min] > 0 && [info exists ::env(ECO_HOLD_MARGIN_LAST)]} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN_LAST) -verbose
}
# Hold misses still left on paths from an input port take buffers after the port, each kept
# only while the timer leaves the endpoint the port setup margin.
if {[sta::endpoint_violation_count min] > 0 && [info exists ::env(ECO_PORT_SETUP_MARGIN)]} {
  source $::env(PROJECT_FLOW)/scripts/port_hold.tcl
  repair_port_hold BUFx2_ASAP7_75t_R $::env(ECO_PORT_SETUP_MARGIN) 4
}

report_figures "after the repair"

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
      && [lindex [dict get $routed_cells $name] 0] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# Wires go back to the nets whose pins neither changed nor moved.
set moved [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    incr added
    dict set moved $name 1
  } elseif {[dict get $routed_cells $name] ne [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
# With ECO_ROUTE_ALL, every net is routed again in detail on its new global route, and no wire is
# kept.
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
set rerouted {}
set unruled 0
dict for {name wire} $wires {
  set net [$block findNet [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
  set changed [expr {$route_all || $net eq "NULL" || [dict get $routed_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$net ne "NULL"} {
    $wire attach $net
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    lappend rerouted [expr {$net eq "NULL" ? $name : [$net getName]}]
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    # A kept clock wire loses the tree's non-default rule. As the router reads them back, those
    # wires break their own double spacing against the rails on M1 and M2: every one of the 64
    # violations of a route of the unchanged top (run eco-2). Sign-off's deck knows no such rule.
    $net setNonDefaultRule NULL
    incr unruled
  }
}
# A kept wire split on a gcell line over its own M2 pin, with the pin's access point on the other
# side of that line, stops the router (DRT-1231) in any pass whose worker edge falls on that line:
# the wire's end brings the pin into the worker, but its access point lies outside. Such nets are
# routed again. On the routed tops of runs capture-1 and capture-2 this test named every pin at
# which those runs' routers had stopped (SDFHx1 SE and SI), and on release 1.4's it names 5 nets.
if {!$route_all} {
  set gcell_lines [dict create]
  foreach x [[$block getGCellGrid] getGridX] {
    dict set gcell_lines $x 1
  }
  set m2 [[ord::get_db_tech] findLayer M2]
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set split_nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial] || $net in $split_nets} {
        continue
      }
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        set x [lindex [$point getPoint] 0]
        lappend access [expr {$orient in {MY R180} ? [$box xMax] - $x : [$box xMin] + $x}]
      }
      if {[llength $access] == 0} {
        continue
      }

      # the pin's M2 shapes as placed
      set bars {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m2} {
            continue
          }
          set x0 [$shape xMin]
          set x1 [$shape xMax]
          set y0 [$shape yMin]
          set y1 [$shape yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
          } else {
            lassign [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
          } else {
            lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] y0 y1
          }
          lappend bars [list $x0 $y0 $x1 $y1]
        }
      }
      if {[llength $bars] == 0} {
        continue
      }

      # wire ends on a gcell line over the pin, access point across
      set split 0
      $path_itr begin [$net getWire]
      while {!$split && [$path_itr getNextPath $path]} {
        while {!$split && [$path_itr getNextShape $path_shape]} {
          if {[$path_shape cget -layer] ne $m2} {
            continue
          }
          set shape [$path_shape cget -shape]
          foreach bar $bars {
            lassign $bar x0 y0 x1 y1
            if {[$shape xMin] >= $x1 || [$shape xMax] <= $x0 || [$shape yMin] >= $y1 || [$shape yMax] <= $y0} {
              continue
            }
            foreach x $access {
              if {([dict exists $gcell_lines [$shape xMax]] && [$shape xMax] >= $x0 && $x > [$shape xMax])
                  || ([dict exists $gcell_lines [$shape xMin]] && [$shape xMin] <= $x1 && $x < [$shape xMin])} {
                set split 1
              }
            }
          }
        }
      }
      if {$split} {
        utl::info FLW 980 "eco: net [$net getName] routed again, its wire ends on a gcell line over\
 [$inst getName]/[[$iterm getMTerm] getName]"
        lappend split_nets $net
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
}

utl::info FLW 976 "eco: $added cells added, [expr {[dict size $moved] - $added}] moved or resized,\
 [llength $rerouted] nets to route again, $unruled kept clock nets without their non-default rule"
set rerouted_file [open $::env(REPORTS_DIR)/6_eco_rerouted.txt w]
puts $rerouted_file [join $rerouted "\n"]
close $rerouted_file

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Should the router still stop on a pin without an access point (DRT-1231), that pin's net is
# routed again as well, and routing starts again from the first pass.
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
      utl::info FLW 977 "eco: net [[$iterm getNet] getName] routed again for pin $pin_name"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0 || ![design_is_routed]} {
  utl::error FLW 978 "eco: routing left $route_violations violations or open nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final report's constraints are copied from the routing stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt

# The repair is judged on parasitics extracted from the new wires, not on its own estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
report_figures after

set left {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set slack [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
    if {$slack < 0} {
      lappend left [format "%s %.2f ps at the %s corner" $check $slack $corner]
    }
  }
}
foreach {check count} [list slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} {
    lappend left "$count $check violations"
  }
}
if {[llength $left] > 0} {
  utl::warn FLW 979 "eco: the repair left [join $left {, }]"
} else {
  utl::info FLW 979 "eco: no setup, hold, slew, capacitance or fanout violation left"
}
