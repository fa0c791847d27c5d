# The scratch session of a metal-only change: the patched design is read from the DEF that
# flow/scripts/spare_eco.tcl wrote, every routed net but the changed ones is held as special
# wires, the changed nets are routed, and the held wires go back as they were.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(OBJECTS_DIR)/6_spare_patch.def
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW)/scripts/spare_util.tcl

set block [ord::get_db_block]
set route_start [clock seconds]

# changed nets and marks
# A DEF carries no do-not-touch mark, so the marks of the patched design are set again.
set changed {}
set listing [open $::env(OBJECTS_DIR)/6_spare_patch.txt]
while {[gets $listing line] >= 0} {
  lassign $line kind name
  switch $kind {
    net {
      lappend changed $name
    }
    untouchable_cell {
      [$block findInst $name] setDoNotTouch 1
    }
    untouchable_net {
      [$block findNet $name] setDoNotTouch 1
    }
  }
}
close $listing

# Kept nets that an earlier pass could not route round, because they cover a new connection,
# are routed again with the changed nets.
set freed {}
if {[file exists $::env(OBJECTS_DIR)/6_spare_freed.txt]} {
  set listing [open $::env(OBJECTS_DIR)/6_spare_freed.txt]
  while {[gets $listing line] >= 0} {
    set net [$block findNet [lindex $line 0]]
    if {$net ne "NULL" && [lindex $line 0] ni $changed} {
      lappend freed [lindex $line 0]
      lappend changed [lindex $line 0]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $listing
}

# obstructions from the check of an earlier pass (flow/scripts/spare_check.tcl)
set obstructions {}
if {[file exists $::env(OBJECTS_DIR)/6_spare_obstructions.txt]} {
  set listing [open $::env(OBJECTS_DIR)/6_spare_obstructions.txt]
  while {[gets $listing line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2]
  }
  close $listing
}

# held wires
# Every other routed net is made special for the route, with its wire's shapes as special wires,
# so that the router treats them as fixed. The wires are detached meanwhile and attached again
# afterwards, unchanged. Their global routing guides are dropped, since the router rejects a guide
# on a special net (DRT-0218).
set tech [$block getTech]
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      lassign $shape layer_name x1 y1 x2 y2
      odb::dbSBox_create $special_wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] $wire
}
utl::info FLW 988 "spare route: [dict size $held] nets held as special wires, [llength $changed] to route\
 ([llength $freed] of them kept nets freed), [llength $obstructions] obstructions"

source $::env(FASTROUTE_TCL)
global_route -verbose

# Passes that the held wires leave stuck never clear, so the route stops after six (0 to 5).
set route_args [list -output_drc $::env(REPORTS_DIR)/6_spare_eco_drc.rpt -verbose 1 -droute_end_iter 5]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

dict for {name wire} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 989 [format "spare route: route took %d s" [expr {[clock seconds] - $route_start}]]

# A violation that the router leaves between a changed net and a held one frees the held net for
# the next pass.
set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0} {
  set report [open $::env(REPORTS_DIR)/6_spare_eco_drc.rpt]
  set text [read $report]
  close $report
  set listing [open $::env(OBJECTS_DIR)/6_spare_freed.txt a]
  foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regsub {^net:} $source {} name]} {
        lappend nets $name
      }
    }
    set touched 0
    foreach name $nets {
      if {$name in $changed} {
        set touched 1
      }
    }
    foreach name [expr {$touched ? $nets : {}}] {
      if {$name ni $changed} {
        utl::warn FLW 998 "spare route: kept net $name freed for the next pass"
        puts $listing [list $name]
      }
    }
  }
  close $listing
  utl::error FLW 990 "spare route: routing left $route_violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 990 "spare route: routing left open nets"
}

# kept wires against the release
set released [odb::dbDatabase_create]
odb::read_db $released $::env(ECO_SOURCE)/6_final.odb
set released_block [[$released getChip] getBlock]
set disturbed {}
foreach released_net [$released_block getNets] {
  set name [$released_net getName]
  if {[$released_net isSpecial] || [$released_net getWire] eq "NULL" || $name in $changed} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"
      || [wire_shapes [$net getWire]] ne [wire_shapes [$released_net getWire]]} {
    lappend disturbed $name
  }
}
utl::info FLW 991 "spare route: [llength $freed] kept nets routed again[expr {[llength $freed] ? " ([join $freed {, }])" : ""}],\
 [llength $disturbed] other kept nets with changed wires[expr {[llength $disturbed] ? ": [join [lrange $disturbed 0 19] {, }]" : ""}]"
odb::dbDatabase_destroy $released

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing on the new extraction
# The constraints are read after the parasitics, because they set the port delays from the mean
# clock arrival at the registers.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_spare_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_spare_eco.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
report_slack after
