create_clock -name clk -period 833 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# one cell type on the data path takes twice the derate, as the typical-only macros do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */BUFx3_ASAP7_75t_R]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */BUFx3_ASAP7_75t_R]

# The view gives each check at the slew of this driver, so it is the parent's own buffer. The
# clock port stays undriven, as in the levels' view constraints.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
