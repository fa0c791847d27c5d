# A function-preserving patch of spares alone, to rehearse a metal-only fix on the released top:
# a net from north of the reorder-buffer banks re-driven through a nand and an inverter in a group
# south of them, so that the new wire crosses the spine's most congested stretch, another net
# through an exclusive-or with its other input low, and a clone of a register on a spare flop. The
# scan input of the clone stays on its low tie, so no chain changes.
set groups [spare_groups]
set leaves [register_leaves clk]
utl::info FLW 992 "rehearsal: [dict size $groups] free groups, [llength $leaves] register leaves of clk"

# spine and banks
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spine_west [[$block getDieArea] xMin]
set spine_east [[$block getDieArea] xMax]
set bank_south ""
set bank_north ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    sjf_slice {
      if {[$box xMax] < $die_middle} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
      } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
      }
    }
    fakeregfile_32x46 {
      set bank_south [expr {$bank_south eq "" ? [$box yMin] : min($bank_south, [$box yMin])}]
      set bank_north [expr {$bank_north eq "" ? [$box yMax] : max($bank_north, [$box yMax])}]
    }
  }
}
utl::info FLW 992 [format "rehearsal: spine %.3f to %.3f um, banks %.3f to %.3f um" \
  [expr {$spine_west / double($micron)}] [expr {$spine_east / double($micron)}] \
  [expr {$bank_south / double($micron)}] [expr {$bank_north / double($micron)}]]

# nand and inverter across the banks
# The net is driven from north of the banks and has functional loads south of them, which move to
# the inverter of the free spine group nearest them. The net keeps its loads in the north.
set candidates {}
foreach candidate_net [$block getNets] {
  if {![plain_net $candidate_net] || [llength [net_loads $candidate_net]] < 2} {
    continue
  }
  lassign [centre [[net_driver $candidate_net] getInst]] x y
  if {$y < $bank_north || $x < $spine_west || $x > $spine_east} {
    continue
  }
  set south {}
  foreach iterm [net_loads $candidate_net] {
    if {[lindex [centre [$iterm getInst]] 1] < $bank_south && [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend south $iterm
    }
  }
  if {[llength $south] == 0 || [llength $south] == [llength [net_loads $candidate_net]]} {
    continue
  }
  set nearest ""
  dict for {candidate_group site} $groups {
    lassign $site x y
    if {$x < $spine_west || $x > $spine_east || $y > $bank_south} {
      continue
    }
    set reach 0
    foreach iterm $south {
      incr reach [distance $site [centre [$iterm getInst]]]
    }
    if {$nearest eq "" || $reach < [lindex $nearest 0]} {
      set nearest [list $reach $candidate_net $candidate_group $south]
    }
  }
  if {$nearest ne "" && [pin_slack [net_driver $candidate_net] max] >= 150} {
    lappend candidates $nearest
  }
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] reach net group moved
if {$net eq ""} {
  utl::error FLW 993 "rehearsal: no net for the nand patch"
}
lassign [patch_nand_inverter $group $net $moved] nand inverter
utl::info FLW 994 [format "rehearsal: %s, driven at y = %.1f um, through %s and %s at y = %.1f um to %s" \
  [$net getName] [expr {[lindex [centre [[net_driver $net] getInst]] 1] / double($micron)}] [$nand getName] \
  [$inverter getName] [expr {[lindex [centre $inverter] 1] / double($micron)}] \
  [join [lmap iterm $moved {pin_name $iterm}] {, }]]

set xor_source [patch_xor $groups $group [list $net]]
# The test port's registers are passed over, since their results cross to the ring clock and a
# clone would be a crossing that the sign-off configuration does not list.
patch_clone $groups $leaves $group [list $net $xor_source] u_test_port.*
