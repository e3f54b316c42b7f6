# ----------------------------------------------------------------------------
# power_grid.tcl  Supply mesh from M1 rails to M9 pins
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage [setting PREVIOUS_STAGE]
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins [setting GRID_PIN_LAYER]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} [setting GRID_STRAPS] {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# The default via arrays between M6 and M7, and between M8 and M9, break
# the cut spacing rules: give them a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [setting GRID_CUT_PITCH_M6_M7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting GRID_CUT_PITCH_M8_M9]

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width: M5 straps
# pick them up and join the core grid's M6.
define_pdn_grid -name macros -macro -cells [setting MACRO_MASTERS] -voltage_domains CORE \
    -halo [list [setting MACRO_HALO_X] [setting MACRO_HALO_Y]]
foreach {layer width pitch offset} [setting GRID_MACRO_STRAPS] {
    add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, and the grid check needs one.
set_layer_rc -layer M8 -resistance [setting GRID_RESISTANCE_M8]
set_layer_rc -layer M9 -resistance [setting GRID_RESISTANCE_M9]

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage [setting STAGE]
