// ----------------------------------------------------------------------------
// good.v  Small netlist inside the approved list
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module sce_list_good (clk, d, q, \bus[0] );
  input clk;
  input [1:0] d;
  output q;
  output \bus[0] ;
  wire n1, n2;
  wire [1:0] held;
  wire \u_sync.meta ;

  (* keep *)
  DFFHQNx1_ASAP7_75t_L \u_sync.stage_0  (.CLK(clk), .D(d[0]), .QN(\u_sync.meta ));
  NAND2x1_ASAP7_75t_SL g1 (.A(\u_sync.meta ), .B(d[1]), .Y(n1));
  /* two-line instance with a comment
     that spans lines */
  AOI22x1_ASAP7_75t_L g2 (.A1(n1), .A2(d[0]),
    .B1(d[1]), .B2(n1), .Y(n2));   // trailing comment
  INVx1_ASAP7_75t_R g3 (.A(n2), .Y(q));
  fakeram_256x128 u_bank (.clk(clk), .rd_out(), .addr_in(), .wd_in(), .we_in(1'b0), .ce_in(1'b0), .w_mask_in());
  TAPCELL_ASAP7_75t_L tap_0 ();
  FILLERxp5_ASAP7_75t_L fill_0 ();
  FILLER_ASAP7_75t_L fill_1 ();
  assign held = {n1, n2};
  assign \bus[0]  = held[0];
endmodule
