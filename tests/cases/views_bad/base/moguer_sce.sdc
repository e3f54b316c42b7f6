# ----------------------------------------------------------------------------
# moguer_sce.sdc  Hand-off constraints of the view check test block
# ----------------------------------------------------------------------------
current_design moguer_sce
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name pclk -period 5000.0000 [get_ports {pclk}]
set_clock_uncertainty -setup 30.0000 pclk
set_clock_uncertainty -hold 10.0000 pclk
set_propagated_clock [get_clocks {pclk}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {read_reg_0/CLK}] [get_ports {apb_psel}]
set_input_delay 2000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {read_reg_0/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_data[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_data[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {tr_out_ready}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {tr_out_ready}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {read_reg_0/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 2000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {read_reg_0/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {read_reg_0/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 2000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {read_reg_0/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_ready}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {pk_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {tr_out_valid}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {ready_reg/CLK}] [get_ports {tr_out_valid}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 1000.0000
set_false_path -hold\
    -from [get_ports {rst_n}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[1]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[0]}]
set_load -pin_load 4.0000 [get_ports {pk_ready}]
set_load -pin_load 10.0000 [get_ports {tr_out_valid}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
