# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routes and timing on extracted wires
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
load_stage_scenes [setting PREVIOUS_STAGE]
set_layer_limits
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_TRUNK_LAYERS]

set dir [setting FLOW_DIR]
set stage [setting STAGE]

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the router cures none.
detailed_route -output_drc $dir/${stage}_drc.rpt -verbose 1
set ::route_violations [violation_count $dir/${stage}_drc.rpt]
count_wiring_faults

set rules [setting PLATFORM_DIR]/rcx_patterns.rules
extract_for_timing $rules
report_stage ${stage}_extracted

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

repair_routed [setting ROUTED_SETUP_MARGIN] [setting ROUTED_HOLD_MARGIN] $rules $dir/${stage}_drc.rpt

# The routes are counted again before the database is written.
detailed_route -check_only -output_drc $dir/${stage}_drc.rpt
set ::route_violations [violation_count $dir/${stage}_drc.rpt]

connect_supplies
check_supply_pins

save_stage $stage
extract_for_timing $rules
report_stage $stage
