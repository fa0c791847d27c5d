# Writes the routed slice's timing view for the one corner in CORNERS. Each corner is written in
# a session of its own, because with several corners loaded the fast view takes the slow
# clock-to-output delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW)/scripts/view_limits.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view's constraints leave the clock ports undriven and scan_en free.
set ::env(SJF_TIMING_VIEW) 1
set ::env(SJF_SCAN_FREE) 1
unset -nocomplain ::env(SJF_INPUT_HOLD_MARGIN) ::env(SJF_MAX_FANOUT)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The model carries the clock's delay inside the slice, and the parent adds its own tree.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views $::env(VIEWS_DIR)
file mkdir $views
set view $views/$::env(DESIGN_NAME)_$corner.lib
source $::env(PROJECT_FLOW)/scripts/view_derates.tcl
set raised [write_derated_view $corner $view $::env(OBJECTS_DIR)/view_derates_$corner]
utl::info FLW 1021 "timing view $corner: $raised setup and hold values raised by the derates"

# the input pins' slew limit (flow/scripts/view_limits.tcl)
set inputs [all_inputs -no_clocks]
set limit [view_input_slew_limit $inputs]
set pins [add_view_input_limits $view [lmap port $inputs {get_full_name $port}] $limit]
utl::info FLW 959 "timing view $corner: max_transition $limit ps on $pins input pins"
report_checks -path_delay min_max -format end -group_path_count 5

# the budget view for the parent's place and route (flow/scripts/budget_view.tcl)
if {[info exists ::env(BUDGET_VIEWS_DIR)]} {
  source $::env(PROJECT_FLOW)/scripts/budget_view.tcl
  set floors [budget_floors [all_inputs -no_clocks] $budget_setup_margin $budget_hold_margin \
    $::env(BUDGET_SETUP_UNCERTAINTY) $::env(BUDGET_HOLD_UNCERTAINTY)]
  set budget_view $::env(BUDGET_VIEWS_DIR)/[file tail $view]
  set raised [raise_check_values $view $budget_view $floors]
  if {$raised == 0} {
    utl::error FLW 985 "budget view $corner: no setup or hold value rose to its budget"
  }
  utl::info FLW 970 "budget view $corner: $raised setup and hold values raised to their budgets"
  if {[dict exists $budget_slew_share $corner]} {
    set share [dict get $budget_slew_share $corner]
    set pins [scale_input_slew_limits $budget_view $share]
    utl::info FLW 900 "budget view $corner: input max_transition at $share of the view's on $pins pins"
  }
  # the early view, for the parent's hold analysis (read with read_liberty -min)
  set caps [budget_output_caps [all_outputs] $budget_output_margin $::env(BUDGET_HOLD_UNCERTAINTY) \
    $::env(BUDGET_EARLY_DERATE)]
  set early_view $::env(BUDGET_VIEWS_DIR)/early/[file tail $view]
  set lowered [write_output_limits $budget_view $early_view $caps cap]
  if {$lowered == 0} {
    utl::error FLW 920 "early view $corner: no clock-to-output value fell to its cap"
  }
  utl::info FLW 924 "early view $corner: $lowered clock-to-output values lowered to their caps"
  # The outputs' setup budgets, in the budget view only, for the outputs that the parent captures
  # in its own registers within the cycle. ring_out and the chain outputs also reach the next
  # slice's input, whose budget view already asks for its own share: with floors on both ends, trial
  # t3 of run capture-1 left the top none of the ring's cycle (-82 ps at u_slice_se/ring_in).
  set captured [get_ports -quiet {req_* rsp_* test_*} -filter "direction == output"]
  set output_floors [budget_output_floors $captured $budget_output_margin \
    $::env(BUDGET_SETUP_UNCERTAINTY) $::env(BUDGET_LATE_DERATE)]
  set raised [write_output_limits $budget_view $budget_view $output_floors floor]
  if {$raised == 0} {
    utl::error FLW 950 "budget view $corner: no clock-to-output value rose to its budget"
  }
  utl::info FLW 953 "budget view $corner: $raised clock-to-output values raised to their budgets"
}
