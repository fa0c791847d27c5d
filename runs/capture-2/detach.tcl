source $::env(SCRIPTS_DIR)/util.tcl
read_db /var/cache/sjf-rel8/top/results/asap7/sjf_top/base/6_final.odb
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr cleared }
}
puts "DETACH cleared $cleared"
remove_fillers
set wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    dict set wires [$net getName] $wire
  }
}
dict for {name wire} $wires {
  $wire attach [$block findNet $name]
}
puts "DETACH reattached [dict size $wires]"
detailed_route -output_drc /var/cache/ecotest5/detach_drc.rpt -verbose 1 -droute_end_iter 1
puts "DETACH violations [drt::detailed_route_num_drvs]"
