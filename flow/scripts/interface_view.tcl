# The placed slice's pins and estimated timing, enough for the top's synthesis and its early
# checks where the routed slice's views are not built.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::env(SJF_TIMING_VIEW) 1
set ::env(SJF_SCAN_FREE) 1
source $::env(FLOW_SDC)

set views $::env(VIEWS_DIR)
file mkdir $views
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
