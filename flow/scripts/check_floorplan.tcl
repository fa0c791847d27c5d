source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_microns [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    fail "macro $name at {$box} lies outside the core {$core}"
  }
  foreach value [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]] {
    if {$value % 1 != 0} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$other getName] $name] > 0 &&
        [overlaps $box [box_microns [$other getBBox]]]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# keep-outs
# Rows stop at the halo around every macro, so no standard cell may come closer.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keepouts [lmap inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]
}]
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![string match "FILL*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set box [box_microns [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] at {$box} lies inside a macro keep-out"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie inside macro keep-outs"
}

# utilization
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend notes [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area $utilization]

# pins
proc pin_box {term} {
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_microns $box]]
}

# scan
proc driving_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A spare flop has every input on its group's low tie and lies on no chain.
proc is_spare_flop {inst} {
  if {![regexp {^(spare_\d+)_flop$} [$inst getName] -> group]} {
    return 0
  }
  foreach pin {CLK D SE SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
      return 0
    }
  }
  return [expr {[[$inst findITerm QN] getNet] eq "NULL"}]
}

set scan_flops 0
set spare_flops 0
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[string match "SDFH*" $master_name] && [is_spare_flop $inst]} {
    incr spare_flops
  } elseif {[string match "SDFH*" $master_name]} {
    incr scan_flops
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] has SI open"
    }
  } elseif {[string match "DFFASRHQN*" $master_name]} {
    lappend synchronizer_flops [$inst getName]
  } elseif {![string match "ICG*" $master_name]} {
    fail "flop [$inst getName] ($master_name) was not swapped to a scan flop"
  }
}
lappend notes "$scan_flops scan flops, $spare_flops spare flops, [llength $synchronizer_flops] reset synchronizer flops"

# scan chains
# Each chain is followed from its scan_out port back through the SI pins to its scan_in port. A
# chain may pass through a slice, whose own length then counts.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc chain_source {net} {
  set driver [expr {$net ne "NULL" ? [$net getFirstOutput] : "NULL"}]
  while {$driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [expr {$net ne "NULL" ? [$net getFirstOutput] : "NULL"}]
  }
  if {$driver ne "NULL"} {
    return [list pin $driver]
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  return {none {}}
}

set block_chain_lengths [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && [file exists $::env(SCAN_BLOCK_CHAINS)]} {
  set listing [open $::env(SCAN_BLOCK_CHAINS)]
  while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ \S+ (\d+)$} $line -> number length]} {
      dict set block_chain_lengths $number $length
    }
  }
  close $listing
}

set chains 0
set chained 0
set longest 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> number]} {
    continue
  }
  incr chains
  set length 0
  set clocks {}
  lassign [chain_source [$term getNet]] kind source
  set last ""
  while {1} {
    if {$kind eq "none"} {
      fail "chain $number is broken after $length flops"
      break
    }
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$number\]"} {
        fail "chain $number starts at $source"
      }
      break
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$source getMTerm] getName] -> inner
      if {![dict exists $block_chain_lengths $inner]} {
        fail "chain $number passes through [$inst getName] with no known length"
        break
      }
      incr length [dict get $block_chain_lengths $inner]
      lassign [chain_source [[$inst findITerm "scan_in\[$inner\]"] getNet]] kind source
      continue
    }
    if {![string match "SDFH*" $master_name] || [[$source getMTerm] getName] ne "QN"} {
      fail "chain $number reaches [$inst getName] ($master_name)"
      break
    }
    if {$last eq ""} {
      set last [$inst getName]
    }
    incr length
    incr chained
    lappend clocks [clock_port [$inst findITerm CLK]]
    if {$length > 10000} {
      fail "chain $number does not end"
      break
    }
    lassign [chain_source [[$inst findITerm SI] getNet]] kind source
  }
  set longest [expr {max($longest, $length)}]
  if {$length > 400} {
    fail "chain $number holds $length flops, more than 400"
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    fail "chain $number mixes the clocks [lsort -unique $clocks]"
  }
  if {[regexp {_sync\.first_q} $last]} {
    fail "chain $number ends on the synchronizer stage $last"
  }
}
if {$chains > 64} {
  fail "$chains chains, more than 64"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
lappend notes "$chains scan chains, the longest of $longest flops"

# routing layers
set tech [[ord::get_db] getTech]
set top_layer [expr {$level eq "sjf_slice" ? "M6" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  set pin [pin_box $term]
  if {$pin ne "" && [$term getSigType] ni {POWER GROUND} &&
      [[$tech findLayer [lindex $pin 0]] getRoutingLevel] > $top_routing} {
    fail "pin [$term getName] is on [lindex $pin 0], above $top_layer"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $sig)} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $sig net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

# slice floorplan
proc memory_name {inst} {
  return [lindex [split [$inst getName] ./] 0]
}

if {$level eq "sjf_slice"} {
  set columns {}
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      fail "memory [memory_name $inst] is [$inst getOrient]; R0 keeps its pins on the west side"
    }
    dict lappend columns [lindex [box_microns [$inst getBBox]] 0] $inst
  }
  set expected {{u_filter_0 u_filter_1} {u_head_0 u_head_1} u_chain_0 u_chain_1 u_chain_2 u_chain_3}
  set lefts [lsort -real [dict keys $columns]]
  if {[llength $lefts] != 6} {
    fail "the memories stand in [llength $lefts] columns, not 6"
  } else {
    set previous_right $core_left
    foreach left $lefts names $expected {
      set insts [dict get $columns $left]
      set found [lsort [lmap inst $insts {memory_name $inst}]]
      if {$found ne $names} {
        fail "column at x $left holds {$found}, not {$names}"
      }
      set bottom [tcl::mathfunc::min {*}[lmap inst $insts {lindex [box_microns [$inst getBBox]] 1}]]
      set top [tcl::mathfunc::max {*}[lmap inst $insts {lindex [box_microns [$inst getBBox]] 3}]]
      set right [lindex [box_microns [[lindex $insts 0] getBBox]] 2]
      # a stacked pair stands 0.192 um apart
      set span [expr {84.0 + 0.192 * ([llength $insts] - 1)}]
      if {$core_top - $top > 0.5 || abs($top - $bottom - $span) > 0.01} {
        fail "column {$found} spans $bottom to $top um, not $span um flush with the north core edge at $core_top um"
      }
      set gap [expr {$left - $previous_right}]
      if {$gap > 12.0 + 1e-6 || $gap < 2 * $halo_x} {
        fail [format "the channel west of {%s} is %.2f um wide, outside %.1f to 12 um" $found $gap [expr {2 * $halo_x}]]
      }
      set previous_right $right
    }
    if {$core_right - $previous_right > 12.0} {
      fail [format "%.2f um of core are left east of the last column" [expr {$core_right - $previous_right}]]
    }
  }

  set lowest_pin {}
  foreach term [$block getBTerms] {
    set pin [pin_box $term]
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M6"
          }
        }
      }
      continue
    }
    if {$pin eq ""} {
      fail "pin $name is not placed"
      continue
    }
    lassign $pin layer x0 y0 x1 y1
    if {abs($x0 - $die_left) > 1e-6 || $layer ne "M4" || $y1 > ($die_bottom + $die_top) / 2} {
      fail "pin $name ($layer at $x0 $y0) is not on M4 in the south half of the west edge"
    }
    if {$lowest_pin eq "" || $y0 < [lindex $lowest_pin 1]} {
      set lowest_pin [list $name $y0]
    }
  }
  if {[lindex $lowest_pin 0] ne "clk"} {
    fail "the southernmost pin is [lindex $lowest_pin 0], not clk"
  }
  if {[llength $synchronizer_flops] > 0} {
    fail "the slice holds asynchronous-reset flops: [lrange $synchronizer_flops 0 3]"
  }
  if {$utilization > 55.0} {
    fail [format "utilization is %.1f%% at placement, with no room left under the routed target of 54%%" $utilization]
  }
}

# top floorplan
if {$level eq "sjf_top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sjf_slice"} {
      dict set slices [$inst getName] $inst
    }
  }
  set centre_x [expr {($die_left + $die_right) / 2}]
  set centre_y [expr {($die_bottom + $die_top) / 2}]
  foreach {name orient east north} {u_slice_ne R0 1 1 u_slice_se MX 1 0 u_slice_nw MY 0 1 u_slice_sw R180 0 0} {
    if {![dict exists $slices $name]} {
      fail "slice $name is missing"
      continue
    }
    set inst [dict get $slices $name]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne $orient} {
      fail "slice $name is [$inst getOrient], not $orient"
    }
    if {($x0 > $centre_x) != $east || ($y0 > $centre_y) != $north} {
      fail "slice $name is not in its own quadrant"
    }
  }
  if {[dict size $slices] == 4} {
    lassign [box_microns [[dict get $slices u_slice_nw] getBBox]] - - spine_left north_bottom
    lassign [box_microns [[dict get $slices u_slice_ne] getBBox]] spine_right north_low
    lassign [box_microns [[dict get $slices u_slice_se] getBBox]] - - - south_top
    set spine [expr {$spine_right - $spine_left}]
    set channel [expr {$north_low - $south_top}]
    set centre_line [expr {($north_low + $south_top) / 2}]
    lappend notes [format "spine %.2f um from %.2f to %.2f, channel between slice rows %.2f um" \
      $spine $spine_left $spine_right $channel]
    # The south pin row, 390 pins every 0.096 um, needs 37.44 um.
    if {$spine < 37.5 || $spine > 45.0} {
      fail [format "the spine is %.2f um wide, outside 37.5 to 45 um" $spine]
    }
    if {$channel > 12.0} {
      fail [format "the channel between the slice rows is %.2f um" $channel]
    }

    set spine_middle [expr {($spine_left + $spine_right) / 2}]
    set lowest {}
    set highest {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
      }
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set orient [expr {($x0 + $x1) / 2 < $spine_middle ? "R0" : "MY"}]
      if {[$inst getOrient] ne $orient} {
        fail "register file [memory_name $inst] is [$inst getOrient]; $orient faces its pins to the logic"
      }
      if {$x0 < $spine_left || $x1 > $spine_right} {
        fail "register file [memory_name $inst] lies outside the spine"
      }
      lappend lowest $y0
      lappend highest $y1
    }
    if {[llength $lowest] != 4} {
      fail "the top holds [llength $lowest] register files, not 4"
    } elseif {[tcl::mathfunc::min {*}$lowest] > $centre_line || [tcl::mathfunc::max {*}$highest] < $centre_line} {
      fail "the register files don't straddle the centre line at $centre_line um"
    }

    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[$term getSigType] in {POWER GROUND}} {
        foreach bpin [$term getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
              fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
            }
          }
        }
        continue
      }
      set pin [pin_box $term]
      if {$pin eq ""} {
        fail "pin $name is not placed"
        continue
      }
      lassign $pin layer x0 y0 x1 y1
      if {$name eq "clk"} {
        if {$x0 > $die_left + 10.0 || $y0 > $die_bottom + 10.0} {
          fail "clk at $x0 $y0 is not at the southwest corner"
        }
      } elseif {[string match "in_*" $name] ||
                ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && $chain <= 17)} {
        # ingress, and the chains of the north slices
        if {abs($y1 - $die_top) > 1e-6 || $x0 < $spine_left || $x1 > $spine_right} {
          fail "pin $name at $x0 $y0 is not on the north edge at the top of the spine"
        }
      } elseif {abs($y0 - $die_bottom) > 1e-6 || $x0 < $spine_left || $x1 > $spine_right} {
        fail "pin $name at $x0 $y0 is not on the south edge at the foot of the spine"
      }
    }

    # The slices' M6 straps reach the mesh only through the top's M7 straps and their vias.
    foreach name [dict keys $slices] {
      set box [box_microns [[dict get $slices $name] getBBox]]
      foreach net {VDD VSS} {
        set straps 0
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
          foreach shape [$swire getWires] {
            if {![overlaps [box_microns $shape] $box]} {
              continue
            }
            if {[$shape isVia]} {
              set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
              if {[[$via getBottomLayer] getName] eq "M6"} {
                incr vias
              }
            } elseif {[[$shape getTechLayer] getName] eq "M7"} {
              incr straps
            }
          }
        }
        if {$straps == 0 || $vias == 0} {
          fail "$net has $straps M7 straps and $vias M6 vias over $name"
        }
      }
    }
  }
}

# constraints
# Every name and pattern that the SDC queries must find something, so each query is repeated per
# pattern while the SDC is read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match "-*" $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::checked_COMMAND -quiet {*}$options $pattern]] == 0} {
          ::fail "the SDC's COMMAND $pattern matches nothing"
        }
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}
# The constraints are read as sign-off reads them, with scan_en held, not as the flow leaves it.
unset -nocomplain ::env(SJF_SCAN_FREE) ::env(SJF_INPUT_HOLD_MARGIN) ::env(SJF_MAX_FANOUT)
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

estimate_parasitics -placement
# Ports under a set_max_delay alone, such as asynchronous resets, have no input delay by intent.
if {![check_setup -verbose -multiple_clock -loops -generated_clocks]} {
  fail "check_setup finds loops or clock faults (listed above)"
}

# unclocked registers, spare flops apart
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[llength [get_property $pin clocks]] == 0 && !([$inst getMaster] ne "NULL" && [is_spare_flop $inst])} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 4]"
}

# Until the chains are stitched, a slice's scan pins are tied or open inside it, so its view has
# no arc to them, and the top's scan ports wired to them have no path. Those, and outputs tied to
# a constant, may stay unconstrained. Every other output needs a finite slack both ways, and every
# other input a finite setup slack, since an asynchronous reset has no hold check.
proc port_source {term} {
  set driver [expr {[$term getNet] ne "NULL" ? [[$term getNet] getFirstOutput] : "NULL"}]
  while {$driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

proc port_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks {*}[port_sinks [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc unstitched {iterm} {
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sjf_slice" &&
    [string match "scan_*" [[$iterm getMTerm] getName]]}]
}

set unstitched 0
set unconstrained {}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set port [get_ports $name]
  if {[$term getIoType] eq "OUTPUT"} {
    if {[get_property $port slack_max] ne "INF" && [get_property $port slack_min] ne "INF"} {
      continue
    }
    set driver [port_source $term]
    if {$driver ne "NULL" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[unstitched $driver]} {
      incr unstitched
      continue
    }
  } else {
    if {[get_property $port slack_max] ne "INF"} {
      continue
    }
    set sinks [expr {[$term getNet] ne "NULL" ? [port_sinks [$term getNet]] : {}}]
    if {[llength $sinks] > 0 && [llength [lmap sink $sinks {expr {[unstitched $sink] ? [continue] : $sink}}]] == 0} {
      incr unstitched
      continue
    }
  }
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] ports are unconstrained, such as [lrange $unconstrained 0 4]"
}
if {$unstitched > 0} {
  lappend notes "$unstitched scan ports wait for the slices' chains and have no path yet"
}

set report_file [file join $::env(OBJECTS_DIR) check_floorplan_unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $report_file
set stream [open $report_file]
set inner {}
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Warning:*" $name] && [$block findBTerm $name] eq "NULL"} {
    lappend inner $name
  }
}
close $stream
if {[llength $inner] > 0} {
  fail "[llength $inner] register or macro pins are unconstrained endpoints, such as [lrange $inner 0 4]"
}

lappend notes [format "slow corner worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# legal placement
if {[string match "3_5*" [file tail $::env(FLOW_DB)]] || [string match "3_place*" [file tail $::env(FLOW_DB)]]} {
  # check_placement stops on overlaps, so its error becomes a finding and the others still print
  if {[catch {check_placement -verbose} violations]} {
    fail "check_placement: $violations"
  } elseif {$violations ne "" && $violations != 0} {
    fail "check_placement finds $violations violations"
  }
} else {
  lappend notes "cells are not legalized yet, so check_placement was not run"
}

# verdict
foreach note $notes {
  puts "check_floorplan: $note"
}
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: $level FAILED with [llength $failures] findings"
  exit 1
}
puts "check_floorplan: $level passed"
