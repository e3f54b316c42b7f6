# ----------------------------------------------------------------------------
# common.sdc  Margins and port budgets of the view check test block
# ----------------------------------------------------------------------------

set core_period [get_property [get_clocks clk] period]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set pk_inputs   [get_ports -filter "direction == input"  pk_*]
set pk_outputs  [get_ports -filter "direction == output" pk_*]
set tr_inputs   [get_ports -filter "direction == input"  tr_*]
set tr_outputs  [get_ports -filter "direction == output" tr_*]
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4  $pk_outputs
set_load 10 $tr_outputs
set_load 10 $apb_outputs

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival $apb_clock]

set_input_delay  {*}$core_edge -max 400 $pk_inputs
set_input_delay  {*}$core_edge -min 0   $pk_inputs
set_output_delay {*}$core_edge -max 400 $pk_outputs
set_output_delay {*}$core_edge -min 0   $pk_outputs

set tr_budget [expr {0.45 * $core_period}]
set_input_delay  {*}$core_edge -max $tr_budget $tr_inputs
set_input_delay  {*}$core_edge -min 0          $tr_inputs
set_output_delay {*}$core_edge -max $tr_budget $tr_outputs
set_output_delay {*}$core_edge -min 0          $tr_outputs

set_input_delay  {*}$apb_edge -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period

# A hold check has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
