# Timing repair on the routed database, with the extracted parasitics of both corners, by
# threshold swaps alone. A swap keeps each cell's footprint and pins, so the wires, the fill and
# the parasitics stay valid and nothing is routed again. Incremental repair with new buffers was
# tried first and stopped (RSZ-0074), because the routed database keeps no global routes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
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
utl::info FLW 971 "eco: $swapped_up swaps to SLVT for setup, $swapped_down to RVT for hold"

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final report's constraints are copied from the routing stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
