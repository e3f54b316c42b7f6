# ----------------------------------------------------------------------------
# global_route.tcl  Global routes and repair on their parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
load_stage_scenes [setting PREVIOUS_STAGE]
set_layer_limits

# The trunk of the tree reaches no register, which the router's clock range
# names, so it takes the upper layers.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_TRUNK_LAYERS]
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    [setting ROUTE_ADJUSTMENT]

set dir [setting FLOW_DIR]

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set messages [capture [list global_route -congestion_report_file $dir/[setting STAGE]_congestion.rpt]]
puts $messages
route_figures $messages $dir/[setting STAGE]_congestion.rpt
estimate_parasitics -global_routing
report_stage [setting STAGE]_routed

# ----------------------------------------------------------------------------
# Tree on its routes
# ----------------------------------------------------------------------------

# On global routes the leaves spread by about three times what the tree
# builder foresaw from the placement, so the tree is evened out again.
even_clock_tree [setting CTS_MAX_SKEW]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
repair_timing -setup_margin [setting ROUTE_SETUP_MARGIN] -hold_margin [setting HOLD_MARGIN]
detailed_placement
set messages [capture {global_route -end_incremental}]
puts $messages
route_figures $messages $dir/[setting STAGE]_congestion.rpt
check_placement -verbose

connect_supplies
check_supply_pins

estimate_parasitics -global_routing
report_stage [setting STAGE]
save_stage [setting STAGE]
