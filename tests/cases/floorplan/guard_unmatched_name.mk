# ----------------------------------------------------------------------------
# guard_unmatched_name.mk  A constraint that matches nothing stops the flow
# ----------------------------------------------------------------------------

GUARD_STAGE   = 1_floorplan
GUARD_MESSAGE = names that match nothing
FLOW_SDC      = tests/cases/floorplan/guard_unmatched_name.sdc
