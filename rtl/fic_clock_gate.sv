// ============================================================================
// fic_clock_gate.sv : clock gate wrapper with scan enable
// ============================================================================

module fic_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end

  // Only the two drives of the plan are built
  drive_legal : assert property (@(posedge clk) DRIVE == 1 || DRIVE == 5);

endmodule
