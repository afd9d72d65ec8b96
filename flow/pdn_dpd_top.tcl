# TOP POWER GRID: rails on M1 and M2, straps on M5 and M6 over the top's own rows, sparse M7
# straps to carry M6 up, and a mesh on M8 and M9 that the supply bumps feed. Each partition takes
# its supply from the M6 straps that cross its M5 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# One more M5 pair in the east strip, between the last regular pair and the die's edge: the
# port buffers there had drawn their current 8 um along the M1 and M2 rails (3.7% of drop).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $top_edge_strap -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The offset puts one M7 pair over the east strip: with the pairs over the partitions' east
# ends, the strip's port buffers and receivers drew their current along M6 and dropped 4.8% at
# its corners.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset $top_strap_offset_m7
# M8 and M9 carry no signals, so their straps stand as wide and as close as the deck allows for
# a long wire (2 um). Fed from bumps 43.2 um apart, straps of 1.6 um every 21.6 um dropped
# 12 mV along one M9 segment and 2.93% in all, and the M7 straps took up to 7 mV carrying each
# M8 crossing's current 10.8 um either way (flow-066 with bumps).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 0.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the pitch that the deck's V6 spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9 cuts at the pitch that keeps the vias' own metal legal.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dpd_branch
add_pdn_connect -grid partitions -layers {M5 M6}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
