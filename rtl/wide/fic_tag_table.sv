// ============================================================================
// fic_tag_table.sv : 256-bit tag macros, fill reads, ring writes, clear
// ============================================================================

module fic_tag_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [11:0]  read_index,
  output logic         tag_valid,
  output logic [63:0]  tag_data,

  input  logic         write_valid,
  input  logic [10:0]  write_index,
  input  logic [127:0] write_data,

  output logic         clear_active,
  output logic [7:0]   clear_row,
  output logic         clear_done
);

  localparam int MACROS   = 4;
  localparam int PAIRS    = MACROS / 2;
  localparam int QUARTERS = 4;

  // ==========================================================================
  // Table clear
  // ==========================================================================

  // One row of every macro of both tables is zeroed each cycle after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
    end else if (clear_active) begin
      clear_active <= clear_row != 8'hFF;
      clear_row    <= clear_row + 8'd1;
    end
  end

  assign clear_done = ~clear_active;

  // ==========================================================================
  // Read-modify-write steps
  // ==========================================================================

  // The macro has no write mask, so a ring write reads its row, merges the
  // ring word into its half in the pair's write data register, and writes
  // the row back: read request, read word, write request, one cycle each.
  logic              write_taken;
  logic              read_taken;
  logic              rmw_read;
  logic              rmw_merge;
  logic              rmw_write;
  logic              rmw_busy;
  logic [MACROS-1:0] rmw_select;
  logic              rmw_half;

  assign write_taken = write_valid & ~clear_active;
  assign read_taken  = read_valid & ~write_taken & ~clear_active;
  assign rmw_busy    = rmw_read | rmw_merge | rmw_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_read   <= 1'b0;
      rmw_merge  <= 1'b0;
      rmw_write  <= 1'b0;
      rmw_select <= '0;
      rmw_half   <= 1'b0;
    end else begin
      rmw_read  <= write_taken;
      rmw_merge <= rmw_read;
      rmw_write <= rmw_merge;
      if (write_taken) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          rmw_select[macro] <= write_index[10:9] == 2'(macro);
        end
        rmw_half <= write_index[0];
      end
    end
  end

  // ==========================================================================
  // Macro requests
  // ==========================================================================

  logic              write_next;
  logic [7:0]        row_next;
  logic [MACROS-1:0] select_next;

  assign write_next = clear_active | rmw_merge;

  always_comb begin
    if (clear_active) begin
      row_next = clear_row;
    end else if (write_taken) begin
      row_next = write_index[8:1];
    end else begin
      row_next = read_index[9:2];
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      select_next[macro] = clear_active
                         | (write_taken & (write_index[10:9] == 2'(macro)))
                         | (rmw_merge & rmw_select[macro])
                         | (read_taken & (read_index[11:10] == 2'(macro)));
    end
  end

  // Request registers, placed beside their macros. The write-back keeps the
  // row of its read.
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_row [MACROS];

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (rst) begin
        macro_ce[macro]  <= 1'b0;
        macro_we[macro]  <= 1'b0;
        macro_row[macro] <= '0;
      end else begin
        macro_ce[macro] <= select_next[macro];
        macro_we[macro] <= select_next[macro] & write_next;
        if (select_next[macro] & ~rmw_merge) begin
          macro_row[macro] <= row_next;
        end
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [MACROS-1:0] macro_clk;
  logic [255:0]      macro_rdata [MACROS];
  logic [255:0]      pair_wdata  [PAIRS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_bank
    fic_clock_gate #(
      .DRIVE (5)
    ) u_gate (
      .clk       (clk),
      .enable    (macro_ce[macro] | rst),
      .scan_en   (scan_en),
      .gated_clk (macro_clk[macro])
    );

    fic_sram_256x256 u_sram (
      .clk     (macro_clk[macro]),
      .scan_en (scan_en),
      .ce      (macro_ce[macro]),
      .we      (macro_we[macro]),
      .addr    (macro_row[macro]),
      .wdata   (pair_wdata[macro / 2]),
      .rdata   (macro_rdata[macro])
    );
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // One write data register serves each macro pair from its pin channel. It
  // takes the ring word in its half, then the other half from the read word,
  // and holds zero outside a ring write, so the clear needs no data mux.
  logic [255:0] placed_word;
  logic [255:0] keep_mask;
  logic [255:0] merge_word [PAIRS];

  assign placed_word = write_index[0] ? {write_data, 128'd0} : {128'd0, write_data};
  assign keep_mask   = rmw_half ? {128'd0, {128{1'b1}}} : {{128{1'b1}}, 128'd0};

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      merge_word[pair] = ((macro_rdata[2 * pair]     & {256{rmw_select[2 * pair]}})
                        | (macro_rdata[2 * pair + 1] & {256{rmw_select[2 * pair + 1]}})) & keep_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (rst) begin
        pair_wdata[pair] <= '0;
      end else if (write_taken) begin
        pair_wdata[pair] <= placed_word & {256{write_index[10] == 1'(pair)}};
      end else if (rmw_merge) begin
        pair_wdata[pair] <= pair_wdata[pair] | merge_word[pair];
      end else if (~rmw_read) begin
        pair_wdata[pair] <= '0;
      end
    end
  end

  // ==========================================================================
  // Fill read reply
  // ==========================================================================

  logic                       request_valid;
  logic                       access_valid;
  logic [1:0]                 request_macro;
  logic [1:0]                 request_quarter;
  logic [MACROS*QUARTERS-1:0] access_select;
  logic [63:0]                access_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      access_valid  <= 1'b0;
      tag_valid     <= 1'b0;
    end else begin
      request_valid <= read_taken;
      access_valid  <= request_valid;
      tag_valid     <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_macro   <= read_index[11:10];
    request_quarter <= read_index[1:0];
  end

  // One-hot select of macro and quarter, zero without a read, so tag_data
  // needs no enable
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < MACROS * QUARTERS; quarter++) begin
      if (rst) begin
        access_select[quarter] <= 1'b0;
      end else begin
        access_select[quarter] <= request_valid & ({request_macro, request_quarter} == 4'(quarter));
      end
    end
  end

  always_comb begin
    access_word = '0;
    for (int quarter = 0; quarter < MACROS * QUARTERS; quarter++) begin
      access_word = access_word
                  | (macro_rdata[quarter / QUARTERS][64 * (quarter % QUARTERS) +: 64] & {64{access_select[quarter]}});
    end
  end

  always_ff @(posedge clk) begin
    tag_data <= access_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Table writes are taken only before the enable request is accepted and
  // one at a time through the crossing, so a read-modify-write meets neither
  // a fill read nor another write. From a random power-up state the check
  // waits for a reset, as in the verdict tracker.
  bit reset_applied;

  initial reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  rmw_alone : assert property (@(posedge clk) disable iff (rst)
    reset_applied & rmw_busy |-> ~write_valid & ~read_valid);

  // A read in the cycle of a write would be dropped
  write_alone : assert property (@(posedge clk) disable iff (rst)
    reset_applied & write_valid |-> ~read_valid);
`endif

endmodule
