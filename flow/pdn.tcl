# Woldgate-TAP power grid

source flow/common.tcl
open_stage 1_floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 form the supply pins. M7 carries a sparse strap only to reach
# them from M6; the via pitches keep the kit's spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $offset
lassign $strap_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch $pitch -offset $offset
lassign $strap_m7 width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing 0.544 -pitch $pitch -offset $offset
lassign $mesh_m8 width pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing 1.6 -pitch $pitch -offset $offset
lassign $mesh_m9 width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing 1.6 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
