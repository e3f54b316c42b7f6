# ----------------------------------------------------------------------------
# guard_overlapping_macros.mk  Macro pairs pushed into each other
# ----------------------------------------------------------------------------

GUARD_STAGE   = 1_floorplan
GUARD_MESSAGE = illegal macro placements
MACRO_CHANNEL = -20.0
