# ----------------------------------------------------------------------------
# grade_1g2.mk  Settings of the 1.2 GHz speed grade (make GRADE=1g2)
# ----------------------------------------------------------------------------

# The grade is release 1.1's design closed at 833 ps at SS: the same RTL,
# outline, macro placement, power grid and pin plan. Only what is set here
# differs from flow/config.mk, and nothing here reaches the default build.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export FLOW_SDC              = constraints/func_1g2.sdc
