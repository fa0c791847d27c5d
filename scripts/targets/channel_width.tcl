set limit 12.0
set logic_density 0.25
set odb_file $::env(CHANNEL_ODB)
set level $::env(CHANNEL_LEVEL)

proc verdict {word message} {
  puts "$word channel_width $::level: $message"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

if {![file exists $odb_file]} {
  verdict FAIL "no database at $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  verdict FAIL "$odb_file holds [$block getName], not $level"
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# obstacles
# Macros and the four core edges, each edge as a box of no width. A gap between two of them that
# faces along at least its own width is a channel.
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set obstacles [list \
  [list "west core edge" $core_left $core_bottom $core_left $core_top] \
  [list "east core edge" $core_right $core_bottom $core_right $core_top] \
  [list "south core edge" $core_left $core_bottom $core_right $core_bottom] \
  [list "north core edge" $core_left $core_top $core_right $core_top]]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      verdict FAIL "macro [$inst getName] is not placed"
    }
    lappend obstacles [list [$inst getName] {*}[box_microns [$inst getBBox]]]
    incr macros
  }
}
if {$macros == 0} {
  verdict FAIL "$odb_file holds no macros"
}

# standard cells, for the density inside each gap
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells [box_microns [$inst getBBox]]
}

# Cuts an interval list by the projections of the obstacles that stand inside the gap.
proc uncovered {low high cuts} {
  set free [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set next {}
    foreach span $free {
      lassign $span span_low span_high
      if {$cut_high <= $span_low || $cut_low >= $span_high} {
        lappend next $span
        continue
      }
      if {$cut_low > $span_low} {
        lappend next [list $span_low $cut_low]
      }
      if {$cut_high < $span_high} {
        lappend next [list $cut_high $span_high]
      }
    }
    set free $next
  }
  return $free
}

proc density {x0 y0 x1 y1} {
  set covered 0.0
  foreach box $::cells {
    lassign $box cx0 cy0 cx1 cy1
    set dx [expr {min($x1, $cx1) - max($x0, $cx0)}]
    set dy [expr {min($y1, $cy1) - max($y0, $cy0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + $dx * $dy}]
    }
  }
  return [expr {$covered / (($x1 - $x0) * ($y1 - $y0))}]
}

# gaps
# Along x the gap runs east from a, and along y north from a. The other axis gives the facing length.
set channels {}
foreach axis {x y} {
  foreach a $obstacles {
    lassign $a a_name ax0 ay0 ax1 ay1
    foreach b $obstacles {
      lassign $b b_name bx0 by0 bx1 by1
      if {$a_name eq $b_name} {
        continue
      }
      if {$axis eq "x"} {
        set start $ax1
        set end $bx0
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
      } else {
        set start $ay1
        set end $by0
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
      }
      set width [expr {$end - $start}]
      if {$width <= 0.001 || $high - $low <= 0.001} {
        continue
      }
      set cuts {}
      foreach c $obstacles {
        lassign $c c_name cx0 cy0 cx1 cy1
        if {$c_name eq $a_name || $c_name eq $b_name} {
          continue
        }
        if {$axis eq "x" && $cx0 < $end && $cx1 > $start} {
          lappend cuts [list $cy0 $cy1]
        } elseif {$axis eq "y" && $cy0 < $end && $cy1 > $start} {
          lappend cuts [list $cx0 $cx1]
        }
      }
      foreach span [uncovered $low $high $cuts] {
        lassign $span span_low span_high
        set length [expr {$span_high - $span_low}]
        if {$length < $width} {
          continue
        }
        if {$axis eq "x"} {
          set fill [density $start $span_low $end $span_high]
        } else {
          set fill [density $span_low $start $span_high $end]
        }
        lappend channels [list $width $length $fill $a_name $b_name $axis $span_low]
      }
    }
  }
}
if {[llength $channels] == 0} {
  verdict FAIL "no gap between macros or between a macro and the core edge was found"
}

# verdict
set failures {}
set widest_plain 0.0
puts [format "%-8s %-8s %-8s %-8s %s" "width" "length" "cells" "kind" "between"]
foreach channel [lsort -real -decreasing -index 0 $channels] {
  lassign $channel width length fill a_name b_name axis offset
  set plain [expr {$width <= $limit || $fill < $logic_density}]
  set kind [expr {$plain ? "channel" : "logic"}]
  puts [format "%-8.2f %-8.2f %-8s %-8s %s and %s, %s from %.2f" $width $length \
    [format "%.0f%%" [expr {100 * $fill}]] $kind $a_name $b_name \
    [expr {$axis eq "x" ? "y" : "x"}] $offset]
  if {$plain} {
    set widest_plain [expr {max($widest_plain, $width)}]
    if {$width > $limit} {
      lappend failures [format "%.2f um between %s and %s" $width $a_name $b_name]
    }
  }
}
puts "A gap wider than $limit um counts as a logic area, not a plain channel, where standard cells cover [expr {round(100 * $logic_density)}]% of it or more."
set summary [format "%d gaps, widest plain channel %.2f um (at most %.0f um)" [llength $channels] $widest_plain $limit]
if {[llength $failures] > 0} {
  verdict FAIL "$summary; over: [join $failures {; }]"
}
verdict PASS $summary
