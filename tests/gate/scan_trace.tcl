set netlist $::env(SCAN_NETLIST)
set design $::env(SCAN_DESIGN)
set stitched $::env(SCAN_CHAINS)
set out_dir $::env(SCAN_OUT_DIR)
set slice_trace [expr {[info exists ::env(SCAN_SLICE_TRACE)] ? $::env(SCAN_SLICE_TRACE) : ""}]

set errors 0
proc miss {message} {
  incr ::errors
  puts "scan_trace: MISS $message"
}

# netlist
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# slice chains seen from the top
set slice_chains [dict create]
if {$slice_trace ne ""} {
  set fh [open $slice_trace]
  while {[gets $fh line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+) inverted ([01])$} $line -> index clock length inverted]} {
      dict set slice_chains $index [list $clock $length $inverted]
    }
  }
  close $fh
  if {[dict size $slice_chains] == 0} {
    error "scan_trace: no chains in $slice_trace"
  }
}

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^(BUFx|HB[0-9]x)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INVx|CKINVDCx)} $master]
}

# Walks a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set step 0} {$step < 1000} {incr step} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      return "undriven"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "$master [$inst getName]"
    }
    if {$net eq "NULL"} {
      return "unconnected"
    }
  }
  return "loop"
}

# chain trace
set ports 0
while {[$block findBTerm "scan_out\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$ports == 0 || [$block findBTerm "scan_in\[[expr {$ports - 1}]\]"] eq "NULL"} {
  error "scan_trace: $design has $ports scan outputs and no matching scan inputs"
}

set chained [dict create]
set chains {}
for {set index 0} {$index < $ports} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set elements {}
  set length 0
  set inverted 0
  set buffers 0
  set start ""
  set clocks {}
  set steps 0
  while {$start eq ""} {
    if {[incr steps] > 100000} {
      miss "chain $index: no scan input after $steps steps"
      break
    }
    if {$net eq "NULL"} {
      miss "chain $index: an unconnected pin after [llength $elements] elements"
      break
    }
    set port [input_port $net]
    if {$port ne ""} {
      set start $port
      break
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      miss "chain $index: net [$net getName] has [llength $drivers] drivers"
      break
    }
    set pin [lindex $drivers 0]
    set inst [$pin getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin_name [[$pin getMTerm] getName]
    if {[dict exists $chained $name] && ![[$inst getMaster] isBlock]} {
      miss "chain $index: $name is reached twice"
      break
    }
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin_name -> slice_index] || ![dict exists $slice_chains $slice_index]} {
        miss "chain $index: block pin $name/$pin_name is not a known slice chain"
        break
      }
      if {[dict exists $chained "$name $slice_index"]} {
        miss "chain $index: slice chain $name $slice_index is reached twice"
        break
      }
      dict set chained "$name $slice_index" $index
      lassign [dict get $slice_chains $slice_index] slice_clock slice_length slice_inverted
      set elements [linsert $elements 0 "slice $name $slice_index"]
      incr length $slice_length
      set inverted [expr {$inverted ^ $slice_inverted}]
      lappend clocks [clock_port [[$inst findITerm $slice_clock] getNet]]
      set net [[$inst findITerm "scan_in\[$slice_index\]"] getNet]
    } elseif {[string match SDFH* $master]} {
      if {$pin_name ne "QN"} {
        miss "chain $index: $name drives the chain from $pin_name"
        break
      }
      dict set chained $name $index
      set elements [linsert $elements 0 $name]
      incr length
      set inverted [expr {!$inverted}]
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_buffer $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $master]} {
      incr buffers
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      miss "chain $index: passes through $name ($master)"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {$start ne "scan_in\[$index\]"} {
    if {$start ne ""} {
      miss "chain $index: starts at $start"
    }
    set start ""
  }
  if {[llength $clocks] != 1} {
    miss "chain $index: clocks {$clocks}"
  }
  if {$length == 0} {
    miss "chain $index: holds no flop"
  }
  lappend chains [list $index [lindex $clocks 0] $start $length $inverted $elements $buffers]
}

# chain plan
set slice_names {u_slice_nw u_slice_ne u_slice_se u_slice_sw}
set expected_ports [dict get {sjf_slice 9 sjf_top 64} $design]
if {$ports != $expected_ports} {
  miss "$design has $ports chains, not $expected_ports"
}
foreach chain $chains {
  lassign $chain index clock start length inverted elements
  set ring_chain [expr {$index == $expected_ports - 1 || ($design eq "sjf_top" && $index < 36 && $index % 9 == 8)}]
  if {$clock ne [expr {$ring_chain ? "ring_clk" : "clk"}]} {
    miss "chain $index is clocked by $clock"
  }
  if {$length > 400} {
    miss "chain $index holds $length flops, over 400"
  }
  if {$design eq "sjf_top" && $index < 36} {
    set expected "slice [lindex $slice_names [expr {$index / 9}]] [expr {$index % 9}]"
    if {$elements ne [list $expected]} {
      miss "chain $index holds {$elements}, not $expected alone"
    }
  }
}

# Every scan flop sits in one chain, every slice chain is used once, and the reset
# synchronizers are the only other flops.
set scan_flops 0
set spare_flops 0
set synchronizers 0
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [regexp {^(spare_\d+)_flop$} [$inst getName] -> group]} {
    incr spare_flops
    foreach pin {CLK D SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        miss "spare flop [$inst getName] has $pin off its group's low tie"
      }
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    miss "[$inst getName] ($master) is a flop outside the scan design"
  } elseif {$master eq "sjf_slice"} {
    foreach slice_index [dict keys $slice_chains] {
      if {![dict exists $chained "[$inst getName] $slice_index"]} {
        miss "[$inst getName] chain $slice_index is in no top chain"
      }
    }
  }
}
if {[llength $unchained] > 0} {
  miss "[llength $unchained] scan flops are in no chain, among them {[lrange $unchained 0 4]}"
}
puts "scan_trace: $design has $ports chains, $scan_flops scan flops in its own netlist, $spare_flops spare flops off the chains, $synchronizers reset synchronizer flops"

# stitch report
if {![file exists $stitched]} {
  miss "no chain list $stitched"
} else {
  set listed [dict create]
  set fh [open $stitched]
  set line_number 0
  set current ""
  while {[gets $fh line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$current eq ""} {
      if {![regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out count]} {
        miss "$stitched:$line_number: unexpected line '$line'"
        continue
      }
      set current [list $index $clock $scan_in $scan_out $count]
      set names {}
    } elseif {$line eq "end"} {
      if {[dict exists $listed [lindex $current 0]]} {
        miss "$stitched: chain [lindex $current 0] is listed twice"
      }
      dict set listed [lindex $current 0] [list {*}$current $names]
      set current ""
    } else {
      lappend names [regsub -all {\\} $line ""]
    }
  }
  close $fh
  if {$current ne ""} {
    miss "$stitched: chain [lindex $current 0] has no end line"
  }
  if {[dict size $listed] != $ports} {
    miss "$stitched lists [dict size $listed] chains, the netlist has $ports"
  }
  foreach chain $chains {
    lassign $chain index clock start length inverted elements
    if {![dict exists $listed $index]} {
      miss "chain $index is not in $stitched"
      continue
    }
    lassign [dict get $listed $index] - listed_clock listed_in listed_out listed_count listed_names
    if {$listed_clock ne $clock || $listed_in ne "scan_in\[$index\]" || $listed_out ne "scan_out\[$index\]"} {
      miss "chain $index: listed as $listed_clock $listed_in $listed_out, traced as $clock $start scan_out\[$index\]"
    }
    if {$listed_count != $length} {
      miss "chain $index: listed with $listed_count flops, traced with $length"
    }
    set traced_names [lmap element $elements {regsub -all {\\} $element ""}]
    if {$listed_names ne $traced_names} {
      set position 0
      while {[lindex $listed_names $position] eq [lindex $traced_names $position]} {
        incr position
      }
      miss "chain $index: element $position is '[lindex $listed_names $position]' in the list and '[lindex $traced_names $position]' in the netlist"
    }
  }
}

# results
set fh [open $out_dir/trace.txt w]
foreach chain $chains {
  lassign $chain index clock start length inverted elements
  puts $fh "chain $index $clock scan_in\[$index\] scan_out\[$index\] $length inverted $inverted"
  foreach element $elements {
    puts $fh $element
  }
  puts $fh end
}
close $fh

set fh [open $out_dir/chains.svh w]
puts $fh "localparam int CHAINS = $ports;"
close $fh

set fh [open $out_dir/chain_lengths.svh w]
puts $fh "task automatic load_chains;"
foreach chain $chains {
  lassign $chain index clock start length inverted elements
  puts $fh "  length\[$index\] = $length;"
  puts $fh "  inverted\[$index\] = $inverted;"
}
puts $fh "endtask"
close $fh

foreach chain $chains {
  lassign $chain index clock start length inverted elements buffers
  puts [format "scan_trace: chain %2d %-8s %4d flops %4d buffers and inverters%s" $index $clock $length $buffers \
    [expr {$inverted ? ", inverting" : ""}]]
}
if {$errors > 0} {
  puts "scan_trace: FAIL with $errors misses"
  exit 1
}
puts "scan_trace: PASS"
