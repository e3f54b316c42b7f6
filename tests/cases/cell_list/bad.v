// ----------------------------------------------------------------------------
// bad.v  Netlist with cells off the approved list
// ----------------------------------------------------------------------------
module sce_list_bad (clk, d, q);
  input clk;
  input [2:0] d;
  output q;
  wire n1, n2, n3, n4, gated;

  INVxp33_ASAP7_75t_L small_inv (.A(d[0]), .Y(n1));
  AOI31xp67_ASAP7_75t_R three_group (.A1(n1), .A2(d[1]), .A3(d[2]), .B(d[0]), .Y(n2));
  ICGx1_ASAP7_75t_SL fast_gate (.CLK(clk), .ENA(n2), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_SL fast_flop (.CLK(gated), .D(n2), .QN(n3));
  NAND2x1_ASAP7_75t_SL fast_nand (.A(n3), .B(d[1]), .Y(n4));
  INVx1_ASAP7_75t_SL fast_inv (.A(n4), .Y(q));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
