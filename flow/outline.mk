# ----------------------------------------------------------------------------
# outline.mk  Block outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Written by flow/size_outline.tcl from build/synth/moguer_sce.synth.v:
# 51711 cells of 7421.1 um2 and macros of 31401.3 um2 fill 51.82% of a
# core of 620.730 x 120.690 um (74915.9 um2), 447 rows.

START_CELL_AREA = 7421.1
DIE_WIDTH       = 625.050
DIE_HEIGHT      = 125.010
