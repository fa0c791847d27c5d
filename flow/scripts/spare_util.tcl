# worst slack of each corner and check
proc worst_path_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f [expr {$worst * 1e12}]]}]
}

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 981 "spare eco $when, $corner: setup [worst_path_slack $corner max] ps,\
 hold [worst_path_slack $corner min] ps"
  }
  utl::info FLW 982 "spare eco $when: [sta::endpoint_violation_count max] setup and\
 [sta::endpoint_violation_count min] hold endpoints"
}

# A wire's shapes in order, by layer and via name, so that wires of two databases compare.
proc wire_shapes {wire} {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
