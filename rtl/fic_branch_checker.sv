// ============================================================================
// fic_branch_checker.sv : bitmap banks and branch verdict pipeline
// ============================================================================

module fic_branch_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [21:0] window_base,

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

  localparam int BANKS = 8;
  localparam int PAIRS = BANKS / 2;

  // ==========================================================================
  // Window check and bank requests
  // ==========================================================================

  logic             in_window;
  logic             lookup;
  logic             write_taken;
  logic             write_next;
  logic [7:0]       row_next;
  logic [BANKS-1:0] select_next;

  assign in_window   = request_target[38:17] == window_base;
  assign lookup      = request_valid & in_window;
  assign write_taken = write_valid & ~clear_active;
  assign write_next  = clear_active | write_taken;

  always_comb begin
    if (clear_active) begin
      row_next = clear_row;
    end else if (write_taken) begin
      row_next = write_index[7:0];
    end else begin
      row_next = request_target[13:6];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      select_next[bank] = clear_active
                        | (write_taken & (write_index[10:8] == 3'(bank)))
                        | (lookup & (request_target[16:14] == 3'(bank)));
    end
  end

  // Address repeaters, placed beside their banks
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_row   [BANKS];
  logic [63:0]      pair_wdata [PAIRS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        bank_ce[bank]  <= 1'b0;
        bank_we[bank]  <= 1'b0;
        bank_row[bank] <= '0;
      end else begin
        bank_ce[bank] <= select_next[bank];
        bank_we[bank] <= select_next[bank] & write_next;
        if (select_next[bank]) begin
          bank_row[bank] <= row_next;
        end
      end
    end
  end

  // One write data register serves each bank pair from its pin channel. It holds zero
  // except for the cycle of a ring write, so the clear needs no data mux.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (rst) begin
        pair_wdata[pair] <= '0;
      end else begin
        pair_wdata[pair] <= write_data & {64{write_taken & (write_index[10:9] == 2'(pair))}};
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0] bank_clk;
  logic [63:0]      bank_rdata [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fic_clock_gate #(
      .DRIVE (5)
    ) u_gate (
      .clk       (clk),
      .enable    (bank_ce[bank] | rst),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    fic_sram_256x64 u_sram (
      .clk     (bank_clk[bank]),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_row[bank]),
      .wdata   (pair_wdata[bank / 2]),
      .rdata   (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Verdict pipeline
  // ==========================================================================

  // Stage 1 travels with the bank request and stage 2 with the macro read. The
  // macro output register serves as the read data register, so the slot select
  // runs straight from it into the verdict registers, which are loaded three
  // edges after the edge that takes the check.
  logic             stage1_valid;
  logic             stage1_in_window;
  logic [2:0]       stage1_bank;
  logic [5:0]       stage1_bit;
  logic [3:0]       stage1_tag;
  logic             stage2_valid;
  logic             stage2_in_window;
  logic [BANKS-1:0] stage2_select;
  logic [5:0]       stage2_bit;
  logic [3:0]       stage2_tag;
  logic [63:0]      read_word;
  logic             legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      stage1_in_window <= in_window;
      stage1_bank      <= request_target[16:14];
      stage1_bit       <= request_target[5:0];
      stage1_tag       <= request_tag;
    end
    if (stage1_valid) begin
      stage2_in_window <= stage1_in_window;
      stage2_bit       <= stage1_bit;
      stage2_tag       <= stage1_tag;
    end
  end

  // The bank select is one-hot and zero without a lookup, so the read path
  // carries no decode
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        stage2_select[bank] <= 1'b0;
      end else begin
        stage2_select[bank] <= stage1_valid & stage1_in_window & (stage1_bank == 3'(bank));
      end
    end
  end

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word = read_word | (bank_rdata[bank] & {64{stage2_select[bank]}});
    end
  end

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

endmodule
