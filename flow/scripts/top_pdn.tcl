# CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the spine's cells. M6 and M7 cross every lane, and the main straps are
# on M8 and M9, whose straps are the supply pins. At a 21.6 um pitch on M8 and M9, the first routed
# top dropped 2.13% at the lanes' centres in sign-off (limit 2%); with the lanes' power alone on
# the floorplan, a 10.8 um pitch read 1.82%, and doubling M7 or M6 instead 1.97% and 2.03%
# (runs/top_ir_drop.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs stand clear of both rows' spine edges, where the lanes' pins are: at an offset of
# 0.513 um a pair lay across the lower row's edge (y = 177.93 um), and the detailed router left 171
# shorts and spacing markers between pin wires and the pair.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 (45 nm), V7 and V8, so the cut
# pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane offers its supply on M5 straps, picked up by the M6 straps that cross it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ppu_lane
add_pdn_connect -grid lanes -layers {M5 M6}
