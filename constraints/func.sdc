# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of release 1.1
# ----------------------------------------------------------------------------

# The core clock runs at 943 ps (1.06 GHz) at SS. Everything else of the
# mode is in func_mode.sdc, which the speed grades share.
set core_clock_period 943
source [file join [file dirname [info script]] func_mode.sdc]
