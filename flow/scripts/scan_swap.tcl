set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# Each plain flop becomes the scan flop of the same drive and threshold. swapMaster needs equal
# pin lists, so a new instance takes the old one's name and nets. SI is tied to the flop's own D,
# so the flop keeps its function whatever scan_en does until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    lappend kept [list [$inst getName] $master_name]
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets D] eq "NULL"} {
    utl::error FLW 903 "scan_swap: $name has no D net"
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_net
  odb::dbInst_destroy $inst
  incr swapped
}

# Clock gates stay, and the only flops left out are the reset synchronizers, which are the only
# flops with an asynchronous reset and have no scan twin.
set synchronizers 0
foreach entry $kept {
  lassign $entry name master_name
  if {[string match "ICG*" $master_name]} {
    continue
  }
  if {![string match "DFFASRHQN*" $master_name]} {
    utl::error FLW 906 "scan_swap: $name ($master_name) has no scan twin"
  }
  utl::info FLW 905 "scan_swap: $name ($master_name) stays out of the chains"
  incr synchronizers
}
utl::info FLW 904 "scan_swap: $swapped flops swapped, $synchronizers reset synchronizer flops left out"
