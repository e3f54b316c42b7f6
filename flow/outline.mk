# ----------------------------------------------------------------------------
# outline.mk  Block outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Written by flow/size_outline.tcl from build/synth/moguer_sce.synth.v:
# 49092 cells of 7053.6 um2 and macros of 31401.3 um2 fill 51.79% of a
# core of 618.030 x 120.150 um (74256.3 um2), 445 rows.

START_CELL_AREA = 7053.6
DIE_WIDTH       = 622.350
DIE_HEIGHT      = 124.470
