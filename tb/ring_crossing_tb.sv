// ============================================================================
// ring_crossing_tb.sv : ring alarms and snapshot across resets
// ============================================================================

`timescale 1ns/1ps

module ring_crossing_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 0.3;
  localparam real POWER_UP_NS    = 100.0;
  localparam real RESET_HOLD_NS  = 45.0;
  localparam real RING_LEAD_NS   = 4.0;
  localparam real RING_LAG_NS    = 17.0;
  localparam real SETTLE_NS      = 1000.0;
  localparam real POLL_LIMIT_NS  = 5000.0;
  localparam real WATCHDOG_NS    = 250000.0;
  localparam real MAIN_PHASE_NS  = 0.4;

  localparam int GROUP_CONTROL = 0;
  localparam int GROUP_KEY     = 1;
  localparam int GROUP_BASE    = 2;
  localparam int GROUP_BITMAP  = 4;
  localparam int GROUP_COUNTER = 5;

  localparam int BR_ALARMS    = 1;
  localparam int PROTO_ALARMS = 2;

  localparam logic [7:0] STATUS_LOADED  = 8'h1F;
  localparam logic [7:0] STATUS_CLEARED = 8'h04;
  localparam logic [7:0] STATUS_BASE    = 8'h08;
  localparam logic [7:0] STATUS_PENDING = 8'h20;
  localparam logic [7:0] STATUS_IDLE    = 8'h00;
  localparam logic [7:0] STATUS_STRICT  = 8'h40;
  localparam logic [7:0] CONTROL_ENABLE = 8'h03;
  localparam logic [7:0] PLACEHOLDER    = 8'hA5;

  localparam int PHASES = 8;

  localparam int BRANCH_LATENCY = 4;
  localparam int VERDICT_LIMIT  = 16;

  // Ring edges after E, the edge before the main reset falls
  localparam int HELD_WRITE_END = 13;
  localparam int HELD_RESET_AT  = 15;
  localparam int HELD_PROBE_END = 19;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic [33:0]  fill_addr;
  logic [2:0]   fill_id;
  logic         fill_verdict_valid;
  logic         fill_verdict_pass;
  logic [2:0]   fill_verdict_id;
  logic         br_valid;
  logic         br_ready;
  logic [38:0]  br_target;
  logic [3:0]   br_tag;
  logic         br_verdict_valid;
  logic         br_verdict_pass;
  logic [3:0]   br_verdict_tag;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic         ring_in_valid;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic [1:0]   ring_node_id;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  cunene_fic dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_data          (fill_data),
    .fill_addr          (fill_addr),
    .fill_id            (fill_id),
    .fill_verdict_valid (fill_verdict_valid),
    .fill_verdict_pass  (fill_verdict_pass),
    .fill_verdict_id    (fill_verdict_id),
    .br_valid           (br_valid),
    .br_ready           (br_ready),
    .br_target          (br_target),
    .br_tag             (br_tag),
    .br_verdict_valid   (br_verdict_valid),
    .br_verdict_pass    (br_verdict_pass),
    .br_verdict_tag     (br_verdict_tag),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in            (ring_in),
    .ring_in_valid      (ring_in_valid),
    .ring_out           (ring_out),
    .ring_out_valid     (ring_out_valid),
    .ring_node_id       (ring_node_id),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns   = 0.889;
  real clk_high_ns = 0.445;
  real clk_low_ns  = 0.444;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    if (clk_low_ns > 0.0) begin
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Rising edges of ring_clk, read only at falling edges
  longint ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef logic [7:0] frame_t [$];

  typedef struct packed {
    logic [7:0]        status;
    logic [23:0]       base;
    logic [2:0][15:0]  counters;
  } reading_t;

  typedef enum int {
    COUNTER_WRITE,
    RESERVED_READ,
    LONG_CONTROL,
    FOREIGN_WRITE
  } fault_t;

  string test_name    = "";
  int    node_id      = 0;
  int    mismatches   = 0;
  int    cases_run    = 0;
  bit    strict_known = 1'b0;
  logic  strict_bit   = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void mismatch(input string what);
    mismatches++;
    $display("%t  mismatch: %s", $realtime, what);
  endfunction

  task automatic stop_bench(input string what);
    $display("%t  %s", $realtime, what);
    $display("BENCH FAIL");
    $fatal(1, "ring_crossing_tb stopped: %s", what);
  endtask

  task automatic finish_bench();
    $display("%s: %0d cases, %0d mismatches", test_name, cases_run, mismatches);
    if (mismatches != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "ring_crossing_tb: %0d mismatches in %s", mismatches, test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0:       return "fill_alarms";
      1:       return "br_alarms";
      default: return "proto_alarms";
    endcase
  endfunction

  function automatic string verdict_name(input logic pass);
    case (pass)
      1'b1:    return "pass";
      1'b0:    return "abort";
      default: return "unknown";
    endcase
  endfunction

  function automatic string fault_name(input fault_t kind);
    case (kind)
      COUNTER_WRITE: return "counter write";
      RESERVED_READ: return "reserved read";
      LONG_CONTROL:  return "long control";
      default:       return "foreign write";
    endcase
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  function automatic logic [7:0] header(input bit write, input int group, input int reserved, input int node);
    return {write, 3'(group), 2'(reserved), 2'(node)};
  endfunction

  // Returns at the falling edge after rising edge `cycle`
  task automatic wait_after_edge(input longint cycle);
    do @(negedge ring_clk); while (ring_cycle < cycle);
    if (ring_cycle != cycle) stop_bench($sformatf("ring edge %0d already passed", cycle));
  endtask

  // The bytes are sampled at rising edges end_edge - size to end_edge - 1 and
  // the idle byte that ends the frame at end_edge. What the node passes on is
  // read at each falling edge, one cycle behind.
  task automatic drive_frame(input frame_t bytes, input longint end_edge, output frame_t passed);
    int length;
    length = bytes.size();
    passed = {};
    wait_after_edge(end_edge - longint'(length) - 1);
    for (int i = 0; i <= length + 1; i++) begin
      if (i >= 1 && i <= length) begin
        if (ring_out_valid !== 1'b1)
          mismatch($sformatf("ring_out_valid %b at byte %0d of a %0d-byte frame", ring_out_valid, i - 1, length));
        passed.push_back(ring_out);
      end else if (ring_out_valid !== 1'b0 || ring_out !== 8'h00) begin
        mismatch($sformatf("ring_out %h valid %b between frames", ring_out, ring_out_valid));
      end
      if (i < length) begin
        ring_in_valid = 1'b1;
        ring_in       = bytes[i];
      end else begin
        ring_in_valid = 1'b0;
        ring_in       = 8'h00;
      end
      if (i <= length) @(negedge ring_clk);
    end
  endtask

  function automatic void compare_passed(input string what, input frame_t sent, input frame_t passed,
                                         input int compared);
    if (passed.size() != sent.size()) begin
      mismatch($sformatf("%s: %0d bytes passed on, %0d sent", what, passed.size(), sent.size()));
      return;
    end
    for (int i = 0; i < compared; i++) begin
      if (passed[i] !== sent[i])
        mismatch($sformatf("%s: byte %0d passed on as %h, sent %h", what, i, passed[i], sent[i]));
    end
  endfunction

  task automatic ring_idle(input int cycles);
    ring_in_valid = 1'b0;
    ring_in       = 8'h00;
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Ring reads and writes
  // ==========================================================================

  function automatic frame_t read_frame(input int group, input int index, input int payload);
    frame_t bytes;
    bytes = {header(1'b0, group, 0, node_id), 8'(index), 8'(index >> 8)};
    repeat (payload) bytes.push_back(PLACEHOLDER);
    return bytes;
  endfunction

  function automatic logic [23:0] read_value(input string what, input frame_t sent, input frame_t passed);
    logic [23:0] value;
    compare_passed(what, sent, passed, 3);
    value = '0;
    for (int i = 3; i < sent.size() && i < passed.size(); i++) value[8*(i-3) +: 8] = passed[i];
    return value;
  endfunction

  task automatic ring_read(input int group, input int index, input int payload, output logic [23:0] value);
    frame_t sent;
    frame_t passed;
    sent = read_frame(group, index, payload);
    drive_frame(sent, ring_cycle + longint'(sent.size()) + 2, passed);
    value = read_value($sformatf("read of group %0d index %0d", group, index), sent, passed);
  endtask

  task automatic ring_write(input int group, input logic [127:0] payload, input int payload_length);
    frame_t sent;
    frame_t passed;
    sent = {header(1'b1, group, 0, node_id), 8'h00, 8'h00};
    for (int i = 0; i < payload_length; i++) sent.push_back(payload[8*i +: 8]);
    drive_frame(sent, ring_cycle + longint'(sent.size()) + 2, passed);
    compare_passed($sformatf("write of group %0d", group), sent, passed, sent.size());
    ring_idle(8);
  endtask

  function automatic frame_t fault_frame(input fault_t kind);
    case (kind)
      COUNTER_WRITE: return {header(1'b1, GROUP_COUNTER, 0, node_id), 8'h00, 8'h00, 8'h00, 8'h00};
      RESERVED_READ: return {header(1'b0, GROUP_CONTROL, 3, node_id), 8'h00, 8'h00, 8'h00};
      LONG_CONTROL:  return {header(1'b1, GROUP_CONTROL, 0, node_id), 8'h00, 8'h00, 8'h00, 8'h00};
      default:       return {header(1'b1, GROUP_COUNTER, 0, (node_id + 1) % 4), 8'h00, 8'h00, 8'h00, 8'h00};
    endcase
  endfunction

  // A malformed read may come back with any payload, so only its header and index are compared
  function automatic int fault_compared(input fault_t kind, input int length);
    return (kind == RESERVED_READ) ? 3 : length;
  endfunction

  task automatic send_fault(input fault_t kind);
    frame_t sent;
    frame_t passed;
    sent = fault_frame(kind);
    drive_frame(sent, ring_cycle + longint'(sent.size()) + 2, passed);
    compare_passed(fault_name(kind), sent, passed, fault_compared(kind, sent.size()));
    ring_idle(8);
  endtask

  task automatic take_reading(output reading_t reading);
    logic [23:0] value;
    ring_read(GROUP_CONTROL, 0, 1, value);
    reading.status = value[7:0];
    ring_read(GROUP_BASE, 0, 3, value);
    reading.base = value;
    for (int c = 0; c < 3; c++) begin
      ring_read(GROUP_COUNTER, c, 2, value);
      reading.counters[c] = value[15:0];
    end
  endtask

  function automatic void compare_reading(input string where, input reading_t got, input reading_t want);
    if (got.status !== want.status)
      mismatch($sformatf("%s: status %0h, expected %0h", where, got.status, want.status));
    if (got.base !== want.base)
      mismatch($sformatf("%s: window base %0h, expected %0h", where, got.base, want.base));
    for (int c = 0; c < 3; c++) begin
      if (got.counters[c] !== want.counters[c])
        mismatch($sformatf("%s: %s %0d, expected %0d", where, counter_name(c), got.counters[c],
                           want.counters[c]));
    end
  endfunction

  // ==========================================================================
  // Block set-up
  // ==========================================================================

  task automatic wait_clear_done();
    logic [23:0] value;
    real         limit;
    limit = $realtime + POLL_LIMIT_NS;
    do begin
      ring_read(GROUP_CONTROL, 0, 1, value);
      ring_idle(4);
    end while (value[2] !== 1'b1 && $realtime < limit);
    if (value[2] !== 1'b1) stop_bench($sformatf("clear_done not seen in status %h", value[7:0]));
  endtask

  // Key, base and a strict enable, then protocol faults
  task automatic load_state(input logic [63:0] key, input logic [21:0] base, input int faults);
    ring_write(GROUP_KEY, 128'(key), 8);
    ring_write(GROUP_BASE, 128'(base), 3);
    wait_clear_done();
    ring_write(GROUP_CONTROL, 128'(CONTROL_ENABLE), 1);
    for (int f = 0; f < faults; f++) send_fault(fault_t'(f % 3));
    #(SETTLE_NS);
  endtask

  // Release 1.0 ignores the strict bit of the enable and reads status bit 6
  // as 0. The first loaded status sets the value expected from then on.
  task automatic check_loaded(input string where, input logic [21:0] base, input int faults,
                              output reading_t got);
    reading_t want;
    take_reading(got);
    if (!strict_known && !$isunknown(got.status[6])) begin
      strict_known = 1'b1;
      strict_bit   = got.status[6];
      $display("status bit 6 after a strict enable: %b", strict_bit);
    end
    want.status                 = STATUS_LOADED | (strict_bit ? STATUS_STRICT : 8'h00);
    want.base                   = {2'b00, base};
    want.counters               = '0;
    want.counters[PROTO_ALARMS] = 16'(faults);
    compare_reading(where, got, want);
  endtask

  // ==========================================================================
  // Branch port
  // ==========================================================================

  // Driven at falling edges of clk, so the check is taken at the next rising
  // edge once br_ready is high
  task automatic branch_check(input string what, input logic [38:0] target, input logic [3:0] tag,
                              output logic pass);
    int waited;
    int latency;

    @(negedge clk);
    waited = 0;
    while (br_ready !== 1'b1 && waited < VERDICT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (br_ready !== 1'b1) stop_bench($sformatf("%s: br_ready %b, block not active", what, br_ready));
    br_valid  = 1'b1;
    br_target = target;
    br_tag    = tag;
    @(negedge clk);
    br_valid  = 1'b0;

    latency = 1;
    while (br_verdict_valid !== 1'b1 && latency < VERDICT_LIMIT) begin
      @(negedge clk);
      latency++;
    end
    if (br_verdict_valid !== 1'b1) stop_bench($sformatf("%s: no branch verdict", what));
    if (latency != BRANCH_LATENCY)
      mismatch($sformatf("%s: branch verdict at L = %0d, expected %0d", what, latency, BRANCH_LATENCY));
    if (br_verdict_tag !== tag)
      mismatch($sformatf("%s: verdict tag %h, expected %h", what, br_verdict_tag, tag));
    pass = br_verdict_pass;
    if ($isunknown(pass)) mismatch($sformatf("%s: verdict pass %b", what, pass));
    @(negedge clk);
    if (br_verdict_valid !== 1'b0) mismatch($sformatf("%s: branch verdict valid for more than one cycle", what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_UP_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(20);
  endtask

  // Falls 4 ns before `first_low` rather than at the falling edge, so that
  // the 45 ns pulse ends between two rising edges and not on one
  task automatic ring_reset_from(input longint first_low);
    wait_after_edge(first_low - 1);
    #(RING_PERIOD_NS / 2.0 - RING_LEAD_NS);
    ring_rst_n = 1'b0;
    #(RESET_HOLD_NS);
    ring_rst_n = 1'b1;
  endtask

  // rst_n falls `phase` after rising edge `reference`
  task automatic main_reset_from(input longint reference, input real phase, input bit with_ring,
                                 input real ring_lag);
    wait_after_edge(reference - 1);
    #(RING_PERIOD_NS / 2.0 + phase);
    fork
      begin
        rst_n = 1'b0;
        #(RESET_HOLD_NS);
        rst_n = 1'b1;
      end
      begin
        if (with_ring) begin
          #(ring_lag);
          ring_rst_n = 1'b0;
          #(RESET_HOLD_NS);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  // ==========================================================================
  // Test alarm_reset
  // ==========================================================================

  task automatic test_alarm_reset();
    reading_t prior;
    reading_t after;
    reading_t want;
    frame_t   sent;
    frame_t   passed;
    longint   reset_edge;
    int       counted;
    string    where;

    load_state(64'h0F1E_2D3C_4B5A_6978, 22'h15_A3C7, 0);
    check_loaded("after set-up", 22'h15_A3C7, 0, prior);

    // R0 is the first edge to sample ring_rst_n low
    for (int k = 0; k < 4; k++) begin
      for (int offset = 0; offset < 4; offset++) begin
        fault_t kind;
        kind    = fault_t'(k);
        sent    = fault_frame(kind);
        counted = (kind != FOREIGN_WRITE && offset < 3) ? 1 : 0;
        where   = $sformatf("%s ending at R0+%0d", fault_name(kind), offset);

        // Frame and ring reset
        reset_edge = ring_cycle + 10;
        fork
          drive_frame(sent, reset_edge + longint'(offset), passed);
          ring_reset_from(reset_edge);
        join
        compare_passed(where, sent, passed, fault_compared(kind, sent.size()));

        // Readback
        ring_idle(1);
        #(SETTLE_NS);
        take_reading(after);
        want                        = prior;
        want.counters[PROTO_ALARMS] = prior.counters[PROTO_ALARMS] + 16'(counted);
        compare_reading(where, after, want);
        $display("%t  %s: proto_alarms %0d -> %0d, expected %0d", $realtime, where,
                 prior.counters[PROTO_ALARMS], after.counters[PROTO_ALARMS], want.counters[PROTO_ALARMS]);
        cases_run++;
        prior = after;
      end
    end
  endtask

  // ==========================================================================
  // Test snapshot_reset
  // ==========================================================================

  // A read decoded while the main reset is taking effect may see the old
  // snapshot, the ring side's zero or the state after the reset, and nothing else
  task automatic read_during_reset(input longint reset_edge, input int decode_delay, input bit counter,
                                   input logic [7:0] loaded_status, input int faults, output string summary);
    frame_t      sent;
    frame_t      passed;
    logic [23:0] value;
    longint      decode_edge;
    string       where;

    sent        = counter ? read_frame(GROUP_COUNTER, PROTO_ALARMS, 2) : read_frame(GROUP_CONTROL, 0, 1);
    decode_edge = reset_edge + longint'(decode_delay);
    where       = $sformatf("%s read decoded at E+%0d", counter ? "proto_alarms" : "status", decode_delay);
    drive_frame(sent, decode_edge + longint'(sent.size()) - 2, passed);
    value = read_value(where, sent, passed);

    if (counter) begin
      if (value[15:0] !== 16'(faults) && value[15:0] !== 16'h0000)
        mismatch($sformatf("%s during a main reset: %0d, expected %0d or 0", where, value[15:0], faults));
      summary = $sformatf("%s gave %0d", where, value[15:0]);
    end else begin
      if (value[7:0] !== loaded_status && value[7:0] !== STATUS_IDLE && value[7:0] !== STATUS_CLEARED)
        mismatch($sformatf("%s during a main reset: %0h, expected %0h, %0h or %0h", where, value[7:0],
                           loaded_status, STATUS_IDLE, STATUS_CLEARED));
      summary = $sformatf("%s gave %0h", where, value[7:0]);
    end
  endtask

  task automatic test_snapshot_reset();
    reading_t    loaded;
    reading_t    after;
    reading_t    cleared;
    logic [63:0] key;
    logic [21:0] base;
    longint      reset_edge;
    real         phase;
    real         ring_lag;
    int          faults;
    int          iteration;
    string       where;
    string       during;
    bit          with_ring;

    cleared        = '0;
    cleared.status = STATUS_CLEARED;
    iteration      = 0;

    for (int p = 0; p < PHASES; p++) begin
      for (int mode = 0; mode < 2; mode++) begin
        with_ring = mode == 1;
        phase     = 0.4 + 1.25 * p;
        ring_lag  = (p % 2 == 0) ? 0.0 : RING_LAG_NS;
        faults    = 1 + iteration % 3;
        key       = 64'h9E37_79B9_7F4A_7C15 ^ 64'(iteration);
        base      = 22'h2C_6D15 ^ 22'(iteration << 4);
        where     = with_ring ? $sformatf("main reset at E+%.2f ns, ring reset %.0f ns later", phase, ring_lag)
                              : $sformatf("main reset at E+%.2f ns", phase);
        during    = "no read during the reset";

        load_state(key, base, faults);
        check_loaded({"before ", where}, base, faults, loaded);

        // Resets after edge E, and a read during them
        reset_edge = ring_cycle + 10;
        fork
          main_reset_from(reset_edge, phase, with_ring, ring_lag);
          begin
            if (!with_ring)
              read_during_reset(reset_edge, 2 + p % 4, p >= PHASES / 2, loaded.status, faults, during);
          end
        join

        // Readback
        ring_idle(1);
        #(SETTLE_NS);
        take_reading(after);
        compare_reading({"after ", where}, after, cleared);
        $display("%t  %s: status %0h -> %0h, proto_alarms %0d -> %0d, %s", $realtime, where, loaded.status,
                 after.status, loaded.counters[PROTO_ALARMS], after.counters[PROTO_ALARMS], during);
        cases_run++;
        iteration++;
      end
    end
  endtask

  // ==========================================================================
  // Test write_reset
  // ==========================================================================

  task automatic test_write_reset();
    reading_t    prior;
    reading_t    after;
    reading_t    want;
    frame_t      sent;
    frame_t      passed;
    logic [21:0] old_base;
    logic [21:0] new_base;
    longint      reset_edge;
    bit          applied;
    string       where;

    wait_clear_done();

    // R0 is the first edge to sample ring_rst_n low
    for (int offset = 0; offset < 4; offset++) begin
      old_base = 22'h0B_7E40 | 22'(offset);
      new_base = 22'h34_81B0 | 22'(offset);
      applied  = offset < 3;
      where    = $sformatf("base write ending at R0+%0d", offset);

      // Known base
      ring_write(GROUP_BASE, 128'(old_base), 3);
      #(SETTLE_NS);
      take_reading(prior);
      want        = '0;
      want.status = STATUS_CLEARED | STATUS_BASE;
      want.base   = {2'b00, old_base};
      compare_reading({"before ", where}, prior, want);

      // Base write and ring reset
      sent = {header(1'b1, GROUP_BASE, 0, node_id), 8'h00, 8'h00,
              new_base[7:0], new_base[15:8], 8'(new_base[21:16])};
      reset_edge = ring_cycle + 10;
      fork
        drive_frame(sent, reset_edge + longint'(offset), passed);
        ring_reset_from(reset_edge);
      join
      compare_passed(where, sent, passed, sent.size());

      // Readback
      ring_idle(1);
      #(SETTLE_NS);
      take_reading(after);
      want.base = {2'b00, applied ? new_base : old_base};
      compare_reading(where, after, want);
      $display("%t  %s: sent %06h over %06h, read %06h, expected %06h, proto_alarms %0d", $realtime, where,
               new_base, prior.base, after.base, want.base, after.counters[PROTO_ALARMS]);
      cases_run++;
    end
  endtask

  // ==========================================================================
  // Test held_table_reset
  // ==========================================================================

  // The bitmap write starts during the main reset and ends about 85 ns after
  // rst_n rises, past the 60 ns in which it may be dropped, so it is held for
  // the table clear. The ring reset takes effect about 90 ns before the clear
  // ends at 0.889 ns.
  task automatic test_held_table_reset();
    reading_t    loaded;
    frame_t      sent;
    frame_t      passed;
    frame_t      probe;
    frame_t      probe_passed;
    logic [23:0] value;
    logic [63:0] key;
    logic [63:0] word;
    logic [21:0] base;
    logic [10:0] word_index;
    logic [38:0] target;
    logic [5:0]  slot_bit [2];
    logic        pass [2];
    logic        want_pass [2];
    longint      reset_edge;
    int          aborts;
    bit          with_ring;
    string       where;
    string       verdicts;

    wait_clear_done();

    for (int c = 0; c < 2; c++) begin
      with_ring   = c == 0;
      key         = 64'h3C6E_F372_A54F_F53A ^ 64'(c);
      base        = 22'h1E_9B53 ^ 22'(c << 6);
      word_index  = with_ring ? 11'h2B7 : 11'h54C;
      word        = with_ring ? 64'h5A0F_C3E1_9624_B78D : 64'hA5F0_3C1E_69DB_4872;
      slot_bit[0] = with_ring ? 6'd37 : 6'd42;
      slot_bit[1] = with_ring ? 6'd42 : 6'd37;
      where       = with_ring ? $sformatf("held bitmap write, ring reset at E+%0d", HELD_RESET_AT)
                              : "held bitmap write, no ring reset";

      // Main reset, bitmap write, then a ring reset or a status read
      sent = {header(1'b1, GROUP_BITMAP, 0, node_id), 8'(word_index), 8'(word_index >> 8)};
      for (int i = 0; i < 8; i++) sent.push_back(word[8*i +: 8]);
      probe      = read_frame(GROUP_CONTROL, 0, 1);
      reset_edge = ring_cycle + 10;
      fork
        main_reset_from(reset_edge, MAIN_PHASE_NS, 1'b0, 0.0);
        begin
          drive_frame(sent, reset_edge + longint'(HELD_WRITE_END), passed);
          if (with_ring) begin
            ring_reset_from(reset_edge + longint'(HELD_RESET_AT));
          end else begin
            drive_frame(probe, reset_edge + longint'(HELD_PROBE_END), probe_passed);
            value = read_value({where, ": status read"}, probe, probe_passed);
            if ((value[7:0] & STATUS_PENDING) !== STATUS_PENDING)
              mismatch($sformatf("%s: status %h during the clear, expected bit 5 set", where, value[7:0]));
          end
        end
      join
      compare_passed(where, sent, passed, sent.size());

      // Load and enable after the clear
      ring_idle(6);
      wait_clear_done();
      ring_write(GROUP_KEY, 128'(key), 8);
      ring_write(GROUP_BASE, 128'(base), 3);
      ring_write(GROUP_CONTROL, 128'(CONTROL_ENABLE), 1);
      #(SETTLE_NS);
      check_loaded({where, ", after the load"}, base, 0, loaded);

      // A set and a clear bit of the word, in the window
      aborts = 0;
      for (int b = 0; b < 2; b++) begin
        want_pass[b] = !with_ring && word[slot_bit[b]];
        target       = {base, word_index, slot_bit[b]};
        branch_check($sformatf("%s, slot %05h", where, target[16:0]), target, 4'(2 * c + b + 1), pass[b]);
        if (pass[b] !== want_pass[b])
          mismatch($sformatf("%s: slot %05h verdict pass %b, expected %b", where, target[16:0], pass[b],
                             want_pass[b]));
        if (!want_pass[b]) aborts++;
      end

      // Alarm counters
      #(SETTLE_NS);
      ring_read(GROUP_COUNTER, BR_ALARMS, 2, value);
      if (value[15:0] !== 16'(aborts))
        mismatch($sformatf("%s: br_alarms %0d, expected %0d", where, value[15:0], aborts));
      verdicts = "";
      for (int b = 0; b < 2; b++)
        verdicts = {verdicts, $sformatf(", slot %05h %s, expected %s", {word_index, slot_bit[b]},
                                        verdict_name(pass[b]), verdict_name(want_pass[b]))};
      $display("%t  %s: word %03h = %016h%s, br_alarms %0d, expected %0d", $realtime, where, word_index, word,
               verdicts, value[15:0], aborts);
      cases_run++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    fill_addr     = '0;
    fill_id       = '0;
    br_valid      = 1'b0;
    br_target     = '0;
    br_tag        = '0;
    ring_in       = '0;
    ring_in_valid = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "alarm_reset":      node_id = 2;
      "snapshot_reset":   node_id = 1;
      "write_reset":      node_id = 3;
      "held_table_reset": node_id = 0;
      default:            node_id = 0;
    endcase
    ring_node_id = 2'(node_id);

    fork
      begin
        #(WATCHDOG_NS);
        stop_bench($sformatf("watchdog after %.0f ns in %s", WATCHDOG_NS, test_name));
      end
    join_none

    power_up();
    if (clk_low_ns <= 0.0) stop_bench($sformatf("clock period %f ns is not usable", period_ns));
    case (test_name)
      "alarm_reset":      test_alarm_reset();
      "snapshot_reset":   test_snapshot_reset();
      "write_reset":      test_write_reset();
      "held_table_reset": test_held_table_reset();
      default:            stop_bench({"unknown test '", test_name, "'"});
    endcase
    finish_bench();
  end

endmodule
