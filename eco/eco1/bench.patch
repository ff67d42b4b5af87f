--- a/tb/kidwelly_sde_tb.sv
+++ b/tb/kidwelly_sde_tb.sv
@@ -120,6 +120,13 @@
     int reset;
   } ring_item_t;
 
+  typedef struct {
+    longint ring_edge;
+    int address;
+    int value;
+    int header_since_release;
+  } ring_answer_t;
+
   localparam int KEEP = 0;
   localparam int ASSERT = 1;
   localparam int RELEASE = 2;
@@ -137,6 +144,9 @@
   localparam int SHORT_LENGTH = 64;
   localparam int NORMAL_GAP = 60;
 
+  // typed here and not taken from the package, so that a wrong constant in the RTL fails the bench
+  localparam logic [15:0] RELEASE_REVISION = 16'h0012;
+
   // ports
   logic core_clk = 0;
   logic core_rst_n = 1;
@@ -234,6 +244,10 @@
   int unchecked_lines = 0;
   int checked_ring_bytes = 0;
   int ring_responses = 0;
+  ring_answer_t answers[$];
+  logic [7:0] previous_ring_data = 0;
+  int revision_answers = 0;
+  int first_cycle_revision_answers = 0;
   int path_match_ties = 0;
   int path_side_ties = 0;
   int end_ties = 0;
@@ -442,6 +456,7 @@
     bit start;
     int data;
     int mask;
+    int answer;
     ring_edge++;
     if (!ring_rst_n)
       ring_since_release = 0;
@@ -454,7 +469,7 @@
     if (ring_rst_n)
       ring_model_in_reset = 0;
     if (checking) begin
-      ring.expected_at(ring_edge, $realtime, valid, start, data, mask);
+      ring.expected_at(ring_edge, $realtime, valid, start, data, mask, answer);
       if (ring_out_valid !== valid || ring_out_start !== start ||
           (ring_out_data & 8'(mask)) !== (8'(data) & 8'(mask)) || $isunknown(ring_out_data))
         error($sformatf("ring_out valid %b start %b data %h, expected valid %b start %b data %h (mask %h)",
@@ -462,11 +477,34 @@
       checked_ring_bytes++;
       if (valid)
         ring_responses++;
+      if (answer >= 0)
+        check_answer(answer, {previous_ring_data, ring_out_data});
+      previous_ring_data = ring_out_data;
     end
     ring.step(ring_edge, $realtime + RING_HALF_NS, ring_rst_n && ring_since_release >= 3,
               ring_in_valid, ring_in_start, int'(ring_in_data));
   end
 
+  // answers that the interface fixes, checked apart from the model
+  function automatic void check_answer(int address, logic [15:0] value);
+    ring_answer_t record;
+    record.ring_edge = ring_edge;
+    record.address = address;
+    record.value = int'(value);
+    // the low byte of an answer leaves seven ring edges after its header
+    record.header_since_release = ring_since_release - 7;
+    answers.push_back(record);
+    if (address == ADDRESS_REVISION) begin
+      revision_answers++;
+      if (record.header_since_release == 3)
+        first_cycle_revision_answers++;
+      if (value !== RELEASE_REVISION)
+        error($sformatf("REVISION answered %h, expected %h", value, RELEASE_REVISION));
+    end else if (address > ADDRESS_REVISION && value !== 16'h0000) begin
+      error($sformatf("address %h answered %h, expected 0", 8'(address), value));
+    end
+  endfunction
+
   // watchdog
   initial begin
     #1;
@@ -699,8 +737,37 @@
     finish(12 * MAX_COLUMNS);
   endtask
 
+  // whether a read one ring cycle behind a clear of FLAG_ERROR shows the bit low, the clear coming
+  // right behind a write to address, or after idle if address is negative
+  task automatic clear_seen(int address, output bit seen);
+    int reads = 0;
+    video_raw(0, 0, 1, 0, 0);
+    video_wait();
+    ring_idle(24);
+    ring_wait();
+    answers.delete();
+    if (address >= 0)
+      ring_write(address, 16'hffff, 0);
+    ring_write(ADDRESS_STATUS, 1 << FLAG_ERROR, 1);
+    ring_read(ADDRESS_STATUS, 8);
+    ring_wait();
+    seen = 0;
+    foreach (answers[i]) begin
+      if (answers[i].address != ADDRESS_STATUS)
+        continue;
+      reads++;
+      if (reads == 1)
+        intent(((answers[i].value >> FLAG_ERROR) & 1) == 1, "FLAG_ERROR set when its clear is answered");
+      else
+        seen = ((answers[i].value >> FLAG_ERROR) & 1) == 0;
+    end
+    intent(reads == 2, $sformatf("%0d status answers, expected 2", reads));
+  endtask
+
   task automatic test_ring();
     int headers[8] = '{8'h14, 8'h16, 8'h00, 8'h3f, 8'h55, 8'hd5, 8'h94, 8'h35};
+    int quiet_addresses[3] = '{ADDRESS_REVISION, 6, 8'hff};
+    bit seen;
 
     // defaults and unknown addresses
     for (int address = 0; address < 8; address++)
@@ -746,12 +813,21 @@
     ring_wait();
     intent(ring.registers.length == 64 && ring.refused == 0, "refused lengths");
 
-    // unknown addresses change nothing
-    ring_write(5, 16'h1234);
+    // REVISION and unknown addresses change nothing
+    ring_write(ADDRESS_STATUS, 16'h0000);
+    ring_write(ADDRESS_REVISION, 16'hffff);
+    ring_write(ADDRESS_REVISION, 16'h1234);
+    ring_write(6, 16'h00ff);
+    ring_write(7, 16'h0012);
     ring_write(8'h80, 16'h0001);
     ring_write(8'hff, 16'hffff);
-    for (int address = 0; address < 6; address++)
+    for (int address = 0; address < 8; address++)
       ring_read(address);
+    ring_read(8'hff);
+    ring_wait();
+    intent(ring.registers.penalty_left == 63 && ring.registers.penalty_right == 1 && ring.registers.offset == 31 &&
+           ring.registers.length == 64 && ring.refused == 0, "writes to REVISION and above");
+    intent(revision_answers == 4, $sformatf("%0d REVISION answers, expected 4", revision_answers));
 
     // other nodes and responses pass unchanged
     foreach (headers[i])
@@ -845,6 +921,21 @@
         @(posedge core_clk);
     end
 
+    // a clear right behind a settings write waits for that write's push, so a write to REVISION or above
+    // that pushed would hold back a clear as well
+    for (int round = 0; round < 4; round++) begin
+      clear_seen(-1, seen);
+      intent(seen, "clear seen after idle");
+      clear_seen(ADDRESS_PENALTY_LEFT, seen);
+      intent(!seen, "clear held back by a push");
+      foreach (quiet_addresses[i]) begin
+        clear_seen(quiet_addresses[i], seen);
+        if (!seen)
+          error($sformatf("a clear behind a write to %h was held back, as if the write had pushed",
+                          8'(quiet_addresses[i])));
+      end
+    end
+
     // random packets
     for (int i = 0; i < 150; i++) begin
       int kind = stimulus_random.range(0, 9);
@@ -1179,6 +1270,7 @@
     ring_write(ADDRESS_PENALTY_RIGHT, 6);
     video_wait();
     intent(dropped(UNFRAMED) == 1, "lines after a core reset ignored");
+    ring_read(ADDRESS_REVISION);
     wait_settled();
     ring_read(ADDRESS_STATUS);
     video_frame(2, SHORT_LENGTH);
@@ -1214,6 +1306,7 @@
     ring_raw(1, 0, ADDRESS_PENALTY_LEFT);
     ring_reset(3);
     ring_raw(1, 0, 8'h00);
+    ring_read(ADDRESS_REVISION, 0);
     ring_raw(1, 0, 8'h21);
     ring_idle(4);
     ring_read(ADDRESS_PENALTY_LEFT);
@@ -1227,16 +1320,21 @@
     ring_write(ADDRESS_LINE_LENGTH, 0);
     ring_read(ADDRESS_STATUS);
     ring_reset(2);
-    ring_write(ADDRESS_PENALTY_LEFT, 44, 0);
+    ring_raw(1, 1, 8'h80 | NODE);
+    ring_read(ADDRESS_REVISION, 0);
     ring_idle(4);
     ring_reset(2);
     ring_idle(1);
+    ring_read(ADDRESS_REVISION, 0);
     ring_write(ADDRESS_PENALTY_RIGHT, 45, 0);
     ring_write(ADDRESS_LINE_LENGTH, SHORT_LENGTH, 0);
     ring_read(ADDRESS_PENALTY_LEFT, 0);
     ring_read(ADDRESS_STATUS);
     ring_wait();
     intent(ring.registers.penalty_left == 10 && ring.registers.penalty_right == 45, "ring access after reset");
+    intent(revision_answers == 4 && first_cycle_revision_answers == 3,
+           $sformatf("%0d REVISION answers, %0d in the first cycle after a ring reset", revision_answers,
+                     first_cycle_revision_answers));
     wait_settled();
     video_frame(2, SHORT_LENGTH);
     finish(1600, 60);
@@ -1494,7 +1592,7 @@
         for (int i = 0; i < packets; i++) begin
           int kind = stimulus_random.range(0, 9);
           int header = int'(stimulus_random.next() & 8'hff);
-          int address = stimulus_random.range(0, 6);
+          int address = stimulus_random.range(0, 7);
           int data = int'(stimulus_random.next() & 16'hffff);
           int gap = stimulus_random.range(0, 2);
           if (kind < 4)
--- a/model/kidwelly_sde_model.sv
+++ b/model/kidwelly_sde_model.sv
@@ -33,6 +33,7 @@
   localparam int ADDRESS_OFFSET = 2;
   localparam int ADDRESS_LINE_LENGTH = 3;
   localparam int ADDRESS_STATUS = 4;
+  localparam int ADDRESS_REVISION = 5;
 
   typedef struct {
     int penalty_left;
@@ -672,6 +673,7 @@
     int data;
     bit status_byte;
     real window_ns;
+    int answer;
   } ring_byte_t;
 
   class ring_model;
@@ -702,6 +704,7 @@
       none.data = 0;
       none.status_byte = 0;
       none.window_ns = 0.0;
+      none.answer = -1;
       registers = default_settings();
       refused = 0;
       foreach (schedule[i])
@@ -720,6 +723,7 @@
         ADDRESS_PENALTY_RIGHT: return registers.penalty_right;
         ADDRESS_OFFSET: return registers.offset & 6'h3f;
         ADDRESS_LINE_LENGTH: return registers.length;
+        ADDRESS_REVISION: return int'(REVISION);
         ADDRESS_STATUS: begin
           int value = refused << LENGTH_REFUSED;
           for (int b = 0; b < 6; b++)
@@ -764,6 +768,7 @@
       byte_out.data = (accepted && valid) ? data : 0;
       byte_out.status_byte = 0;
       byte_out.window_ns = 0.0;
+      byte_out.answer = -1;
       schedule[(clock_edge + 4) % 8] = byte_out;
 
       for (int i = 0; i < 3; i++) begin
@@ -794,6 +799,7 @@
           schedule[(clock_edge + 1) % 8].data = header | 8'h40;
           schedule[(clock_edge + 3) % 8].data = (value >> 8) & 8'hff;
           schedule[(clock_edge + 4) % 8].data = value & 8'hff;
+          schedule[(clock_edge + 4) % 8].answer = address;
           if (address == ADDRESS_STATUS) begin
             schedule[(clock_edge + 4) % 8].status_byte = 1;
             schedule[(clock_edge + 4) % 8].window_ns = history_time[0];
@@ -804,17 +810,20 @@
       end
     endfunction
 
-    // what must be on ring_out at this edge; the mask leaves out status bits in transit
+    // what must be on ring_out at this edge; the mask leaves out status bits in transit, and answer
+    // names the register whose value ends with this byte, or is -1
     function void expected_at(longint clock_edge, real time_ns, output bit valid, output bit start,
-                              output int data, output int mask);
+                              output int data, output int mask, output int answer);
       ring_byte_t byte_out = schedule[clock_edge % 8];
       schedule[clock_edge % 8].valid = 0;
       schedule[clock_edge % 8].start = 0;
       schedule[clock_edge % 8].data = 0;
       schedule[clock_edge % 8].status_byte = 0;
+      schedule[clock_edge % 8].answer = -1;
       valid = byte_out.valid;
       start = byte_out.start;
       data = byte_out.data;
+      answer = byte_out.answer;
       mask = 8'hff;
       if (byte_out.status_byte)
         for (int b = 0; b < 6; b++) begin
