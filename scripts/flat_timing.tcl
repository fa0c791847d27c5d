set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_spef $::env(SLICE_SPEF)
set sdc_file constraints/sjf_top.func.sdc
set slices {u_slice_ne u_slice_se u_slice_nw u_slice_sw}
set setup_uncertainty 25.0
set hold_uncertainty 8.0

proc verdict {word message} {
  puts "$word flat_timing $::corner: $message"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file] {
  if {![file exists $file]} {
    verdict FAIL "missing $file"
  }
}
file mkdir $out

# libraries
# The macros have typical views only, so the same Liberty serves both corners.
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  verdict FAIL "unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# netlists
read_verilog $slice_netlist
read_verilog $top_netlist
link_design sjf_top
set found [lsort [lmap cell [get_cells -filter "ref_name == sjf_slice" *] {get_full_name $cell}]]
if {$found ne [lsort $slices]} {
  verdict FAIL "the top holds slices {$found}, not {$slices}"
}

# parasitics
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
# Drivers of nets that load nothing, such as the tree's dummy loads, are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict FAIL "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}
set unannotated 0
set unloaded 0
set unannotated_example ""
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ ""} $name]]
  }
  if {$pin eq "NULL"} {
    verdict FAIL "report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [$pin net]
  set loads 0
  if {$net ni {"" NULL}} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      set direction [get_property $other direction]
      if {$other ne $pin && (([$other is_leaf] && $direction in {input bidirect}) ||
          ([$other is_top_level_port] && $direction in {output bidirect}))} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated_example eq ""} {
      set unannotated_example $name
    }
  }
}
if {$unannotated + $unloaded != $listed} {
  verdict FAIL "report_parasitic_annotation counts $listed unannotated drivers but lists [expr {$unannotated + $unloaded}]"
}

# constraints
# The SDC measures its port references on the built tree, as in sign-off.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# slack
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set setup_slack [ps [sta::worst_slack_cmd max]]
set hold_slack [ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_tns -digits 1 > $out/tns.rpt

proc worst_through {pins side} {
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [ps [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set boundary_pins {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_name $pin] ni {clk ring_clk}} {
      lappend boundary_pins $pin
    }
  }
}
set boundary_setup [worst_through $boundary_pins max]
set boundary_hold [worst_through $boundary_pins min]
report_checks -through $boundary_pins -path_delay max -group_path_count 10 -digits 1 > $out/boundary_setup.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 10 -digits 1 > $out/boundary_hold.rpt

# clock arrival at every flop
proc clock_edges {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set arrivals [dict create]
set unclocked {}
set flops 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match "*_ASAP7_75t_*" $cell] || [string match "ICG*" $cell]} {
    continue
  }
  set name [get_full_name $pin]

  # spare flops, clocked from their group's low tie
  if {[regexp {^(.*/)?(spare_\d+)_flop/CLK$} $name -> scope group]
      && [get_full_name [get_nets -of_objects $pin]] eq "$scope${group}_low"} {
    incr spare_flops
    continue
  }
  incr flops
  set level [expr {[regexp {^(u_slice_\w+)/} $name -> slice] ? $slice : "top"}]
  set late [clock_edges $pin max]
  set early [clock_edges $pin min]
  if {[dict size $late] == 0} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $late {
    if {![dict exists $early $clock]} {
      lappend unclocked $name
      continue
    }
    dict lappend arrivals $clock [list $level $time [dict get $early $clock] $name]
  }
}
if {$flops == 0} {
  verdict FAIL "no flop found"
}

set latency_report [open $out/latency.txt w]
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef] {
  puts $summary "input $file [file mtime $file]"
}
puts $summary "flops $flops"
puts $summary "unclocked_flops [llength $unclocked]"
puts $summary "spare_flops $spare_flops"
puts $summary "unannotated_loaded_drivers $unannotated"
puts $summary "unannotated_unloaded_drivers $unloaded"
puts $summary "partially_annotated_drivers $partial"
puts $summary [format "setup_slack_ps %.1f" $setup_slack]
puts $summary [format "hold_slack_ps %.1f" $hold_slack]
set boundary_shown [lmap value [list $boundary_setup $boundary_hold] {expr {$value eq "" ? "none" : [format %.1f $value]}}]
puts $summary "boundary_setup_slack_ps [lindex $boundary_shown 0]"
puts $summary "boundary_hold_slack_ps [lindex $boundary_shown 1]"

set means [dict create]
dict for {clock entries} $arrivals {
  set lates [lmap entry $entries {lindex $entry 1}]
  set earlies [lmap entry $entries {lindex $entry 2}]
  set latest [lindex [lsort -real -index 1 $entries] end]
  set earliest [lindex [lsort -real -index 1 $entries] 0]
  puts $summary [format "clock %s flops %d insertion_ps %.1f earliest_ps %.1f skew_ps %.1f early_min_ps %.1f latest %s earliest %s" \
    $clock [llength $entries] [lindex $latest 1] [lindex $earliest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
    [tcl::mathfunc::min {*}$earlies] [lindex $latest 3] [lindex $earliest 3]]
  foreach level [concat top $slices] {
    set own [lsearch -all -inline -index 0 $entries $level]
    if {[llength $own] == 0} {
      continue
    }
    set own_lates [lmap entry $own {lindex $entry 1}]
    set middles [lmap entry $own {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    dict set means $level $clock $mean
    puts $summary [format "level %s clock %s flops %d latest_ps %.1f earliest_ps %.1f mean_ps %.1f" $level $clock \
      [llength $own] [tcl::mathfunc::max {*}$own_lates] [tcl::mathfunc::min {*}$own_lates] $mean]
  }
  foreach entry [lsort -real -index 1 $entries] {
    puts $latency_report [format "%-9s %8.1f %8.1f %s" $clock [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]]
  }
}
close $latency_report
with_output_to_variable skew_report {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
set stream [open $out/clock_skew.rpt w]
puts $stream $skew_report
close $stream

# slice port budgets
# Budgets count from the slice's mean clock arrival at its own flops. For an input the outside
# time is the arrival at the slice's first cell after the pin. For an output it is the cycle
# left after the required time at the slice's last cell before the pin.
# Each entry is the pattern, the largest and the smallest outside time in ps, and the clock.
set budgets {
  rst_n 380 0 clk
  ring_* 2500 0 ring_clk
  {scan_in\[8\]} 2500 0 ring_clk
  {scan_out\[8\]} 2500 0 ring_clk
  scan_in* 650 20 clk
  scan_* 650 0 clk
  req_data* 500 -20 clk
  rsp_data* 500 -20 clk
  req_valid* 500 -5 clk
  rsp_ready* 500 -5 clk
  test_grant 500 -5 clk
  req_* 500 0 clk
  rsp_* 500 0 clk
  test_req 520 0 clk
  test_* 500 0 clk
}

proc data_times {pin clock side use} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set path_tag [$path tag]
      if {[string match "*(clock*" $path_tag]} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $path_tag -> path_clock mark] || $path_clock ne $clock} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set value [expr {$use eq "arrival" ? [$path arrival] : [$path required]}]
      if {abs($value) > 1e-3} {
        continue
      }
      lappend found [ps [expr {$value - [[sta::find_clock $clock] time $edge]}]]
    }
    $paths finish
  }
  return $found
}

set port_report [open $out/ports.txt w]
puts $port_report [format "%-11s %-10s %-4s %-9s %9s %9s %11s %11s %7s %6s  %s" slice port dir clock setup_ps hold_ps outside_max outside_min budget least status]
set over {}
set ports_timed 0
foreach slice $slices {
  set groups [dict create]
  foreach pin [get_pins $slice/*] {
    set bit [get_name $pin]
    if {$bit in {clk ring_clk}} {
      continue
    }
    set rule ""
    foreach {pattern budget least clock} $budgets {
      if {[string match $pattern $bit]} {
        set rule [list $budget $least $clock]
        break
      }
    }
    if {$rule eq ""} {
      verdict FAIL "slice pin $slice/$bit has no budget"
    }
    lassign $rule budget least clock
    set port [regsub {\[\d+\]$} $bit ""]
    if {[string match "scan_*" $port]} {
      set port [expr {$clock eq "ring_clk" ? "${port}_ring" : "${port}_core"}]
    }
    set direction [get_property $pin direction]
    set inside {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {[$leaf is_leaf] && [string match "$slice/*" [get_full_name $leaf]] &&
            [get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
          lappend inside $leaf
        }
      }
      $iterator finish
    }
    if {![dict exists $means $slice $clock]} {
      verdict FAIL "no flop of $slice is clocked by $clock"
    }
    set mean [dict get $means $slice $clock]
    set period [ps [[sta::find_clock $clock] period]]
    set entry [expr {[dict exists $groups $port] ? [dict get $groups $port] : [list $direction $clock $budget $least "" "" "" ""]}]
    lassign $entry - - - - setup hold outside_max outside_min
    foreach leaf $inside {
      foreach {property variable} {slack_max setup slack_min hold} {
        set value [get_property $leaf $property]
        if {[string is double -strict $value] && abs($value) < 1e9 && ([set $variable] eq "" || $value < [set $variable])} {
          set $variable $value
        }
      }
      if {$direction eq "input"} {
        set late [data_times $leaf $clock max arrival]
        set early [data_times $leaf $clock min arrival]
        set late_outside [lmap time $late {expr {$time - $mean}}]
        set early_outside [lmap time $early {expr {$time - $mean}}]
      } else {
        set late [data_times $leaf $clock max required]
        set early [data_times $leaf $clock min required]
        set late_outside [lmap time $late {expr {$period - $setup_uncertainty + $mean - $time}}]
        set early_outside [lmap time $early {expr {$mean + $hold_uncertainty - $time}}]
      }
      foreach value $late_outside {
        if {$outside_max eq "" || $value > $outside_max} {
          set outside_max $value
        }
      }
      foreach value $early_outside {
        if {$outside_min eq "" || $value < $outside_min} {
          set outside_min $value
        }
      }
    }
    dict set groups $port [list $direction $clock $budget $least $setup $hold $outside_max $outside_min]
  }
  dict for {port entry} $groups {
    lassign $entry direction clock budget least setup hold outside_max outside_min
    if {$outside_max eq "" && $outside_min eq ""} {
      set status "no path"
    } elseif {($outside_max ne "" && $outside_max > $budget) || ($outside_min ne "" && $outside_min < $least)} {
      set status "over"
      lappend over "$slice/$port"
    } else {
      set status "within"
      incr ports_timed
    }
    set shown [lmap value [list $setup $hold $outside_max $outside_min] {expr {$value eq "" ? "-" : [format %.1f $value]}}]
    puts $port_report [format "%-11s %-10s %-4s %-9s %9s %9s %11s %11s %7s %6s  %s" $slice $port [string range $direction 0 2] \
      $clock {*}$shown $budget $least $status]
  }
}
close $port_report
puts $summary "ports_within_budget $ports_timed"
puts $summary "ports_over_budget [llength $over]"
close $summary

# verdict
set stream [open $out/summary.txt]
puts [read $stream]
close $stream
set findings {}
if {$setup_slack < 0} {
  lappend findings "negative setup slack"
}
if {$hold_slack < 0} {
  lappend findings "negative hold slack"
}
if {[llength $over] > 0} {
  lappend findings "[llength $over] slice ports over budget, such as [lrange $over 0 2] (see ports.txt)"
}
if {[llength $unclocked] > 0} {
  lappend findings "[llength $unclocked] flops without a propagated clock, such as [lindex $unclocked 0]"
}
if {$unannotated > 0} {
  lappend findings "$unannotated loaded drivers without parasitics, such as $unannotated_example"
}
if {$partial > 0} {
  lappend findings "$partial drivers with loads outside their parasitics"
}
if {$boundary_setup eq "" || $boundary_hold eq ""} {
  lappend findings "no timed path crosses a slice pin"
} elseif {$boundary_setup < 0 || $boundary_hold < 0} {
  lappend findings "negative slack through the slice pins"
}
if {$ports_timed == 0} {
  lappend findings "no slice port was timed"
}
set message [format "setup %.1f ps, hold %.1f ps, through the slice pins setup %s ps, hold %s ps, %d slice ports within budget" \
  $setup_slack $hold_slack {*}$boundary_shown $ports_timed]
if {[llength $findings] > 0} {
  verdict FAIL "$message; [join $findings {; }]"
}
verdict PASS $message
