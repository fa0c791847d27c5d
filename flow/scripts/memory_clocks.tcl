# The tree builder puts memories on a macro tree of their own, which clocks them well apart from
# the registers that they exchange data with. Their clock pins are taken off before the tree is
# built, and each then gets a leaf buffer of its own on the register tree.

proc detach_memory_clocks {} {
  set ::memory_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^fake(ram|regfile)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::memory_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 951 "memory clocks: [llength $::memory_clock_pins] pins taken off the clock"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net above a leaf where the tree's buffers begin, which is the net that the tree was built on.
proc tree_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 954 "memory clocks: the tree above [$net getName] is deeper than 32 buffers"
}

proc attach_memory_clocks {} {
  set block [ord::get_db_block]

  # leaf nets: driven by a tree buffer and feeding scan flops
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [[tree_root_net $net] getName] $net $driver]
    }
  }

  # Each memory gets a leaf buffer of its own beside its clock pin, fed from the net above the
  # nearest leaf, so that it sees the clock about when the registers do.
  set index 0
  foreach entry $::memory_clock_pins {
    lassign $entry iterm root_name
    lassign [pin_center $iterm] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_root net driver
      if {$leaf_root ne $root_name} {
        continue
      }
      lassign [pin_center $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $driver]
      }
    }
    if {$best eq ""} {
      utl::error FLW 952 "memory clocks: no leaf of $root_name for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[lindex $best 1] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    # A BUFx6f of the leaf's threshold drives the one macro pin. A leaf's full-size buffer drew
    # the worst supply drop of the slice at the memories' channels.
    set threshold [regsub {^.*_ASAP7_75t_} [[$leaf_buffer getMaster] getName] ""]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$threshold]
    set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # west of the pin, clear of the macro's halo
    set macro_box [[$iterm getInst] getBBox]
    set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ?
      [$macro_box xMin] - [ord::microns_to_dbu 2.0] - [$master getWidth] :
      [$macro_box xMax] + [ord::microns_to_dbu 2.0]}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 955 "memory clocks: [[$iterm getInst] getName] on its own buffer under\
 [$parent getName]"
    incr index
  }
  global_connect
}
