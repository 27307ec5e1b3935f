// ============================================================================
// fic_reset_sync.sv : reset synchronizer with early tap
// ============================================================================

module fic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic released;

  fic_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst_early = ~released;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

endmodule
