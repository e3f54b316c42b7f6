// ----------------------------------------------------------------------------
// loose_flop.v  A flop outside the chains and a long chain
// ----------------------------------------------------------------------------
// fails: DFFHQNx1_ASAP7_75t_L\) is in no chain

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
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 assign pk_ready = low;
 assign tr_in_ready = low;
 assign tr_out_valid = low;
 assign tr_out_last = low;
 assign apb_pready = low;
 assign apb_pslverr = low;
 DFFHQNx1_ASAP7_75t_L loose (.CLK(clk), .D(loose_q), .QN(loose_q));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(chain0_d0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 INVx1_ASAP7_75t_R chain0_hold0 (.A(chain0_q0), .Y(chain0_d0));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(chain0_d1), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 INVx1_ASAP7_75t_R chain0_hold1 (.A(chain0_q1), .Y(chain0_d1));
 SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk), .D(chain0_d2), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 INVx1_ASAP7_75t_R chain0_hold2 (.A(chain0_q2), .Y(chain0_d2));
 BUFx2_ASAP7_75t_SL chain0_out (.A(chain0_q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(chain1_d0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 INVx1_ASAP7_75t_R chain1_hold0 (.A(chain1_q0), .Y(chain1_d0));
 SDFHx1_ASAP7_75t_SL chain1_flop1 (.CLK(clk), .D(chain1_d1), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 INVx1_ASAP7_75t_R chain1_hold1 (.A(chain1_q1), .Y(chain1_d1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(chain1_d2), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 INVx1_ASAP7_75t_R chain1_hold2 (.A(chain1_q2), .Y(chain1_d2));
 BUFx2_ASAP7_75t_SL chain1_out (.A(chain1_q2), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_SL chain2_flop0 (.CLK(clk), .D(chain2_d0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 INVx1_ASAP7_75t_R chain2_hold0 (.A(chain2_q0), .Y(chain2_d0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(chain2_d1), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 INVx1_ASAP7_75t_R chain2_hold1 (.A(chain2_q1), .Y(chain2_d1));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(chain2_d2), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 INVx1_ASAP7_75t_R chain2_hold2 (.A(chain2_q2), .Y(chain2_d2));
 BUFx2_ASAP7_75t_SL chain2_out (.A(chain2_q2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(chain3_d0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 INVx1_ASAP7_75t_R chain3_hold0 (.A(chain3_q0), .Y(chain3_d0));
 SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(chain3_d1), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 INVx1_ASAP7_75t_R chain3_hold1 (.A(chain3_q1), .Y(chain3_d1));
 SDFHx1_ASAP7_75t_SL chain3_flop2 (.CLK(clk), .D(chain3_d2), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 INVx1_ASAP7_75t_R chain3_hold2 (.A(chain3_q2), .Y(chain3_d2));
 SDFHx1_ASAP7_75t_R chain3_flop3 (.CLK(clk), .D(chain3_d3), .SE(scan_en), .SI(chain3_q2), .QN(chain3_q3));
 INVx1_ASAP7_75t_R chain3_hold3 (.A(chain3_q3), .Y(chain3_d3));
 SDFHx1_ASAP7_75t_L chain3_flop4 (.CLK(clk), .D(chain3_d4), .SE(scan_en), .SI(chain3_q3), .QN(chain3_q4));
 INVx1_ASAP7_75t_R chain3_hold4 (.A(chain3_q4), .Y(chain3_d4));
 BUFx2_ASAP7_75t_SL chain3_out (.A(chain3_q4), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(chain4_d0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
 INVx1_ASAP7_75t_R chain4_hold0 (.A(chain4_q0), .Y(chain4_d0));
 SDFHx1_ASAP7_75t_SL chain4_flop1 (.CLK(clk), .D(chain4_d1), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
 INVx1_ASAP7_75t_R chain4_hold1 (.A(chain4_q1), .Y(chain4_d1));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk), .D(chain4_d2), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
 INVx1_ASAP7_75t_R chain4_hold2 (.A(chain4_q2), .Y(chain4_d2));
 BUFx2_ASAP7_75t_SL chain4_out (.A(chain4_q2), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_SL chain5_flop0 (.CLK(clk), .D(chain5_d0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
 INVx1_ASAP7_75t_R chain5_hold0 (.A(chain5_q0), .Y(chain5_d0));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(chain5_d1), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
 INVx1_ASAP7_75t_R chain5_hold1 (.A(chain5_q1), .Y(chain5_d1));
 SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk), .D(chain5_d2), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
 INVx1_ASAP7_75t_R chain5_hold2 (.A(chain5_q2), .Y(chain5_d2));
 BUFx2_ASAP7_75t_SL chain5_out (.A(chain5_q2), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(chain6_d0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
 INVx1_ASAP7_75t_R chain6_hold0 (.A(chain6_q0), .Y(chain6_d0));
 SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(chain6_d1), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
 INVx1_ASAP7_75t_R chain6_hold1 (.A(chain6_q1), .Y(chain6_d1));
 SDFHx1_ASAP7_75t_SL chain6_flop2 (.CLK(clk), .D(chain6_d2), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
 INVx1_ASAP7_75t_R chain6_hold2 (.A(chain6_q2), .Y(chain6_d2));
 BUFx2_ASAP7_75t_SL chain6_out (.A(chain6_q2), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk), .D(chain7_d0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
 INVx1_ASAP7_75t_R chain7_hold0 (.A(chain7_q0), .Y(chain7_d0));
 SDFHx1_ASAP7_75t_SL chain7_flop1 (.CLK(clk), .D(chain7_d1), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
 INVx1_ASAP7_75t_R chain7_hold1 (.A(chain7_q1), .Y(chain7_d1));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(clk), .D(chain7_d2), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
 INVx1_ASAP7_75t_R chain7_hold2 (.A(chain7_q2), .Y(chain7_d2));
 BUFx2_ASAP7_75t_SL chain7_out (.A(chain7_q2), .Y(scan_out[7]));
endmodule
