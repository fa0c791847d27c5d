# A function-preserving patch of spares alone, to rehearse a metal-only fix on the released slice:
# a net re-driven through a nand and an inverter, another through an exclusive-or with its other
# input low, and a clone of a register on a spare flop. The scan input of the clone stays on its
# low tie, so no chain changes.
set groups [spare_groups]
set leaves [register_leaves clk]
utl::info FLW 992 "rehearsal: [dict size $groups] free groups, [llength $leaves] register leaves of clk"

# nand and inverter
set any {{net group moved} {return 1}}
lassign [lindex [patch_nets $groups 150 $any] 0] net group moved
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
utl::info FLW 994 "rehearsal: [$net getName] through [$nand getName] and [$inverter getName] to\
 [join [lmap iterm $moved {pin_name $iterm}] {, }]"

# exclusive-or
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
set taken [list $net $xor_source]
lassign [lindex [patch_registers $groups $leaves 150 $same_group $taken] 0] register flop_group flop_moved
if {$register eq ""} {
  lassign [lindex [patch_registers $groups $leaves 150 $any $taken] 0] register flop_group flop_moved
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
