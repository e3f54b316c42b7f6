# ----------------------------------------------------------------------------
# func_mode.sdc  Functional mode constraints at a grade's core period
# ----------------------------------------------------------------------------

# Each speed grade's constraints set core_clock_period, in ps, and read this
# file: func.sdc for release 1.1 at 943 ps, func_1g2.sdc at 833 ps.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $core_clock_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan muxes and the APB clock mux stay in their mission positions, so
# every register takes functional data and the APB registers run on pclk.
set_case_analysis 0 [get_ports scan_mode]

# The scan enable is held off because no shift happens in mission mode.
set_case_analysis 0 [get_ports scan_en]

set apb_clock_mux [get_cells -hierarchical -filter "ref_name =~ AO22*" *apb_clock_mux*]

# The timer passes clk through the AND-OR clock mux whatever its select
# holds, so the arc from the clk input is cut and the APB domain keeps pclk.
set_disable_timing -from B1 -to Y $apb_clock_mux

set apb_clock pclk
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Held data and requests cross through two-flop synchronizers or under a
# request and acknowledge. The bound of one core period keeps every bit of a
# held word settled before its synchronized qualifier can be seen.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period

# Hold has no meaning between unrelated clocks, so only the setup bound stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status and acknowledges back to the APB side, bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period

# Hold has no meaning between unrelated clocks, so only the setup bound stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# With scan_en held at 0 no scan input reaches an APB register's data, and
# the chains through APB registers are timed in shift, where those
# registers run on clk. One APB period bounds these paths instead of one
# core period, which left no room for the hold delay that shift needs.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks pclk] $apb_period
