// ============================================================================
// fic_ring_node.sv : ring forwarding, frame decode, read insertion
// ============================================================================

module fic_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         main_in_reset,
  input  logic [1:0]   ring_node_id,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,

  input  logic [74:0]  snapshot,
  input  logic         write_pending,

  output logic         write_load,
  output logic [2:0]   write_group,
  output logic [10:0]  write_index,
  output logic [127:0] write_payload,
  output logic         alarm_toggle
);

  localparam logic [4:0] LAST_POSITION = 5'd31;

  // ==========================================================================
  // Frame position
  // ==========================================================================

  logic       listening;
  logic       forward;
  logic       frame_end;
  logic [4:0] position;

  // After a reset nothing is passed on until the line has been idle for one cycle,
  // so a frame cut by the reset is dropped whole. An idle cycle seen in the last
  // reset cycle counts, so a frame may start in the first cycle after the reset.
  assign forward   = listening & ring_in_valid;
  assign frame_end = listening & ~ring_in_valid & (position != 5'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      listening <= ~ring_in_valid;
      position  <= '0;
    end else begin
      if (~ring_in_valid) begin
        listening <= 1'b1;
      end
      if (~forward) begin
        position <= '0;
      end else if (position != LAST_POSITION) begin
        position <= position + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Header and index
  // ==========================================================================

  logic [7:0] header;
  logic [7:0] index_low;
  logic [2:0] index_high;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      header     <= '0;
      index_low  <= '0;
      index_high <= '0;
    end else if (forward) begin
      if (position == 5'd0) begin
        header <= ring_in;
      end
      if (position == 5'd1) begin
        index_low <= ring_in;
      end
      if (position == 5'd2) begin
        index_high <= ring_in[2:0];
      end
    end
  end

  logic       own;
  logic       write;
  logic [2:0] group;
  logic       reserved_clear;
  logic       group_known;
  logic [4:0] payload_length;
  logic [4:0] payload_offset;
  logic       in_payload;
  logic       length_right;
  logic       frame_right;

  assign own            = header[1:0] == ring_node_id;
  assign write          = header[7];
  assign group          = header[6:4];
  assign reserved_clear = header[3:2] == 2'b00;
  assign group_known    = write ? (group <= 3'd4) : (group <= 3'd5);
  assign payload_offset = position - 5'd3;
  assign in_payload     = position >= 5'd3;
  assign length_right   = position == payload_length + 5'd3;
  assign frame_right    = reserved_clear & group_known & length_right;

  always_comb begin
    case (group)
      3'd0:    payload_length = 5'd1;
      3'd1:    payload_length = 5'd8;
      3'd2:    payload_length = 5'd3;
      3'd3:    payload_length = 5'd16;
      3'd4:    payload_length = 5'd8;
      3'd5:    payload_length = 5'd2;
      default: payload_length = 5'd0;
    endcase
  end

  // ==========================================================================
  // Read buffer
  // ==========================================================================

  logic [15:0] read_index;
  logic [23:0] read_word;
  logic [23:0] read_buffer;
  logic        read_load;
  logic        replace;

  assign read_index = {ring_in, index_low};

  // Snapshot layout: status 4:0, window base 26:5, counters 0 to 2 from bit 27
  always_comb begin
    read_word = '0;
    case (group)
      3'd0: read_word = {18'd0, write_pending, snapshot[4:0]};
      3'd2: read_word = {2'd0, snapshot[26:5]};
      3'd5: begin
        case (read_index)
          16'd0:   read_word = {8'd0, snapshot[42:27]};
          16'd1:   read_word = {8'd0, snapshot[58:43]};
          16'd2:   read_word = {8'd0, snapshot[74:59]};
          default: read_word = '0;
        endcase
      end
      default: read_word = '0;
    endcase
  end

  // The word is taken once, at the last index byte, so a read is never torn
  assign read_load = forward & own & ~write & (position == 5'd2);
  assign replace   = forward & own & ~write & reserved_clear & (group <= 3'd5)
                   & in_payload & (payload_offset < payload_length);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_buffer <= '0;
    end else if (read_load) begin
      read_buffer <= read_word;
    end else if (replace) begin
      read_buffer <= read_buffer >> 8;
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out       <= '0;
    end else begin
      ring_out_valid <= forward;
      if (replace) begin
        ring_out <= read_buffer[7:0];
      end else if (forward) begin
        ring_out <= ring_in;
      end else begin
        ring_out <= '0;
      end
    end
  end

  // ==========================================================================
  // Write assembly
  // ==========================================================================

  logic [15:0][7:0] payload_buffer;
  logic             assemble;

  // Own write bytes go straight into place. The buffer is left out of reset because
  // every byte that a command uses is written by its own frame.
  assign assemble = forward & own & write & in_payload & (payload_offset < 5'd16);

  always_ff @(posedge ring_clk) begin
    if (assemble) begin
      payload_buffer[payload_offset[3:0]] <= ring_in;
    end
  end

  assign write_group   = group;
  assign write_index   = {index_high, index_low};
  assign write_payload = payload_buffer;

  // ==========================================================================
  // Frame end
  // ==========================================================================

  logic frame_alarm;

  assign write_load  = frame_end & own & write & frame_right & ~write_pending;
  assign frame_alarm = frame_end & own & (~frame_right | (write & write_pending));

  // The toggle keeps its value through a ring reset, so an alarm raised in the last
  // ordinary cycle before the reset is not taken back, and no frame end is decoded
  // while the ring reset is applied. The main reset sets it to 0, and the main domain
  // ignores its edges until the ring side's view of that reset has ended.
  always_ff @(posedge ring_clk) begin
    if (main_in_reset) begin
      alarm_toggle <= 1'b0;
    end else if (frame_alarm & ~ring_rst) begin
      alarm_toggle <= ~alarm_toggle;
    end
  end

endmodule
