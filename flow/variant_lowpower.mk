# ----------------------------------------------------------------------------
# variant_lowpower.mk  Settings of the low-power derivative
# ----------------------------------------------------------------------------

# The low-power derivative is revision 2 with a clock gate in front of
# every SRAM macro, laid out anew from its RTL in the block's outline, with
# the block's pin plan, grid and macro row, and closed at 943 ps at SS.
# Only what is set here differs from flow/config.mk. The Moguer-SCE
# specification, section 10, gives the plan.

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each gate stands beside its macro's clock pin from the floorplan on, in
# the place of the block's macro clock buffer, and is hooked onto the net
# above its nearest leaf once the trees stand.
export MACRO_CLOCK_GATES     = 1

export FLOORPLAN_TARGETS     = lowpower

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The records also follow the chip enables at the gates' latches and every
# path into the macros.
export PATH_CLASSES         += gate_enables * *.u_gate.u_icg  macro_inputs * macros
