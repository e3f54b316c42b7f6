# ----------------------------------------------------------------------------
# variant_wide.mk  Settings of the wide-memory derivative
# ----------------------------------------------------------------------------

# The wide-memory derivative is revision 2 with each fold buffer on four
# 256x256 macros, laid out anew from its RTL in the block's outline, with
# the block's pin plan and grid, and closed at 943 ps at SS. Only what is
# set here differs from flow/config.mk. The Moguer-SCE specification,
# section 9, gives the plan.

export MACRO_MASTERS         = fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Four macros a fold buffer, each for two of the block's banks
export BUFFER_MACRO          = fakeram7_256x256
export BUFFER_MACROS         = 4

# The entry store keeps its place in the block, under the pk pins, and the
# row is built outwards from it. Each channel is sized from the pins that
# face it at about 46 usable vertical tracks a micron: two buffer macros
# (1,046 pins), value macro 0 and the store (790), and 534 or fewer.
export MACRO_ROW_ANCHOR      = u_entry_store 231.930
export MACRO_CHANNELS        = 23.5 17.7 12.0 12.0 12.0 12.0 23.5

export FLOORPLAN_TARGETS     = wide
