# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks and the final views
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
load_stage_scenes [setting PREVIOUS_STAGE]
set_layer_limits

set dir [setting FLOW_DIR]
set stage [setting STAGE]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement [setting FILL_CELLS]
connect_supplies
check_supply_pins
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so this check can only find
# nothing. It stays for the form of the flow.
set antennas [check_antennas -report_file $dir/${stage}_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations ($dir/${stage}_antennas.rpt)"
}

# The full check also counts markers between the cells' own shapes and the
# supply wires, which the router leaves out of its count.
drt::check_drc -output_file $dir/${stage}_drc.rpt
set ::route_violations [violation_count $dir/${stage}_drc.rpt]
if {$::route_violations > 0} {
    error "$::route_violations routing violations ($dir/${stage}_drc.rpt)"
}
set faults [count_wiring_faults]
if {$faults > 0} {
    error "$faults wiring faults: opens, dead ends or rings"
}
check_macros

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage $stage
write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Fill adds no signal wire, so the open extraction of the repaired layout
# times the final one too.
read_spef $dir/[setting PREVIOUS_STAGE].spef
report_stage $stage
