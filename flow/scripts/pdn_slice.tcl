# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M6 straps are the slice's supply pins. The top lands vertical M7 straps on them, so they
# run the whole width of the slice at an even pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 1.08 um. A cell's current runs along the 18 nm M2 rail to the nearest strap and
# up a stack of single vias, and at a pitch of 2.7 um a clock leaf buffer 1.7 um from its stack
# dropped 4.5 mV, 0.64%, half of it in the rail and half in the stack.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 stripes under the core grid's M5 straps, which pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
