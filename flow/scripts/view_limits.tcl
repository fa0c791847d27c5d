# Input slew limits for a block's timing view.
# write_timing_model gives each input pin's setup and hold as one figure, taken at the slew that the
# block's own constraints put on the pin (a BUFx4 driver: 13 to 43 ps at the slow corner), and
# gives the pins no slew limit. The parent then drives the pins as slowly as it likes: on the top
# of run release-2, 365 slice input pins saw more than 60 ps at the slow corner, up to 340 ps at
# u_slice_ne/scan_in[1], where flat timing found the chain path 69 ps worse than the view did.
# Each non-clock input pin of the view therefore gets a max_transition of the slowest slew that
# the block was timed with at this corner, plus a fifth, rounded up to 5 ps, so that the parent's
# repair holds the pins near the slews that the figures are good for.

# the limit, in the library's time unit (ps), from the slews at the given input ports
proc view_input_slew_limit {ports} {
  set slowest 0.0
  foreach port $ports {
    set slew [get_property $port slew_max]
    if {$slew eq ""} {
      utl::error FLW 956 "view limits: no slew at input [get_full_name $port]"
    }
    set slowest [expr {max($slowest, $slew)}]
  }
  if {$slowest <= 0.0} {
    utl::error FLW 957 "view limits: no input slew found"
  }
  return [expr {5 * int(ceil($slowest * 1.2 / 5.0))}]
}

# Writes max_transition into each named input pin's group of the Liberty file, in place, and
# returns how many pins took it. Every named pin must be found once.
proc add_view_input_limits {lib_file names limit} {
  set stream [open $lib_file r]
  set lines [split [read $stream] "\n"]
  close $stream
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 0
  }
  set result {}
  set current ""
  foreach line $lines {
    lappend result $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set current $pin
    } elseif {$current ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {[dict exists $wanted $current]} {
        lappend result "${indent}max_transition : $limit;"
        dict incr wanted $current
      }
      set current ""
    }
  }
  dict for {name count} $wanted {
    if {$count != 1} {
      utl::error FLW 958 "view limits: input pin $name found $count times in $lib_file"
    }
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
  return [dict size $wanted]
}
