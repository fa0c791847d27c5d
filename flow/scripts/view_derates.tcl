# write_timing_model sets the design's derates aside, so a plain view's setup and hold arcs carry
# no OCV from inside the block, and a parent derates only the view's delay arcs. The view keeps the
# plain model's delay arcs and takes its setup and hold values from a second model, whose cell and
# net delays are annotated from the corner's own SDF with each min value scaled by the early
# derate and each max value by the late derate that the constraints put on that cell or net. That
# model's setup takes the late data and the early clock, and its hold the late clock and the
# early data.
source [file join [file dirname [info script]] budget_view.tcl]

# The derates as loaded, read back through write_sdc, as a dict with the global cell and net
# factors (cell, net: {early late}) and the lib cells' own (lib_cells: {name {early|late}}).
# Anything that the SDF cannot carry stops the view: derates by clock or data path, by
# transition, on instances or nets, and check derates other than 1.
proc loaded_derates {sdc_file} {
  write_sdc -no_timestamp $sdc_file
  set factors [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0} lib_cells {}]
  foreach line [budget_read_lines $sdc_file] {
    if {![regexp {^set_timing_derate (.*)$} $line -> arguments]} {
      continue
    }
    set lib_cell ""
    if {[regexp {^(.*) \[get_(\w+) \{([^\}]+)\}\]$} $arguments -> arguments kind object]} {
      if {$kind ne "lib_cells"} {
        utl::error FLW 1010 "view derates: no SDF scaling for a derate on $kind: $line"
      }
      set lib_cell [lindex [split $object /] end]
    }
    set types {cell net}
    set side ""
    set value [lindex $arguments end]
    foreach option [lrange $arguments 0 end-1] {
      switch -- $option {
        -cell_delay { set types cell }
        -net_delay { set types net }
        -cell_check { set types check }
        -early { set side early }
        -late { set side late }
        default {
          utl::error FLW 1011 "view derates: no SDF scaling for option $option: $line"
        }
      }
    }
    if {$side eq "" || ![string is double -strict $value]} {
      utl::error FLW 1012 "view derates: unparsed line: $line"
    }
    if {$types eq "check"} {
      if {$value != 1.0} {
        utl::error FLW 1013 "view derates: no SDF scaling for a check derate: $line"
      }
      continue
    }
    if {$lib_cell ne ""} {
      if {$types ne "cell"} {
        utl::error FLW 1014 "view derates: a lib cell takes a cell delay derate only: $line"
      }
      dict set factors lib_cells $lib_cell $side $value
      continue
    }
    foreach type $types {
      dict set factors $type $side $value
    }
  }
  return $factors
}

# a triplet (min:typ:max) with its min and max scaled
proc derated_triplet {triplet early late} {
  if {![regexp {^\(([-0-9.eE]*):([-0-9.eE]*):([-0-9.eE]*)\)$} $triplet -> low typical high]} {
    utl::error FLW 1015 "view derates: unparsed SDF value $triplet"
  }
  if {$low ne ""} {
    set low [format %.4f [expr {$low * $early}]]
  }
  if {$high ne ""} {
    set high [format %.4f [expr {$high * $late}]]
  }
  return "($low:$typical:$high)"
}

# Writes a copy of an SDF file from write_sdf with every IOPATH and INTERCONNECT value derated,
# and returns how many entries were scaled. The timing checks are left out, so that they are
# computed from the slews as before: read back, a hold check would take its max value. The
# spaces are taken out of each COND expression, because read_sdf matches no condition that has a
# blank before a pin name, such as the kit's "(A1 & A2)", and gives that arc the unconditional
# value.
proc write_derated_sdf {sdf_file out_file factors} {
  set result {}
  set cell_type ""
  set section ""
  set depth 0
  set scaled 0
  foreach line [budget_read_lines $sdf_file] {
    if {$section eq "TIMINGCHECK"} {
      incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      if {$depth <= 0} {
        set section ""
      }
      continue
    }
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
      set section ""
    } elseif {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      set section TIMINGCHECK
      set depth 1
      continue
    } elseif {[regexp {^\s*\(DELAY\s*$} $line]} {
      set section DELAY
    } elseif {$section eq "DELAY" && [regexp {^(\s*\(COND )(.*)$} $line -> head condition]} {
      if {[string first "(IOPATH" $condition] >= 0} {
        utl::error FLW 1016 "view derates: a COND and its IOPATH on one SDF line: $line"
      }
      set line "$head[string map {" " ""} $condition]"
    } elseif {$section eq "DELAY" && [regexp {\((IOPATH|INTERCONNECT) } $line -> kind]} {
      set type [expr {$kind eq "IOPATH" ? "cell" : "net"}]
      set early [dict get $factors $type early]
      set late [dict get $factors $type late]
      if {$type eq "cell" && [dict exists $factors lib_cells $cell_type]} {
        set own [dict get $factors lib_cells $cell_type]
        if {[dict exists $own early]} {
          set early [dict get $own early]
        }
        if {[dict exists $own late]} {
          set late [dict get $own late]
        }
      }
      set rebuilt ""
      set start 0
      foreach range [regexp -all -indices -inline {\([-0-9.eE]*:[-0-9.eE]*:[-0-9.eE]*\)} $line] {
        lassign $range first last
        append rebuilt [string range $line $start [expr {$first - 1}]]
        append rebuilt [derated_triplet [string range $line $first $last] $early $late]
        set start [expr {$last + 1}]
      }
      if {$start == 0} {
        utl::error FLW 1017 "view derates: no values in SDF line: $line"
      }
      set line "$rebuilt[string range $line $start end]"
      incr scaled
    } elseif {$section eq "DELAY" && [regexp {\([-0-9.eE]*:[-0-9.eE]*:[-0-9.eE]*\)} $line]} {
      utl::error FLW 1018 "view derates: an SDF delay that is neither IOPATH nor INTERCONNECT: $line"
    }
    lappend result $line
  }
  budget_write_lines $out_file $result
  return $scaled
}

# the setup and hold values of a Liberty view, as a dict {pin {clock {setup|hold {rise|fall ps}}}}
# (the floors of raise_check_values)
proc check_values {lib_file} {
  set lines [budget_read_lines $lib_file]
  set values {}
  foreach line $lines context [check_value_lines $lib_file $lines] {
    if {$context ne "" && [regexp {^\s*values\("([^",]*)"\);$} $line -> value]} {
      dict set values {*}$context $value
    }
  }
  return $values
}

# the model of one scene with the delays annotated from an SDF file, and its setup and hold values
proc annotated_check_values {scene sdf_file lib_file} {
  read_sdf -scene $scene $sdf_file
  write_timing_model -scene $scene -library_name [file rootname [file tail $lib_file]] $lib_file

  # The rest of the session times the level with its constraints' own derates, so the annotation
  # is taken off and every delay is found again at once. Left to be found on demand, they kept
  # their annotated values after the ports' slew query: the slice's slow session then read a
  # worst setup slack of -47.1 ps against +11.8 ps, and a mean clock arrival 0.7 ps late.
  sta::remove_delay_slew_annotations
  sta::delays_invalid
  sta::find_delays
  sta::arrivals_invalid
  return [check_values $lib_file]
}

# Writes the timing view of one scene with the level's derates in its setup and hold arcs, and
# returns how many values rose. The work folder takes the SDF files and the models.
proc write_derated_view {scene view work} {
  file mkdir $work
  write_timing_model -scene $scene $view
  write_sdf -scene $scene -digits 6 -no_timestamp $work/nominal.sdf

  # The SDF read back without derates must give the view's own values, or an arc has lost its
  # delay on the way. An SDF IOPATH gives a non-unate arc one delay for each output edge, so the
  # other input edge's delay is lost (an XNOR2 on the top's out_tready path, 1.36 ps at FF). Such
  # a value keeps the plain model's figure, without derate, and is named; more than a tenth of
  # them stops the view.
  set unit [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0} lib_cells {}]
  write_derated_sdf $work/nominal.sdf $work/unit.sdf $unit
  set expected [check_values $view]
  set found [annotated_check_values $scene $work/unit.sdf $work/unit.lib]
  set checked 0
  set lost {}
  dict for {pin clocks} $expected {
    dict for {clock checks} $clocks {
      dict for {check transitions} $checks {
        dict for {transition value} $transitions {
          incr checked
          if {![dict exists $found $pin $clock $check $transition] ||
              abs([dict get $found $pin $clock $check $transition] - $value) > 0.01} {
            utl::warn FLW 1023 "view derates: $pin $check $transition against $clock is $value\
              in the view but not from the SDF read back ($work/unit.lib), so it keeps no derate"
            lappend lost [list $pin $clock $check $transition]
          }
        }
      }
    }
  }
  if {[llength $lost] * 10 > $checked} {
    utl::error FLW 1024 "view derates: [llength $lost] of $checked values not read back from the SDF"
  }

  set factors [loaded_derates $work/loaded.sdc]
  set scaled [write_derated_sdf $work/nominal.sdf $work/derated.sdf $factors]
  utl::info FLW 1019 "view derates: $checked values read back from the SDF, $scaled delays scaled,\
    [dict get $factors cell] on cells, [dict get $factors net] on nets,\
    [dict get $factors lib_cells] on lib cells"
  set derated [annotated_check_values $scene $work/derated.sdf $work/derated.lib]
  foreach key $lost {
    dict unset derated {*}$key
  }
  utl::info FLW 1025 "view derates: [llength $lost] of $checked values keep the plain model's figure"
  set raised [raise_check_values $view $view $derated]
  if {$raised == 0} {
    utl::error FLW 1020 "view derates: no setup or hold value rose with the derates"
  }
  return $raised
}
