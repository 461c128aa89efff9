# -----------------------------------------------------------------------------
# pdn.tcl
# Supply grid from the rails to the M9 pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
open_stage pins

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 5.4

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Each level above M6 gets a strap of its own, because a via stack leaves
# pads on M6 and M7 wider than their 0.64 um limit. The default via arrays
# there break the 45 nm cut spacing of V6 and V7.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# Over the macros the core straps give way to this grid. Its M5 straps cross
# every M4 supply rail of the macro, and M6 and M7 straps carry them up to the
# M8 mesh. M7 is set on a pitch that puts a strap of each net over every
# macro column.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {fakeregfile_.*}

add_pdn_stripe -grid macro_grid -layer M5 -width 0.12  -spacing 0.096 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid macro_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
# The first M7 strap is centred 1.512 um inside the macro, because the two
# abutting columns of the spine share their halos, and pdngen drops a strap
# that lies in the neighbour's halo. At 1.08 um the mirrored column kept one
# ground strap, and its macros had the worst static drop of the block.
add_pdn_stripe -grid macro_grid -layer M7 -width 0.544 -spacing 0.288 -pitch 4.32 -offset 1.512

add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
add_pdn_connect -grid macro_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macro_grid -layers {M7 M8} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
