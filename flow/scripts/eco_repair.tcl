# Timing repair on the routed database, with the extracted parasitics of both corners, by
# threshold swaps alone. A swap keeps each cell's footprint and pins, so the wires, the fill and
# the parasitics stay valid and nothing is routed again. Incremental repair with new buffers was
# tried first and stopped (RSZ-0074), because the routed database keeps no global routes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# A net that shares its name with an instance cannot be written as Verilog, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::info FLW 972 "eco: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

report_worst_slack -max
report_worst_slack -min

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

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {[sta::sta_to_db_inst $inst] eq "NULL"} {
      continue
    }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$pin is_driver] && ![$master isSequential] && ![$master isBlock]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# setup: the cells of each failing path to SLVT, worst paths first
set swapped_up 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}] \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
      set twin [threshold_twin $inst SL]
      if {$twin ne ""} {
        replace_cell [get_full_name $inst] [get_full_name $twin]
        incr swapped_up
      }
    }
  }
}

# hold: the first cell of each failing path that has a slower twin goes to RVT
set swapped_down 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}] \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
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
 $swapped_slew to SLVT for slew"

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final report's constraints are copied from the routing stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
