set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

proc microns_to_grid {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc find_memory {name} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
  }] "${name}\[./\]*"]
  if {[llength $found] != 1} {
    utl::error FLW 911 "floorplan: expected one macro under $name, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# macro row
# Six columns stand along the north edge, filter and heads nearest the west edge, where the link
# pins are. Every macro is R0, so its pins face west into the channel or strip beside it, and the
# core's width beyond the memories is shared out equally among the six channels and strips. The
# y grid of 0.048 um puts the M4 pins on track.
set column_width 16.72
set channel [microns_to_grid [expr {($core_right - $core_left - 6 * $column_width) / 6}] 0.054]
if {$channel > 12.0 || $channel < 4.0} {
  utl::error FLW 910 "floorplan: the core width leaves channels of $channel um, outside 4 to 12 um"
}
set columns {
  {u_filter_1 u_filter_0}
  {u_head_1 u_head_0}
  u_chain_0
  u_chain_1
  u_chain_2
  u_chain_3
}
set row_bottom [microns_to_grid [expr {$core_top - 84.0}] 0.048]

# A stacked pair stands 0.192 um apart, because the upper macro's lowest pin lies 0.048 um above
# its edge, and its wire would break the M4 spacing to the lower macro's blockage.
set stack_gap 0.192
set x [expr {$core_left + $channel}]
foreach column $columns {
  set column_x [microns_to_grid $x 0.054]
  set y [expr {$row_bottom - $stack_gap * ([llength $column] - 1)}]
  foreach name $column {
    set inst [find_memory $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $column_x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $stack_gap}]
  }
  set x [expr {$column_x + $column_width + $channel}]
}
if {$x - $channel > $core_right} {
  utl::error FLW 912 "floorplan: the macro row ends at [expr {$x - $channel}] um, beyond the core at $core_right um"
}

# link pins
# Every pin sits on the west edge from its south end upward, with the clock nearest the centre
# line. The pins use M4 alone, every third track, because the M4 and M6 tracks can't both line
# up with the top's once the west and south copies are mirrored.
source [file join [file dirname [info script]] edge_pins.tcl]
set pins [expand_pin_names {
  clk
  rsp_valid[0] rsp_ready[0] rsp_data[42:0]
  rsp_valid[1] rsp_ready[1] rsp_data[85:43]
  req_valid[0] req_ready[0] req_data[116:0]
  req_valid[1] req_ready[1] req_data[233:117]
  rst_n test_req test_grant test_done
  ring_clk ring_rst_n ring_in ring_out ring_shift ring_update
  scan_en scan_in[*] scan_out[*]
}]
check_pin_order $pins
set end [place_edge_pins west 2.0 $pins {M4 3}]
utl::info FLW 915 "floorplan: [llength $pins] pins on the west edge from 2.0 to [format %.2f $end] um"
