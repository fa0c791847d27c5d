# clocks
# in scan shift both clock ports carry the 100 MHz shift clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core ports, scan chains 0 to 7 included
set core_inputs [get_ports {rst_n req_valid[*] req_data[*] rsp_ready[*] test_grant scan_en scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set_input_delay {*}$core_clock -max 4500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
# the chains' inputs arrive over the same top wires as in mission mode
set_input_delay {*}$core_clock -min 20 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]

set core_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_data[*] test_req test_done scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring ports, scan chain 8 included
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update scan_in[8]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out scan_out[8]}]
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clock crossings
# no chain mixes the two domains, and the crossings keep the bound of mission mode on their
# synchronizer inputs, since the shift clocks of the two ports need not be one net
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The core reset may arrive 4.5 ns into the shift cycle, and still crosses to the ring clock's
# synchronizer as in mission mode, so that crossing is bounded by the shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# no hold relation exists between the two clock ports
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
