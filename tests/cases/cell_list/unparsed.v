// ----------------------------------------------------------------------------
// unparsed.v  Netlist with a behavioural statement
// ----------------------------------------------------------------------------
module sce_list_unparsed (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;
  always @(posedge clk) q <= d;
endmodule
