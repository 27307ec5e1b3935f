// ============================================================================
// fakeram_256x128.sv : simulation model of the 256 x 128 SRAM
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A write replaces the word, and the read port returns the old word
  // as the kit model does. Contents start unknown.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= ce_in ? memory[addr_in] : rd_out;
  end

endmodule
