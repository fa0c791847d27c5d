source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl

# spares after the stitch, so that no chain takes one
source $::env(PROJECT_FLOW)/scripts/spares.tcl
