// ============================================================================
// fic_tag_table.sv : tag banks, fill reads, ring writes, clear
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

  localparam int BANKS = 8;
  localparam int PAIRS = BANKS / 2;

  // ==========================================================================
  // Table clear
  // ==========================================================================

  // One row of every bank of both tables is zeroed each cycle after a reset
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
  // Bank requests
  // ==========================================================================

  logic             write_taken;
  logic             read_taken;
  logic             write_next;
  logic [7:0]       row_next;
  logic [BANKS-1:0] select_next;

  assign write_taken = write_valid & ~clear_active;
  assign read_taken  = read_valid & ~write_taken & ~clear_active;
  assign write_next  = clear_active | write_taken;

  always_comb begin
    if (clear_active) begin
      row_next = clear_row;
    end else if (write_taken) begin
      row_next = write_index[7:0];
    end else begin
      row_next = read_index[8:1];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      select_next[bank] = clear_active
                        | (write_taken & (write_index[10:8] == 3'(bank)))
                        | (read_taken & (read_index[11:9] == 3'(bank)));
    end
  end

  // Request registers, placed beside their banks
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_row   [BANKS];
  logic [127:0]     pair_wdata [PAIRS];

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
        pair_wdata[pair] <= write_data & {128{write_taken & (write_index[10:9] == 2'(pair))}};
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0] bank_clk;
  logic [127:0]     bank_rdata [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fic_clock_gate #(
      .DRIVE (5)
    ) u_gate (
      .clk       (clk),
      .enable    (bank_ce[bank] | rst),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    fic_sram_256x128 u_sram (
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
  // Fill read reply
  // ==========================================================================

  logic         request_valid;
  logic         access_valid;
  logic [2:0]   request_bank;
  logic         request_half;
  logic [15:0]  access_select;
  logic [63:0]  access_word;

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
    request_bank <= read_index[11:9];
    request_half <= read_index[0];
  end

  // One-hot select of bank and half, zero without a read, so tag_data needs no enable
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2 * BANKS; half++) begin
      if (rst) begin
        access_select[half] <= 1'b0;
      end else begin
        access_select[half] <= request_valid & ({request_bank, request_half} == 4'(half));
      end
    end
  end

  always_comb begin
    access_word = '0;
    for (int half = 0; half < 2 * BANKS; half++) begin
      access_word = access_word | (bank_rdata[half / 2][64 * (half % 2) +: 64] & {64{access_select[half]}});
    end
  end

  always_ff @(posedge clk) begin
    tag_data <= access_word;
  end

endmodule
