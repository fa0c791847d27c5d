# The slice's tree starts at its clk and ring_clk pins and is built by the stock tree builder
# from these settings.

# clock wire estimate
# The tree routes on M4 to M6, while the platform's clock figure is near M2's resistance.
set_wire_rc -clock -layer M5

source $::env(PROJECT_FLOW)/scripts/memory_clocks.tcl
detach_memory_clocks
