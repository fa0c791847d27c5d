read_db $::env(FLOW_DB)

# With FLOW_IMAGE_SPARE_COLUMNS set, the picture shows only the columns that hold spares, the
# top's spine, at full height.
set block [ord::get_db_block]
set area {}
set width 1600
if {[info exists ::env(FLOW_IMAGE_SPARE_COLUMNS)]} {
  set left ""
  set right ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
      set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
    }
  }
  set die [$block getDieArea]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set area [list -area [lmap value [list [expr {$left - $margin}] [$die yMin] [expr {$right + $margin}] [$die yMax]] {
    ord::dbu_to_microns $value
  }]]
  set width 320
}

# spare groups highlighted over the placement, wires hidden
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  select -type Inst -name "spare_*" -highlight 4
  save_image {*}$area -width $width $::env(FLOW_IMAGE)
  exit
} false
