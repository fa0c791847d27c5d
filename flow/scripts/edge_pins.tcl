# Expands bus ranges such as req_data[116:0] into bit names, lowest bit first, and bus[*] into
# every bit of that bus in the design.
proc expand_pin_names {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[\*\]$} $entry -> bus]} {
      set bits {}
      foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
          lappend bits $bit
        }
      }
      foreach bit [lsort -integer $bits] {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# Places the pins in order along one die edge from start (um, along the edge). Pins take the
# layers in turn, each layer every stride tracks, and the end of the row is returned.
proc place_edge_pins {edge start names layer_strides} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]

  set candidates {}
  foreach {layer_name stride} $layer_strides {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set coordinates [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set slots {}
    set skip 0
    foreach coordinate [lsort -integer $coordinates] {
      if {[ord::dbu_to_microns $coordinate] < $start} {
        continue
      }
      if {$skip == 0} {
        lappend slots $coordinate
      }
      set skip [expr {($skip + 1) % $stride}]
    }
    lappend candidates [list $layer_name [ord::dbu_to_microns [$layer getWidth]] $slots]
  }

  set layers [llength $candidates]
  set end $start
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 921 "pins: the pin order names $name, which the design lacks"
    }
    lassign [lindex $candidates [expr {$index % $layers}]] layer_name width slots
    set slot [lindex $slots [expr {$index / $layers}]]
    if {$slot eq ""} {
      utl::error FLW 922 "pins: $edge edge has no track left for $name"
    }
    set along [ord::dbu_to_microns $slot]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list 0.192 $width] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list 0.192 $width] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width 0.192] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width 0.192] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    set end [expr {max($end, $along)}]
    incr index
  }
  return $end
}

# Fails on a signal port that the pin order leaves out.
proc check_pin_order {names} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getName] ni $names} {
      utl::error FLW 923 "pins: port [$term getName] has no place in the pin order"
    }
  }
}
