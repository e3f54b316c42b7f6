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
SYNTH_SDC                    = constraints/func_1g2.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, and the 5 % derates of
# the paths to the reference register and to the port register are not
# shared, so every port path loses about a tenth of the tree's latency.
# SLVT buffers cut the latency, and with it that loss and the spread of the
# leaves.
export CTS_BUFFERS           = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER       = BUFx24_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Synthesis maps every flop to LVT, and timed placement turned nine in ten
# into RVT scan flops where slack allowed at 943 ps. At 833 ps the
# transcript's output flops lost 30 ps to RVT's clock-to-output, and every
# path pays RVT's longer setup time: flops stay LVT.
export DONT_USE_CELLS        = SDFH*_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold buffers on the transcript inputs stand in their setup paths. The
# grade's hold target is +5 ps at sign-off; the margins keep that and the
# 4 ps by which new wires read worse once routed.
export HOLD_MARGIN           = 12
export ECO_HOLD_MARGIN       = 12
