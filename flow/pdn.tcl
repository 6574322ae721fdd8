# Woldgate-TAP power grid

source flow/common.tcl
open_stage 1_floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 form the supply pins, fed along the whole length of every M9
# strap. This assumes that the chip's grid above the block ties into each M9
# strap at least every 10.8 um, as a bump array at that pitch would. Point feeds
# every 20 um leave about 2.4% of drop.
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

# Join the layers
# The cut pitches on M6 to M7 and M8 to M9 keep the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap the macros' M4 pins on M5
# Each macro draws up to 15 mA through its horizontal M4 pins, so dense M5
# straps over it shorten the pins' runs and give each pin many vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default
lassign $macro_strap_m5 width pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
