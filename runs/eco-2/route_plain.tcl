read_db $::env(ECO_SOURCE)/6_final.odb
detailed_route -output_drc $::env(REPORTS_DIR)/probe_plain_drc.rpt -verbose 1 -droute_end_iter 0
puts "PROBE violations [drt::detailed_route_num_drvs]"
