# The tree builder's sink clustering can hang a register on a leaf buffer far from it. In the top
# of run release-1, one receiver register sat 80 um from its leaf buffer, and its clock edge rose in
# 85 ps at the typical corner against sign-off's limit of 60 ps. Each register further than the
# limit from its leaf buffer moves to the nearest leaf buffer of the same tree, whose arrival the
# tree builder has levelled with its own.

proc bbox_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf nets are named clknet_leaf_<index>_<root net>, and the root net names the tree.
proc leaf_buffers {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net [bbox_centre [[$iterm getInst] getBBox]]]
      }
    }
  }
  return $leaves
}

proc rehang_far_sinks {limit_um} {
  set limit [ord::microns_to_dbu $limit_um]
  set leaves [leaf_buffers]
  set moved 0
  set worst 0
  dict for {tree entries} $leaves {
    foreach entry $entries {
      lassign $entry net driver_at
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
          continue
        }
        set sink_at [bbox_centre [$inst getBBox]]
        set distance [manhattan $sink_at $driver_at]
        set worst [expr {max($worst, $distance)}]
        if {$distance <= $limit} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $entries {
          set other_distance [manhattan $sink_at [lindex $other 1]]
          if {$other_distance < $best_distance} {
            set best [lindex $other 0]
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        utl::info FLW 988 [format "far sinks: %s %.1f um from its leaf buffer, to %s at %.1f um" \
          [$inst getName] [ord::dbu_to_microns $distance] [$best getName] \
          [ord::dbu_to_microns $best_distance]]
      }
    }
  }
  utl::info FLW 989 [format "far sinks: %d registers moved to a nearer leaf, the furthest was %.1f um\
 from its leaf buffer (limit %.1f um)" $moved [ord::dbu_to_microns $worst] $limit_um]
  return $moved
}
