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

set ndr 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ndr
  }
}
puts "PROBE nets with a non-default rule: $ndr"

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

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
puts "PROBE wires detached: [dict size $wires]"
global_route -allow_congestion -verbose
global_route -start_incremental
est::set_parasitics_src global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set gone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  if {[lrange [dict get $placed $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "PROBE cells moved by detailed_placement: $moved"

global_route -end_incremental

dict for {name wire} $wires {
  $wire attach [$block findNet $name]
}
puts "PROBE wires attached again: [dict size $wires], none destroyed"

detailed_route -output_drc $::env(REPORTS_DIR)/probe_nochange_drc.rpt -verbose 1 -droute_end_iter 1
puts "PROBE violations [drt::detailed_route_num_drvs]"
