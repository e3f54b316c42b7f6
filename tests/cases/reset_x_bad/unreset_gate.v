// ----------------------------------------------------------------------------
// unreset_gate.v  Macro clock gate enabled from a flop with no reset
// ----------------------------------------------------------------------------
// fails: clock gate latch is x

module moguer_sce (clk, rst_n, pclk, presetn, pk_valid, pk_ready, pk_data,
    tr_in_valid, tr_in_ready, tr_in_data, tr_out_valid, tr_out_ready,
    tr_out_data, tr_out_last, apb_psel, apb_penable, apb_pwrite, apb_paddr,
    apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_en, scan_mode,
    scan_in, scan_out);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input pk_valid;
 output pk_ready;
 input [127:0] pk_data;
 input tr_in_valid;
 output tr_in_ready;
 input [127:0] tr_in_data;
 output tr_out_valid;
 input tr_out_ready;
 output [127:0] tr_out_data;
 output tr_out_last;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire high;
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));

 DFFHQNx1_ASAP7_75t_L reset_first (.CLK(clk), .D(rst_n), .QN(reset_first_n));
 INVx1_ASAP7_75t_R reset_invert (.A(reset_first_n), .Y(reset_first_q));
 DFFHQNx1_ASAP7_75t_L reset_second (.CLK(clk), .D(reset_first_q), .QN(reset));
 DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(reset), .QN(tr_in_ready));
 ICGx1_ASAP7_75t_R datapath_gate (.CLK(clk), .ENA(reset), .SE(low), .GCLK(datapath_clock));
 assign tr_out_last = low;
 assign apb_pslverr = low;
 assign scan_out[0] = low;
 assign pk_ready = low;
 assign apb_pready = low;
 assign tr_out_valid = low;
 DFFHQNx1_ASAP7_75t_SL enable_flop (.CLK(clk), .D(enable_toggle), .QN(macro_enable));
 BUFx2_ASAP7_75t_R enable_hold (.A(macro_enable), .Y(enable_toggle));
 ICGx8DC_ASAP7_75t_L macro_gate (.CLK(clk), .ENA(macro_enable), .SE(low), .GCLK(macro_clock));
endmodule
