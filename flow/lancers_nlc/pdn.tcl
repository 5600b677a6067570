add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# die grid
# M1 and M2 rails and M5 and M6 straps feed the cells in the strips, channels
# and sides; M7, M8 and M9 form the mesh over the whole die. M9 carries the
# bumps: pairs of straps 8 um apart put two straps of each net under a 16 um pad.
# They are the die's supply pins, though sign-off feeds them at the bumps alone.
# The tile rows need the widest M8 and M9 straps that the layers allow (2 um).
# A macro grid would anchor wider straps at each tile's corner, out of line
# with the die's, so the whole die takes them.
define_pdn_grid -name die -voltage_domains CORE -pins M9
add_pdn_stripe -grid die -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid die -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2
add_pdn_stripe -grid die -layer M8 -width 2.0 -spacing 2.0 -pitch 8 -offset 2
add_pdn_stripe -grid die -layer M9 -width 2.0 -spacing 2.0 -pitch 8 -offset 2
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
# The default via arrays between these layers break the deck's cut spacing.
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid die -layers {M7 M8}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch 0.114

# tiles
# Their supply pins are their M6 straps, which the mesh's M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells nlc_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
# Their pins are M4 straps, which M5 straps over them cross. Each memory's
# current enters at its center, so the grid over it is made dense from M5 to
# M7: with the die's own M5 to M7 the delay line dropped 25 mV.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}
