# Hold on paths from an input port, mended by hand after the resizer's own passes. The resizer
# prices a hold buffer's setup cost from its own estimate and refuses buffers that the timer
# would allow; a chain's first flop behind scan_in is the usual case, since its clock lands
# after the mean against which the port's minimum counts. Here one buffer at a time goes in
# after the port, and stays only while the timer's setup slack at that endpoint keeps the margin.

proc port_hold_ends {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
      -endpoint_path_count 1] {
    set start [lindex [[$path_end path] pins] end]
    if {[$start is_top_level_port]} {
      lappend ends [list [get_full_name $start] [get_full_name [$path_end pin]]]
    }
  }
  return $ends
}

# in the constraints' time unit, ps
proc pin_slack {pin_name min_max} {
  return [get_property [get_pins $pin_name] slack_$min_max]
}

# A buffer between the port and everything that the port drives.
proc buffer_port {port_name master_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set loads [$net getITerms]
  set index 0
  while {[$block findInst port_hold_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] port_hold_$index]
  set output [odb::dbNet_create $block port_hold_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[[lindex $loads 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [list $buffer $output $loads $net]
}

proc unbuffer_port {inserted} {
  lassign $inserted buffer output loads net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc repair_port_hold {master_name setup_margin_ps max_buffers} {
  set added 0
  set refused {}
  foreach end [port_hold_ends] {
    lassign $end port_name end_pin
    for {set count 0} {$count < $max_buffers && [pin_slack $end_pin min] < 0} {incr count} {
      set before [pin_slack $end_pin min]
      set inserted [buffer_port $port_name $master_name]
      set setup [pin_slack $end_pin max]
      set hold [pin_slack $end_pin min]
      if {$setup < $setup_margin_ps || $hold <= $before} {
        unbuffer_port $inserted
        lappend refused $end_pin
        utl::info FLW 991 [format "port hold: %s from %s left at %.2f ps, since a buffer would leave\
 setup %.2f ps and hold %.2f ps" $end_pin $port_name $before $setup $hold]
        break
      }
      incr added
      utl::info FLW 990 [format "port hold: buffer %d after %s, %s hold %.2f to %.2f ps, setup %.2f ps" \
        [expr {$count + 1}] $port_name $end_pin $before $hold $setup]
    }
  }
  utl::info FLW 992 "port hold: $added buffers after input ports, [llength $refused] endpoints left"
  return $added
}
