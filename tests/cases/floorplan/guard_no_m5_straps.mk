# ----------------------------------------------------------------------------
# guard_no_m5_straps.mk  A grid without the straps that reach the macros
# ----------------------------------------------------------------------------

GUARD_STAGE       = 2_grid
GUARD_MESSAGE     = Check connectivity failed
GRID_STRAPS       = M6 0.288 5.400 0.513  M7 0.544 10.800 2.000  M8 1.600 21.600 4.000  M9 1.600 21.600 4.000
GRID_MACRO_STRAPS =
