# Each finding is one line that starts with pass or FAIL, which views_check.sh counts.
set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set tag "$corner[expr {$mode eq "" ? "" : "/$mode"}]"

proc report {ok text} {
  puts "[expr {$ok ? "pass" : "FAIL"}] $text"
}

proc finish {} {
  puts "views_check done"
  exit 0
}

proc first_few {items} {
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ... ([llength $items] in all)"
  }
  return $shown
}

# {name direction} of every bit of a netlist or Liberty port list
proc port_bits {iterator} {
  set bits {}
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![catch {$port is_pwr_gnd} supply] && $supply} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend bits [list [get_name $member] [get_property $member direction]]
      }
      $members finish
    } else {
      lappend bits [list [get_name $port] [get_property $port direction]]
    }
  }
  $iterator finish
  return [lsort -index 0 $bits]
}

# liberty
# The kit's cells at the corner, in the three threshold voltages the flow uses.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typ TT fast FF} $corner]
set libraries {}
foreach voltage {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] family date
    lappend libraries $platform/asap7sc7p5t_${family}_${voltage}VT_${process}_nldm_$date.lib.gz
  }
  lappend libraries $platform/asap7sc7p5t_SEQ_${voltage}VT_${process}_nldm_220123.lib
}
if {$design eq "sjf_top"} {
  set slice_views $::env(SLICE_VIEWS)
  lappend libraries $platform/fakeregfile_32x46.lib $slice_views/sjf_slice_$corner.lib
} else {
  lappend libraries $platform/fakeram_256x64.lib $platform/fakeram_256x128.lib
}
lappend libraries $views/${design}_$corner.lib

set missing {}
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    lappend missing [file tail $library]
  }
}
if {[llength $missing]} {
  report 0 "liberty $tag: not read: [first_few $missing]"
  finish
}
if {$mode ne "shift"} {
  report 1 "liberty $tag: [llength $libraries] files read"
}

# netlist
if {[catch {read_verilog $views/$design.v} message] || [catch {link_design $design} linked]
    || !$linked} {
  report 0 "link $tag: $design.v does not link: $message"
  finish
}

# Fill, decap and tap cells have no Liberty view, and only they may stay black boxes.
set leaves 0
set physical 0
set unresolved {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_name [$instance cell]]
  if {[regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(L|R|SL)$} $master]} {
    incr physical
  } else {
    lappend unresolved "[get_full_name $instance] ($master)"
  }
}
$iterator finish
if {$mode ne "shift" || [llength $unresolved]} {
  report [expr {![llength $unresolved]}] "link $tag: $leaves leaf cells,\
    [llength $unresolved] unresolved[expr {[llength $unresolved] ? " ([first_few $unresolved])" : ""}],\
    $physical fill, decap and tap cells without timing"
}

# own Liberty cell against the netlist
if {$mode ne "shift"} {
  set netlist_ports [port_bits [[[sta::top_instance] cell] port_iterator]]
  set model [sta::find_liberty_cell $design]
  if {$model eq "NULL"} {
    report 0 "ports $tag: ${design}_$corner.lib has no cell $design"
  } else {
    set model_ports [port_bits [$model liberty_port_iterator]]
    set only_netlist {}
    set only_model {}
    foreach bit $netlist_ports {
      if {$bit ni $model_ports} {
        lappend only_netlist [join $bit " "]
      }
    }
    # The timing model writes the supply pins as plain inputs, which the netlist doesn't have.
    set supplies {}
    foreach bit $model_ports {
      if {$bit in {{VDD input} {VSS input}}} {
        lappend supplies [lindex $bit 0]
      } elseif {$bit ni $netlist_ports} {
        lappend only_model [join $bit " "]
      }
    }
    set same [expr {![llength $only_netlist] && ![llength $only_model]}]
    set text "ports $tag: Liberty cell $design [llength $model_ports] port bits\
      ([join $supplies ", "] as inputs), netlist [llength $netlist_ports]"
    if {[llength $only_netlist]} {
      append text ", netlist only: [first_few $only_netlist]"
    }
    if {[llength $only_model]} {
      append text ", Liberty only: [first_few $only_model]"
    }
    report $same $text
  }
}

if {$mode eq ""} {
  finish
}

# parasitics
if {[catch {read_spef $views/$design.spef} message]} {
  report 0 "spef: $design.spef not read: $message"
  finish
}
# A driver whose net has no load (a clock tree's dummy load, an unused input) gets no parasitics,
# so only drivers with loads count as unannotated.
if {$mode eq "func"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set annotation [split $annotation "\n"]
  set drivers {}
  set partial ""
  foreach line $annotation {
    set line [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      break
    }
    if {$line ne "" && ![string match Found* $line]} {
      lappend drivers $line
    }
  }
  set floating 0
  set loaded {}
  foreach driver $drivers {
    if {[string first / $driver] < 0} {
      set pin [sta::get_port_pin [get_ports $driver]]
    } else {
      set pin [get_pins $driver]
    }
    set connected [$pin connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
      if {[$connected next] ne $pin} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend loaded $driver
    } else {
      incr floating
    }
  }
  set nets [llength [get_nets -hierarchical *]]
  set written [exec grep -c {^\*D_NET} $views/$design.spef]
  if {$partial eq ""} {
    report 0 "spef: report_parasitic_annotation not understood: [join [lrange $annotation 0 2] " | "]"
  } else {
    report [expr {![llength $loaded] && $partial == 0}] "spef: $written nets in the file for $nets\
      in the netlist, [llength $loaded] drivers with loads unannotated, $partial partially,\
      $floating drivers without a load have none[expr {[llength $loaded] ? " ([first_few $loaded])" : ""}]"
  }
}

# constraints
# The views are routed, so the clocks propagate as sign-off's own reading does.
set ::clock_tree_built 1
if {[catch {read_sdc $views/$design.$mode.sdc} message]} {
  report 0 "sdc $mode: $design.$mode.sdc not read: $message"
  finish
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
report [expr {[llength $clocks] > 0}] "sdc $mode: read, clocks [join $clocks ", "]"
# Whether the constraints cover every path is sign-off's check ('constrained'), which reads the
# flat layout; check_setup's output on the view is kept in the log only.
with_output_to_variable setup {check_setup -verbose}
puts "check_setup -verbose, $mode, for information:\n[string trim $setup]"

if {$mode ne "func"} {
  finish
}

# scan chains
# A chain line is "chain NUMBER CLOCK SCAN_IN SCAN_OUT LENGTH", followed by its flops, or by
# "slice INSTANCE CHAIN" where a slice chain passes through, and "end".
proc read_chains {path} {
  set chains {}
  set problems {}
  set stream [open $path]
  set number ""
  set row 0
  while {[gets $stream line] >= 0} {
    incr row
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock input output length]} {
      if {[dict exists $chains $number]} {
        lappend problems "chain $number listed twice"
      }
      dict set chains $number [dict create clock $clock input $input output $output length $length \
        elements {}]
    } elseif {$line eq "end" && $number ne ""} {
      set number ""
    } elseif {$number ne "" && [regexp {^\S+$} $line]} {
      dict with chains $number {
        lappend elements [list flop $line]
      }
    } elseif {$number ne "" && [regexp {^slice (\S+) (\d+)$} $line -> instance inner]} {
      dict with chains $number {
        lappend elements [list slice $instance $inner]
      }
    } else {
      lappend problems "[file tail $path] line $row not understood: $line"
    }
  }
  close $stream
  if {$number ne ""} {
    lappend problems "[file tail $path] ends inside chain $number"
  }
  return [list $chains $problems]
}

set expected [expr {$design eq "sjf_top" ? 64 : 9}]
lassign [read_chains $views/scan_chains.txt] chains problems
if {$design eq "sjf_top"} {
  lassign [read_chains $slice_views/scan_chains.txt] slice_chains slice_problems
  foreach problem $slice_problems {
    lappend problems "slice $problem"
  }
}

set registers {}
# The chain list escapes the brackets in flop names, and OpenSTA's names don't.
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set scan_ports {}
foreach port [get_ports -quiet {scan_in[*] scan_out[*]}] {
  dict set scan_ports [get_full_name $port] 0
}

set flops 0
set passed 0
set seen {}
set bad_length {}
set bad_port {}
set bad_clock {}
set bad_flop {}
set bad_slice {}
set numbers [lsort -integer [dict keys $chains]]
foreach number $numbers {
  set chain [dict get $chains $number]
  set input [dict get $chain input]
  set output [dict get $chain output]
  foreach {port direction} [list $input input $output output] {
    set found [get_ports -quiet $port]
    if {[llength $found] != 1 || [get_property $found direction] ne $direction} {
      lappend bad_port "chain $number $port"
    } else {
      dict incr scan_ports $port
    }
  }
  set clock [dict get $chain clock]
  if {![llength [get_ports -quiet $clock]] || ![llength [get_clocks -quiet $clock]]} {
    lappend bad_clock "chain $number $clock"
  }

  set count 0
  foreach element [dict get $chain elements] {
    if {[lindex $element 0] eq "flop"} {
      set name [string map {\\\[ \[ \\\] \]} [lindex $element 1]]
      incr count
      if {[dict exists $seen $name]} {
        lappend bad_flop "$name in chains [dict get $seen $name] and $number"
      } elseif {![dict exists $registers $name]} {
        lappend bad_flop "chain $number $name"
      }
      dict set seen $name $number
      continue
    }
    lassign $element - instance inner
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne "sjf_slice"} {
      lappend bad_slice "chain $number: $instance is no sjf_slice"
    } elseif {![dict exists $slice_chains $inner]} {
      lappend bad_slice "chain $number: the slice has no chain $inner"
    } else {
      set key "$instance/$inner"
      if {[dict exists $seen $key]} {
        lappend bad_slice "$key in chains [dict get $seen $key] and $number"
      }
      dict set seen $key $number
      set slice_chain [dict get $slice_chains $inner]
      if {[dict get $slice_chain clock] ne $clock} {
        lappend bad_slice "chain $number: slice chain $inner is on [dict get $slice_chain clock]"
      }
      incr count [llength [dict get $slice_chain elements]]
      incr passed
    }
  }
  if {$count != [dict get $chain length]} {
    lappend bad_length "chain $number: [dict get $chain length] listed, $count flops"
  }
  incr flops $count
}

# Every scan port of the netlist starts or ends exactly one chain.
dict for {port uses} $scan_ports {
  if {$uses != 1} {
    lappend bad_port "$port in $uses chains"
  }
}
set wanted {}
for {set number 0} {$number < $expected} {incr number} {
  lappend wanted $number
}
if {$numbers ne $wanted} {
  lappend problems "chains numbered [lindex $numbers 0] to [lindex $numbers end],\
    [llength $numbers] of $expected"
}

report [expr {![llength $problems]}] "chains: [llength $numbers] of $expected in scan_chains.txt[expr {[llength $problems] ? ", [first_few $problems]" : ""}]"
report [expr {![llength $bad_port]}] "chains: scan-in and scan-out ports[expr {[llength $bad_port] ? " wrong: [first_few $bad_port]" : ", each a netlist port used once"}]"
report [expr {![llength $bad_clock]}] "chains: clocks [lsort -unique [lmap {number chain} $chains {dict get $chain clock}]][expr {[llength $bad_clock] ? ", no port or clock: [first_few $bad_clock]" : ", each a port and a clock of the func constraints"}]"
report [expr {![llength $bad_length]}] "chains: $flops flops, [expr {[llength $bad_length] ? "length differs: [first_few $bad_length]" : "every length equals its flop count"}]"
report [expr {![llength $bad_flop]}] "chains: [expr {[llength $bad_flop] ? "flops not in the netlist or listed twice: [first_few $bad_flop]" : "every listed flop is a register of $design.v, none listed twice"}]"
if {$design eq "sjf_top"} {
  report [expr {![llength $bad_slice] && $passed}] "chains: $passed slice chains passed through[expr {[llength $bad_slice] ? ", wrong: [first_few $bad_slice]" : ", each on an sjf_slice instance and in the slice's chain list with its clock (its flops are checked on the slice)"}]"
}

finish
