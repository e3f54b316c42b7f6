# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The APB domain takes clk through the clock mux, so pclk clocks nothing in
# this mode and gets no clock.
create_clock -name clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects clk at the APB clock mux and the scan paths, so all
# eight chains shift on one clock. The scan enable stays free and is timed.
set_case_analysis 1 [get_ports scan_mode]

# pclk is held low in shift, since the APB domain runs on clk here.
set_case_analysis 0 [get_ports pclk]

set apb_clock clk
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0            [get_ports scan_en]
