set target 54.0
set tolerance 1.0
set odb_file [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "build/slice/results/asap7/sjf_slice/eco/6_final.odb"}]

proc verdict {word message} {
  puts "$word slice_utilization: $message"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

if {![file exists $odb_file]} {
  verdict FAIL "no database at $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne "sjf_slice"} {
  verdict FAIL "$odb_file holds [$block getName], not sjf_slice"
}

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# areas
set cell_area 0.0
set cells 0
set taps 0
set fill_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macros
  } elseif {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    set fill_area [expr {$fill_area + [area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
    if {[string match "TAPCELL*" $name]} {
      incr taps
    }
  }
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core %.2f x %.2f um = %.1f um2" $core_width $core_height $core_area]
puts [format "cells %d (%d taps) %.1f um2, macros %d %.1f um2, fill and decap left out %.1f um2" \
  $cells $taps $cell_area $macros $macro_area $fill_area]
puts [format "utilization %.2f%% against %.0f%%" $utilization $target]

# implied outline
# The core stays square and a whole number of rows (0.27 um, five sites) on each side, with the
# 1.08 um margin to the die edge of the present outline.
set margin [ord::dbu_to_microns [$core xMin]]
set needed_side [expr {sqrt(($cell_area + $macro_area) / ($target / 100.0))}]
set core_side [expr {ceil($needed_side / 0.27 - 1e-9) * 0.27}]
puts [format "at %.0f%% the routed area needs a core of %.2f um square (%d sites by %d rows), a slice of %.2f um square" \
  $target $core_side [expr {round($core_side / 0.054)}] [expr {round($core_side / 0.27)}] [expr {$core_side + 2 * $margin}]]

# routed database
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$macros != 8} {
  verdict FAIL [format "%.2f%%, but the database holds %d macros, not 8" $utilization $macros]
}
if {!$routed} {
  verdict FAIL [format "%.2f%% on an unrouted database; the target is judged on the routed slice" $utilization]
}

set summary [format "%.2f%% of the %.2f um core (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f point" \
  $utilization $core_width $cell_area $macro_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  verdict FAIL $summary
}
verdict PASS $summary
