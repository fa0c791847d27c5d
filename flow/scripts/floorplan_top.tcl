source [file join [file dirname [info script]] edge_pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc place_block {name orient x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "floorplan: the design has no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

# slices
# The slices fill the four corners of the core, the west pair mirrored so that every slice's
# pins face the spine. A slice's M4 pins stay on the top's tracks when y is on the 0.048 um grid,
# and for the copies flipped north to south when y plus the slice height is 0.024 um past it.
set slice [[ord::get_db] findMaster sjf_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

set west_x [snap_down $core_left 0.054]
set east_x [snap_down [expr {$core_right - $slice_width}] 0.054]
set north_y [snap_down [expr {$core_top - $slice_height}] 0.048]
set south_y [expr {[snap_up [expr {$core_bottom + $slice_height - 0.024}] 0.048] + 0.024 - $slice_height}]

place_block u_slice_ne R0 $east_x $north_y
place_block u_slice_se MX $east_x $south_y
place_block u_slice_nw MY $west_x $north_y
place_block u_slice_sw R180 $west_x $south_y

set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set centre_line [expr {($south_y + $slice_height + $north_y) / 2}]
utl::info FLW 932 "floorplan: spine from [format %.2f $spine_left] to [format %.2f $spine_right] um,\
 centre line at [format %.2f $centre_line] um"

# reorder buffer
# Two columns of two stand back to back at the spine centre and straddle the centre line, the
# west column R0 and the east column MY, so that every pin faces the logic beside it.
set bank [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set bank_west [snap_down [expr {$spine_centre - $bank_width}] 0.054]
set bank_east [expr {$bank_west + $bank_width}]
set bank_low [snap_down [expr {$centre_line - $bank_height}] 0.048]
set bank_high [expr {$bank_low + $bank_height}]

foreach {name orient x y} [list \
  u_rob_0 R0 $bank_west $bank_high \
  u_rob_1 R0 $bank_west $bank_low \
  u_rob_2 MY $bank_east $bank_high \
  u_rob_3 MY $bank_east $bank_low] {
  set found [lsearch -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
  }] "${name}\[./\]*"]
  if {$found eq ""} {
    utl::error FLW 934 "floorplan: no register file under $name"
  }
  place_block $found $orient $x $y
}

# pins
# Ingress enters at the north end of the spine, and output, ring, scan and reset pins leave at
# its south end, each group centred on the spine on M5, every second track. The clock enters
# at the southwest corner. The chains of the north slices (0 to 8 through u_slice_nw, 9 to 17
# through u_slice_ne) have their pins at the north end, the northwest slice's west of the
# ingress pins and the northeast slice's east of them: from the south end, the mission-mode
# path from scan_in[11] to u_slice_ne/scan_in[2] crossed about 230 um of the die, and in a
# trial with budget views (run budget-1) the top delivered the northeast chain inputs up to
# 12 ps past their 650 ps budget at the slow corner.
set north_pins [expand_pin_names {
  scan_in[8:0] scan_out[8:0]
  in_tvalid in_tready in_tuser[1:0] in_tkeep[31:0] in_tdata[255:0]
  scan_in[17:9] scan_out[17:9]
}]
set south_pins [expand_pin_names {
  rst_n ring_clk ring_rst_n ring_in ring_out ring_shift ring_update
  scan_en scan_in[63:18] scan_out[63:18]
  out_tvalid out_tready out_tkeep[31:0] out_tdata[255:0]
}]
check_pin_order [concat clk $north_pins $south_pins]

# Each pin row must stand between the slices, so the longer one sets the narrowest spine.
set pin_step 0.096
foreach {edge names} [list north $north_pins south $south_pins] {
  set row [expr {[llength $names] * $pin_step}]
  if {$row > $spine_right - $spine_left} {
    utl::error FLW 933 [format "floorplan: the %s pin row, %.2f um, is longer than the %.2f um spine" \
      $edge $row [expr {$spine_right - $spine_left}]]
  }
}
place_edge_pins north [expr {$spine_centre - [llength $north_pins] * $pin_step / 2}] $north_pins {M5 2}
place_edge_pins south [expr {$spine_centre - [llength $south_pins] * $pin_step / 2}] $south_pins {M5 2}
place_edge_pins south 2.0 clk {M5 1}
