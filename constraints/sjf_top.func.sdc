# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mission mode holds every scan flop on its functional input
# Place and route leave scan_en free, so that hold repair also covers the shift paths. Paths from
# scan_en itself are then left to the shift mode, because in mission mode it never toggles.
if {[info exists ::env(SJF_SCAN_FREE)]} {
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file view is typical only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
# A timing view leaves the clock ports undriven, because the model would count the driver into
# every arc and the parent drives the pins with its own tree.
if {[info exists ::env(SJF_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports {out_tvalid out_tdata[*] out_tkeep[*]}]
set_load 5 [get_ports {in_tready ring_out scan_out[*]}]

# Place and route split nets of more than SJF_MAX_FANOUT loads, which sign-off leaves unset: in
# trial t2 of run capture-1 the 129 loads of u_key_window.head_q[0] took its edge to 326.8 ps at
# SS after routing, against the cells' 320 ps, with no stage left to buffer it.
if {[info exists ::env(SJF_MAX_FANOUT)] && $::env(SJF_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(SJF_MAX_FANOUT) [current_design]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Place and route hold the inputs of the top's own chains 25 ps longer than these constraints
# ask. The input delays count from the top's own registers' mean clock arrival, and flat timing
# of both levels counts them from the whole design's, which lay 21.6 ps earlier at the fast corner
# in run release-7, where scan_in[39] missed hold by 4.0 ps while the top's own timing met it.
# The flow sets SJF_INPUT_HOLD_MARGIN; sign-off, the final timing report and the hand-off views
# leave it unset. The stream inputs take no margin: with 25 ps, their hold buffers took setup
# into u_ingress.beat_data 24.2 ps short at the slow corner (run early-1). Nor do the chains
# through the slices, whose slice pins have budgets of their own.
set input_hold 0
if {[info exists ::env(SJF_INPUT_HOLD_MARGIN)] && $::env(SJF_INPUT_HOLD_MARGIN) ne ""} {
  set input_hold $::env(SJF_INPUT_HOLD_MARGIN)
}

# ingress stream
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tuser[*]}]
set_input_delay {*}$core_clock -max 375 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs

set_output_delay {*}$core_clock -max 415 [get_ports in_tready]
set_output_delay {*}$core_clock -min 0 [get_ports in_tready]

# output stream
set_input_delay {*}$core_clock -max 415 [get_ports out_tready]
set_input_delay {*}$core_clock -min 0 [get_ports out_tready]

set egress_outputs [get_ports {out_tvalid out_tdata[*] out_tkeep[*]}]
set_output_delay {*}$core_clock -max 415 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# register ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set_output_delay {*}$ring_clock -max 2000 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# scan ports, chains 8, 17, 26, 35 and 63 hold the ring flops; chains 0 to 35 pass through the
# slices, 36 to 63 hold the top's own flops
set ring_chains {8 17 26 35 63}
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
set scan_ring_inputs {}
set scan_ring_outputs {}
# the inputs' hold: the slices' chains with none, the top's chains with the flow's margin
set scan_core_held {}
set scan_core_top {}
set scan_ring_held {}
set scan_ring_top {}
for {set chain 0} {$chain < 64} {incr chain} {
  set port [get_ports "scan_in\[$chain\]"]
  if {$chain in $ring_chains} {
    lappend scan_ring_inputs $port
    lappend scan_ring_outputs [get_ports "scan_out\[$chain\]"]
    if {$chain >= 36} {
      lappend scan_ring_top $port
    } else {
      lappend scan_ring_held $port
    }
  } else {
    lappend scan_core_inputs $port
    lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
    if {$chain >= 36} {
      lappend scan_core_top $port
    } else {
      lappend scan_core_held $port
    }
  }
}

set_input_delay {*}$core_clock -max 415 $scan_core_inputs
set_input_delay {*}$core_clock -min 0 [concat [get_ports scan_en] $scan_core_held]
set_input_delay {*}$core_clock -min [expr {-$input_hold}] $scan_core_top
set_output_delay {*}$core_clock -max 415 $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs

set_input_delay {*}$ring_clock -max 415 $scan_ring_inputs
set_input_delay {*}$ring_clock -min 0 $scan_ring_held
set_input_delay {*}$ring_clock -min [expr {-$input_hold}] $scan_ring_top
set_output_delay {*}$ring_clock -max 415 $scan_ring_outputs
set_output_delay {*}$ring_clock -min 0 $scan_ring_outputs

# asynchronous resets
# rst_n and ring_rst_n only reach the asynchronous pins of their reset synchronizers, which
# release in step with the clock, so only the wire from the pad is bounded
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# assertion is asynchronous, so it has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous, and every crossing goes through a two-flop synchronizer or
# carries data held stable under a synchronized flag, so only the wire delay is bounded
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
