diff --git a/model/fic_model.py b/model/fic_model.py
index a9cd25f..e9ba149 100644
--- a/model/fic_model.py
+++ b/model/fic_model.py
@@ -276,7 +276,10 @@ class FicModel:
 # Ring frames
 # ------------------------------------------------------------------------------
 
-GROUP_PAYLOAD = {0: 1, 1: 8, 2: 3, 3: 16, 4: 8, 5: 2}
+GROUP_PAYLOAD  = {0: 1, 1: 8, 2: 3, 3: 16, 4: 8, 5: 2, 6: 2}
+IDENTITY_GROUP = 6
+IDENTITY       = 0xC1
+REVISION       = 0x11
 
 
 @dataclass
@@ -308,10 +311,18 @@ def decode_frame(frame):
                  header & 3, index, list(frame[3:]))
 
 
-def frame_fault(frame):
+# With identity False, group 6 is reserved as in release 1.1 and on the
+# spare base.
+def known_group(write, group, identity=True):
+    if write:
+        return group <= 4
+    return group <= 5 or identity and group == IDENTITY_GROUP
+
+
+def frame_fault(frame, identity=True):
     if frame.reserved:
         return "reserved"
-    if frame.group not in GROUP_PAYLOAD or frame.write and frame.group == 5:
+    if not known_group(frame.write, frame.group, identity):
         return "group"
     if frame.index is None or len(frame.payload) != GROUP_PAYLOAD[frame.group]:
         return "length"
@@ -324,10 +335,14 @@ def frame_fault(frame):
 
 class RingNode:
 
-    def __init__(self, node_id, model):
-        self.node_id = node_id
-        self.model   = model
-        self.events  = []
+    def __init__(self, node_id, model, identity=True, revision=REVISION):
+        if not 0 <= revision <= 0xFF:
+            raise ValueError(f"revision {revision:#x} is not one byte")
+        self.node_id  = node_id
+        self.model    = model
+        self.identity = identity
+        self.revision = revision
+        self.events   = []
         self.reset()
 
     def reset(self):
@@ -338,8 +353,15 @@ class RingNode:
 
     def reads_here(self, header):
         frame = decode_frame([header])
-        return (frame.node == self.node_id and not frame.write
-                and not frame.reserved and frame.group in GROUP_PAYLOAD)
+        return (frame.node == self.node_id and not frame.write and not frame.reserved
+                and known_group(False, frame.group, self.identity))
+
+    # The identity word is fixed in the ring domain, so it takes nothing
+    # from the snapshot and is answered through a main reset.
+    def read_word(self, group, index):
+        if group == IDENTITY_GROUP:
+            return self.revision << 8 | IDENTITY
+        return self.model.read_word(group, index)
 
     # One ring_clk edge. Returns ring_out_valid and ring_out after the edge,
     # with None for a byte that is not valid.
@@ -358,7 +380,7 @@ class RingNode:
         self.frame.append(byte)
         if position == 2 and self.reads_here(self.frame[0]):
             group = self.frame[0] >> 4 & 7
-            word = self.model.read_word(group, self.frame[1] | byte << 8)
+            word = self.read_word(group, self.frame[1] | byte << 8)
             self.buffer = [word >> 8 * k & 0xFF for k in range(GROUP_PAYLOAD[group])]
         if 3 <= position < 3 + len(self.buffer):
             return 1, self.buffer[position - 3]
@@ -368,7 +390,7 @@ class RingNode:
         frame = decode_frame(self.frame)
         if frame.node != self.node_id:
             return
-        fault = frame_fault(frame)
+        fault = frame_fault(frame, self.identity)
         if fault:
             self.events.append(("drop", fault))
             self.model.count(PROTOCOL_ALARM)
diff --git a/model/test_fic_model.py b/model/test_fic_model.py
index 4ea2b6f..9d4b4e5 100644
--- a/model/test_fic_model.py
+++ b/model/test_fic_model.py
@@ -669,6 +669,191 @@ class RingTest(unittest.TestCase):
         return frames + ([current] if current else [])
 
 
+# ------------------------------------------------------------------------------
+# Identity read
+# ------------------------------------------------------------------------------
+
+class IdentityTest(unittest.TestCase):
+
+    ANSWER = [0xC1, 0x11]
+
+    def setUp(self):
+        self.model = FicModel()
+        self.model.finish_clear()
+        self.node = RingNode(2, self.model)
+        self.rng = random.Random(8)
+
+    # Runs one frame and returns its bytes as they leave the node
+    def send(self, frame, node=None):
+        out = (node or self.node).run(frames_to_stream([frame]))
+        sent = RingTest.split(out)
+        self.assertEqual(len(sent), 1)
+        self.assertEqual(len(sent[0]), len(frame))
+        self.assertEqual(sent[0][:3], frame[:3])
+        return sent[0]
+
+    def alarms(self):
+        return self.model.counters[PROTOCOL_ALARM]
+
+    def test_frame_length(self):
+        self.assertEqual(len(encode_frame(False, 6, 2)), 5)
+
+    def test_zero_placeholders(self):
+        sent = self.send(encode_frame(False, 6, 2, length=2))
+        self.assertEqual(sent[3:], self.ANSWER)
+        self.assertEqual(self.node.events, [("read", 6, 0)])
+        self.assertEqual(self.model.counters, [0, 0, 0])
+
+    def test_random_placeholders_and_index(self):
+        for _ in range(100):
+            index, data = self.rng.getrandbits(16), self.rng.getrandbits(16)
+            sent = self.send(encode_frame(False, 6, 2, index, data, length=2))
+            self.assertEqual(sent[3:], self.ANSWER, (index, data))
+        for index in (0x0001, 0x00FF, 0x0100, 0x7FFF, 0xFFFF):
+            sent = self.send(encode_frame(False, 6, 2, index, 0xFFFF, length=2))
+            self.assertEqual(sent[3:], self.ANSWER, index)
+        self.assertEqual(self.model.counters, [0, 0, 0])
+        self.assertEqual(self.model.status(), 0b000100)
+
+    def test_among_other_frames(self):
+        self.model.apply_write(2, 0, BASE)
+        self.model.counters = [0, 0, 0x0203]
+        frames = [encode_frame(False, 5, 2, 2, 0xA5A5),
+                  encode_frame(False, 6, 2, 0, 0xA5A5, length=2),
+                  encode_frame(False, 2, 2, 0, 0xA5A5A5),
+                  encode_frame(False, 6, 1, 0, 0xA5A5, length=2),
+                  encode_frame(False, 6, 2, 5, 0, length=2)]
+        out = self.node.run(frames_to_stream(frames))
+        payloads = [decode_frame(frame).payload for frame in RingTest.split(out)]
+        self.assertEqual(payloads, [[0x03, 0x02], self.ANSWER, [0x5A, 0x5A, 0x2A],
+                                    [0xA5, 0xA5], self.ANSWER])
+        self.assertEqual(self.model.counters, [0, 0, 0x0203])
+
+    # Header alone, header and one index byte, then every payload length to 29
+    def test_wrong_lengths(self):
+        frames = [encode_frame(False, 6, 2, length=2)[:cut] for cut in (1, 2)]
+        frames += [encode_frame(False, 6, 2, self.rng.getrandbits(16), 0, length=length)
+                   for length in range(30) if length != 2]
+        for count, frame in enumerate(frames, 1):
+            self.send(frame)
+            self.assertEqual(self.node.events[-1], ("drop", "length"), len(frame))
+            self.assertEqual(self.alarms(), count, len(frame))
+        self.assertEqual(self.model.counters[:2], [0, 0])
+
+    def test_writes_dropped(self):
+        lengths = [2, 0, 1, 3, 8, 16, 20]
+        for count, length in enumerate(lengths, 1):
+            index, data = self.rng.getrandbits(16), self.rng.getrandbits(8 * length)
+            frame = encode_frame(True, 6, 2, index, data, length=length)
+            self.assertEqual(self.send(frame), frame)
+            self.assertEqual(self.node.events[-1], ("drop", "group"), length)
+            self.assertEqual(self.alarms(), count, length)
+        self.assertEqual((self.model.key, self.model.base_written), (0, False))
+        self.assertEqual(self.model.status(), 0b000100)
+
+    def test_group_7_dropped(self):
+        frames = [encode_frame(write, 7, 2, self.rng.getrandbits(16),
+                               self.rng.getrandbits(8 * length), length=length)
+                  for write in (False, True) for length in (0, 1, 2, 3, 8, 16)]
+        frames.append(encode_frame(False, 7, 2, 0, 0, length=2))
+        for count, frame in enumerate(frames, 1):
+            self.assertEqual(self.send(frame), frame)
+            self.assertEqual(self.node.events[-1], ("drop", "group"))
+            self.assertEqual(self.alarms(), count)
+
+    def test_reserved_bits(self):
+        count = 0
+        for reserved in (1, 2, 3):
+            for write, length in ((False, 2), (False, 3), (True, 2)):
+                frame = encode_frame(write, 6, 2, 0, 0, length=length, reserved=reserved)
+                self.send(frame)
+                count += 1
+                self.assertEqual(self.node.events[-1], ("drop", "reserved"), reserved)
+                self.assertEqual(self.alarms(), count, reserved)
+        frame = decode_frame(encode_frame(False, 6, 2, length=2, reserved=1))
+        self.assertEqual(frame_fault(frame), "reserved")
+
+    def test_frame_faults(self):
+        def fault(write, length=2, **options):
+            frame = decode_frame(encode_frame(write, 6, 2, 0, 0, length=length))
+            return frame_fault(frame, **options)
+        self.assertIsNone(fault(False))
+        self.assertEqual(fault(False, 3), "length")
+        self.assertEqual(fault(True), "group")
+        self.assertEqual(fault(False, identity=False), "group")
+
+    # The reset is applied at every ring cycle of the frame, which is how a
+    # main reset held across the whole read is represented here.
+    def test_read_during_main_reset(self):
+        model = booted()
+        model.counters = [4, 5, 6]
+        node = RingNode(2, model)
+        out = []
+        frame = encode_frame(False, 6, 2, 0x1234, 0xA5A5, length=2)
+        for valid, byte in frames_to_stream([frame]):
+            model.main_reset()
+            out.append(node.clock(valid, byte))
+        self.assertEqual(decode_frame(RingTest.split(out)[0]).payload, self.ANSWER)
+        self.assertEqual(model.counters, [0, 0, 0])
+        self.assertEqual(node.events, [("read", 6, 0x1234)])
+
+    def test_read_after_ring_reset_alone(self):
+        model = booted()
+        model.counters = [4, 5, 6]
+        node = RingNode(2, model)
+        node.run(frames_to_stream([encode_frame(False, 6, 2, length=2)[:4]], gap=0))
+        node.reset()
+        tail = [(1, 0xEE)] * 3
+        frame = encode_frame(False, 6, 2, 0, 0xA5A5, length=2)
+        out = node.run(tail + frames_to_stream([frame]))
+        self.assertEqual(out[:len(tail) + 1], [(0, None)] * (len(tail) + 1))
+        self.assertEqual(decode_frame(RingTest.split(out)[0]).payload, self.ANSWER)
+        self.assertEqual(model.counters, [4, 5, 6])
+        self.assertTrue(model.active)
+        self.assertEqual(node.events, [("read", 6, 0)])
+
+    def test_read_before_clear_ends(self):
+        model = FicModel()
+        node = RingNode(2, model)
+        sent = self.send(encode_frame(False, 6, 2, length=2), node)
+        self.assertEqual(sent[3:], self.ANSWER)
+        self.assertEqual(model.counters, [0, 0, 0])
+
+    def test_other_revisions(self):
+        for revision in (0x12, 0x21, 0x00, 0xFF):
+            node = RingNode(2, self.model, revision=revision)
+            self.assertEqual(self.send(encode_frame(False, 6, 2, length=2), node)[3:],
+                             [0xC1, revision], revision)
+        self.assertEqual(self.model.counters, [0, 0, 0])
+        for revision in (-1, 0x100):
+            with self.assertRaises(ValueError):
+                RingNode(2, self.model, revision=revision)
+
+    def test_base_drops_group_6(self):
+        node = RingNode(2, self.model, identity=False)
+        frames = [encode_frame(False, 6, 2, 0, 0, length=2),
+                  encode_frame(False, 6, 2, 0x0ABC, 0x5AA5, length=2),
+                  encode_frame(False, 6, 2, 0, 0, length=3),
+                  encode_frame(True, 6, 2, 0, 0x1234, length=2)]
+        for count, frame in enumerate(frames, 1):
+            self.assertEqual(self.send(frame, node), frame)
+            self.assertEqual(node.events[-1], ("drop", "group"))
+            self.assertEqual(self.alarms(), count)
+        sent = self.send(encode_frame(False, 5, 2, 2), node)
+        self.assertEqual(sent[3:], [len(frames), 0])
+        self.assertEqual(self.alarms(), len(frames))
+
+    def test_base_keeps_other_groups(self):
+        self.model.apply_write(2, 0, BASE)
+        base = RingNode(2, self.model, identity=False)
+        frames = [encode_frame(False, 2, 2, 0, 0), encode_frame(False, 0, 2, 0, 0),
+                  encode_frame(True, 1, 2, 0, KEY)]
+        for frame in frames:
+            self.assertEqual(self.send(frame, base), self.send(frame))
+        self.assertEqual(self.model.key, KEY)
+        self.assertEqual(self.alarms(), 0)
+
+
 # ------------------------------------------------------------------------------
 # Scripts and vector files
 # ------------------------------------------------------------------------------
diff --git a/rtl/cunene_fic.sv b/rtl/cunene_fic.sv
index 6906f25..371060c 100644
--- a/rtl/cunene_fic.sv
+++ b/rtl/cunene_fic.sv
@@ -3,7 +3,8 @@
 // ============================================================================
 
 module cunene_fic #(
-  parameter int LANES = 3
+  parameter int         LANES    = 3,
+  parameter logic [7:0] REVISION = 8'h11
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -151,7 +152,9 @@ module cunene_fic #(
   logic [10:0]  bitmap_write_index;
   logic [63:0]  bitmap_write_data;
 
-  fic_ring_node u_ring_node (
+  fic_ring_node #(
+    .REVISION (REVISION)
+  ) u_ring_node (
     .ring_clk       (ring_clk),
     .ring_rst       (ring_rst),
     .main_in_reset  (main_in_reset),
diff --git a/rtl/fic_ring_node.sv b/rtl/fic_ring_node.sv
index f41238e..2b77246 100644
--- a/rtl/fic_ring_node.sv
+++ b/rtl/fic_ring_node.sv
@@ -2,7 +2,9 @@
 // fic_ring_node.sv : ring forwarding, frame decode, read insertion
 // ============================================================================
 
-module fic_ring_node (
+module fic_ring_node #(
+  parameter logic [7:0] REVISION = 8'h11
+) (
   input  logic         ring_clk,
   input  logic         ring_rst,
   input  logic         main_in_reset,
@@ -23,6 +25,7 @@ module fic_ring_node (
 );
 
   localparam logic [4:0] LAST_POSITION = 5'd31;
+  localparam logic [7:0] IDENTITY      = 8'hC1;
 
   // ==========================================================================
   // Frame position
@@ -96,7 +99,7 @@ module fic_ring_node (
   assign write          = header[7];
   assign group          = header[6:4];
   assign reserved_clear = header[3:2] == 2'b00;
-  assign group_known    = write ? (group <= 3'd4) : (group <= 3'd5);
+  assign group_known    = write ? (group <= 3'd4) : (group <= 3'd6);
   assign payload_offset = position - 5'd3;
   assign in_payload     = position >= 5'd3;
   assign length_right   = position == payload_length + 5'd3;
@@ -110,6 +113,7 @@ module fic_ring_node (
       3'd3:    payload_length = 5'd16;
       3'd4:    payload_length = 5'd8;
       3'd5:    payload_length = 5'd2;
+      3'd6:    payload_length = 5'd2;
       default: payload_length = 5'd0;
     endcase
   end
@@ -127,7 +131,7 @@ module fic_ring_node (
   assign read_index = {ring_in, index_low};
 
   // Snapshot layout: status 4:0, window base 26:5, counters 0 to 2 from bit 27,
-  // strict at 75
+  // strict at 75. Group 6 returns the identity and the revision.
   always_comb begin
     read_word = '0;
     case (group)
@@ -141,13 +145,14 @@ module fic_ring_node (
           default: read_word = '0;
         endcase
       end
+      3'd6: read_word = {8'd0, REVISION, IDENTITY};
       default: read_word = '0;
     endcase
   end
 
   // The word is taken once, at the last index byte, so a read is never torn
   assign read_load = forward & own & ~write & (position == 5'd2);
-  assign replace   = forward & own & ~write & reserved_clear & (group <= 3'd5)
+  assign replace   = forward & own & ~write & reserved_clear & (group <= 3'd6)
                    & in_payload & (payload_offset < payload_length);
 
   always_ff @(posedge ring_clk) begin
diff --git a/tb/cunene_fic_tb.sv b/tb/cunene_fic_tb.sv
index 85d3b30..3c5358e 100644
--- a/tb/cunene_fic_tb.sv
+++ b/tb/cunene_fic_tb.sv
@@ -32,6 +32,10 @@ module cunene_fic_tb;
   localparam int GROUP_TAG     = 3;
   localparam int GROUP_BITMAP  = 4;
   localparam int GROUP_COUNTER = 5;
+  localparam int GROUP_IDENT   = 6;
+  localparam int GROUP_SPARE   = 7;
+
+  localparam logic [7:0] IDENTITY = 8'hC1;
 
   // ==========================================================================
   // Ports and design
@@ -344,6 +348,11 @@ module cunene_fic_tb;
   int            barrier_alarms    = 0;
   longint        status_decode_ps  = 0;
 
+  // Revision byte of the identity read: the design's parameter REVISION as
+  // built, or +revision=HH
+  localparam logic [7:0] REVISION = 8'h11;
+  logic [7:0] design_revision;
+
   // Lines whose tags the tests loaded
   logic [511:0] good_data [int];
 
@@ -476,6 +485,17 @@ module cunene_fic_tb;
       endcase
     endfunction
 
+    // Group 6 decodes for reads alone, as the identity read with a payload of 2 bytes
+    static function automatic int header_payload(input logic [7:0] header);
+      if (!header[7] && int'(header[6:4]) == GROUP_IDENT) return 2;
+      return group_payload(int'(header[6:4]));
+    endfunction
+
+    static function automatic bit header_known(input logic [7:0] header);
+      if (header[3:2] != 2'b00) return 1'b0;
+      return int'(header[6:4]) <= GROUP_COUNTER || (!header[7] && int'(header[6:4]) == GROUP_IDENT);
+    endfunction
+
     static function automatic logic [33:0] window_line(input logic [21:0] base, input int index);
       return {base, index[11:0]};
     endfunction
@@ -1292,8 +1312,8 @@ module cunene_fic_tb;
       if (!frame_for_me) return;
       is_read = !frame_header[7];
       group   = frame_header[6:4];
-      plen    = group_payload(group);
-      well    = (frame_header[3:2] == 2'b00) && group <= GROUP_COUNTER;
+      plen    = header_payload(frame_header);
+      well    = header_known(frame_header);
       ok      = well && frame_pos == 3 + plen;
 
       if (is_read) begin
@@ -1318,7 +1338,6 @@ module cunene_fic_tb;
 
     static function automatic void node_process(input bit check, input bit maybe);
       ring_item_t p;
-      int         group;
       bit         well;
       p = ring_prev;
 
@@ -1348,14 +1367,13 @@ module cunene_fic_tb;
           frame_index[15:8] = p.data;
           frame_decode_ps   = now_ps();
         end
-        group = frame_header[6:4];
-        well  = (frame_header[3:2] == 2'b00) && group <= GROUP_COUNTER;
+        well = header_known(frame_header);
         if (frame_for_me && !frame_header[7] && frame_pos >= 3) begin
           if (check) begin
             if (ring_out_valid !== 1'b1) fail("read payload byte not forwarded");
             else if ($isunknown(ring_out)) fail("read payload byte unknown");
           end
-          if (well && frame_pos - 3 < group_payload(group)) frame_capture[8*(frame_pos-3) +: 8] = ring_out;
+          if (well && frame_pos - 3 < header_payload(frame_header)) frame_capture[8*(frame_pos-3) +: 8] = ring_out;
         end else if (check) begin
           if (ring_out_valid !== 1'b1 || ring_out !== p.data)
             fail($sformatf("ring byte %h (valid %b) forwarded as %h (valid %b)", p.data, p.valid, ring_out,
@@ -1463,9 +1481,14 @@ module cunene_fic_tb;
     endtask
 
     static task automatic ring_read(input int group, input int index, output read_result_t res);
+      ring_read_placeholders(group, index, rand128(), res);
+    endtask
+
+    static task automatic ring_read_placeholders(input int group, input int index, input logic [127:0] placeholders,
+                                                 output read_result_t res);
       int frame;
       int guard;
-      build_frame(1'b0, group, node_id, 0, index, rand128(), 3 + group_payload(group));
+      build_frame(1'b0, group, node_id, 0, index, placeholders, 3 + header_payload(header_byte(1'b0, group, 0, 0)));
       frame = ring_push(1);
       guard = 0;
       while (!read_results.exists(frame) && guard < READ_TIMEOUT_CYCLES) begin
@@ -1511,7 +1534,7 @@ module cunene_fic_tb;
     endtask
 
     // A dropped one-byte frame whose count, once read back, proves the snapshot fresh
-    static task automatic snapshot_barrier();
+    static task automatic snapshot_barrier(input string what = "");
       int     value;
       longint decode_ps;
       longint limit;
@@ -1524,7 +1547,8 @@ module cunene_fic_tb;
         read_counter(PROTO_ALARMS, value, decode_ps);
       end while (value != counter_value[PROTO_ALARMS] && now_ps() < limit);
       if (value != counter_value[PROTO_ALARMS])
-        fail($sformatf("protocol alarm counter reads %0d, expected %0d", value, counter_value[PROTO_ALARMS]));
+        fail($sformatf("%sprotocol alarm counter reads %0d, expected %0d", what, value,
+                       counter_value[PROTO_ALARMS]));
     endtask
 
     static task automatic expect_status(input logic [7:0] expected, input logic [7:0] mask);
@@ -1737,6 +1761,7 @@ module cunene_fic_tb;
         "counters": return 200000;
         "strict":   return 150000;
         "cdc":      return 120000;
+        "ident":    return 150000;
         default:    return 80000;
       endcase
     endfunction
@@ -1755,6 +1780,7 @@ module cunene_fic_tb;
         "cdc":             test_cdc();
         "random":          test_random();
         "strict":          test_strict();
+        "ident":           test_ident();
         default:           fail({"unknown test ", name});
       endcase
     endtask
@@ -3306,6 +3332,208 @@ module cunene_fic_tb;
       check_counters();
     endtask
 
+    // ========================================================================
+    // Test: identity read
+    // ========================================================================
+
+    static task automatic expect_identity(input int index, input logic [15:0] placeholders);
+      read_result_t res;
+      ring_read_placeholders(GROUP_IDENT, index, {112'h0, placeholders}, res);
+      if (res.ok && res.data[15:0] !== {design_revision, IDENTITY})
+        fail($sformatf("identity read at index %h with placeholders %h gives %h, expected %h", index[15:0],
+                       placeholders, res.data[15:0], {design_revision, IDENTITY}));
+    endtask
+
+    // Bit 0 set, so that a frame taken as a control write would enable the block
+    static function automatic logic [127:0] trap_payload();
+      logic [127:0] payload;
+      payload    = rand128();
+      payload[0] = 1'b1;
+      return payload;
+    endfunction
+
+    // Each dropped frame must show its own alarm before the next frame is sent
+    static task automatic expect_dropped(input bit write, input int group, input int reserved, input int index,
+                                         input int length, inout int protos);
+      string what;
+      what = $sformatf("group %0d %s, frame length %0d, reserved bits %0d: ", group, write ? "write" : "read",
+                       length, reserved);
+      build_frame(write, group, node_id, reserved, index, trap_payload(), length);
+      void'(ring_push(2));
+      protos++;
+      ring_flush();
+      expect_counts(0, 0, protos);
+      snapshot_barrier(what);
+    endtask
+
+    // The barrier can meet its count while a surplus alarm is still crossing, so the count is read again later
+    static task automatic expect_alarms_settled(input string what);
+      int     value;
+      longint decode_ps;
+      longint settle_ps;
+      snapshot_barrier({what, ": "});
+      for (int w = 0; w < 2; w++) begin
+        read_counter(w, value, decode_ps);
+        if (value != counter_value[w])
+          fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, w, value, counter_value[w]));
+      end
+      settle_ps = now_ps() + SNAPSHOT_AGE_PS;
+      while (now_ps() < settle_ps) @(ring_tick);
+      read_counter(PROTO_ALARMS, value, decode_ps);
+      if (value != counter_value[PROTO_ALARMS])
+        fail($sformatf("%s: protocol alarm counter settles at %0d, expected %0d", what, value,
+                       counter_value[PROTO_ALARMS]));
+    endtask
+
+    static task automatic test_ident();
+      logic [63:0] key;
+      logic [21:0] base;
+      int          word;
+      int          bitmap;
+      int          protos;
+      int          other;
+      int          lengths [$];
+      int          value;
+      longint      decode_ps;
+      logic [7:0]  status;
+      logic [38:0] target;
+      int          branches_bad;
+      int          passes;
+
+      key    = rand_key();
+      base   = $urandom;
+      word   = rand_range(0, 2047);
+      bitmap = rand_range(0, 2047);
+      write_key_base(key, base);
+      wait_clear_done();
+      load_tag(word, make_tag_word(word, key, base));
+      ring_flush();
+      load_bitmap(bitmap, rand64());
+      ring_flush();
+      expect_status(8'h1C, 8'hFF);
+      check_counters();
+      protos = 0;
+
+      // Right length, any placeholders and index
+      expect_identity(0, 16'h0000);
+      expect_identity(65535, 16'hFFFF);
+      expect_identity(rand_range(0, 65535), ~{design_revision, IDENTITY});
+      for (int i = 0; i < 12; i++) expect_identity(rand_range(0, 65535), 16'($urandom));
+      for (int i = 0; i < 3; i++) begin
+        read_counter(PROTO_ALARMS, value, decode_ps);
+        expect_identity(rand_range(0, 65535), 16'($urandom));
+        read_status(status);
+        expect_identity(rand_range(0, 65535), 16'($urandom));
+      end
+      expect_alarms_settled("identity reads");
+
+      // Group 6 reads of every other length, each followed by a good one
+      lengths = '{1, 2, 3, 4};
+      for (int length = 6; length <= 43; length++) lengths.push_back(length);
+      lengths.push_back(69);
+      lengths.push_back(133);
+      lengths.push_back(261);
+      lengths.push_back(517);
+      foreach (lengths[i]) begin
+        expect_dropped(1'b0, GROUP_IDENT, 0, rand_range(0, 65535), lengths[i], protos);
+        expect_identity(rand_range(0, 65535), 16'($urandom));
+      end
+      expect_alarms_settled("group 6 reads of the wrong length");
+
+      // Group 6 writes of every length, the read's own length included
+      lengths.delete();
+      for (int length = 1; length <= 21; length++) lengths.push_back(length);
+      lengths.push_back(37);
+      lengths.push_back(69);
+      lengths.push_back(133);
+      foreach (lengths[i]) expect_dropped(1'b1, GROUP_IDENT, 0, word, lengths[i], protos);
+      expect_status(8'h1C, 8'hFF);
+      expect_base(base);
+      expect_alarms_settled("group 6 writes");
+
+      // Group 7 reads and writes
+      lengths = '{1, 2, 3, 4, 5, 6, 11, 12, 19, 20, 37, 69, 133};
+      foreach (lengths[i]) begin
+        expect_dropped(1'b0, GROUP_SPARE, 0, rand_range(0, 65535), lengths[i], protos);
+        expect_dropped(1'b1, GROUP_SPARE, 0, word, lengths[i], protos);
+      end
+      expect_identity(rand_range(0, 65535), 16'($urandom));
+      expect_alarms_settled("group 7 frames");
+
+      // Reserved header bits set
+      for (int reserved = 1; reserved < 4; reserved++) begin
+        expect_dropped(1'b0, GROUP_IDENT, reserved, rand_range(0, 65535), 5, protos);
+        expect_identity(rand_range(0, 65535), 16'($urandom));
+        expect_dropped(1'b1, GROUP_IDENT, reserved, word, 5, protos);
+      end
+      expect_alarms_settled("group 6 frames with reserved bits set");
+
+      // Frames for the other nodes pass unchanged
+      for (int n = 1; n < 4; n++) begin
+        other = (node_id + n) % 4;
+        build_frame(1'b0, GROUP_IDENT, other, 0, 0, 128'h0, 5);
+        void'(ring_push(1));
+        build_frame(1'b0, GROUP_IDENT, other, 0, rand_range(0, 65535), rand128(), 5);
+        void'(ring_push(1));
+        build_frame(1'b0, GROUP_IDENT, other, n, rand_range(0, 65535), rand128(), 5);
+        void'(ring_push(1));
+        for (int length = 3; length < 8; length += 2) begin
+          build_frame(1'b0, GROUP_IDENT, other, 0, 0, rand128(), length + n - 1);
+          void'(ring_push(1));
+          build_frame(1'b1, GROUP_IDENT, other, 0, word, trap_payload(), length + n - 1);
+          void'(ring_push(1));
+          build_frame(1'b0, GROUP_SPARE, other, 0, word, rand128(), length + n);
+          void'(ring_push(1));
+          build_frame(1'b1, GROUP_SPARE, other, 0, word, trap_payload(), length + n);
+          void'(ring_push(1));
+        end
+        build_frame(1'b1, GROUP_IDENT, other, 0, word, trap_payload(), 37);
+        void'(ring_push(2));
+      end
+      ring_flush();
+      expect_alarms_settled("frames for the other nodes");
+
+      // Key, window base, tables and status untouched
+      expect_counts(0, 0, protos);
+      expect_status(8'h1C, 8'hFF);
+      expect_base(base);
+      enable_block(1'b1, 1'b0);
+      passes = fill_passes;
+      send_line(window_line(base, 2 * word), 0, good_data[2 * word]);
+      send_line(window_line(base, 2 * word + 1), 1, good_data[2 * word + 1]);
+      branches_bad = 0;
+      for (int b = 0; b < 16; b++) begin
+        target = window_slot(base, 64 * bitmap + rand_range(0, 63));
+        if (!bitmap_bit(target[16:0])) branches_bad++;
+        send_branch(target, b, rand_range(0, 3));
+      end
+      wait_traffic_done();
+      if (fill_passes - passes != 2) fail("lines of the loaded tag word did not pass");
+      expect_counts(0, branches_bad, protos);
+      check_counters();
+
+      // Ring reset alone
+      ring_reset(RESET_RING_CYCLES);
+      ring_flush();
+      repeat (8) @(ring_tick);
+      expect_identity(0, 16'h0000);
+      expect_identity(rand_range(0, 65535), 16'($urandom));
+      expect_status(8'h1F, 8'hFF);
+      expect_alarms_settled("identity reads after a ring reset");
+
+      // Main reset with the ring running
+      main_reset_assert();
+      repeat (2) @(ring_tick);
+      expect_identity(0, 16'h0000);
+      for (int i = 0; i < 3; i++) expect_identity(rand_range(0, 65535), 16'($urandom));
+      main_reset_release();
+      wait_clear_done();
+      expect_identity(rand_range(0, 65535), 16'($urandom));
+      protos = 0;
+      expect_counts(0, 0, protos);
+      expect_alarms_settled("identity reads during a main reset");
+    endtask
+
   endclass
 
   // ==========================================================================
@@ -3351,6 +3579,8 @@ module cunene_fic_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     bench::split_tests(test_name, test_names);
+    design_revision = REVISION;
+    void'($value$plusargs("revision=%h", design_revision));
     case (test_names[0])
       "workload":        node_id = 1;
       "integrity":       node_id = 2;
@@ -3363,6 +3593,7 @@ module cunene_fic_tb;
       "cdc":             node_id = 1;
       "strict":          node_id = 2;
       "strict_workload": node_id = 3;
+      "ident":           node_id = 3;
       default:           node_id = seed % 4;
     endcase
     void'($value$plusargs("node=%d", node_id));
diff --git a/tb/runs.txt b/tb/runs.txt
index e79f7e3..ceb0b98 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -6,7 +6,7 @@
 +test=dup_id
 +test=enable,reload
 +test=counters
-+test=ring
++test=ring,ident
 +test=resets,cdc
 +test=random +seed=1
 +test=random +seed=2
