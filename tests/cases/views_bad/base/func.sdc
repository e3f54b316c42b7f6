# ----------------------------------------------------------------------------
# func.sdc  Functional constraints of the view check test block
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Scan stays in its mission position.
set_case_analysis 0 [get_ports scan_mode]

set apb_clock pclk
source [file join [file dirname [info script]] common.sdc]
