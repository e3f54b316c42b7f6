# ----------------------------------------------------------------------------
# func_1g2.sdc  Functional mode constraints of the 1.2 GHz speed grade
# ----------------------------------------------------------------------------

# The core clock runs at 833 ps (1.2 GHz) at SS. Port budgets, uncertainty,
# derates and exceptions are those of func_mode.sdc, which release 1.1
# shares, and they count from the clock's period where they follow it.
set core_clock_period 833
source [file join [file dirname [info script]] func_mode.sdc]
