# BRANCH POWER GRID: rails on M1 and M2, straps on M5, which are the partition's supply pins.
# The straps stand 2.7 um apart, since at 5.4 um the rails between them dropped 0.64% of the
# supply against the partition's 0.5%.
# The table macros' M4 rails join the M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $branch_strap_width -spacing $branch_strap_spacing \
    -pitch $branch_strap_pitch -offset $branch_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
