# Run early-1's reading of a top database: hold slack at each corner through each slice's outputs
# with the slices' early views (each output's distance from its least budget, less the views'
# 2 ps margin), hold from the top's inputs with the flow's margin, and the worst paths. Run as an
# ORFS run script with the top's flow settings (SLICE_TIMING, SLICE_EARLY_TIMING), JUDGE_ODB the
# database and JUDGE_EST placement or global_routing. An estimate for judging a stage, not a check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(JUDGE_ODB)
source $::env(PROJECT_FLOW)/scripts/early_views.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -$::env(JUDGE_EST)
foreach c {slow fast} {
  foreach s {u_slice_ne u_slice_se u_slice_nw u_slice_sw} {
    foreach pat {rsp_data* rsp_valid* req_ready* test_req test_done scan_out*} {
      set pins [get_pins -quiet $s/$pat]
      if {[llength $pins] == 0} continue
      set worst ""
      foreach pe [find_timing_paths -path_delay min -corner $c -through $pins -group_path_count 1] {
        set worst [format %.1f [expr {[$pe slack]*1e12}]]
      }
      puts "JUDGE $c $s $pat $worst"
    }
  }
  foreach pat {in_* out_tready scan_in* ring_in ring_shift ring_update} {
    set worst ""
    foreach pe [find_timing_paths -path_delay min -corner $c -from [get_ports $pat] -group_path_count 1] {
      set worst [format %.1f [expr {[$pe slack]*1e12}]]
    }
    puts "JUDGE $c ports $pat $worst"
  }
  foreach side {max min} {
    foreach pe [find_timing_paths -path_delay $side -corner $c -group_path_count 1] {
      puts [format "JUDGE %s worst %s %.1f %s" $c $side [expr {[$pe slack]*1e12}] [get_full_name [$pe pin]]]
    }
  }
}
foreach c {fast slow} {
  report_checks -path_delay min -corner $c -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
}
