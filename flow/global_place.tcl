# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage [setting PREVIOUS_STAGE]
read_constraints
set_layer_limits

global_placement -timing_driven -density [setting PLACE_DENSITY]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage [setting STAGE]
