// ============================================================================
// fic_cfg_regs.sv : ring commands, enable, alarm counters, status
// ============================================================================

module fic_cfg_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic [2:0]   command_group,
  input  logic [10:0]  command_index,
  input  logic [127:0] command_payload,
  output logic         command_done,

  input  logic         clear_done,
  input  logic         key_zero,
  input  logic         expand_done,

  input  logic         alarm_fill,
  input  logic         alarm_branch,
  input  logic         alarm_dup,
  input  logic         alarm_ring,

  output logic         key_load,
  output logic [63:0]  key_data,
  output logic         expand_start,
  output logic         active,
  output logic [21:0]  window_base,

  output logic         tag_write_valid,
  output logic [10:0]  tag_write_index,
  output logic [127:0] tag_write_data,
  output logic         bitmap_write_valid,
  output logic [10:0]  bitmap_write_index,
  output logic [63:0]  bitmap_write_data,

  output logic [74:0]  snapshot
);

  localparam logic [2:0] GROUP_CONTROL = 3'd0;
  localparam logic [2:0] GROUP_KEY     = 3'd1;
  localparam logic [2:0] GROUP_BASE    = 3'd2;
  localparam logic [2:0] GROUP_TAG     = 3'd3;
  localparam logic [2:0] GROUP_BITMAP  = 3'd4;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic enable_request;
  logic base_written;
  logic table_write;
  logic wait_clear;
  logic execute;
  logic unlocked;
  logic dropped;
  logic enable_write;
  logic enable_allowed;
  logic enable_accept;
  logic enable_refuse;
  logic base_load;

  // A table write during the clear stays unacknowledged, so the ring shows it pending
  assign table_write    = (command_group == GROUP_TAG) | (command_group == GROUP_BITMAP);
  assign wait_clear     = table_write & ~enable_request & ~clear_done;
  assign execute        = command_valid & ~wait_clear;
  assign unlocked       = execute & ~enable_request;
  assign dropped        = execute & enable_request;
  assign command_done   = execute;

  assign enable_write   = unlocked & (command_group == GROUP_CONTROL) & command_payload[0];
  assign enable_allowed = ~key_zero & base_written & clear_done;
  assign enable_accept  = enable_write & enable_allowed;
  assign enable_refuse  = enable_write & ~enable_allowed;

  assign base_load      = unlocked & (command_group == GROUP_BASE);
  assign key_load       = unlocked & (command_group == GROUP_KEY);
  assign key_data       = command_payload[63:0];

  // Table writes leave from a register, because the banks are far from the decode. The
  // command word stays in place for at least two cycles after it is done, until the ring
  // has seen the acknowledge and sent the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_valid    <= 1'b0;
      bitmap_write_valid <= 1'b0;
    end else begin
      tag_write_valid    <= unlocked & (command_group == GROUP_TAG);
      bitmap_write_valid <= unlocked & (command_group == GROUP_BITMAP);
    end
  end

  assign tag_write_index    = command_index;
  assign tag_write_data     = command_payload;
  assign bitmap_write_index = command_index;
  assign bitmap_write_data  = command_payload[63:0];

  // ==========================================================================
  // Enable and active state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_request <= 1'b0;
      expand_start   <= 1'b0;
      active         <= 1'b0;
      base_written   <= 1'b0;
    end else begin
      expand_start <= enable_accept;
      if (enable_accept) begin
        enable_request <= 1'b1;
      end
      if (enable_request & expand_done) begin
        active <= 1'b1;
      end
      if (base_load) begin
        base_written <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Window base
  // ==========================================================================

  logic base_clk;

  fic_clock_gate #(
    .DRIVE (1)
  ) u_base_gate (
    .clk       (clk),
    .enable    (base_load | rst),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      window_base <= '0;
    end else begin
      window_base <= command_payload[21:0];
    end
  end

  // ==========================================================================
  // Alarm counters
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] fill_alarms;
  logic [15:0] branch_alarms;
  logic [15:0] protocol_alarms;
  logic [1:0]  protocol_events;
  logic        command_alarm;

  // Up to three protocol events can fall in one cycle
  assign protocol_events = 2'(alarm_dup) + 2'(alarm_ring) + 2'(command_alarm);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_alarm   <= 1'b0;
      fill_alarms     <= '0;
      branch_alarms   <= '0;
      protocol_alarms <= '0;
    end else begin
      command_alarm   <= dropped | enable_refuse;
      fill_alarms     <= saturate(fill_alarms, {1'b0, alarm_fill});
      branch_alarms   <= saturate(branch_alarms, {1'b0, alarm_branch});
      protocol_alarms <= saturate(protocol_alarms, protocol_events);
    end
  end

  // ==========================================================================
  // Snapshot for the ring
  // ==========================================================================

  // Layout: status 4:0, window base 26:5, counters from 27 up in index order
  assign snapshot = {protocol_alarms,
                     branch_alarms,
                     fill_alarms,
                     window_base,
                     ~key_zero,
                     base_written,
                     clear_done,
                     active,
                     enable_request};

endmodule
