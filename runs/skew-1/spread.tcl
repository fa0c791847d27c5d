# Spread of the top's register clock arrivals at the slow corner (run skew-1), run as rsp_least.tcl.
# An estimate on placement parasitics with clock wires at M5's resistance, not a check.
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
set ports [port_registers]
set rows {}
dict for {name pin} [register_clock_pins clk] {
  if {[get_property [$pin instance] ref_name] eq "sjf_slice"} continue
  lappend rows [list [clock_arrival $pin clk] $name [expr {$name in $ports}]]
}
set rows [lsort -real -index 0 $rows]
set n [llength $rows]
set sum 0; foreach r $rows {set sum [expr {$sum + [lindex $r 0]}]}
set mean [expr {$sum/$n}]
puts "mean $mean n $n"
foreach off {-60 -50 -40 -30 -20 -10 0 10 20 30 40 50 60 70 80} {
  set c 0; foreach r $rows { if {[lindex $r 0] - $mean < $off} {incr c} }
  puts "below $off: $c"
}
puts "earliest:"; foreach r [lrange $rows 0 25] {puts "  [format %.1f [expr {[lindex $r 0]-$mean}]] [lindex $r 1] port=[lindex $r 2]"}
puts "latest:"; foreach r [lrange $rows end-15 end] {puts "  [format %.1f [expr {[lindex $r 0]-$mean}]] [lindex $r 1] port=[lindex $r 2]"}
