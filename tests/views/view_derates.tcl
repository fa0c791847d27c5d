# One step of the derated view test: the block's view (view, in openroad as in the flow), or the
# parent timed flat (flat) or with the view (model), in sta, which keeps the parent's hierarchy.
# The timing steps print one line per check: slack <path> <ps>.
set root [file normalize [file join [file dirname [info script]] ../..]]
set cases $root/tests/cases/view_derates
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set out $::env(VIEW_OUT)

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
read_liberty -corner $corner $kit/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty -corner $corner $kit/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib

# Each internal net of the block gets one resistor from its driver to each load, so that the net
# derate has wire delays to act on. The port nets stay ideal at both levels.
proc write_block_spef {file} {
  set stream [open $file w]
  puts $stream "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"block\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\""
  puts $stream "*VERSION \"\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
  puts $stream "*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength [get_ports -quiet [get_full_name $net]]] > 0 || [llength $pins] < 2} {
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set name [string map {/ :} [get_full_name $driver]]
    puts $stream "*D_NET [get_full_name $net] [expr {2.0 * [llength $pins]}]\n*CONN"
    puts $stream "*I $name O"
    foreach load $loads {
      puts $stream "*I [string map {/ :} [get_full_name $load]] I"
    }
    puts $stream "*CAP"
    set index 0
    foreach pin $pins {
      puts $stream "[incr index] [string map {/ :} [get_full_name $pin]] 2.0"
    }
    puts $stream "*RES"
    set index 0
    foreach load $loads {
      puts $stream "[incr index] $name [string map {/ :} [get_full_name $load]] 1.0"
    }
    puts $stream "*END\n"
  }
  close $stream
}

# the view, written as the levels' views are
if {$step eq "view"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_verilog $cases/block.v
  link_design block
  write_block_spef $out/block.spef
  read_spef $out/block.spef
  read_sdc $cases/block.sdc
  source $root/flow/scripts/view_derates.tcl
  write_derated_view $corner $out/block_$corner.lib $out/work_$corner
  exit
}

# the parent
if {$step eq "flat"} {
  read_verilog $cases/block.v
  read_verilog $cases/parent.v
  link_design parent
  read_spef -path u_block $out/block.spef
} else {
  read_liberty -corner $corner $out/block_$corner.lib
  read_verilog $cases/parent.v
  link_design parent
}
read_sdc $cases/parent.sdc

foreach {path from to delay} {in_setup d "" max in_hold d "" min out_setup "" q max out_hold "" q min} {
  set options [list -path_delay $delay]
  if {$from ne ""} {
    lappend options -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend options -to [get_ports $to]
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    puts "no path $path"
    exit 1
  }
  puts [format "slack %s %.2f" $path [get_property [lindex $ends 0] slack]]
}
