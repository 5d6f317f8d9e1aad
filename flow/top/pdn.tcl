# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cells in the columns, channels and strip get the lane's rails and straps.
# M7 joins them and the lanes to the M8 and M9 mesh, whose pairs lie on the
# 50 um bump pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 50.0 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between M6 and M7, and between M8 and M9, are spread out: the default
# arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins join the M7 straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ifec_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMs: turned R90, their M4 supply bars stand upright, so M6 straps cross
# them and join the M7 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
