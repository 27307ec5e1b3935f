// ============================================================================
// fic_sram_256x64.sv : wrapper of the 256 x 64 SRAM macro
// ============================================================================

module fic_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // Chip and write enable are held low in shift, so scan leaves the contents intact
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
