set odb_file [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "build/slice/results/asap7/sjf_slice/eco/6_final.odb"}]
set spef_file [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "[file rootname $odb_file].spef"}]
set sdc_file constraints/sjf_slice.func.sdc
set out [expr {[info exists ::env(MEMORY_PATHS_OUT)] ? $::env(MEMORY_PATHS_OUT) : "build/targets/memory_paths"}]

proc verdict {word message} {
  puts "$word memory_paths: $message"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    verdict FAIL "missing $file"
  }
}
file mkdir $out

# slow corner
# The macros have typical views only, and the SDC doubles their derate.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# database, parasitics and mission-mode constraints
read_db $odb_file
if {[[ord::get_db_block] getName] ne "sjf_slice"} {
  verdict FAIL "$odb_file holds [[ord::get_db_block] getName], not sjf_slice"
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# filter macros and their pins
set filters {}
foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
  if {[string match "u_filter_*" [get_full_name $cell]]} {
    lappend filters $cell
  }
}
if {[llength $filters] != 2} {
  verdict FAIL "found filter macros {[lmap filter $filters {get_full_name $filter}]}, not two"
}
set read_pins {}
set input_pins {}
foreach filter $filters {
  foreach pin [get_pins -of_objects $filter] {
    set port [get_property $pin lib_pin_name]
    if {[string match "rd_out*" $port]} {
      lappend read_pins $pin
    } elseif {$port ni {clk}} {
      lappend input_pins $pin
    }
  }
}
if {[llength $read_pins] != 128} {
  verdict FAIL "found [llength $read_pins] read data pins on the filter macros, not 128"
}

# the registers that take the filter result in the read cycle
set result_pins {}
foreach cell [get_cells *] {
  if {![regexp {^u_responder_[01]\.(done_q|need_walk_q)\[} [get_full_name $cell]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend result_pins $pin
    }
  }
}
if {[llength $result_pins] == 0} {
  verdict FAIL "no response-entry register (u_responder_*.done_q or need_walk_q) found"
}

# read data through the select and AND
set read_paths [find_timing_paths -through $read_pins -to $result_pins -path_delay max -group_path_count 1]
if {[llength $read_paths] == 0} {
  verdict FAIL "no path from the filter read data into the response entries"
}
set read_slack [ps [[lindex $read_paths 0] slack]]
set read_path_pins [lmap pin [[[lindex $read_paths 0] path] pins] {get_full_name $pin}]

set read_end [get_full_name [[lindex $read_paths 0] pin]]
report_checks -through $read_pins -to $result_pins -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $out/read.rpt
report_checks -through $read_pins -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1 > $out/read_endpoints.rpt

# into the macro through the test multiplexers
set input_paths [find_timing_paths -to $input_pins -path_delay max -group_path_count 1]
if {[llength $input_paths] == 0} {
  verdict FAIL "no path into the filter macro inputs"
}
set input_slack [ps [[lindex $input_paths 0] slack]]
set input_end [get_full_name [[lindex $input_paths 0] pin]]
report_checks -to $input_pins -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $out/input.rpt

# every driver on the read path has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  verdict FAIL "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  if {[string map {\\ ""} $name] in $read_path_pins} {
    verdict FAIL "the read path driver $name has no parasitics from $spef_file"
  }
}

# verdict
set shown [format "filter read to response entry %.1f ps at %s; into the filter macro %.1f ps at %s (reports in %s)" \
  $read_slack $read_end $input_slack $input_end $out]
if {$read_slack < 0 || $input_slack < 0} {
  verdict FAIL "negative slack: $shown"
}
verdict PASS $shown
