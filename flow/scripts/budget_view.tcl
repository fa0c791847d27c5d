# Budget views: the slice's timing view with each input pin's setup and hold raised to the port
# budgets of its constraints, for the parent's place and route only.
#
# The real view gives a pin's setup and hold from the slice's own paths, so the parent closes to
# whatever those paths leave, and can use more of the cycle than the budget gives it. Flat timing
# of run release-3 found u_slice_se/rst_n arriving 393.5 ps after the slice's mean clock arrival
# at the slow corner against a budget of 380, while the top's own timing held it with 52.7 ps to
# spare, and two inputs arriving earlier than their least budgets at the fast corner.
#
# Budgets count from the mean clock arrival at the slice's registers (the constraints'
# at_mean_arrival): an input's arrival at the slice's first cell after the pin is at most B
# after that mean, and at least m after it. For each input pin, transition and the clock of its
# input delay, in the session of one corner:
#   L       the slice's mean clock arrival (mean_clock_arrival, midway between early and late)
#   w       the wire delay from the pin to its first cells (the latest for setup, the earliest
#           for hold)
#   B, m    the budget and the least budget: the pin's input delay over the reference register's
#           clock arrival, read with ideal drivers
#   T, U    the clock's period and the parent's setup or hold uncertainty
# The budget allows an arrival at the pin up to L + B - w and from L + m - w after the clock's
# arrival at the slice's clock pin. The parent checks a setup of S at T - U - S, and a hold of H
# at H + U, so the view's setup is raised to at least T - U - (L + B - w) + margin, and its hold
# to at least (L + m - w) - U + margin. Values that already ask more are kept.
#
# The parent's check at the pin counts from the clock's early arrival at the slice's clock pin
# plus the reconvergence credit (setup), or from its late arrival less that credit (hold), where
# the budget counts from the middle of the two. On the top of run release-3 the setup reference
# lay 1.85 ps after the middle at the slow corner and 0.05 ps at the fast one, and the hold
# reference as far before it. The mean read here, with no slew on the clock pin, was 2.85 ps
# (slow) and 1.25 ps (fast) below the mean that flat timing read for the placed slices. A setup
# floor is therefore about 1 ps stricter than the budget by itself, and a hold floor 4.7 ps
# (slow) and 1.3 ps (fast) looser: the margins are 2 ps for setup and 6 ps for hold.
#
# Reading the slice's own slack at the pins gives another figure: at u_slice_se/rst_n the real
# view's setup of 153.1 ps at the slow corner lets the top arrive 14.8 ps later than the slice's
# own paths allow. The floors therefore come from the budgets alone, never from the view's value.
set budget_setup_margin 2.0
set budget_hold_margin 6.0
set ::budget_port_offset 10.0

# The parent's repair holds its slew margin at the slow corner, where the slice's input limit is
# 55 ps, but at the fast corner, where the limit is 30 ps, only the limit itself: on the top of run
# release-6 a slice pin was at 28.65 ps of 30 after global routing and at 31.2 ps after detailed
# routing. The fast budget view therefore gives each input four fifths of the view's limit, so
# that the parent leaves a fifth of the fast limit for routing.
set budget_slew_share [dict create fast 0.8]

# the arrival or required time (use) of one transition at a pin or port for a data path launched
# by a clock, on the late (max) or early (min) side, in ps from the clock's edge, as the latest
# (pick max) or earliest (pick min) over the pin's paths; empty without one
proc budget_path_time {pin clock transition side use pick} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> path_clock mark] ||
        $path_clock ne $clock || [string match "*(clock*" [$path tag]]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path $use] - [[sta::find_clock $clock] time $edge]}]]
    if {$found eq "" || ($pick eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# the latest (max) or earliest (min) arrival of one transition at a pin for a path of a clock
proc budget_arrival {pin clock transition side} {
  return [budget_path_time $pin $clock $transition $side arrival $side]
}

# the clock's latest (max) or earliest (min) arrival of its rising edge at a register's clock pin
proc budget_clock_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 960 "budget view: no $side arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# the leaf pins of one direction on a port's net inside the slice: an input's first cells
# (input) or an output's last cell (output)
proc budget_port_cells {port direction} {
  set cells {}
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    utl::error FLW 975 "budget view: no net named as the port [get_full_name $port]"
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [get_property $pin direction] eq $direction} {
      lappend cells $pin
    }
  }
  $iterator finish
  return $cells
}

# the reference register that the constraints chose for each clock (at_mean_arrival), as a dict
proc budget_reference_registers {} {
  set clocks {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ","] clock
    dict set clocks $clock $::clock_arrival::chosen($key)
  }
  if {[dict size $clocks] == 0} {
    utl::error FLW 966 "budget view: the constraints chose no reference register (at_mean_arrival)"
  }
  return $clocks
}

# The floors, as a dict {pin {clock {setup|hold {rise|fall ps}}}}, at the loaded corner, for the
# clock of each port's input delay. It leaves the ports with ideal drivers.
proc budget_floors {ports setup_margin hold_margin setup_uncertainty hold_uncertainty} {
  set clocks [budget_reference_registers]
  set_drive 0 $ports
  set floors {}
  dict for {clock reference} $clocks {
    set mean [mean_clock_arrival $clock]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    foreach port $ports {
      set name [get_full_name $port]
      set cells [budget_port_cells $port input]
      # an input that drives no cell has no setup or hold to raise
      if {[llength $cells] == 0} {
        continue
      }
      foreach {check side} {setup max hold min} {
        set reference_arrival [budget_clock_arrival $reference $clock $side]
        foreach transition {rise fall} {
          set at_port [budget_arrival [sta::get_port_pin $port] $clock $transition $side]
          if {$at_port eq ""} {
            continue
          }
          set wire ""
          foreach cell $cells {
            set at_cell [budget_arrival $cell $clock $transition $side]
            if {$at_cell eq ""} {
              utl::error FLW 967 "budget view: no arrival at [get_full_name $cell] behind $name"
            }
            set delay [expr {$at_cell - $at_port}]
            if {$wire eq "" || ($side eq "max" ? $delay > $wire : $delay < $wire)} {
              set wire $delay
            }
          }
          set budget [expr {$at_port - $reference_arrival}]
          set allowed [expr {$mean + $budget - $wire}]
          if {$check eq "setup"} {
            set floor [expr {$period - $setup_uncertainty - $allowed + $setup_margin}]
          } else {
            set floor [expr {$allowed - $hold_uncertainty + $hold_margin}]
            # The top drives the chain inputs straight from its own scan_in ports, so its hold
            # check there has no reconvergence credit and counts from the clock's late arrival
            # at the slice's clock pin, about 10 ps after the middle that the budget counts from
            # (run budget-1). Left out, the floor asked 16 ps more than the budget (run
            # release-5), and with no floor at all two chain inputs came 1.0 and 4.6 ps under
            # their least budget (run release-6).
            if {[string match {scan_in*} $name]} {
              set floor [expr {$floor - $::budget_port_offset}]
            }
          }
          utl::info FLW 968 [format "budget view: %s %s %s %s budget %.1f mean %.1f wire %.1f floor %.1f" \
            $name $clock $check $transition $budget $mean $wire $floor]
          dict set floors $name $clock $check $transition $floor
        }
      }
    }
  }
  return $floors
}

# a Liberty file's lines, and a list of lines written back as a file
proc budget_read_lines {file} {
  set stream [open $file r]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

proc budget_write_lines {file lines} {
  file mkdir [file dirname $file]
  set stream [open $file w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
}

# The setup or hold value that each line of a Liberty view holds, one entry a line: the pin, clock,
# check (setup or hold) and transition on a values line of a setup_rising or hold_rising group,
# and empty elsewhere. A pin, clock and check may have one group only, and a check on a falling
# clock edge stops the view.
proc check_value_lines {lib_file lines} {
  set contexts {}
  set pin ""
  set related ""
  set check ""
  set current ""
  set seen [dict create]
  foreach line $lines {
    set context ""
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      set check ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
      dict incr seen "$pin $related $check"
      if {[dict get $seen "$pin $related $check"] > 1} {
        utl::error FLW 969 "view: two $check groups of $pin against $related in $lib_file"
      }
    } elseif {[regexp {^\s*timing_type : (\w+_falling);} $line -> type]} {
      utl::error FLW 1022 "view: a $type check at $pin in $lib_file, on a falling clock edge"
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> current]} {
    } elseif {$check ne "" && [regexp {^\s*values\(} $line]} {
      set context [list $pin $related $check $current]
    }
    lappend contexts $context
  }
  return $contexts
}

# Writes a copy of a Liberty view in which each setup_rising and hold_rising value of a pin against
# a clock is at least its floor, and returns how many values rose.
proc raise_check_values {lib_file out_file floors} {
  set lines [budget_read_lines $lib_file]
  set result {}
  set raised 0
  foreach line $lines context [check_value_lines $lib_file $lines] {
    if {$context ne "" && [dict exists $floors {*}$context] &&
        [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
      set floor [dict get $floors {*}$context]
      set values {}
      foreach value [split $numbers ","] {
        if {$value < $floor} {
          set value [format %.5f $floor]
          incr raised
        }
        lappend values $value
      }
      set line "${indent}values(\"[join $values ,]\");"
    }
    lappend result $line
  }
  budget_write_lines $out_file $result
  return $raised
}

# Scales every input pin's max_transition in a Liberty view by the share, in place, and returns
# how many pins took it; a view without any fails.
proc scale_input_slew_limits {lib_file share} {
  set lines [budget_read_lines $lib_file]
  set result {}
  set count 0
  foreach line $lines {
    if {[regexp {^(\s*)max_transition : ([0-9.]+);$} $line -> indent limit]} {
      set line [format "%smax_transition : %.2f;" $indent [expr {$limit * $share}]]
      incr count
    }
    lappend result $line
  }
  if {$count == 0} {
    utl::error FLW 907 "budget view: no input max_transition in $lib_file"
  }
  budget_write_lines $lib_file $result
  return $count
}

# Output budgets: the early views.
#
# An output's least budget m bounds how early the parent may need it to change: at the slice's
# last cell before the pin, the parent's hold requirement lies at most m - U before the slice's
# mean clock arrival L (U the hold uncertainty). The real view's clock-to-output is the slice's own
# delay, later than L by the launching register's clock-to-output and the path behind it, so the
# parent's hold repair closes only to that. On the top of run release-7 the receivers' gated
# entries, clocked 57 ps and more after the slices' mean, took rsp_data with hold to spare on
# the real views, but 49 to 60 ps past its least budget of -20 ps at the slow corner.
#
# The early view is the budget view with each output's clock-to-output capped at what the budget
# allows, for the parent's hold analysis only (the parent reads it with read_liberty -min):
#   C = (L + U - m + w - margin) / d
# where w is the wire delay from the last cell to the pin (the earliest) and d the parent's early
# cell derate, which the parent applies to the slice's arcs as well. The parent's check then
# counts from the clock's early arrival at the slice's clock pin, a few ps before the middle that
# the budget counts from, and takes back the common part of the tree; the margin is 2 ps.
# m is read from the output's own hold requirement in the slice's constraints, with the slice's
# hold uncertainty taken out: the required time less the reference register's early clock arrival.
set budget_output_margin 2.0

# The caps, as a dict {pin {clock {rise|fall ps}}}, at the loaded corner, for the clock of each
# output's output delay. It sets the hold uncertainty to zero, so it comes after the floors.
proc budget_output_caps {ports margin hold_uncertainty early_derate} {
  return [budget_output_limits $ports min $margin $hold_uncertainty $early_derate]
}

# Output budgets for setup. An output's budget B bounds how much of the cycle the parent may take
# after the slice's last cell before the pin, counted from the slice's mean clock arrival L. The
# real view's clock-to-output is the launching register's own, so an output whose register lands
# after L met the parent's setup while it took more than B: u_slice_se/test_req took 545.5 ps of
# its 520 ps at SS in trial t2 of run capture-1, its register 29.4 ps after L. The budget view
# therefore raises each output's clock-to-output to at least the latest arrival that B allows,
# (L + T - U - B + w + margin) / D, where U is the parent's setup uncertainty, w the wire from the
# last cell to the pin (the latest) and D the parent's late cell derate, which it applies to the
# slice's arcs. B is read from the output's setup requirement in the slice's constraints, with the
# slice's setup uncertainty taken out: the reference register's late clock arrival plus the
# period less the required time. It sets the setup uncertainty to zero, so it comes after the
# input floors and the early view's caps.
proc budget_output_floors {ports margin setup_uncertainty late_derate} {
  return [budget_output_limits $ports max $margin $setup_uncertainty $late_derate]
}

# The caps (side min) or floors (side max) of both procedures above: the requirement at each port
# from the reference register's arrival on that side, the wire from the port's driver, and the
# limit on the driver's clock-to-output.
proc budget_output_limits {ports side margin uncertainty derate} {
  set clocks [budget_reference_registers]
  if {$side eq "min"} {
    set check hold
    set_clock_uncertainty -hold 0 [all_clocks]
  } else {
    set check setup
    set_clock_uncertainty -setup 0 [all_clocks]
  }
  set arrival_side [expr {$side eq "min" ? "early" : "late"}]
  set limits {}
  dict for {clock reference} $clocks {
    set mean [mean_clock_arrival $clock]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set reference_arrival [budget_clock_arrival $reference $clock $side]
    foreach port $ports {
      set name [get_full_name $port]
      set port_pin [sta::get_port_pin $port]
      foreach transition {rise fall} {
        # the requirement at the port, the tightest over its paths: the latest hold or the
        # earliest setup requirement
        set required [budget_path_time $port_pin $clock $transition $side required \
          [expr {$side eq "min" ? "max" : "min"}]]
        if {$required eq ""} {
          continue
        }
        set driver [budget_port_cells $port output]
        if {[llength $driver] != 1} {
          utl::error FLW [expr {$side eq "min" ? 914 : 945}] \
            "budget view: $name has a $check requirement and [llength $driver] driving cells"
        }
        set at_port [budget_arrival $port_pin $clock $transition $side]
        set at_driver [budget_arrival $driver $clock $transition $side]
        if {$at_port eq "" || $at_driver eq ""} {
          utl::error FLW [expr {$side eq "min" ? 916 : 946}] \
            "budget view: no $arrival_side arrival of $clock at $name or its driver"
        }
        set wire [expr {$at_port - $at_driver}]
        if {$side eq "min"} {
          set least [expr {$reference_arrival - $required}]
          set limit [expr {($mean + $uncertainty - $least + $wire - $margin) / $derate}]
          utl::info FLW 917 [format "budget view: %s %s %s least %.1f mean %.1f wire %.1f clock-to-output %.1f cap %.1f" \
            $name $clock $transition $least $mean $wire $at_port $limit]
        } else {
          set budget [expr {$reference_arrival + $period - $required}]
          set limit [expr {($mean + $period - $uncertainty - $budget + $wire + $margin) / $derate}]
          utl::info FLW 949 [format "budget view: %s %s %s budget %.1f mean %.1f wire %.1f clock-to-output %.1f floor %.1f" \
            $name $clock $transition $budget $mean $wire $at_port $limit]
        }
        dict set limits $name $clock $transition $limit
      }
    }
  }
  return $limits
}

# Writes a copy of a Liberty view in which each cell_rise and cell_fall value of an output's
# rising_edge arc from a clock is at most its limit (cap) or at least it (floor), and returns how
# many values moved. A pin and clock may have one such arc only.
proc write_output_limits {lib_file out_file caps {mode cap}} {
  set lines [budget_read_lines $lib_file]
  set result {}
  set pin ""
  set related ""
  set arc 0
  set current ""
  set lowered 0
  set seen [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set arc 0
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      set arc 0
    } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
      set arc 1
      dict incr seen "$pin $related"
      if {[dict get $seen "$pin $related"] > 1} {
        utl::error FLW 918 "budget view: two rising_edge arcs of $pin from $related in $lib_file"
      }
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set arc 0
    } elseif {$arc && [regexp {^\s*cell_(rise|fall)\(} $line -> current]} {
    } elseif {$arc && [regexp {^\s*(rise|fall)_transition\(} $line]} {
      set current ""
    } elseif {$arc && $current ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] &&
              [dict exists $caps $pin $related $current]} {
      set cap [dict get $caps $pin $related $current]
      set values {}
      foreach value [split $numbers ","] {
        if {$mode eq "cap" ? $value > $cap : $value < $cap} {
          set value [format %.5f $cap]
          incr lowered
        }
        lappend values $value
      }
      set line "${indent}values(\"[join $values ,]\");"
    }
    lappend result $line
  }
  dict for {name clocks} $caps {
    dict for {clock transitions} $clocks {
      if {![dict exists $seen "$name $clock"]} {
        utl::error FLW 919 "budget view: no rising_edge arc of $name from $clock in $lib_file"
      }
    }
  }
  budget_write_lines $out_file $result
  return $lowered
}
