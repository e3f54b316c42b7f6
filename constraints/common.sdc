# ----------------------------------------------------------------------------
# common.sdc  Margins, ports and resets shared by both modes
# ----------------------------------------------------------------------------

# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# Periods of the mode
set core_period [get_property [get_clocks clk] period]
set apb_period  [get_property [get_clocks $apb_clock] period]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set pk_inputs    [get_ports -filter "direction == input"  pk_*]
set pk_outputs   [get_ports -filter "direction == output" pk_*]
set tr_inputs    [get_ports -filter "direction == input"  tr_*]
set tr_outputs   [get_ports -filter "direction == output" tr_*]
set apb_inputs   [get_ports -filter "direction == input"  apb_*]
set apb_outputs  [get_ports -filter "direction == output" apb_*]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views for integration are written without the driver, since the
# chip's own driver is timed at the top.
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4  $pk_outputs
set_load 10 $tr_outputs
set_load 10 $apb_outputs
set_load 10 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival $apb_clock]

# Packed stream
set_input_delay  {*}$core_edge -max 380 $pk_inputs
set_input_delay  {*}$core_edge -min 0   $pk_inputs
set_output_delay {*}$core_edge -max 380 $pk_outputs
set_output_delay {*}$core_edge -min 0   $pk_outputs

# Transcript
set_input_delay  {*}$core_edge -max 470 $tr_inputs
set_input_delay  {*}$core_edge -min 0   $tr_inputs
set_output_delay {*}$core_edge -max 470 $tr_outputs
set_output_delay {*}$core_edge -min 0   $tr_outputs

# APB
set_input_delay  {*}$apb_edge -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Scan data, at 40 % of the clock period on each side
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0            $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0            $scan_outputs

# Resets, each from the clock of its own synchronizer
set_input_delay -clock clk        0 [get_ports rst_n]
set_input_delay -clock $apb_clock 0 [get_ports presetn]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and passes only through the core reset synchronizer.
# One core period bounds it, so the first stage sees a clean edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period

# A hold check has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and passes only through the APB reset synchronizer,
# bounded by one period of the clock that runs it.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period

# A hold check has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports presetn]
