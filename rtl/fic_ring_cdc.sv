// ============================================================================
// fic_ring_cdc.sv : ring write commands, snapshot and alarm crossing
// ============================================================================

module fic_ring_cdc (
  input  logic         clk,
  input  logic         rst,
  output logic         command_valid,
  output logic [2:0]   command_group,
  output logic [10:0]  command_index,
  output logic [127:0] command_payload,
  input  logic         command_done,
  output logic         alarm_ring,
  input  logic [74:0]  snapshot,

  input  logic         ring_clk,
  input  logic         ring_rst,
  output logic         main_in_reset,
  input  logic         write_load,
  input  logic [2:0]   write_group,
  input  logic [10:0]  write_index,
  input  logic [127:0] write_payload,
  output logic         write_pending,
  input  logic         alarm_toggle,
  output logic [74:0]  ring_snapshot
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ring_in_reset;
  logic write_request;
  logic write_request_main;
  logic snapshot_ack;
  logic snapshot_ack_main;
  logic alarm_toggle_main;
  logic main_reset_echo;
  logic write_ack;
  logic write_ack_ring;
  logic snapshot_request;
  logic snapshot_request_ring;

  // Ring to main
  fic_sync #(.WIDTH(1)) u_ring_reset   (.clk(clk), .d(ring_rst),      .q(ring_in_reset));
  fic_sync #(.WIDTH(1)) u_write_req    (.clk(clk), .d(write_request), .q(write_request_main));
  fic_sync #(.WIDTH(1)) u_snapshot_ack (.clk(clk), .d(snapshot_ack),  .q(snapshot_ack_main));
  fic_sync #(.WIDTH(1)) u_alarm        (.clk(clk), .d(alarm_toggle),  .q(alarm_toggle_main));
  fic_sync #(.WIDTH(1)) u_reset_echo   (.clk(clk), .d(main_in_reset), .q(main_reset_echo));

  // Main to ring
  fic_sync #(.WIDTH(1)) u_main_reset   (.clk(ring_clk), .d(rst),              .q(main_in_reset));
  fic_sync #(.WIDTH(1)) u_write_ack    (.clk(ring_clk), .d(write_ack),        .q(write_ack_ring));
  fic_sync #(.WIDTH(1)) u_snapshot_req (.clk(ring_clk), .d(snapshot_request), .q(snapshot_request_ring));

  // ==========================================================================
  // Write command, ring side
  // ==========================================================================

  logic [2:0]   held_group;
  logic [10:0]  held_index;
  logic [127:0] held_payload;

  // The ring node loads a command only while none is pending, so the held word
  // stays still until the main side has acknowledged it. The request keeps its
  // value through a ring reset, so a command loaded in the last ordinary ring
  // cycle before the reset still reaches the main side. A frame end that the
  // node decodes while the ring reset is applied is not taken. The main reset,
  // as this side sees it, sets the request to 0 while the main side follows it,
  // and hides the pending state until the acknowledge has followed.
  always_ff @(posedge ring_clk) begin
    if (main_in_reset) begin
      write_request <= 1'b0;
      held_group    <= '0;
      held_index    <= '0;
      held_payload  <= '0;
    end else if (write_load & ~ring_rst) begin
      write_request <= ~write_request;
      held_group    <= write_group;
      held_index    <= write_index;
      held_payload  <= write_payload;
    end
  end

  assign write_pending = (write_request != write_ack_ring) & ~main_in_reset;

  // ==========================================================================
  // Write command, main side
  // ==========================================================================

  // In the main reset, and until the ring side's view of it has ended and come
  // back, the acknowledge follows the request, so the request's return to 0 is
  // never run as a command. A ring reset acknowledges a command that is still
  // waiting, a table write held for the table clear, without running it.
  always_ff @(posedge clk) begin
    if (rst | main_reset_echo) begin
      write_ack     <= write_request_main;
      command_valid <= 1'b0;
    end else if (command_valid) begin
      if (command_done | ring_in_reset) begin
        write_ack     <= ~write_ack;
        command_valid <= 1'b0;
      end
    end else if (write_request_main != write_ack) begin
      command_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~command_valid & (write_request_main != write_ack)) begin
      command_group   <= held_group;
      command_index   <= held_index;
      command_payload <= held_payload;
    end
  end

  // ==========================================================================
  // Snapshot, main side
  // ==========================================================================

  logic [74:0] snapshot_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      // The held word is kept, because the ring side may be taking it. The ring
      // side zeroes its own copy in either reset.
      snapshot_request <= 1'b0;
    end else if (snapshot_request == snapshot_ack_main) begin
      snapshot_request <= ~snapshot_request;
      snapshot_held    <= snapshot;
    end
  end

  // ==========================================================================
  // Snapshot, ring side
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst | main_in_reset) begin
      snapshot_ack  <= snapshot_request_ring;
      ring_snapshot <= '0;
    end else if (snapshot_request_ring != snapshot_ack) begin
      snapshot_ack  <= snapshot_request_ring;
      ring_snapshot <= snapshot_held;
    end
  end

  // ==========================================================================
  // Protocol alarms from the ring
  // ==========================================================================

  logic alarm_seen;

  // The ring node keeps its toggle through a ring reset, and the main reset returns
  // it to 0 on the ring side. Edges are ignored until the ring side's view of the main
  // reset has ended and crossed back, which covers that return.
  always_ff @(posedge clk) begin
    alarm_seen <= alarm_toggle_main;
    if (rst | main_reset_echo) begin
      alarm_ring <= 1'b0;
    end else begin
      alarm_ring <= alarm_toggle_main != alarm_seen;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The ring side may take the held word at any ring edge while a request is
  // open, so the word changes only at an edge that raises the next request.
  // From a random power-up state the check waits for a reset, as in the
  // verdict tracker.
  bit reset_applied;

  initial reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  held_with_request : assert property (@(posedge clk)
    reset_applied && (rst || snapshot_request != snapshot_ack_main) |=> $stable(snapshot_held));
`endif

endmodule
