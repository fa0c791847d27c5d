# The stock final report reads the extracted parasitics once for both corners, which left its
# fast-corner hold about 5 ps below sign-off's on the top of run release-6. This report reads them
# for each corner, as the ECO stage and sign-off do.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
# the constraints as sign-off reads them, without the flow's hold margin and fanout limit
unset -nocomplain ::env(SJF_INPUT_HOLD_MARGIN) ::env(SJF_MAX_FANOUT)
source $::env(FLOW_SDC)

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set worst ""
    set failing 0
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max 0] {
      incr failing
    }
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      utl::error FLW 947 "final timing: no $side path at the $corner corner"
    }
    set line [format "%s %s: worst slack %.2f ps, %d failing endpoints" $corner $check $worst $failing]
    puts $report $line
    utl::info FLW 948 "final timing: $line"
  }
}
close $report
with_output_to_variable paths {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -group_path_count 5 -format end
  }
}
set stream [open $::env(REPORTS_DIR)/6_final_timing.rpt a]
puts $stream $paths
close $stream
