// ============================================================================
// fic_key_powers.sv : key register and expansion to K^8
// ============================================================================

module fic_key_powers (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             key_load,
  input  logic [63:0]      key_data,
  input  logic             expand_start,
  input  logic             ext_result_valid,
  input  logic [63:0]      ext_result,
  output logic [7:0][63:0] key_power,
  output logic             key_zero,
  output logic             expand_done,
  output logic             ext_valid,
  output logic [63:0]      ext_a,
  output logic [63:0]      ext_b
);

  logic       gated_clk;
  logic       expanding;
  logic [2:0] issue_step;
  logic [2:0] capture_step;
  logic [3:1] known;
  logic [3:0] operand_known;
  logic [1:0] source_a;
  logic [1:0] source_b;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  fic_clock_gate #(.DRIVE(1)) u_clock_gate (
    .clk       (clk),
    .enable    (rst | key_load | expand_start | expanding),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Expansion schedule
  // --------------------------------------------------------------------------

  // Step s writes K^(s+2). Its operands are K, K^2, K^3 or K^4 (index 0 to 3
  // of key_power), and a step is issued as soon as both are known, so the
  // schedule needs no change for another multiplier depth.
  //   K^2 = K*K      K^3 = K^2*K    K^4 = K^2*K^2  K^5 = K^4*K
  //   K^6 = K^4*K^2  K^7 = K^4*K^3  K^8 = K^4*K^4
  always_comb begin
    case (issue_step)
      3'd0:    begin source_a = 2'd0; source_b = 2'd0; end
      3'd1:    begin source_a = 2'd1; source_b = 2'd0; end
      3'd2:    begin source_a = 2'd1; source_b = 2'd1; end
      3'd3:    begin source_a = 2'd3; source_b = 2'd0; end
      3'd4:    begin source_a = 2'd3; source_b = 2'd1; end
      3'd5:    begin source_a = 2'd3; source_b = 2'd2; end
      default: begin source_a = 2'd3; source_b = 2'd3; end
    endcase
  end

  assign operand_known = {known, 1'b1};
  assign ext_valid     = expanding && issue_step != 3'd7 &&
                         operand_known[source_a] && operand_known[source_b];
  assign ext_a         = key_power[source_a];
  assign ext_b         = key_power[source_b];

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst || key_load) begin
      expanding    <= 1'b0;
      expand_done  <= 1'b0;
      issue_step   <= 3'd0;
      capture_step <= 3'd0;
      known        <= '0;
    end else if (expand_start && !expanding) begin
      expanding    <= 1'b1;
      expand_done  <= 1'b0;
      issue_step   <= 3'd0;
      capture_step <= 3'd0;
      known        <= '0;
    end else begin
      if (ext_valid) begin
        issue_step <= issue_step + 3'd1;
      end
      if (expanding && ext_result_valid) begin
        capture_step <= capture_step + 3'd1;
        if (capture_step < 3'd3) begin
          known[capture_step + 3'd1] <= 1'b1;
        end
        if (capture_step == 3'd6) begin
          expanding   <= 1'b0;
          expand_done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Power registers
  // --------------------------------------------------------------------------

  // The derived powers are key material too, so a reset clears all eight
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      key_power <= '0;
    end else if (key_load) begin
      key_power[0] <= key_data;
    end else if (expanding && ext_result_valid) begin
      key_power[capture_step + 3'd1] <= ext_result;
    end
  end

  assign key_zero = key_power[0] == 64'd0;

endmodule
