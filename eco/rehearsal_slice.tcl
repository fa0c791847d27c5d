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
lassign [patch_nand_inverter $group $net $moved] nand inverter
utl::info FLW 994 "rehearsal: [$net getName] through [$nand getName] and [$inverter getName] to\
 [join [lmap iterm $moved {pin_name $iterm}] {, }]"

set xor_source [patch_xor $groups $group [list $net]]
patch_clone $groups $leaves $group [list $net $xor_source]
