# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 at the level's strap pitch (every
# 20 rows at 5.4 um). The M6 straps are the partition's supply pins, which
# the top crosses with M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Their supply lies on horizontal M4 bars. The core's M5 straps cross a file
# once or twice, which left 0.84% of drop in the slice and 1.20% in the
# front end at the files, against the partition's 0.5%. M5 straps of their
# own over each file (seven at 0.81 um), clear of its pin edge, join the bars
# to the M6 straps.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $file_strap_pitch \
  -offset 1.6 -number_of_straps $file_straps
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
keep_supply_pins M6
