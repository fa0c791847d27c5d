# Mean clock arrival of the top's registers and the arrival at the four slices' clock pins, at the
# one corner in CORNERS. Run inside the flow's environment by scripts/tree_balance.sh. Without
# BALANCE_SPEF the clock wires are estimated at M5's resistance on placement parasitics, as the
# clock hook does; with it the given parasitics are read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BALANCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(BALANCE_SPEF)]} {
  read_spef $::env(BALANCE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source $::env(PROJECT_FLOW)/scripts/port_clocks.tcl

# the timer must have run before its paths can be read
sta::worst_slack_cmd max
set corner [lindex $::env(CORNERS) 0]
set times {}
foreach pin [dict values [register_clock_pins clk]] {
  # the slices' own clock pins are read below
  if {[get_property [$pin instance] ref_name] eq "sjf_slice"} {
    continue
  }
  set time [clock_arrival $pin clk]
  if {$time eq ""} {
    utl::error FLW 995 "tree balance: no clock arrival at [get_full_name $pin]"
  }
  lappend times $time
}
if {[llength $times] == 0} {
  utl::error FLW 996 "tree balance: no register of clk found"
}
set times [lsort -real $times]
utl::info FLW 997 [format "tree balance %s: %d top registers, mean %.1f ps, from %.1f to %.1f ps" \
  $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
  [lindex $times 0] [lindex $times end]]
foreach slice {u_slice_ne u_slice_se u_slice_nw u_slice_sw} {
  set time [clock_arrival [get_pins $slice/clk] clk]
  if {$time eq ""} {
    utl::error FLW 998 "tree balance: no clock arrival at $slice/clk"
  }
  utl::info FLW 999 [format "tree balance %s: %s/clk at %.1f ps" $corner $slice $time]
}
