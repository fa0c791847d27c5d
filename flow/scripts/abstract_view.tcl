# The routed slice's physical view, netlist and parasitics for the top.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
write_verilog $views/$::env(DESIGN_NAME).v
file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$::env(DESIGN_NAME).spef
file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$::env(DESIGN_NAME).gds
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $views/scan_chains.txt
