# Spare groups go on a grid of bins about SPARE_PITCH um square that divides the core evenly: one
# group in every bin that holds a standard cell, and SPARE_DENSE_GROUPS in a bin whose cells exceed
# SPARE_DENSE_PER_UM2. Each group sits at the centroid of its share of the bin's cells, so that the
# legalizer finds it room in the logic rather than beside a macro.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set dense_per_um2 $::env(SPARE_DENSE_PER_UM2)
set dense_groups $::env(SPARE_DENSE_GROUPS)

# group contents
set kinds {}
set listing [open $::env(PROJECT_FLOW)/spares.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line kind cell count tie
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 1101 "spares: no cell $cell"
  }
  lappend kinds [list $kind $cell $count $tie]
}
close $listing

# standard cells by bin
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / ($::env(SPARE_PITCH) * $micron)))}]
set rows [expr {max(1, round([$core dy] / ($::env(SPARE_PITCH) * $micron)))}]
set bin_width [expr {[$core dx] / double($columns)}]
set bin_height [expr {[$core dy] / double($rows)}]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}] \
    [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]]
  dict lappend bins $key [list $x $y]
}

# group sites
# A dense bin's cells are split into equal shares by y, and each share takes a group.
proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set sites {}
set bin_area [expr {$bin_width * $bin_height / double($micron) ** 2}]
foreach key [lsort -dictionary [dict keys $bins]] {
  set points [dict get $bins $key]
  set groups 1
  if {[llength $points] / $bin_area > $dense_per_um2} {
    set groups $dense_groups
  }
  set points [lsort -integer -index 1 $points]
  set share [expr {int(ceil([llength $points] / double($groups)))}]
  for {set first 0} {$first < [llength $points]} {incr first $share} {
    lappend sites [centroid [lrange $points $first [expr {$first + $share - 1}]]]
  }
}

# groups
# The sites are listed for the spare count after routing.
set listing [open $::env(RESULTS_DIR)/spare_groups.txt w]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set untouchable {}
set group 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_%03d" $group]
  puts $listing [format "%s %.3f %.3f" $prefix [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  set tie_nets [dict create]
  foreach level {high low} {
    dict set tie_nets $level [odb::dbNet_create $block ${prefix}_$level]
  }
  set offset 0
  set row 0
  foreach entry $kinds {
    lassign $entry kind cell count tie
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_$kind
      if {$count > 1} {
        append name _$index
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {$tie eq "-" && [$iterm isOutputSignal]} {
          $iterm connect [dict get $tie_nets [expr {$kind eq "tie_high" ? "high" : "low"}]]
        } elseif {$tie ne "-" && [$iterm isInputSignal]} {
          $iterm connect [dict get $tie_nets $tie]
        }
      }
      if {$kind ne "flop"} {
        lappend untouchable $inst
      }
      set offset [expr {$row ? $offset + [$master getWidth] : $offset}]
      set row [expr {1 - $row}]
    }
  }
  lappend untouchable {*}[dict values $tie_nets]
  incr group
}
close $listing

# Supply pins are joined first, since a cell that may not be touched can't be connected. The tree
# builder stops on a flop that may not be touched (ODB-0370), so the flop stays free.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
utl::info FLW 1102 [format "spares: %d groups of %d kinds in %d by %d bins of %.2f by %.2f um" $group \
  [llength $kinds] $columns $rows [expr {$bin_width / $micron}] [expr {$bin_height / $micron}]]
