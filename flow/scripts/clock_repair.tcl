# After the tree: memories back on the register tree, port budgets taken again against the built
# tree, then timing repair.
source $::env(PROJECT_FLOW)/scripts/memory_clocks.tcl
attach_memory_clocks
estimate_parasitics -placement

# The constraints are read again so that each port's delay counts from the mean clock arrival
# at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# registers far from their leaf buffer moved to a nearer leaf of the same tree
source $::env(PROJECT_FLOW)/scripts/far_sinks.tcl
if {[info exists ::env(CLOCK_GATE_DIRECT_LIMIT)]} {
  hang_direct_gates ICGx8DC_ASAP7_75t_SL
  centre_direct_gates ICGx8DC_ASAP7_75t_SL
}
rehang_far_sinks $::env(FAR_SINK_LIMIT)
# registers with no leaf near them, on a buffer of their own (the top only)
if {[info exists ::env(FAR_SINK_BUFFER)]} {
  buffer_far_sinks $::env(FAR_SINK_LIMIT) $::env(FAR_SINK_BUFFER)
}
estimate_parasitics -placement

# gated and port registers brought level with the rest of the tree
source $::env(PROJECT_FLOW)/scripts/port_clocks.tcl
if {[info exists ::env(GATE_SKEW_TARGET)]} {
  source $::env(PROJECT_FLOW)/scripts/gate_clocks.tcl
  balance_clock_gates clk $::env(GATE_SKEW_TARGET)
}
if {[info exists ::env(PORT_SKEW_TARGET)]} {
  balance_port_registers clk $::env(PORT_SKEW_TARGET)
}
source $::env(FLOW_SDC)

source $::env(PROJECT_FLOW)/scripts/keep_buffers.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
