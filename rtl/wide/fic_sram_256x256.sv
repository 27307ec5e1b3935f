// ============================================================================
// fic_sram_256x256.sv : wrapper of the 256 x 256 SRAM macro
// ============================================================================

module fic_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Chip and write enable are held low in shift, so scan leaves the contents intact
  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
