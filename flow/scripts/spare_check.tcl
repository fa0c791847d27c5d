# The router misses corner spacing between a new wire and a held one, since it takes the held
# shapes as fixed (run rehearsal-1). Each changed net is therefore checked in a session of its
# own once its wires are back among the others: the router's checker, like the route, keeps
# what it first loaded in a session. A violation becomes an obstruction for the next pass.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PROJECT_FLOW)/scripts/spare_util.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set changed {}
set listing [open $::env(OBJECTS_DIR)/6_spare_patch.txt]
while {[gets $listing line] >= 0} {
  lassign $line kind name
  if {$kind eq "net"} {
    lappend changed $name
  }
}
close $listing
if {[file exists $::env(OBJECTS_DIR)/6_spare_freed.txt]} {
  set listing [open $::env(OBJECTS_DIR)/6_spare_freed.txt]
  while {[gets $listing line] >= 0} {
    lappend changed [lindex $line 0]
  }
  close $listing
}

# area of the changed wires, one micron wider
set area {}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign [lrange $shape end-3 end] x1 y1 x2 y2
    if {[lindex $shape 0] eq "via"} {
      lassign [lrange $shape end-1 end] x1 y1
      set x2 $x1
      set y2 $y1
    }
    if {$area eq ""} {
      set area [list $x1 $y1 $x2 $y2]
    } else {
      set area [list [expr {min([lindex $area 0], $x1)}] [expr {min([lindex $area 1], $y1)}] \
        [expr {max([lindex $area 2], $x2)}] [expr {max([lindex $area 3], $y2)}]]
    }
  }
}
lassign $area x1 y1 x2 y2
drt::check_drc -box [list [expr {$x1 - $micron}] [expr {$y1 - $micron}] [expr {$x2 + $micron}] [expr {$y2 + $micron}]] \
  -output_file $::env(REPORTS_DIR)/6_spare_check.rpt -marker_name spare_check

# violations on changed nets, from the checker's report
set report [open $::env(REPORTS_DIR)/6_spare_check.rpt]
set text [read $report]
close $report
set listing [open $::env(OBJECTS_DIR)/6_spare_obstructions.txt a]
set found 0
foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regsub {^net:} $source {} name] && $name in $changed} {
      lappend nets $name
    }
  }
  if {[llength $nets] == 0} {
    continue
  }
  incr found
  utl::warn FLW 995 "spare check: $kind on $layer at ($x1, $y1) um, [join $nets {, }]"
  # 10 nm round the marker, so that the next route keeps its spacing from the spot
  puts $listing [list $layer [expr {round($x1 * $micron) - 10}] [expr {round($y1 * $micron) - 10}] \
    [expr {round($x2 * $micron) + 10}] [expr {round($y2 * $micron) + 10}]]
}
close $listing
utl::info FLW 996 "spare check: $found violations on the [llength $changed] changed nets"
exit [expr {$found > 0}]
