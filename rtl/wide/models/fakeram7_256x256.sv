// ============================================================================
// fakeram7_256x256.sv : simulation model of the 256 x 256 SRAM
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // A write replaces the word, where the kit's model ORs it into the old
  // one, and the read port returns the old word. The output holds its last
  // read while the macro is not enabled. Contents start unknown.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= ce_in ? memory[addr_in] : rd_out;
  end

endmodule
