// ============================================================================
// fic_gf64_mul.sv : pipelined multiplier over GF(2^64)
// ============================================================================

module fic_gf64_mul #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        out_valid,
  output logic [63:0] product,
  output logic        busy
);

  // The first stage sums the partial products of one slice of b. Two
  // stages use two slices of 32 bits, three stages four slices of 16 bits
  // and a separate register for the full carry-less product.
  localparam int SLICES      = (STAGES == 2) ? 2 : 4;
  localparam int SLICE_WIDTH = 64 / SLICES;
  localparam int SUM_WIDTH   = 63 + SLICE_WIDTH;

  // --------------------------------------------------------------------------
  // Reduction masks
  // --------------------------------------------------------------------------

  // Bit n of mask k is set when x^n mod x^64+x^4+x^3+x+1 has the term x^k.
  typedef logic [63:0][126:0] mask_table_t;

  function automatic mask_table_t reduction_masks();
    mask_table_t   masks;
    logic   [64:0] residue;
    masks   = '0;
    residue = 65'd1;
    for (int n = 0; n < 127; n++) begin
      for (int k = 0; k < 64; k++) begin
        masks[k][n] = residue[k];
      end
      residue = residue << 1;
      if (residue[64]) begin
        residue = residue ^ 65'h1_0000_0000_0000_001b;
      end
    end
    return masks;
  endfunction

  localparam mask_table_t REDUCE = reduction_masks();

  // --------------------------------------------------------------------------
  // Stage 1: partial products by slice
  // --------------------------------------------------------------------------

  logic [SLICES-1:0][SUM_WIDTH-1:0] slice_sum_next;
  logic [SLICES-1:0][SUM_WIDTH-1:0] slice_sum;
  logic [SLICE_WIDTH-1:0]           terms;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < SUM_WIDTH; p++) begin
        for (int j = 0; j < SLICE_WIDTH; j++) begin
          if (p - j >= 0 && p - j < 64) begin
            terms[j] = a[p-j] & b[s*SLICE_WIDTH+j];
          end else begin
            terms[j] = 1'b0;
          end
        end
        slice_sum_next[s][p] = ^terms;
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_sum <= slice_sum_next;
  end

  // --------------------------------------------------------------------------
  // Full carry-less product
  // --------------------------------------------------------------------------

  logic [126:0] wide;

  always_comb begin
    wide = '0;
    for (int s = 0; s < SLICES; s++) begin
      wide = wide ^ (127'(slice_sum[s]) << (s * SLICE_WIDTH));
    end
  end

  // --------------------------------------------------------------------------
  // Reduction and valid pipeline
  // --------------------------------------------------------------------------

  logic [126:0]      reduce_in;
  logic [63:0]       product_next;
  logic [STAGES-1:0] valid;

  if (STAGES == 2) begin : g_two
    assign reduce_in = wide;
  end else begin : g_three
    logic [126:0] wide_q;

    always_ff @(posedge clk) begin
      wide_q <= wide;
    end

    assign reduce_in = wide_q;
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      product_next[k] = ^(reduce_in & REDUCE[k]);
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign busy      = |valid;

  // Only the two- and three-stage forms are built
  stages_legal : assert property (@(posedge clk) STAGES == 2 || STAGES == 3);

endmodule
