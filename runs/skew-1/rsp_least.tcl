# Estimate of each slice's least response budget at the slow corner from the top alone (run skew-1):
# the slice's mean clock is taken as its clock pin's arrival plus 197 ps, read off release-6's flat
# timing. Run like scripts/tree_balance.tcl: make -C $FLOW_HOME ... FLOW_VARIANT=balance CORNERS=slow
# BALANCE_ODB=<top database> run RUN_SCRIPT=runs/skew-1/rsp_least.tcl. An estimate, not a check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BALANCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_FLOW)/scripts/port_clocks.tcl
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach s {u_slice_ne u_slice_se u_slice_nw u_slice_sw} {
  set pclk [clock_arrival [get_pins $s/clk] clk]
  foreach pat {rsp_data rsp_valid req_ready} {
    set worst ""
    foreach p [get_pins $s/${pat}*] {
      set smin [get_property $p slack_min]
      set amin [get_property $p arrival_min_rise]
      set amin2 [get_property $p arrival_min_fall]
      if {![string is double -strict $smin] || ![string is double -strict $amin] || ![string is double -strict $amin2] || abs($smin) > 1e6} continue
      set a [expr {min($amin,$amin2)}]
      set req [expr {$a - $smin}]
      set out [expr {$pclk + 197.0 + 8.0 - $req}]
      if {$worst eq "" || $out < $worst} {set worst $out}
    }
    puts [format "RSPB %s %s pinclk %.1f outside_min %.1f" $s $pat $pclk $worst]
  }
}
