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

# the sram views are typical only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
# A timing view leaves the clock ports undriven, because the model would count the driver into
# every arc and the parent drives the pins with its own tree.
if {[info exists ::env(SJF_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# request and response links
# Flat timing of both levels saw the top's data wires up to 17 ps faster than a zero minimum,
# and a ready wire 3 ps faster (run release-1), so the data ports take -20 ps, the handshake
# inputs -5 ps, and the slice holds that much more at its link registers.
set link_inputs [get_ports {req_valid[*] req_data[*] rsp_ready[*] test_grant}]
set_input_delay {*}$core_clock -max 500 $link_inputs
set_input_delay {*}$core_clock -min -5 [get_ports {req_valid[*] rsp_ready[*] test_grant}]
set_input_delay {*}$core_clock -min -20 [get_ports {req_data[*]}]

set link_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_data[*] test_done}]
set_output_delay {*}$core_clock -max 500 $link_outputs
set_output_delay {*}$core_clock -min 0 [get_ports {req_ready[*] rsp_valid[*] test_done}]
set_output_delay {*}$core_clock -min -20 [get_ports {rsp_data[*]}]

# The test request crosses the spine to the test control at its south end.
set_output_delay {*}$core_clock -max 520 [get_ports test_req]
set_output_delay {*}$core_clock -min 0 [get_ports test_req]

# core reset
# Flat timing used up to 361 ps outside (run release-1), so the reset takes 380.
set_input_delay {*}$core_clock -max 380 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# register ring
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 2500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set_output_delay {*}$ring_clock -max 2500 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# scan ports, chain 8 holds the ring flops
# The chains' inputs come from the top's scan ports over at least 23 ps of wire and buffers
# (flat timing), which the minimum of 20 ps takes as hold margin for a chain's first flop.
set scan_core_ports [get_ports {scan_en scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set_input_delay {*}$core_clock -max 650 $scan_core_ports
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 20 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]

set scan_core_outputs [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_output_delay {*}$core_clock -max 650 $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs

set_input_delay {*}$ring_clock -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# clock crossings
# clk and ring_clk are asynchronous, and every crossing goes through a two-flop synchronizer or
# carries data held stable under a synchronized flag, so only the wire delay is bounded
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
