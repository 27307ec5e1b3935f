// ============================================================================
// wide_tables_tb.sv : unit testbench of the wide tag and bitmap tables
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Macro probe
// ============================================================================

package wide_tables_probe_pkg;

  typedef struct {
    string        path;
    real          time_ns;
    logic         enable;
    logic         write;
    logic [7:0]   row;
    logic [255:0] data;
  } access_t;

  bit      recording = 1'b0;
  access_t accesses[$];

endpackage

module wide_tables_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [255:0] wd_in
);

  // An unknown enable is recorded too, so that the bench can report it
  always @(posedge clk) begin
    if (wide_tables_probe_pkg::recording && ce_in !== 1'b0) begin
      wide_tables_probe_pkg::access_t access;
      access.path    = $sformatf("%m");
      access.time_ns = $realtime;
      access.enable  = ce_in;
      access.write   = we_in;
      access.row     = addr_in;
      access.data    = wd_in;
      wide_tables_probe_pkg::accesses.push_back(access);
    end
  end

endmodule

bind fakeram7_256x256 wide_tables_probe bench_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

// ============================================================================
// Testbench
// ============================================================================

module wide_tables_tb;

  import wide_tables_probe_pkg::*;

  // ==========================================================================
  // Design values
  // ==========================================================================

  localparam longint TAG_LATENCY     = 3;
  localparam longint VERDICT_LATENCY = 3;
  localparam int     CLEAR_CYCLES    = 256;
  localparam int     TAG_MACROS      = 4;
  localparam int     BITMAP_MACROS   = 2;
  localparam int     TAG_LINES       = 4096;
  localparam int     TAG_WORDS       = 2048;
  localparam int     BITMAP_WORDS    = 2048;
  localparam int     BITMAP_SLOTS    = 131072;
  localparam real    RING_FRAME_NS   = 110.0;
  localparam int     REPORTED_ERRORS = 20;

  localparam int TAG_UNIT    = 0;
  localparam int BITMAP_UNIT = 1;

  // ==========================================================================
  // Ports and designs
  // ==========================================================================

  logic         clk;
  logic         rst;

  logic         tag_read_valid;
  logic [11:0]  tag_read_index;
  logic         tag_valid;
  logic [63:0]  tag_data;
  logic         tag_write_valid;
  logic [10:0]  tag_write_index;
  logic [127:0] tag_write_data;
  logic         clear_active;
  logic [7:0]   clear_row;
  logic         clear_done;

  logic [21:0]  window_base;
  logic         strict;
  logic         request_valid;
  logic [38:0]  request_target;
  logic [3:0]   request_tag;
  logic         bitmap_write_valid;
  logic [10:0]  bitmap_write_index;
  logic [63:0]  bitmap_write_data;
  logic         verdict_valid;
  logic         verdict_pass;
  logic [3:0]   verdict_tag;
  logic         alarm_branch;

  fic_tag_table tag_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_valid   (tag_read_valid),
    .read_index   (tag_read_index),
    .tag_valid    (tag_valid),
    .tag_data     (tag_data),
    .write_valid  (tag_write_valid),
    .write_index  (tag_write_index),
    .write_data   (tag_write_data),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .clear_done   (clear_done)
  );

  // The bitmap is cleared by the tag table's clear, as in the design
  fic_branch_checker branch_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .window_base    (window_base),
    .strict         (strict),
    .request_valid  (request_valid),
    .request_target (request_target),
    .request_tag    (request_tag),
    .write_valid    (bitmap_write_valid),
    .write_index    (bitmap_write_index),
    .write_data     (bitmap_write_data),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .verdict_valid  (verdict_valid),
    .verdict_pass   (verdict_pass),
    .verdict_tag    (verdict_tag),
    .alarm_branch   (alarm_branch)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real period_ns   = 0.889;
  real clk_high_ns = 0.445;
  real clk_low_ns  = 0.444;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Inputs change and outputs are sampled at the falling edge. Cycle c is
  // the time after rising edge c.
  longint cycle     = 0;
  real    edge_time = 0.0;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    edge_time <= $realtime;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name   = "";
  string  fault       = "";
  int     write_gap   = 8;
  int     bad_gap     = 1;
  longint watchdog_ns = 0;
  int     error_count = 0;
  bit     checking    = 1'b0;

  // Reference contents
  logic [63:0] tag_model    [TAG_LINES];
  logic [63:0] bitmap_model [BITMAP_WORDS];

  // Reference clear
  logic       clear_model_active = 1'b0;
  logic [7:0] clear_model_row    = '0;

  always @(posedge clk) begin
    if (rst) begin
      clear_model_active <= 1'b1;
      clear_model_row    <= '0;
    end else if (clear_model_active) begin
      if (clear_model_row == 8'd255) clear_model_active <= 1'b0;
      else                           clear_model_row    <= clear_model_row + 8'd1;
    end
  end

  // Expected outputs by cycle
  typedef struct {
    logic [63:0] data;
    logic [11:0] line;
  } tag_expect_t;

  typedef struct {
    logic        pass;
    logic [3:0]  tag;
    logic [38:0] target;
  } verdict_expect_t;

  tag_expect_t     tag_expected     [longint];
  verdict_expect_t verdict_expected [longint];
  logic [3:0]      next_tag = '0;
  longint          tag_latency_seen = -1;
  longint          last_read_cycle  = -1;

  // Expected macro accesses, in order, for each unit
  typedef struct {
    bit           write;
    int           macro;
    logic [7:0]   row;
    logic [255:0] data;
  } macro_op_t;

  macro_op_t expected_ops [2][$];
  string     macro_path   [2][4];
  string     clear_paths  [2][$];
  bit        clear_pending  = 1'b0;
  real       clear_end_ns   = 0.0;
  int        reads_placed   = 0;
  int        reads_unplaced = 0;
  int        writes_placed  = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string what);
    error_count++;
    if (error_count <= REPORTED_ERRORS) begin
      $error("[wide_tables_tb] cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Random values and helpers
  // ==========================================================================

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int unit_of(input string path);
    if (contains(path, "tag_dut.")) return TAG_UNIT;
    if (contains(path, "branch_dut.")) return BITMAP_UNIT;
    return -1;
  endfunction

  function automatic string unit_name(input int unit);
    return unit == TAG_UNIT ? "tag table" : "bitmap";
  endfunction

  // Permutation of 0 .. count-1
  function automatic void shuffle_indexes(ref int indexes[], input int count);
    indexes = new[count];
    for (int i = 0; i < count; i++) indexes[i] = i;
    for (int i = count - 1; i > 0; i--) begin
      int j;
      int t;
      j          = random_range(0, i);
      t          = indexes[i];
      indexes[i] = indexes[j];
      indexes[j] = t;
    end
  endfunction

  // ==========================================================================
  // Reference rows
  // ==========================================================================

  function automatic logic [255:0] tag_row(input int macro, input logic [7:0] row);
    logic [255:0] data;
    for (int quarter = 0; quarter < 4; quarter++) begin
      data[64*quarter +: 64] = tag_model[{macro[1:0], row, quarter[1:0]}];
    end
    return data;
  endfunction

  function automatic logic [255:0] bitmap_row(input int macro, input logic [7:0] row);
    logic [255:0] data;
    for (int quarter = 0; quarter < 4; quarter++) begin
      data[64*quarter +: 64] = bitmap_model[{macro[0], row, quarter[1:0]}];
    end
    return data;
  endfunction

  function automatic logic bitmap_bit(input logic [16:0] slot);
    return bitmap_model[slot[16:6]][slot[5:0]];
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({tag_valid, verdict_valid, alarm_branch, clear_active, clear_done})) begin
        fail($sformatf("unknown control output: tag_valid %b verdict_valid %b alarm_branch %b clear_active %b clear_done %b",
                       tag_valid, verdict_valid, alarm_branch, clear_active, clear_done));
      end

      // Clear
      if (clear_active !== clear_model_active) begin
        fail($sformatf("clear_active %b, expected %b (reference row %0d)",
                       clear_active, clear_model_active, clear_model_row));
      end else if (clear_active === 1'b1 && clear_row !== clear_model_row) begin
        fail($sformatf("clear_row %0d, expected %0d", clear_row, clear_model_row));
      end
      if (clear_done !== ~clear_active) begin
        fail($sformatf("clear_done %b with clear_active %b", clear_done, clear_active));
      end

      // Tags
      if (tag_expected.exists(cycle)) begin
        tag_expect_t expected;
        expected = tag_expected[cycle];
        tag_expected.delete(cycle);
        if (tag_valid !== 1'b1) begin
          fail($sformatf("no tag_valid %0d cycles after the read of line %0d", TAG_LATENCY, expected.line));
        end else if (tag_data !== expected.data) begin
          fail($sformatf("line %0d: tag %h, expected %h", expected.line, tag_data, expected.data));
        end
      end else if (tag_valid !== 1'b0) begin
        fail($sformatf("tag_valid %b without a read %0d cycles before", tag_valid, TAG_LATENCY));
      end
      if (tag_valid === 1'b1 && tag_latency_seen < 0 && last_read_cycle >= 0) begin
        tag_latency_seen = cycle - last_read_cycle;
      end

      // Verdicts
      if (verdict_expected.exists(cycle)) begin
        verdict_expect_t expected;
        expected = verdict_expected[cycle];
        verdict_expected.delete(cycle);
        if (verdict_valid !== 1'b1) begin
          fail($sformatf("no verdict_valid %0d cycles after the check of %h", VERDICT_LATENCY, expected.target));
        end else if (verdict_tag !== expected.tag || verdict_pass !== expected.pass
                     || alarm_branch !== ~expected.pass) begin
          fail($sformatf("target %h (base %h strict %b): pass %b tag %h alarm %b, expected pass %b tag %h alarm %b",
                         expected.target, window_base, strict, verdict_pass, verdict_tag, alarm_branch,
                         expected.pass, expected.tag, ~expected.pass));
        end
      end else if (verdict_valid !== 1'b0 || alarm_branch !== 1'b0) begin
        fail($sformatf("verdict_valid %b alarm_branch %b without a check %0d cycles before",
                       verdict_valid, alarm_branch, VERDICT_LATENCY));
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Ends the pulses of the cycle before and holds random values on idle buses
  task automatic next_cycle();
    @(negedge clk);
    tag_read_valid     = 1'b0;
    tag_read_index     = 12'($urandom);
    tag_write_valid    = 1'b0;
    tag_write_index    = 11'($urandom);
    tag_write_data     = random128();
    request_valid      = 1'b0;
    request_target     = 39'(random64());
    request_tag        = 4'($urandom);
    bitmap_write_valid = 1'b0;
    bitmap_write_index = 11'($urandom);
    bitmap_write_data  = random64();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Drain the pipelines before a change of the static inputs
  task automatic settle();
    idle(int'(VERDICT_LATENCY) + 2);
  endtask

  task automatic set_window(input logic [21:0] base, input logic strict_mode);
    settle();
    window_base = base;
    strict      = strict_mode;
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Tag table
  // --------------------------------------------------------------------------

  task automatic read_tag(input logic [11:0] line);
    next_cycle();
    tag_read_valid  = 1'b1;
    tag_read_index  = line;
    last_read_cycle = cycle;
    tag_expected[cycle + TAG_LATENCY] = '{tag_model[line], line};
    expected_ops[TAG_UNIT].push_back('{1'b0, int'(line[11:10]), line[9:2], '0});
  endtask

  // The next operation comes gap cycles after the write
  task automatic write_tag(input logic [10:0] word, input logic [127:0] data, input int gap = -1);
    next_cycle();
    tag_write_valid = 1'b1;
    tag_write_index = word;
    tag_write_data  = data;
    if (!clear_model_active) begin
      expected_ops[TAG_UNIT].push_back('{1'b0, int'(word[10:9]), word[8:1], '0});
      tag_model[{word, 1'b0}] = data[63:0];
      tag_model[{word, 1'b1}] = data[127:64];
      expected_ops[TAG_UNIT].push_back('{1'b1, int'(word[10:9]), word[8:1], tag_row(int'(word[10:9]), word[8:1])});
      if (fault == "tag") begin
        tag_model[{word, 1'b1}][17] = ~tag_model[{word, 1'b1}][17];
        fault = "";
      end
    end
    idle((gap < 0 ? write_gap : gap) - 1);
  endtask

  task automatic check_all_tags();
    for (int line = 0; line < TAG_LINES; line++) read_tag(12'(line));
  endtask

  // --------------------------------------------------------------------------
  // Branch checker
  // --------------------------------------------------------------------------

  task automatic request(input logic [38:0] target);
    logic in_window;
    logic pass;
    next_cycle();
    request_valid  = 1'b1;
    request_target = target;
    request_tag    = next_tag;
    in_window = target[38:17] == window_base;
    pass      = in_window ? bitmap_bit(target[16:0]) : ~strict;
    verdict_expected[cycle + VERDICT_LATENCY] = '{pass, next_tag, target};
    if (in_window) begin
      expected_ops[BITMAP_UNIT].push_back('{1'b0, int'(target[16]), target[15:8], '0});
    end
    next_tag = next_tag + 4'd1;
  endtask

  task automatic check_slot(input logic [16:0] slot);
    request({window_base, slot});
  endtask

  task automatic write_bitmap(input logic [10:0] word, input logic [63:0] data, input int gap = -1);
    next_cycle();
    bitmap_write_valid = 1'b1;
    bitmap_write_index = word;
    bitmap_write_data  = data;
    if (!clear_model_active) begin
      expected_ops[BITMAP_UNIT].push_back('{1'b0, int'(word[10]), word[9:2], '0});
      bitmap_model[word] = data;
      expected_ops[BITMAP_UNIT].push_back('{1'b1, int'(word[10]), word[9:2], bitmap_row(int'(word[10]), word[9:2])});
      if (fault == "bitmap") begin
        bitmap_model[word][5] = ~bitmap_model[word][5];
        fault = "";
      end
    end
    idle((gap < 0 ? write_gap : gap) - 1);
  endtask

  // Slot with its bit at the given value, in a random word
  task automatic write_slot(output logic [16:0] slot, input logic value);
    logic [63:0] data;
    slot = 17'($urandom);
    data = random64();
    data[slot[5:0]] = value;
    write_bitmap(slot[16:6], data);
  endtask

  // ==========================================================================
  // Macro access checks
  // ==========================================================================

  function automatic bit learn_macro(input int unit, input int macro, input string path);
    if (macro_path[unit][macro] == path) return 1'b1;
    if (macro_path[unit][macro] != "") begin
      fail($sformatf("%s macro %0d accessed at %s, before at %s",
                     unit_name(unit), macro, path, macro_path[unit][macro]));
      return 1'b0;
    end
    for (int other = 0; other < 4; other++) begin
      if (macro_path[unit][other] == path) begin
        fail($sformatf("%s macros %0d and %0d are both %s", unit_name(unit), other, macro, path));
        return 1'b0;
      end
    end
    if (clear_paths[unit].size() > 0) begin
      bit cleared = 1'b0;
      for (int i = 0; i < clear_paths[unit].size(); i++) if (clear_paths[unit][i] == path) cleared = 1'b1;
      if (!cleared) begin
        fail($sformatf("%s macro %0d is %s, which the clear did not write", unit_name(unit), macro, path));
      end
    end
    macro_path[unit][macro] = path;
    return 1'b1;
  endfunction

  // Every row of every macro written with zero, last, during the clear
  function automatic void check_clear(ref access_t accesses_seen[$]);
    for (int unit = 0; unit < 2; unit++) begin
      bit [255:0] zeroed [string];
      int         macros;
      macros = unit == TAG_UNIT ? TAG_MACROS : BITMAP_MACROS;
      foreach (accesses_seen[i]) begin
        access_t access;
        access = accesses_seen[i];
        if (unit_of(access.path) != unit || access.write !== 1'b1) continue;
        if (!zeroed.exists(access.path)) zeroed[access.path] = '0;
        zeroed[access.path][access.row] = access.data === '0;
      end
      clear_paths[unit].delete();
      foreach (zeroed[path]) begin
        clear_paths[unit].push_back(path);
        if (~zeroed[path] != '0) begin
          fail($sformatf("%s clear left %0d rows of %s not zero", unit_name(unit), $countones(~zeroed[path]), path));
        end
      end
      if (clear_paths[unit].size() != macros) begin
        fail($sformatf("%s clear wrote %0d macros, expected %0d", unit_name(unit), clear_paths[unit].size(), macros));
      end
    end
  endfunction

  // Writes must match one for one, reads in order among the accesses
  task automatic check_accesses();
    access_t taken[$];
    access_t cleared[$];
    settle();
    if (clear_pending) begin
      foreach (accesses[i]) begin
        if (accesses[i].write === 1'b1 && accesses[i].time_ns < clear_end_ns + period_ns / 2.0) begin
          cleared.push_back(accesses[i]);
        end else begin
          taken.push_back(accesses[i]);
        end
      end
      check_clear(cleared);
      clear_pending = 1'b0;
    end else begin
      taken = accesses;
    end
    accesses.delete();
    for (int unit = 0; unit < 2; unit++) begin
      access_t   writes[$];
      access_t   reads[$];
      macro_op_t write_ops[$];
      macro_op_t read_ops[$];
      int        next;
      foreach (taken[i]) begin
        if (unit_of(taken[i].path) != unit) continue;
        if ($isunknown({taken[i].enable, taken[i].write})) begin
          fail($sformatf("%s macro %s: enable %b write %b", unit_name(unit), taken[i].path,
                         taken[i].enable, taken[i].write));
        end else if (taken[i].write) begin
          writes.push_back(taken[i]);
        end else begin
          reads.push_back(taken[i]);
        end
      end
      for (int i = 0; i < expected_ops[unit].size(); i++) begin
        if (expected_ops[unit][i].write) write_ops.push_back(expected_ops[unit][i]);
        else                             read_ops.push_back(expected_ops[unit][i]);
      end
      expected_ops[unit].delete();

      if (writes.size() != write_ops.size()) begin
        fail($sformatf("%s macros took %0d writes, expected %0d", unit_name(unit), writes.size(), write_ops.size()));
      end
      for (int i = 0; i < writes.size() && i < write_ops.size(); i++) begin
        if (!learn_macro(unit, write_ops[i].macro, writes[i].path)) continue;
        if (writes[i].row !== write_ops[i].row || writes[i].data !== write_ops[i].data) begin
          fail($sformatf("%s write %0d: macro %0d row %0d data %h, expected row %0d data %h", unit_name(unit), i,
                         write_ops[i].macro, writes[i].row, writes[i].data, write_ops[i].row, write_ops[i].data));
        end else begin
          writes_placed++;
        end
      end

      next = 0;
      foreach (read_ops[i]) begin
        string path;
        path = macro_path[unit][read_ops[i].macro];
        if (path == "") begin
          reads_unplaced++;
          continue;
        end
        while (next < reads.size() && !(reads[next].path == path && reads[next].row === read_ops[i].row)) next++;
        if (next == reads.size()) begin
          fail($sformatf("%s read of macro %0d row %0d not seen", unit_name(unit), read_ops[i].macro, read_ops[i].row));
          break;
        end
        reads_placed++;
        next++;
      end
    end
  endtask

  // ==========================================================================
  // Reset and clear
  // ==========================================================================

  task automatic start_reset(input int cycles = 1);
    next_cycle();
    rst = 1'b1;
    accesses.delete();
    for (int unit = 0; unit < 2; unit++) expected_ops[unit].delete();
    tag_expected.delete();
    verdict_expected.delete();
    foreach (tag_model[line]) tag_model[line] = '0;
    foreach (bitmap_model[word]) bitmap_model[word] = '0;
    idle(cycles);
    rst      = 1'b0;
    checking = 1'b1;
    recording = 1'b1;
  endtask

  // Returns so that the next operation comes in the first cycle after the
  // clear. The macro write of a clear row may come one cycle after the row,
  // so the clear's writes are taken up to the edge that ends that cycle.
  task automatic finish_clear();
    wait (clear_model_active === 1'b1);
    while (!(clear_model_active && clear_model_row == 8'd255)) next_cycle();
    clear_end_ns  = edge_time + 2.0 * period_ns;
    clear_pending = 1'b1;
  endtask

  task automatic reset_design(input int cycles = 1);
    start_reset(cycles);
    finish_clear();
  endtask

  // ==========================================================================
  // Tag table tests
  // ==========================================================================

  task automatic test_tag_clear();
    logic [127:0] data;

    // Zero everywhere, first read in the first cycle after the clear
    check_all_tags();
    check_accesses();

    // Writes after the clear, first in its first cycle
    reset_design();
    data = random128();
    write_tag(11'd0, data);
    write_tag(11'd2047, ~data);
    for (int i = 0; i < TAG_MACROS; i++) write_tag(11'(512 * i + 511), random128());
    check_all_tags();
    check_accesses();

    // Zero again after a long reset
    reset_design(20);
    check_all_tags();
    check_accesses();
  endtask

  task automatic test_tag_latency();
    for (int i = 0; i < 64; i++) write_tag(11'($urandom), random128());
    for (int i = 0; i < 64; i++) begin
      read_tag(12'($urandom));
      idle(random_range(0, 6));
    end
    idle(int'(TAG_LATENCY) + 2);

    // Lone read, with nothing else in flight
    tag_latency_seen = -1;
    read_tag(12'd1234);
    idle(2 * int'(TAG_LATENCY));
    if (tag_latency_seen != TAG_LATENCY) begin
      fail($sformatf("tag_valid came %0d cycles after read_valid, expected %0d", tag_latency_seen, TAG_LATENCY));
    end
    $display("FIGURE tag_latency %0d", tag_latency_seen);
    check_accesses();
  endtask

  task automatic test_tag_neighbours();
    logic [127:0] data [4];

    // Both halves of rows at the ends and inside each macro
    for (int macro = 0; macro < TAG_MACROS; macro++) begin
      int rows [4];
      rows = '{0, 1, random_range(2, 253), 255};
      foreach (rows[i]) begin
        logic [10:0] word;
        word = {2'(macro), 8'(rows[i]), 1'b0};
        data[0] = random128();
        data[1] = random128();
        write_tag(word, data[0]);
        write_tag(word | 11'd1, data[1]);
        for (int quarter = 0; quarter < 4; quarter++) read_tag({word[10:1], 2'(quarter)});

        // One half again, the other kept
        data[2] = random128();
        write_tag(word | 11'd1, data[2]);
        for (int quarter = 0; quarter < 4; quarter++) read_tag({word[10:1], 2'(quarter)});
        data[3] = random128();
        write_tag(word, data[3]);
        for (int quarter = 0; quarter < 4; quarter++) read_tag({word[10:1], 2'(quarter)});
      end
    end

    // Words on each side of a row boundary
    for (int i = 0; i < 32; i++) begin
      logic [10:0] word;
      word = {11'($urandom)} | 11'd1;
      if (word == 11'h7ff) word = 11'h7fd;
      write_tag(word, random128());
      write_tag(word + 11'd1, random128());
      read_tag({word, 1'b0});
      read_tag({word, 1'b1});
      read_tag({word + 11'd1, 1'b0});
      read_tag({word + 11'd1, 1'b1});
    end
    check_all_tags();
    check_accesses();
  endtask

  task automatic test_tag_macros();
    logic [7:0] row;

    // The same row and half in each macro, distinct words
    for (int i = 0; i < 16; i++) begin
      row = 8'($urandom);
      for (int half = 0; half < 2; half++) begin
        for (int macro = 0; macro < TAG_MACROS; macro++) write_tag({2'(macro), row, 1'(half)}, random128());
      end
      for (int macro = 0; macro < TAG_MACROS; macro++) begin
        for (int quarter = 0; quarter < 4; quarter++) read_tag({2'(macro), row, 2'(quarter)});
      end
    end
    check_all_tags();
    check_accesses();
    for (int macro = 0; macro < TAG_MACROS; macro++) begin
      if (macro_path[TAG_UNIT][macro] == "") fail($sformatf("tag macro %0d was never written", macro));
    end
  endtask

  task automatic test_tag_reads();
    int order[];

    // Every word, in random order
    shuffle_indexes(order, TAG_WORDS);
    foreach (order[i]) write_tag(11'(order[i]), random128());

    // Reads in every cycle
    check_all_tags();
    for (int line = TAG_LINES - 1; line >= 0; line--) read_tag(12'(line));
    shuffle_indexes(order, TAG_LINES);
    foreach (order[i]) read_tag(12'(order[i]));
    for (int i = 0; i < 64; i++) read_tag(12'd3000);
    for (int i = 0; i < 1024; i++) read_tag({2'(i), 10'(i / 4)});
    for (int i = 0; i < 4096; i++) read_tag(12'($urandom));
    check_accesses();
  endtask

  task automatic test_tag_reset();
    logic [10:0] word;

    // Reset in the middle of the clear
    idle(100);
    start_reset();
    idle(random_range(1, 200));
    reset_design(3);
    check_all_tags();
    check_accesses();

    // Reset after writes
    for (int i = 0; i < 64; i++) write_tag(11'($urandom), random128());
    write_tag(11'd0, random128());
    check_accesses();
    reset_design();
    check_all_tags();
    check_accesses();

    // Reset 1 to 4 cycles after a write, inside its read-modify-write
    for (int delay = 1; delay <= 4; delay++) begin
      for (int i = 0; i < 8; i++) write_tag(11'($urandom), random128());
      word = delay[0] ? 11'd1 : 11'd2046;
      write_tag(word, random128(), delay);
      reset_design();
      check_all_tags();
      check_accesses();
    end
  endtask

  // A write sent during the clear must not be taken
  task automatic test_tag_clear_write();
    start_reset();
    idle(100);
    write_tag(11'd0, random128(), 1);
    idle(20);
    write_tag(11'd1023, random128(), 1);
    finish_clear();
    check_all_tags();
    check_accesses();
  endtask

  task automatic test_tag_bad();
    write_tag(11'd100, random128());
    read_tag(12'd200);
    read_tag(12'd201);
    settle();
    check_accesses();
    $display("BAD CASE tag write followed by a %s, gap %0d", test_name == "tag_bad_write" ? "write" : "read", bad_gap);
    checking  = 1'b0;
    recording = 1'b0;
    write_tag(11'd300, random128(), bad_gap);
    if (test_name == "tag_bad_write") write_tag(11'd301, random128());
    else                              read_tag(12'd602);
    idle(20);
    tag_expected.delete();
  endtask

  // ==========================================================================
  // Branch checker tests
  // ==========================================================================

  task automatic test_branch_clear();
    // Every slot zero, checks from the first cycle after the clear
    set_window(22'($urandom), 1'b0);
    for (int s = 0; s < BITMAP_SLOTS; s += 37) check_slot(17'(s));
    set_window(window_base, 1'b1);
    for (int s = 0; s < BITMAP_SLOTS; s += 41) check_slot(17'(s));
    check_accesses();

    // Write in the first cycle after the clear, rows at both ends
    reset_design();
    write_bitmap(11'd0, random64());
    write_bitmap(11'h3ff, random64());
    write_bitmap(11'h400, random64());
    write_bitmap(11'h7ff, random64());
    for (int s = 0; s < 256; s++) check_slot(17'(s));
    for (int s = 0; s < 256; s++) check_slot(17'h0ff00 + 17'(s));
    for (int s = 0; s < 256; s++) check_slot(17'h10000 + 17'(s));
    for (int s = 0; s < 256; s++) check_slot(17'h1ff00 + 17'(s));
    check_accesses();

    // Zero again
    reset_design();
    for (int s = 0; s < BITMAP_SLOTS; s += 13) check_slot(17'(s));
    check_accesses();
  endtask

  task automatic test_branch_first();
    logic [16:0] slot;

    // Strict, before any lookup
    window_base = 22'h2a5c3e;
    strict      = 1'b1;
    reset_design();
    request({~window_base, 17'h1abcd});
    settle();

    // Not strict, before any lookup
    strict = 1'b0;
    reset_design();
    request({window_base ^ 22'h000400, 17'h00042});
    settle();

    // In the window, before any lookup
    strict = 1'b1;
    reset_design();
    check_slot(17'h0abcd);
    settle();

    // Strict, after a reset that followed a lookup of a set bit
    write_slot(slot, 1'b1);
    check_slot(slot);
    check_accesses();
    reset_design();
    request({window_base ^ 22'h200000, slot});
    check_slot(slot);
    request({window_base ^ 22'h000001, slot});
    check_accesses();
  endtask

  task automatic test_branch_quarters();
    int rows [3];

    // Four distinct words in a row, every bit checked, both macros
    rows = '{0, random_range(1, 254), 255};
    for (int macro = 0; macro < BITMAP_MACROS; macro++) begin
      foreach (rows[i]) begin
        logic [10:0] word;
        word = {1'(macro), 8'(rows[i]), 2'd0};
        for (int quarter = 0; quarter < 4; quarter++) write_bitmap(word | 11'(quarter), random64());
        for (int s = 0; s < 256; s++) check_slot({1'(macro), 8'(rows[i]), 8'(s)});

        // One quarter again, the others kept
        for (int quarter = 0; quarter < 4; quarter++) begin
          write_bitmap(word | 11'(quarter), random64());
          for (int s = 0; s < 256; s++) check_slot({1'(macro), 8'(rows[i]), 8'(s)});
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic [10:0] word;
      word = 11'($urandom);
      write_bitmap(word, random64());
      for (int s = 0; s < 64; s++) check_slot({word, 6'(s)});
    end
    check_accesses();
    for (int macro = 0; macro < BITMAP_MACROS; macro++) begin
      if (macro_path[BITMAP_UNIT][macro] == "") fail($sformatf("bitmap macro %0d was never written", macro));
    end
  endtask

  task automatic test_branch_full();
    int order[];

    shuffle_indexes(order, BITMAP_WORDS);
    foreach (order[i]) write_bitmap(11'(order[i]), random64());
    set_window(22'($urandom), 1'b1);
    for (int s = 0; s < BITMAP_SLOTS; s++) check_slot(17'(s));
    check_accesses();
  endtask

  task automatic test_branch_window();
    logic [16:0] slot;
    logic [21:0] bases [4];

    for (int i = 0; i < 256; i++) write_bitmap(11'($urandom), random64());
    bases = '{22'h000000, 22'h3fffff, 22'h155555, 22'($urandom)};
    foreach (bases[b]) begin
      for (int mode = 0; mode < 2; mode++) begin
        set_window(bases[b], 1'(mode));

        // Each base bit flipped alone
        for (int flip = 0; flip < 22; flip++) begin
          slot = 17'($urandom);
          check_slot(slot);
          request({window_base ^ (22'd1 << flip), slot});
        end

        // Checks every cycle, inside and outside
        for (int i = 0; i < 2000; i++) begin
          slot = 17'($urandom);
          case ($urandom % 4)
            0:       request({window_base ^ 22'($urandom), slot});
            1:       request({window_base ^ (22'd1 << ($urandom % 22)), slot});
            default: check_slot(slot);
          endcase
        end
      end
    end
    check_accesses();
  endtask

  // A target whose slot was just found legal, with one base bit flipped
  task automatic test_branch_d1();
    logic [16:0] slot;
    int          gaps [8];

    gaps = '{0, 1, 2, 3, 4, 6, 10, 40};
    for (int mode = 1; mode >= 0; mode--) begin
      set_window(22'($urandom), 1'(mode));
      foreach (gaps[g]) begin
        for (int flip = 0; flip < 22; flip++) begin
          write_slot(slot, 1'b1);
          check_slot(slot);
          idle(gaps[g]);
          request({window_base ^ (22'd1 << flip), slot});
          idle(gaps[g]);
          check_slot(slot);
        end
      end

      // Back to back, and a cleared bit
      write_slot(slot, 1'b1);
      for (int i = 0; i < 64; i++) begin
        check_slot(slot);
        request({window_base ^ (22'd1 << (i % 22)), slot});
      end
      write_slot(slot, 1'b0);
      for (int i = 0; i < 22; i++) begin
        check_slot(slot);
        request({window_base ^ (22'd1 << i), slot});
      end
    end
    check_accesses();
  endtask

  task automatic test_branch_reset();
    logic [16:0] slot;

    set_window(22'($urandom), 1'b1);
    for (int i = 0; i < 64; i++) write_bitmap(11'($urandom), random64());
    write_bitmap(11'd0, random64());
    check_accesses();
    reset_design();
    for (int s = 0; s < BITMAP_SLOTS; s += 7) check_slot(17'(s));
    check_accesses();

    // Reset inside a read-modify-write
    for (int delay = 1; delay <= 4; delay++) begin
      write_slot(slot, 1'b1);
      write_bitmap(delay[0] ? 11'd0 : 11'h7ff, 64'hffff_ffff_ffff_ffff, delay);
      reset_design();
      for (int s = 0; s < 64; s++) check_slot(17'(s));
      for (int s = 0; s < 64; s++) check_slot(17'h1ffc0 + 17'(s));
      check_slot(slot);
      check_accesses();
    end
  endtask

  task automatic test_branch_bad();
    set_window(22'($urandom), 1'b1);
    write_bitmap(11'd100, random64());
    check_slot(17'd6400);
    settle();
    check_accesses();
    $display("BAD CASE bitmap write followed by a %s, gap %0d",
             test_name == "branch_bad_write" ? "write" : "request", bad_gap);
    checking  = 1'b0;
    recording = 1'b0;
    write_bitmap(11'd300, random64(), bad_gap);
    if (test_name == "branch_bad_write") write_bitmap(11'd301, random64());
    else                                 check_slot(17'd19200);
    idle(20);
    verdict_expected.delete();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst                = 1'b0;
    tag_read_valid     = 1'b0;
    tag_read_index     = '0;
    tag_write_valid    = 1'b0;
    tag_write_index    = '0;
    tag_write_data     = '0;
    request_valid      = 1'b0;
    request_target     = '0;
    request_tag        = '0;
    bitmap_write_valid = 1'b0;
    bitmap_write_index = '0;
    bitmap_write_data  = '0;
    window_base        = 22'h0c0de5;
    strict             = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("write_gap=%d", write_gap));
    void'($value$plusargs("bad_gap=%d", bad_gap));
    if ($test$plusargs("frame_gap")) write_gap = int'($ceil(RING_FRAME_NS / period_ns));
    watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));

    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        finish_bench();
      end
    join_none

    idle(3);
    reset_design(4);
    case (test_name)
      "tag_clear":          test_tag_clear();
      "tag_latency":        test_tag_latency();
      "tag_neighbours":     test_tag_neighbours();
      "tag_macros":         test_tag_macros();
      "tag_reads":          test_tag_reads();
      "tag_reset":          test_tag_reset();
      "tag_clear_write":    test_tag_clear_write();
      "tag_bad_write":      test_tag_bad();
      "tag_bad_read":       test_tag_bad();
      "branch_clear":       test_branch_clear();
      "branch_first":       test_branch_first();
      "branch_quarters":    test_branch_quarters();
      "branch_full":        test_branch_full();
      "branch_window":      test_branch_window();
      "branch_d1":          test_branch_d1();
      "branch_reset":       test_branch_reset();
      "branch_bad_write":   test_branch_bad();
      "branch_bad_request": test_branch_bad();
      default:              fail($sformatf("unknown test '%s'", test_name));
    endcase
    settle();
    if (recording && clear_pending) check_accesses();
    if (tag_expected.size() != 0 || verdict_expected.size() != 0) begin
      fail($sformatf("%0d tags and %0d verdicts never checked", tag_expected.size(), verdict_expected.size()));
    end
    $display("FIGURE macro_writes_placed %0d", writes_placed);
    $display("FIGURE macro_reads_placed %0d", reads_placed);
    $display("FIGURE macro_reads_unplaced %0d", reads_unplaced);
    finish_bench();
  end

endmodule
