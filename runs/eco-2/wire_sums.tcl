package require md5
read_db $::env(SUM_DB)
set block [ord::get_db_block]
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set out [open $::env(SUM_OUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes {}
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend shapes "[[$path_shape cget -layer] getName]:[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
    }
  }
  puts $out "[$net getName] [llength $shapes] [md5::md5 -hex [join [lsort $shapes] { }]]"
}
close $out
set out [open $::env(SUM_OUT).fill w]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match *FILL* [[$inst getMaster] getName]]} {
    puts $out "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $out
