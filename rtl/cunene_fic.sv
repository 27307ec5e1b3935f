// ============================================================================
// cunene_fic.sv : Cunene-FIC top, port registers and units
// ============================================================================

module cunene_fic #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [33:0]  fill_addr,
  input  logic [2:0]   fill_id,
  output logic         fill_verdict_valid,
  output logic         fill_verdict_pass,
  output logic [2:0]   fill_verdict_id,
  input  logic         br_valid,
  output logic         br_ready,
  input  logic [38:0]  br_target,
  input  logic [3:0]   br_tag,
  output logic         br_verdict_valid,
  output logic         br_verdict_pass,
  output logic [3:0]   br_verdict_tag,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  input  logic [1:0]   ring_node_id,
  input  logic         scan_en,
  // The chains are stitched in the layout, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_early;
  logic rst;
  logic ring_rst;

  fic_reset_sync u_reset_main (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // The ring domain has no ready output, so its early tap is left open
  /* verilator lint_off PINCONNECTEMPTY */
  fic_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_early (),
    .rst       (ring_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         fill_ready_next;
  logic         fill_beat_valid;
  logic [127:0] fill_beat_data;
  logic [33:0]  fill_beat_addr;
  logic [2:0]   fill_beat_id;
  logic         active;
  logic         br_request_valid;
  logic [38:0]  br_request_target;
  logic [3:0]   br_request_tag;

  // Ready registers take the early reset, so they fall one cycle before the logic
  always_ff @(posedge clk) begin
    if (rst_early) begin
      fill_ready <= 1'b0;
      br_ready   <= 1'b0;
    end else begin
      fill_ready <= fill_ready_next;
      br_ready   <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat_valid  <= 1'b0;
      br_request_valid <= 1'b0;
    end else begin
      fill_beat_valid  <= fill_valid & fill_ready;
      br_request_valid <= br_valid & br_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid & fill_ready) begin
      fill_beat_data <= fill_data;
      fill_beat_addr <= fill_addr;
      fill_beat_id   <= fill_id;
    end
    if (br_valid & br_ready) begin
      br_request_target <= br_target;
      br_request_tag    <= br_tag;
    end
  end

  // ==========================================================================
  // Configuration and ring
  // ==========================================================================

  logic         main_in_reset;
  logic         command_valid;
  logic [2:0]   command_group;
  logic [10:0]  command_index;
  logic [127:0] command_payload;
  logic         command_done;
  logic         alarm_ring;
  logic [74:0]  snapshot;
  logic         write_load;
  logic [2:0]   write_group;
  logic [10:0]  write_index;
  logic [127:0] write_payload;
  logic         write_pending;
  logic         alarm_toggle;
  logic [74:0]  ring_snapshot;

  logic         clear_active;
  logic [7:0]   clear_row;
  logic         clear_done;
  logic         key_zero;
  logic         expand_done;
  logic         alarm_fill;
  logic         alarm_dup;
  logic         alarm_branch;
  logic         key_load;
  logic [63:0]  key_data;
  logic         expand_start;
  logic [21:0]  window_base;
  logic         tag_write_valid;
  logic [10:0]  tag_write_index;
  logic [127:0] tag_write_data;
  logic         bitmap_write_valid;
  logic [10:0]  bitmap_write_index;
  logic [63:0]  bitmap_write_data;

  fic_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .main_in_reset  (main_in_reset),
    .ring_node_id   (ring_node_id),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .snapshot       (ring_snapshot),
    .write_pending  (write_pending),
    .write_load     (write_load),
    .write_group    (write_group),
    .write_index    (write_index),
    .write_payload  (write_payload),
    .alarm_toggle   (alarm_toggle)
  );

  fic_ring_cdc u_ring_cdc (
    .clk             (clk),
    .rst             (rst),
    .command_valid   (command_valid),
    .command_group   (command_group),
    .command_index   (command_index),
    .command_payload (command_payload),
    .command_done    (command_done),
    .alarm_ring      (alarm_ring),
    .snapshot        (snapshot),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .main_in_reset   (main_in_reset),
    .write_load      (write_load),
    .write_group     (write_group),
    .write_index     (write_index),
    .write_payload   (write_payload),
    .write_pending   (write_pending),
    .alarm_toggle    (alarm_toggle),
    .ring_snapshot   (ring_snapshot)
  );

  fic_cfg_regs u_cfg (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_group      (command_group),
    .command_index      (command_index),
    .command_payload    (command_payload),
    .command_done       (command_done),
    .clear_done         (clear_done),
    .key_zero           (key_zero),
    .expand_done        (expand_done),
    .alarm_fill         (alarm_fill),
    .alarm_branch       (alarm_branch),
    .alarm_dup          (alarm_dup),
    .alarm_ring         (alarm_ring),
    .key_load           (key_load),
    .key_data           (key_data),
    .expand_start       (expand_start),
    .active             (active),
    .window_base        (window_base),
    .tag_write_valid    (tag_write_valid),
    .tag_write_index    (tag_write_index),
    .tag_write_data     (tag_write_data),
    .bitmap_write_valid (bitmap_write_valid),
    .bitmap_write_index (bitmap_write_index),
    .bitmap_write_data  (bitmap_write_data),
    .snapshot           (snapshot)
  );

  // ==========================================================================
  // Tag table
  // ==========================================================================

  logic         tag_rd_valid;
  logic [11:0]  tag_rd_index;
  logic         tag_valid;
  logic [63:0]  tag_data;

  fic_tag_table u_tag_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_valid   (tag_rd_valid),
    .read_index   (tag_rd_index),
    .tag_valid    (tag_valid),
    .tag_data     (tag_data),
    .write_valid  (tag_write_valid),
    .write_index  (tag_write_index),
    .write_data   (tag_write_data),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .clear_done   (clear_done)
  );

  // ==========================================================================
  // Branch checker
  // ==========================================================================

  fic_branch_checker u_branch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .window_base    (window_base),
    .request_valid  (br_request_valid),
    .request_target (br_request_target),
    .request_tag    (br_request_tag),
    .write_valid    (bitmap_write_valid),
    .write_index    (bitmap_write_index),
    .write_data     (bitmap_write_data),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .verdict_valid  (br_verdict_valid),
    .verdict_pass   (br_verdict_pass),
    .verdict_tag    (br_verdict_tag),
    .alarm_branch   (alarm_branch)
  );

  // ==========================================================================
  // Fill path
  // ==========================================================================

  logic                line_first;
  logic                line_in_window;
  logic [LANES-1:0]    lane_beat;
  logic [LANES-1:0]    lane_tag_valid;
  logic [LANES-1:0]    lane_draining;
  logic [LANES-1:0]    lane_result_valid;
  logic [LANES-1:0]    lane_result_match;
  logic [7:0][63:0]    key_power;
  logic                ext_valid;
  logic [63:0]         ext_a;
  logic [63:0]         ext_b;
  logic                ext_result_valid;
  logic [63:0]         ext_result;

  fic_fill_ingress #(.LANES(LANES)) u_fill_ingress (
    .clk             (clk),
    .rst             (rst),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_addr  (fill_beat_addr),
    .active          (active),
    .window_base     (window_base),
    .tag_valid       (tag_valid),
    .lane_draining   (lane_draining),
    .fill_ready_next (fill_ready_next),
    .line_first      (line_first),
    .line_in_window  (line_in_window),
    .lane_beat       (lane_beat),
    .lane_tag_valid  (lane_tag_valid),
    .tag_rd_valid    (tag_rd_valid),
    .tag_rd_index    (tag_rd_index)
  );

  // Lane 0 lends its multiplier to the key expansion
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane == 0) begin : g_shared
      fic_hash_lane #(.SHARE_MULTIPLIER(1'b1)) u_hash_lane (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .beat_valid       (lane_beat[lane]),
        .beat_first       (line_first),
        .beat_data        (fill_beat_data),
        .beat_addr        (fill_beat_addr),
        .key_power        (key_power),
        .tag_valid        (lane_tag_valid[lane]),
        .tag_data         (tag_data),
        .ext_valid        (ext_valid),
        .ext_a            (ext_a),
        .ext_b            (ext_b),
        .draining         (lane_draining[lane]),
        .result_valid     (lane_result_valid[lane]),
        .result_match     (lane_result_match[lane]),
        .ext_result_valid (ext_result_valid),
        .ext_result       (ext_result)
      );
    end else begin : g_own
      fic_hash_lane u_hash_lane (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .beat_valid       (lane_beat[lane]),
        .beat_first       (line_first),
        .beat_data        (fill_beat_data),
        .beat_addr        (fill_beat_addr),
        .key_power        (key_power),
        .tag_valid        (lane_tag_valid[lane]),
        .tag_data         (tag_data),
        .ext_valid        (1'b0),
        .ext_a            (64'd0),
        .ext_b            (64'd0),
        .draining         (lane_draining[lane]),
        .result_valid     (lane_result_valid[lane]),
        .result_match     (lane_result_match[lane]),
        .ext_result_valid (),
        .ext_result       ()
      );
    end
  end
  /* verilator lint_on PINCONNECTEMPTY */

  fic_key_powers u_key_powers (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .key_load         (key_load),
    .key_data         (key_data),
    .expand_start     (expand_start),
    .ext_result_valid (ext_result_valid),
    .ext_result       (ext_result),
    .key_power        (key_power),
    .key_zero         (key_zero),
    .expand_done      (expand_done),
    .ext_valid        (ext_valid),
    .ext_a            (ext_a),
    .ext_b            (ext_b)
  );

  fic_verdict_tracker #(.LANES(LANES)) u_verdict_tracker (
    .clk                (clk),
    .rst                (rst),
    .line_first         (line_first),
    .line_in_window     (line_in_window),
    .fill_beat_id       (fill_beat_id),
    .lane_result_valid  (lane_result_valid),
    .lane_result_match  (lane_result_match),
    .fill_verdict_valid (fill_verdict_valid),
    .fill_verdict_pass  (fill_verdict_pass),
    .fill_verdict_id    (fill_verdict_id),
    .alarm_fill         (alarm_fill),
    .alarm_dup          (alarm_dup)
  );

endmodule
