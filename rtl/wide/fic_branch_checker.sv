// ============================================================================
// fic_branch_checker.sv : 256-bit bitmap macros and branch verdicts
// ============================================================================

module fic_branch_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [21:0] window_base,
  input  logic        strict,

  input  logic        request_valid,
  input  logic [38:0] request_target,
  input  logic [3:0]  request_tag,

  input  logic        write_valid,
  input  logic [10:0] write_index,
  input  logic [63:0] write_data,

  input  logic        clear_active,
  input  logic [7:0]  clear_row,

  output logic        verdict_valid,
  output logic        verdict_pass,
  output logic [3:0]  verdict_tag,
  output logic        alarm_branch
);

  localparam int MACROS = 2;

  // ==========================================================================
  // Window check and read-modify-write steps
  // ==========================================================================

  logic              in_window;
  logic              lookup;
  logic              write_taken;
  logic              rmw_read;
  logic              rmw_merge;
  logic              rmw_write;
  logic              rmw_busy;
  logic [MACROS-1:0] rmw_select;
  logic [1:0]        rmw_quarter;

  assign in_window   = request_target[38:17] == window_base;
  assign lookup      = request_valid & in_window;
  assign write_taken = write_valid & ~clear_active;
  assign rmw_busy    = rmw_read | rmw_merge | rmw_write;

  // A ring write reads its row, merges the ring word into its quarter and
  // writes the row back, as in the tag table
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_read    <= 1'b0;
      rmw_merge   <= 1'b0;
      rmw_write   <= 1'b0;
      rmw_select  <= '0;
      rmw_quarter <= '0;
    end else begin
      rmw_read  <= write_taken;
      rmw_merge <= rmw_read;
      rmw_write <= rmw_merge;
      if (write_taken) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          rmw_select[macro] <= write_index[10] == 1'(macro);
        end
        rmw_quarter <= write_index[1:0];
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
      row_next = write_index[9:2];
    end else begin
      row_next = request_target[15:8];
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      select_next[macro] = clear_active
                         | (write_taken & (write_index[10] == 1'(macro)))
                         | (rmw_merge & rmw_select[macro])
                         | (lookup & (request_target[16] == 1'(macro)));
    end
  end

  // Address repeaters, placed beside their macros. The write-back keeps the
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
  logic [255:0]      pair_wdata;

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
      .wdata   (pair_wdata),
      .rdata   (macro_rdata[macro])
    );
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // The pair's write data register takes the ring word in its quarter, then
  // the other quarters from the read word, and holds zero outside a ring
  // write, so the clear needs no data mux.
  logic [255:0] placed_word;
  logic [255:0] keep_mask;
  logic [255:0] merge_word;

  always_comb begin
    placed_word = '0;
    keep_mask   = '1;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (write_index[1:0] == 2'(quarter)) begin
        placed_word[64 * quarter +: 64] = write_data;
      end
      if (rmw_quarter == 2'(quarter)) begin
        keep_mask[64 * quarter +: 64] = '0;
      end
    end
  end

  assign merge_word = ((macro_rdata[0] & {256{rmw_select[0]}})
                     | (macro_rdata[1] & {256{rmw_select[1]}})) & keep_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_wdata <= '0;
    end else if (write_taken) begin
      pair_wdata <= placed_word;
    end else if (rmw_merge) begin
      pair_wdata <= pair_wdata | merge_word;
    end else if (~rmw_read) begin
      pair_wdata <= '0;
    end
  end

  // ==========================================================================
  // Verdict pipeline
  // ==========================================================================

  // Stage 1 travels with the macro request and stage 2 with the macro read.
  // The macro output register serves as the read data register, so the bit
  // select runs straight from it into the verdict registers, which are
  // loaded three edges after the edge that takes the check.
  logic              stage1_valid;
  logic              stage1_in_window;
  logic              stage1_macro;
  logic [7:0]        stage1_bit;
  logic [3:0]        stage1_tag;
  logic              stage2_valid;
  logic              stage2_in_window;
  logic [MACROS-1:0] stage2_select;
  logic [7:0]        stage2_bit;
  logic [3:0]        stage2_tag;
  logic [255:0]      read_word;
  logic              legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // In strict mode an out-of-window target enters the verdict stage as
  // in-window. Its macro selects stay low, so it reads a zero bit and aborts
  // with an alarm.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      stage1_in_window <= in_window;
      stage1_macro     <= request_target[16];
      stage1_bit       <= request_target[7:0];
      stage1_tag       <= request_tag;
    end
    if (stage1_valid) begin
      stage2_in_window <= stage1_in_window | strict;
      stage2_bit       <= stage1_bit;
      stage2_tag       <= stage1_tag;
    end
  end

  // The macro select is one-hot from a valid in-window lookup and zero
  // otherwise. A macro's output holds its last read, so the strict abort
  // rests on this select and not on the slot bits.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (rst) begin
        stage2_select[macro] <= 1'b0;
      end else begin
        stage2_select[macro] <= stage1_valid & stage1_in_window & (stage1_macro == 1'(macro));
      end
    end
  end

  assign read_word = (macro_rdata[0] & {256{stage2_select[0]}})
                   | (macro_rdata[1] & {256{stage2_select[1]}});

  assign legal = read_word[stage2_bit];

  // Verdict registers drive the ports
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_pass  <= 1'b0;
      verdict_tag   <= '0;
      alarm_branch  <= 1'b0;
    end else begin
      verdict_valid <= stage2_valid;
      alarm_branch  <= stage2_valid & stage2_in_window & ~legal;
      if (stage2_valid) begin
        verdict_pass <= ~stage2_in_window | legal;
        verdict_tag  <= stage2_tag;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Table writes are taken only before the enable request is accepted, and
  // checks only once the block is active, so a read-modify-write meets
  // neither a lookup nor another write. From a random power-up state the
  // check waits for a reset, as in the verdict tracker.
  bit reset_applied;

  initial reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  rmw_alone : assert property (@(posedge clk) disable iff (rst)
    reset_applied & rmw_busy |-> ~write_valid & ~request_valid);

  // A check in the cycle of a write would be sent to the row of the write
  write_alone : assert property (@(posedge clk) disable iff (rst)
    reset_applied & write_valid |-> ~request_valid);
`endif

endmodule
