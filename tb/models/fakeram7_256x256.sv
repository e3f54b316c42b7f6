// ----------------------------------------------------------------------------
// fakeram7_256x256.sv  Behavioral model of the 256x256 macro
// ----------------------------------------------------------------------------

// The read counts go to sce_read_probe, which the 256x128 model defines. The
// package is not declared again here, since two declarations would clash, and
// the simulator and Verilator both resolve the reference in either file order.
module fakeram7_256x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // write replaces the word; a write cycle reads the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // read counts, by the instance's place in the design
  bit store_macro;
  bit buffer_macro;

  // A netlist keeps the hierarchy in escaped instance names, so the path is
  // searched as text.
  initial begin
    string path;
    path         = $sformatf("%m");
    store_macro  = sce_read_probe::contains(path, "u_entry_store");
    buffer_macro = sce_read_probe::contains(path, "u_value_buffer") ||
                   sce_read_probe::contains(path, "u_weight_buffer");
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      if (store_macro)  sce_read_probe::store_reads++;
      if (buffer_macro) sce_read_probe::buffer_reads++;
    end
  end

endmodule
