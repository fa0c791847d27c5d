# The routed slice's physical view, netlist and parasitics for the top.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
file mkdir $views

# supply pins in segments
# The top's grid analysis draws a block's current at the middle of each of its supply pin shapes.
# A whole strap as one shape puts a strap's share of the slice's current on one point, so each
# strap is published as pins 5.4 um long, which spreads the draw along it as the cells spread it.
# The metal is the same.
set segment [ord::microns_to_dbu 5.4]
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    foreach entry $boxes {
      lassign $entry layer x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {max(1, $length / $segment)}]
      for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $length / $count}]
        set to [expr {($index + 1) * $length / $count}]
        set piece [odb::dbBPin_create $port]
        if {$horizontal} {
          odb::dbBox_create $piece $layer [expr {$x0 + $from}] $y0 [expr {$x0 + $to}] $y1
        } else {
          odb::dbBox_create $piece $layer $x0 [expr {$y0 + $from}] $x1 [expr {$y0 + $to}]
        }
        $piece setPlacementStatus $status
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
write_verilog $views/$::env(DESIGN_NAME).v
file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$::env(DESIGN_NAME).spef
file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$::env(DESIGN_NAME).gds
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $views/scan_chains.txt
