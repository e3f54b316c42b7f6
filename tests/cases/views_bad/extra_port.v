// ----------------------------------------------------------------------------
// extra_port.v  Netlist with an output irq that the abstract lacks
// ----------------------------------------------------------------------------
// fails: irq has no pin

module moguer_sce (clk,
    pclk,
    rst_n,
    scan_mode,
    apb_psel,
    apb_prdata,
    pk_valid,
    pk_data,
    pk_ready,
    tr_out_ready,
    tr_out_valid,
    irq);
 input clk;
 input pclk;
 input rst_n;
 input scan_mode;
 input apb_psel;
 output [1:0] apb_prdata;
 input pk_valid;
 input [1:0] pk_data;
 output pk_ready;
 input tr_out_ready;
 output tr_out_valid;
 output irq;

 wire core_reset;
 wire beat;

 DFFHQNx1_ASAP7_75t_R reset_reg (.CLK(clk), .D(rst_n), .QN(core_reset));
 AND3x1_ASAP7_75t_R beat_and (.A(pk_valid), .B(pk_data[0]), .C(scan_mode), .Y(beat));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(beat), .QN(pk_ready));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(tr_out_ready), .QN(tr_out_valid));
 DFFHQNx1_ASAP7_75t_R read_reg_0 (.CLK(pclk), .D(apb_psel), .QN(apb_prdata[0]));
 DFFHQNx1_ASAP7_75t_R read_reg_1 (.CLK(pclk), .D(core_reset), .QN(apb_prdata[1]));
 DFFHQNx1_ASAP7_75t_R irq_reg (.CLK(clk), .D(pk_valid), .QN(irq));
endmodule
