# ----------------------------------------------------------------------------
# guard_open_outputs.mk  Unconstrained endpoints stop the flow
# ----------------------------------------------------------------------------

GUARD_STAGE   = 1_floorplan
GUARD_MESSAGE = check_setup found gaps
FLOW_SDC      = tests/cases/floorplan/guard_open_outputs.sdc
