# The slice's tree starts at its clk and ring_clk pins and is built by the stock tree builder
# from these settings.

# clock wire estimate
# The tree routes on M4 to M6, while the platform's clock figure is near M2's resistance.
set_wire_rc -clock -layer M5

source $::env(PROJECT_FLOW)/scripts/memory_clocks.tcl
detach_memory_clocks

# tree buffers
# SLVT buffers, because the slice's insertion delay adds to the top's within the 595 ps budget.
# They are a few hundred of the slice's cells.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
