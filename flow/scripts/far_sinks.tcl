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

# The tree builder can cluster a gate's clock pin on a branch net. A gate that drives its
# registers directly has no subtree to make up for that, so its registers would land a level or
# more early: one receiver gate on a level-one net of trial t1 (run capture-1) put its entries
# 30 ps before every other register. Such a gate moves to the nearest leaf buffer of its tree.
# The tree's repair of long wires can also put a buffer of its own between a tree net and a gate
# (trial t4 of run capture-2 put the memory test controller's gate behind one, on net8814): the
# tree net is then the first one above such buffers, and a gate below a leaf stays where it is.
proc tree_net_above {net} {
  for {set step 0} {$step < 8} {incr step} {
    if {[regexp {^clknet_} [$net getName]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hang_direct_gates {master_name} {
  set leaves [leaf_buffers]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set tree_net [tree_net_above [$iterm getNet]]
    if {$tree_net eq ""} {
      utl::error FLW 1005 "direct gates: no tree net above [[$iterm getNet] getName] for [$inst getName]"
    }
    set net_name [$tree_net getName]
    if {[regexp {^clknet_leaf_} $net_name]} {
      if {$tree_net ne [$iterm getNet]} {
        utl::info FLW 1006 "direct gates: [$inst getName] stays on [[$iterm getNet] getName], below $net_name"
      }
      continue
    }
    set gate_at [bbox_centre [$inst getBBox]]
    set best ""
    set best_distance ""
    dict for {tree entries} $leaves {
      if {[string range $net_name end-[expr {[string length $tree] - 1}] end] ne $tree} {
        continue
      }
      foreach entry $entries {
        set distance [manhattan $gate_at [lindex $entry 1]]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $entry 0]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 929 "direct gates: no leaf net of the tree of $net_name for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 930 [format "direct gates: %s from %s to %s at %.1f um" [$inst getName] $net_name \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  return $moved
}

# The tree builder also hangs registers straight on a branch net of a small tree, where no leaf of
# the tree lies near them: the ring clock's four reset synchronizer flops of u_reset.g_slice[0] and
# g_slice[1] sat 74 um from their branch buffer in trial t2 of run capture-1, with a 70 ps edge at
# TT against sign-off's 60. Each clock net's registers that lie further than the limit from its
# driver, once the step above has run, get a buffer of their own at their centre, driven from the
# same net. The buffer adds its delay to those registers only.
proc buffer_far_sinks {limit_um master_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master_name]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 1000 "far sinks: no cell $master_name"
  }
  set limit [ord::microns_to_dbu $limit_um]
  set far_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_at [bbox_centre [[$driver getInst] getBBox]]
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      if {[manhattan [bbox_centre [$inst getBBox]] $driver_at] > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] > 0} {
      lappend far_nets [list $net $far]
    }
  }
  set added 0
  foreach entry $far_nets {
    lassign $entry net far
    set xs {}
    set ys {}
    foreach iterm $far {
      lassign [bbox_centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$buffer_master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$buffer_master getHeight]) / 2}]
    set name clock_far_$added
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    utl::info FLW 1001 [format "far sinks: %d registers of %s on %s at (%.1f, %.1f) um" \
      [llength $far] [$net getName] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  utl::info FLW 1002 "far sinks: $added buffers for registers with no leaf within $limit_um um"
  return $added
}

# A gate that drives its registers directly stood 15 to 18 um from their centre in trial t2 of
# run capture-1, so that its furthest register was up to 33 um away, and seven registers of the
# g_receiver[5] gates took an edge of 61 to 63 ps at TT against sign-off's 60. Once the tree is
# built, each such gate moves to its registers' centre; its clock pin stays on its leaf net, whose
# buffer drives the longer wire, and the legalization after the repair finds it a site.
proc centre_direct_gates {master_name} {
  set moved 0
  set worst 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [bbox_centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      utl::error FLW 1003 "direct gates: [$inst getName] drives no register"
    }
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    set distance [manhattan [bbox_centre [$inst getBBox]] [list [expr {$x + [$master getWidth] / 2}] \
      [expr {$y + [$master getHeight] / 2}]]]
    set worst [expr {max($worst, $distance)}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 1004 [format "direct gates: %d moved to their registers' centre, the furthest by %.1f um" \
    $moved [ord::dbu_to_microns $worst]]
  return $moved
}
