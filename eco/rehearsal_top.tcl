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
set nand [spare_cell $group nand_0]
set inverter [spare_cell $group inverter_0]
spare_free $nand
spare_free $inverter
reconnect [pin $nand A] $net
set nand_net [odb::dbNet_create $block ${group}_nand_y]
[pin $nand Y] connect $nand_net
reconnect [pin $inverter A] $nand_net
set inverter_net [odb::dbNet_create $block ${group}_inverter_y]
[pin $inverter Y] connect $inverter_net
foreach iterm $moved {
  reconnect $iterm $inverter_net
}
utl::info FLW 994 [format "rehearsal: %s, driven at y = %.1f um, through %s and %s at y = %.1f um to %s" \
  [$net getName] [expr {[lindex [centre [[net_driver $net] getInst]] 1] / double($micron)}] [$nand getName] \
  [$inverter getName] [expr {[lindex [centre $inverter] 1] / double($micron)}] \
  [join [lmap iterm $moved {pin_name $iterm}] {, }]]

# exclusive-or
set any {{net group moved} {return 1}}
set same_group {{net group moved} {expr {$group eq $::group}}}
lassign [lindex [patch_nets $groups 150 $same_group [list $net]] 0] xor_source xor_group xor_moved
if {$xor_source eq ""} {
  lassign [lindex [patch_nets $groups 150 $any [list $net]] 0] xor_source xor_group xor_moved
}
set xor [spare_cell $xor_group xor]
spare_free $xor
reconnect [pin $xor A] $xor_source
set xor_net [odb::dbNet_create $block ${xor_group}_xor_y]
[pin $xor Y] connect $xor_net
foreach iterm $xor_moved {
  reconnect $iterm $xor_net
}
utl::info FLW 994 "rehearsal: [$xor_source getName] through [$xor getName] to\
 [join [lmap iterm $xor_moved {pin_name $iterm}] {, }]"

# register clone
# The test port's registers are passed over, since their results cross to the ring clock and a
# clone would be a crossing that the sign-off configuration does not list.
set taken [list $net $xor_source]
set core_register {{inst group moved} {expr {$group eq $::group && ![string match u_test_port.* [$inst getName]]}}}
set any_core_register {{inst group moved} {expr {![string match u_test_port.* [$inst getName]]}}}
lassign [lindex [patch_registers $groups $leaves 150 $core_register $taken] 0] register flop_group flop_moved
if {$register eq ""} {
  lassign [lindex [patch_registers $groups $leaves 150 $any_core_register $taken] 0] register flop_group flop_moved
}
set flop [spare_cell $flop_group flop]
spare_free $flop
set leaf [nearest_leaf $leaves [centre $flop]]
reconnect [pin $flop CLK] $leaf
reconnect [pin $flop D] [[pin $register D] getNet]
reconnect [pin $flop SE] [[pin $register SE] getNet]
set flop_net [odb::dbNet_create $block ${flop_group}_flop_qn]
[pin $flop QN] connect $flop_net
foreach iterm $flop_moved {
  reconnect $iterm $flop_net
}
utl::info FLW 994 "rehearsal: [$register getName] cloned on [$flop getName], clocked from\
 [$leaf getName], to [join [lmap iterm $flop_moved {pin_name $iterm}] {, }]"
