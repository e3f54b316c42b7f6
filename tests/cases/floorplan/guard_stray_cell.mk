# ----------------------------------------------------------------------------
# guard_stray_cell.mk  A cell left where no rail reaches it
# ----------------------------------------------------------------------------

GUARD_STAGE   = 2_grid
GUARD_MESSAGE = Check connectivity failed
GUARD_DAMAGE  = tests/cases/floorplan/guard_stray_cell.tcl
