set limit 24.0
set definition_file flow/spares.txt

proc verdict {word message} {
  puts "$word spares: $message"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

proc shorten {items {most 8}} {
  if {[llength $items] <= $most} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 [expr {$most - 1}]] ", "] and [expr {[llength $items] - $most}] more"
}

# group definition
if {![file exists $definition_file]} {
  verdict FAIL "no group definition at $definition_file"
}
set kinds {}
set listing [open $definition_file]
set number 0
while {[gets $listing line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*([a-z][a-z0-9_]*)\s+(\S+)\s+([1-9][0-9]*)\s+(high|low|-)\s*$} $line -> kind cell count tie]} {
    verdict FAIL "$definition_file line $number not understood: $line"
  }
  lappend kinds [list $kind $cell $count $tie]
}
close $listing
if {[llength $kinds] == 0} {
  verdict FAIL "$definition_file lists no spare kind"
}
foreach entry $kinds {
  lassign $entry kind cell count tie
  if {$tie eq "-" && ![regexp {^tie_(high|low)$} $kind]} {
    verdict FAIL "$definition_file: $kind has no tied inputs but is not a tie cell"
  }
  if {$tie ne "-" && [lsearch -exact -index 0 $kinds tie_$tie] < 0} {
    verdict FAIL "$definition_file: $kind is tied $tie, but no tie_$tie cell is listed"
  }
}
set spare_pattern "^(spare_\[0-9\]+)_([join [lmap entry $kinds {lindex $entry 0}] |])(_\[0-9\]+)?\$"

# Each level is read into its own database, because read_db takes only one database per session
# (ORD-0047).
proc judge {level block_name odb_file listing_file} {
  global kinds limit spare_pattern

  foreach file [list $odb_file $listing_file] {
    if {![file exists $file]} {
      return [list [list "$level: no file $file"]]
    }
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb_file} message] || [$db getChip] eq "NULL"} {
    return [list [list "$level: $odb_file could not be read"]]
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $block_name} {
    return [list [list "$level: $odb_file holds [$block getName], not $block_name"]]
  }
  set micron [$block getDbUnitsPerMicron]

  # listed groups
  set listed {}
  set listing [open $listing_file]
  set number 0
  while {[gets $listing line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(spare_[0-9]+) +-?[0-9]+\.?[0-9]* +-?[0-9]+\.?[0-9]*$} [string trim $line] -> group]} {
      close $listing
      return [list [list "$level: $listing_file line $number not understood: $line"]]
    }
    if {$group in $listed} {
      close $listing
      return [list [list "$level: $listing_file lists $group twice"]]
    }
    lappend listed $group
  }
  close $listing
  if {[llength $listed] == 0} {
    return [list [list "$level: $listing_file lists no group"]]
  }

  # standard cells and spares
  set cells {}
  set members [dict create]
  set groups_found [dict create]
  set by_kind [dict create]
  set misnamed {}
  set spare_count 0
  set spare_area 0.0
  set standard_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set spare [regexp $spare_pattern $name -> group kind]
    if {$spare} {
      incr spare_count
      dict incr by_kind $kind
      dict lappend members "$group $kind" $inst
      dict set groups_found $group 1
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    } elseif {[regexp {^spare_[0-9]+_} $name]} {
      lappend misnamed $name
    }
    if {![$inst isPlaced]} {
      continue
    }
    incr standard_count
    if {!$spare} {
      set box [$inst getBBox]
      lappend cells [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$spare_count == 0} {
    return [list [list "$level: $odb_file holds no spare cell"]]
  }

  # group contents and connections
  set complete [dict create]
  set used {}
  set incomplete {}
  set absent {}
  foreach group $listed {
    if {![dict exists $groups_found $group]} {
      lappend absent $group
      continue
    }
    set faults {}
    set uses {}

    # tie nets
    # A tie net is found from its tie cell's output rather than by name, and every other pin on it
    # must belong to the group.
    set tie_nets [dict create]
    foreach entry $kinds {
      lassign $entry kind cell count tie
      if {$tie ne "-" || ![dict exists $members "$group $kind"]} {
        continue
      }
      set tie_cell [lindex [dict get $members "$group $kind"] 0]
      set net NULL
      foreach iterm [$tie_cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        lappend faults "[$tie_cell getName] open"
        continue
      }
      dict set tie_nets [string range $kind 4 end] [$net getId]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal] && [$inst getName] ne [$tie_cell getName]} {
          lappend faults "$pin drives [$net getName]"
        } elseif {![string match ${group}_* [$inst getName]]} {
          lappend uses $pin
        }
      }
      foreach bterm [$net getBTerms] {
        lappend uses "port [$bterm getName]"
      }
    }

    # cells and their pins
    set group_cells {}
    foreach entry $kinds {
      lassign $entry kind cell count tie
      set found [expr {[dict exists $members "$group $kind"] ? [dict get $members "$group $kind"] : {}}]
      if {[llength $found] != $count} {
        lappend faults "$kind [llength $found] of $count"
      }
      foreach inst $found {
        lappend group_cells $inst
        if {[[$inst getMaster] getName] ne $cell} {
          lappend faults "[$inst getName] is [[$inst getMaster] getName]"
        }
        if {![$inst isPlaced]} {
          lappend faults "[$inst getName] unplaced"
        }
        if {$tie eq "-"} {
          continue
        }
        set tie_net [expr {[dict exists $tie_nets $tie] ? [dict get $tie_nets $tie] : -1}]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          set pin "[$inst getName]/[[$iterm getMTerm] getName]"
          if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
              lappend faults "$pin open"
            } elseif {[$net getId] == $tie_net} {
              continue
            } elseif {[llength [$net getBTerms]] == 0
                && [lsearch -exact [lmap other [$net getITerms] {$other isOutputSignal}] 1] < 0} {
              lappend faults "$pin on undriven [$net getName]"
            } else {
              lappend uses $pin
            }
          } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend uses $pin
          }
        }
      }
    }

    if {[llength $faults] > 0} {
      lappend incomplete "$group ([shorten $faults 3])"
    } elseif {[llength $uses] > 0} {
      lappend used "$group ([shorten [lsort -unique $uses] 3])"
    } else {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $group_cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      dict set complete $group [list [expr {$sum_x / [llength $group_cells]}] [expr {$sum_y / [llength $group_cells]}]]
    }
  }
  set stray {}
  foreach group [lsort [dict keys $groups_found]] {
    if {$group ni $listed} {
      lappend stray $group
    }
  }

  # greatest distance to a complete group
  set distance -1.0
  if {[dict size $complete] == 0} {
    set cells {}
  }
  foreach cell $cells {
    lassign $cell name x y
    set nearest Inf
    dict for {group centroid} $complete {
      set reach [expr {abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1])}]
      if {$reach < $nearest} {
        set nearest $reach
        set nearest_group $group
      }
    }
    if {$nearest > $distance} {
      set distance $nearest
      set far_cell [list $name $x $y $nearest_group]
    }
  }

  # table and figures
  puts "$level $block_name, $odb_file, groups from $listing_file"
  puts [format "  %-10s %-22s %6s" kind cell count]
  foreach entry $kinds {
    lassign $entry kind cell
    puts [format "  %-10s %-22s %6d" $kind $cell [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]]
  }
  puts [format "  %-10s %-22s %6d" all "" $spare_count]
  set share [expr {100.0 * $spare_count / $standard_count}]
  puts [format "  share %.2f%% of %d placed standard cells" $share $standard_count]
  puts [format "  area %.1f um2" $spare_area]
  puts [format "  groups %d listed, %d complete, %d used, %d incomplete, %d absent, %d not listed" \
    [llength $listed] [dict size $complete] [llength $used] [llength $incomplete] [llength $absent] [llength $stray]]
  set failures {}
  if {[dict size $complete] == 0} {
    puts "  distance: no complete group"
    lappend failures "$level: no complete group"
  } else {
    lassign $far_cell name x y group
    set distance_um [expr {$distance / $micron}]
    puts [format "  distance %.1f um from %s at (%.2f, %.2f) to %s, limit %.0f um" \
      $distance_um $name [expr {$x / double($micron)}] [expr {$y / double($micron)}] $group $limit]
    if {$distance_um > $limit} {
      lappend failures [format "%s: %.1f um from %s to the nearest complete group, over %.0f um" $level $distance_um $name $limit]
    }
  }
  foreach {title groups} [list used $used incomplete $incomplete absent $absent "not listed" $stray "of no listed kind" $misnamed] {
    if {[llength $groups] > 0} {
      puts "  $title: [shorten $groups]"
    }
  }
  # A used group fails nothing by itself, because every metal fix uses some. It only stops counting
  # toward the distance.
  foreach {title groups} [list incomplete $incomplete absent $absent "groups not listed" $stray "names of no listed kind" $misnamed] {
    if {[llength $groups] > 0} {
      lappend failures "$level: [llength $groups] $title, [shorten [lmap group $groups {lindex $group 0}] 3]"
    }
  }

  if {[llength $failures] == 0} {
    return [list {} [format "%s %d of %d groups complete, %d cells (%.2f%%, %.1f um2), greatest distance %.1f um" \
      $level [dict size $complete] [llength $listed] $spare_count $share $spare_area $distance_um]]
  }
  return [list $failures]
}

set levels {
  slice sjf_slice SLICE_ODB build/slice/results/asap7/sjf_slice/eco/6_final.odb
    SLICE_SPARES build/slice/results/asap7/sjf_slice/base/spare_groups.txt
  top sjf_top TOP_ODB build/top/results/asap7/sjf_top/eco/6_final.odb
    TOP_SPARES build/top/results/asap7/sjf_top/base/spare_groups.txt
}
set failures {}
set summaries {}
foreach {level block_name odb_variable odb_default listing_variable listing_default} $levels {
  set odb_file [expr {[info exists ::env($odb_variable)] ? $::env($odb_variable) : $odb_default}]
  set listing_file [expr {[info exists ::env($listing_variable)] ? $::env($listing_variable) : $listing_default}]
  lassign [judge $level $block_name $odb_file $listing_file] level_failures summary
  lappend failures {*}$level_failures
  lappend summaries $summary
}

if {[llength $failures] > 0} {
  verdict FAIL [join $failures "; "]
}
verdict PASS [join $summaries "; "]
