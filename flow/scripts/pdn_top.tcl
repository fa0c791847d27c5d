# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and M5 and M6 straps serve the spine's cells. Vertical M7 straps run over the whole die,
# the slices included, to join the slices' east-west M6 straps to the M8 mesh, and the M9 straps
# are the supply pins where the bumps land. M5 straps are 2.7 um apart, because a cell's current
# runs along its 18 nm rail to the nearest one. Each rail's M8 straps are 5.4 um apart and its
# M9 straps 12.5 um apart. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells sjf_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# reorder buffer
# A bank's supply pins are M4 stripes across its width, and the grid analysis draws its current
# at their middles. M5 straps every 0.24 um, alternately VDD and VSS, straddle the bank's centre
# line, M6 straps run above the pins of their own net, and two M7 pairs join them to the mesh.
# The M5 straps stay 0.12 um wide, since on wider ones pdngen builds a V4 array with an M4 pad
# as tall as the pin, 0.096 um, which the kit's DRC deck rejects (M4.W.3).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getWidth] / double($dbu)}]
set bank_centre [expr {$bank_width / 2}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.12 -pitch 0.48 -starts_with POWER \
  -offset [expr {$bank_centre - 0.12 - 5 * 0.48}]
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.48 -pitch 1.536 -offset 0.096
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -starts_with POWER \
  -offset [expr {$bank_centre - 2.0}] -number_of_straps 2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
