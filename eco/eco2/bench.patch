diff -ruN a/model/kidwelly_sde_model.sv b/model/kidwelly_sde_model.sv
--- a/model/kidwelly_sde_model.sv
+++ b/model/kidwelly_sde_model.sv
@@ -25,6 +25,7 @@
   localparam int TRACEBACK_OVERRUN = 3;
   localparam int FLAG_ERROR = 4;
   localparam int UNFRAMED = 5;
+  localparam int UNKNOWN_ADDRESS = 6;
   localparam int LENGTH_REFUSED = 7;
 
   // register addresses
@@ -681,6 +682,7 @@
     status_model status;
     settings_t registers;
     bit refused = 0;
+    bit unknown_address = 0;
     ring_byte_t schedule[8];
     bit history_valid[4] = '{default: 0};
     bit history_start[4] = '{default: 0};
@@ -690,6 +692,8 @@
     int requests = 0;
     int writes = 0;
     int forwarded_packets = 0;
+    int unknown_address_sets = 0;
+    int unknown_address_clears = 0;
 
     function new(settings_link link, status_model status);
       this.link = link;
@@ -707,6 +711,7 @@
       none.answer = -1;
       registers = default_settings();
       refused = 0;
+      unknown_address = 0;
       foreach (schedule[i])
         schedule[i] = none;
       foreach (history_valid[i]) begin
@@ -725,7 +730,7 @@
         ADDRESS_LINE_LENGTH: return registers.length;
         ADDRESS_REVISION: return int'(REVISION);
         ADDRESS_STATUS: begin
-          int value = refused << LENGTH_REFUSED;
+          int value = (refused << LENGTH_REFUSED) | (unknown_address << UNKNOWN_ADDRESS);
           for (int b = 0; b < 6; b++)
             if (status.current(b) == 1)
               value |= 1 << b;
@@ -751,6 +756,10 @@
         ADDRESS_STATUS: begin
           if ((data >> LENGTH_REFUSED) & 1)
             refused = 0;
+          if (((data >> UNKNOWN_ADDRESS) & 1) && unknown_address) begin
+            unknown_address = 0;
+            unknown_address_clears++;
+          end
           if (data & 6'h3f)
             status.clear(data & 6'h3f, time_ns);
         end
@@ -795,6 +804,10 @@
             writes++;
             write_register(address, (history_data[2] << 8) | history_data[3], time_ns);
           end
+          if (address > ADDRESS_REVISION && !unknown_address) begin
+            unknown_address = 1;
+            unknown_address_sets++;
+          end
           value = read_register(address);
           schedule[(clock_edge + 1) % 8].data = header | 8'h40;
           schedule[(clock_edge + 3) % 8].data = (value >> 8) & 8'hff;
diff -ruN a/tb/kidwelly_sde_tb.sv b/tb/kidwelly_sde_tb.sv
--- a/tb/kidwelly_sde_tb.sv
+++ b/tb/kidwelly_sde_tb.sv
@@ -145,7 +145,7 @@
   localparam int NORMAL_GAP = 60;
 
   // typed here and not taken from the package, so that a wrong constant in the RTL fails the bench
-  localparam logic [15:0] RELEASE_REVISION = 16'h0012;
+  localparam logic [15:0] RELEASE_REVISION = 16'h0013;
 
   // ports
   logic core_clk = 0;
@@ -233,6 +233,8 @@
   bit core_model_in_reset = 1;
   bit ring_model_in_reset = 1;
   real core_reset_time_ns = 0.0;
+  longint core_reset_ring_edge = 0;
+  longint core_release_ring_edge = 0;
   bit checking = 0;
   line_record output_line = null;
   int output_index = 0;
@@ -248,6 +250,13 @@
   logic [7:0] previous_ring_data = 0;
   int revision_answers = 0;
   int first_cycle_revision_answers = 0;
+  bit unknown_address_shown = 0;
+  bit unknown_address_reset_pending = 0;
+  int unknown_address_answers[2] = '{0, 0};
+  int unknown_address_sets = 0;
+  int unknown_address_clears = 0;
+  int unknown_address_reset_clears = 0;
+  int unknown_address_cases = 0;
   int path_match_ties = 0;
   int path_side_ties = 0;
   int end_ties = 0;
@@ -302,9 +311,11 @@
       if (item.reset == ASSERT) begin
         core_rst_n = 0;
         core_reset_time_ns = $realtime;
+        core_reset_ring_edge = ring_edge;
         link.core_reset_assert($realtime);
       end else if (item.reset == RELEASE) begin
         core_rst_n = 1;
+        core_release_ring_edge = ring_edge;
         link.core_reset_release($realtime, $realtime + 0.75 * core_period_ns);
       end
       vid_valid = item.valid;
@@ -465,6 +476,7 @@
     if (!ring_rst_n && !ring_model_in_reset) begin
       ring.reset();
       ring_model_in_reset = 1;
+      unknown_address_reset_pending = 1;
     end
     if (ring_rst_n)
       ring_model_in_reset = 0;
@@ -503,6 +515,56 @@
     end else if (address > ADDRESS_REVISION && value !== 16'h0000) begin
       error($sformatf("address %h answered %h, expected 0", 8'(address), value));
     end
+
+    // unknown_address changes as the STATUS answers show them, a ring reset counted apart
+    if (address == ADDRESS_STATUS && !$isunknown(value[UNKNOWN_ADDRESS])) begin
+      bit shown = value[UNKNOWN_ADDRESS];
+      unknown_address_answers[shown]++;
+      if (shown && !unknown_address_shown)
+        unknown_address_sets++;
+      else if (!shown && unknown_address_shown && unknown_address_reset_pending)
+        unknown_address_reset_clears++;
+      else if (!shown && unknown_address_shown)
+        unknown_address_clears++;
+      unknown_address_shown = shown;
+      unknown_address_reset_pending = 0;
+    end
+  endfunction
+
+  // answers of the packets queued so far, once the last has left, and an empty record for the next
+  task automatic collect_answers(output ring_answer_t records[$]);
+    ring_idle(8);
+    ring_wait();
+    records = answers;
+    answers.delete();
+  endtask
+
+  // unknown_address in each STATUS answer of records, oldest first
+  function automatic string unknown_address_trace(ring_answer_t records[$]);
+    string text = "";
+    foreach (records[i])
+      if (records[i].address == ADDRESS_STATUS)
+        text = {text, ((records[i].value >> UNKNOWN_ADDRESS) & 1) ? "1" : "0"};
+    return text;
+  endfunction
+
+  // the STATUS answers to the packets queued since the last collection must show unknown_address as expected
+  task automatic check_unknown_address(string name, string expected);
+    ring_answer_t records[$];
+    string seen;
+    collect_answers(records);
+    seen = unknown_address_trace(records);
+    if (seen != expected)
+      error($sformatf("%s: unknown_address %s in the STATUS answers, expected %s", name, seen, expected));
+    else
+      unknown_address_cases++;
+  endtask
+
+  function automatic void report_unknown_address();
+    $display("unknown_address: %0d cases, %0d sets, %0d clears, %0d ring reset clears, %0d STATUS answers set, %0d clear; model %0d sets, %0d clears",
+             unknown_address_cases, unknown_address_sets, unknown_address_clears, unknown_address_reset_clears,
+             unknown_address_answers[1], unknown_address_answers[0], ring.unknown_address_sets,
+             ring.unknown_address_clears);
   endfunction
 
   // watchdog
@@ -718,6 +780,7 @@
              test_name, seed, checked_lines, checked_values, checked_ring_bytes, core_edge, errors);
     $display("ties on traced paths: %0d match, %0d lower and upper, %0d lines with tied end levels",
              path_match_ties, path_side_ties, end_ties);
+    report_unknown_address();
     if (errors == 0 && max_output_latency >= 0) begin
       $display("FIGURE cycles_per_column %0.3f", max_cycles_per_column);
       $display("FIGURE output_latency %0d", max_output_latency);
@@ -738,35 +801,39 @@
   endtask
 
   // whether a read one ring cycle behind a clear of FLAG_ERROR shows the bit low, the clear coming
-  // right behind a write to address, or after idle if address is negative
-  task automatic clear_seen(int address, output bit seen);
-    int reads = 0;
+  // right behind a read or write of address, or after idle if address is negative
+  task automatic clear_seen(int address, bit write, output bit seen);
+    int values[$];
     video_raw(0, 0, 1, 0, 0);
     video_wait();
     ring_idle(24);
     ring_wait();
     answers.delete();
-    if (address >= 0)
+    if (address >= 0 && write)
       ring_write(address, 16'hffff, 0);
+    else if (address >= 0)
+      ring_read(address, 0);
     ring_write(ADDRESS_STATUS, 1 << FLAG_ERROR, 1);
     ring_read(ADDRESS_STATUS, 8);
     ring_wait();
+    foreach (answers[i])
+      if (answers[i].address == ADDRESS_STATUS)
+        values.push_back(answers[i].value);
+    if (address == ADDRESS_STATUS && !write && values.size() == 3)
+      void'(values.pop_front());
     seen = 0;
-    foreach (answers[i]) begin
-      if (answers[i].address != ADDRESS_STATUS)
-        continue;
-      reads++;
-      if (reads == 1)
-        intent(((answers[i].value >> FLAG_ERROR) & 1) == 1, "FLAG_ERROR set when its clear is answered");
-      else
-        seen = ((answers[i].value >> FLAG_ERROR) & 1) == 0;
+    intent(values.size() == 2, $sformatf("%0d status answers, expected 2", values.size()));
+    if (values.size() == 2) begin
+      intent(((values[0] >> FLAG_ERROR) & 1) == 1, "FLAG_ERROR set when its clear is answered");
+      seen = ((values[1] >> FLAG_ERROR) & 1) == 0;
     end
-    intent(reads == 2, $sformatf("%0d status answers, expected 2", reads));
   endtask
 
   task automatic test_ring();
     int headers[8] = '{8'h14, 8'h16, 8'h00, 8'h3f, 8'h55, 8'hd5, 8'h94, 8'h35};
-    int quiet_addresses[3] = '{ADDRESS_REVISION, 6, 8'hff};
+    int quiet_writes[5] = '{ADDRESS_REVISION, 6, 7, 8'h80, 8'hff};
+    int quiet_reads[10] = '{0, 1, 2, 3, 4, ADDRESS_REVISION, 6, 7, 8'h80, 8'hff};
+    int unknown_addresses[4] = '{6, 7, 8'h80, 8'hff};
     bit seen;
 
     // defaults and unknown addresses
@@ -921,21 +988,134 @@
         @(posedge core_clk);
     end
 
-    // a clear right behind a settings write waits for that write's push, so a write to REVISION or above
-    // that pushed would hold back a clear as well
+    // a clear right behind a settings write waits for that write's push, so a read of any register, or a
+    // request to REVISION or above, that pushed would hold back a clear as well
     for (int round = 0; round < 4; round++) begin
-      clear_seen(-1, seen);
+      clear_seen(-1, 0, seen);
       intent(seen, "clear seen after idle");
-      clear_seen(ADDRESS_PENALTY_LEFT, seen);
+      clear_seen(ADDRESS_PENALTY_LEFT, 1, seen);
       intent(!seen, "clear held back by a push");
-      foreach (quiet_addresses[i]) begin
-        clear_seen(quiet_addresses[i], seen);
+      foreach (quiet_writes[i]) begin
+        clear_seen(quiet_writes[i], 1, seen);
         if (!seen)
           error($sformatf("a clear behind a write to %h was held back, as if the write had pushed",
-                          8'(quiet_addresses[i])));
+                          8'(quiet_writes[i])));
+      end
+      foreach (quiet_reads[i]) begin
+        clear_seen(quiet_reads[i], 0, seen);
+        if (!seen)
+          error($sformatf("a clear behind a read of %h was held back, as if the read had pushed",
+                          8'(quiet_reads[i])));
       end
     end
 
+    // unknown_address: every request above 0x05 sets it, a read as well as a write
+    ring_idle(8);
+    ring_wait();
+    answers.delete();
+    foreach (unknown_addresses[i])
+      for (int write = 0; write < 2; write++) begin
+        ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
+        ring_read(ADDRESS_STATUS);
+        if (write)
+          ring_write(unknown_addresses[i], 16'hffff);
+        else
+          ring_read(unknown_addresses[i]);
+        ring_read(ADDRESS_STATUS);
+        if (write)
+          check_unknown_address($sformatf("write to %h", 8'(unknown_addresses[i])), "001");
+        else
+          check_unknown_address($sformatf("read of %h", 8'(unknown_addresses[i])), "001");
+      end
+
+    // requests to 0x00 to 0x05 leave it, clear or set
+    for (int set = 0; set < 2; set++) begin
+      ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
+      if (set)
+        ring_read(6);
+      for (int address = 0; address <= ADDRESS_REVISION; address++)
+        ring_read(address);
+      ring_write(ADDRESS_PENALTY_LEFT, 16'hffd5);
+      ring_write(ADDRESS_PENALTY_RIGHT, 16'h0016);
+      ring_write(ADDRESS_OFFSET, 16'h0017);
+      ring_write(ADDRESS_LINE_LENGTH, 16'h0100);
+      ring_write(ADDRESS_LINE_LENGTH, 16'h0000);
+      ring_write(ADDRESS_STATUS, 16'hffbf);
+      ring_write(ADDRESS_REVISION, 16'hffff);
+      ring_read(ADDRESS_STATUS);
+      if (set)
+        check_unknown_address("requests to 00 to 05, the bit set", "0111");
+      else
+        check_unknown_address("requests to 00 to 05, the bit clear", "0000");
+    end
+
+    // other nodes, responses and malformed sequences with an address byte of 0x06 leave it
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
+    foreach (headers[i])
+      ring_packet(headers[i], 6, 16'h0040);
+    ring_raw(1, 1, NODE);
+    ring_raw(1, 0, 6);
+    ring_raw(1, 0, 8'h00);
+    ring_idle(2);
+    ring_raw(1, 1, 8'h80 | NODE);
+    ring_raw(1, 0, 6);
+    ring_read(ADDRESS_PENALTY_LEFT);
+    ring_raw(1, 1, NODE);
+    ring_idle(1);
+    ring_raw(1, 0, 6);
+    ring_raw(1, 0, 8'h00);
+    ring_raw(1, 0, 8'h00);
+    ring_idle(1);
+    ring_raw(0, 1, NODE);
+    ring_raw(1, 0, 6);
+    ring_raw(1, 0, 8'h00);
+    ring_raw(1, 0, 8'h00);
+    ring_idle(1);
+    ring_raw(1, 1, 8'h80 | NODE);
+    ring_raw(1, 1, 6);
+    ring_raw(1, 0, 8'h00);
+    ring_raw(1, 0, 8'h00);
+    ring_idle(2);
+    ring_raw(1, 1, NODE);
+    ring_raw(1, 0, 6);
+    ring_raw(1, 1, 8'h00);
+    ring_raw(1, 0, 8'h00);
+    ring_idle(2);
+    ring_read(ADDRESS_STATUS);
+    check_unknown_address("other nodes, responses and malformed packets to 06", "00");
+
+    // a STATUS write with bit 6 set clears it and answers 0, one with bit 6 clear keeps it
+    ring_read(6);
+    ring_write(ADDRESS_STATUS, 16'h0000);
+    ring_write(ADDRESS_STATUS, 16'hffbf);
+    ring_read(ADDRESS_STATUS);
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
+    ring_read(ADDRESS_STATUS);
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
+    ring_write(ADDRESS_STATUS, 16'h0000);
+    ring_write(8'hff, 16'h0000);
+    ring_write(ADDRESS_STATUS, 16'hffff);
+    ring_read(ADDRESS_STATUS);
+    check_unknown_address("STATUS writes", "111000000");
+
+    // a set and a clear in adjacent packets, and a read right behind a set
+    ring_read(6, 0);
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
+    ring_read(ADDRESS_STATUS, 0);
+    ring_write(8'hff, 16'h1234, 0);
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
+    ring_read(ADDRESS_STATUS, 0);
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
+    ring_read(7, 0);
+    ring_read(ADDRESS_STATUS, 0);
+    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
+    ring_write(8'h80, 16'h0040, 0);
+    ring_read(ADDRESS_STATUS, 0);
+    check_unknown_address("sets and clears back to back", "00000101");
+    intent(unknown_address_cases == 13 && unknown_address_sets >= 12 && unknown_address_clears >= 11,
+           $sformatf("unknown_address: %0d of 13 cases, %0d sets and %0d clears seen", unknown_address_cases,
+                     unknown_address_sets, unknown_address_clears));
+
     // random packets
     for (int i = 0; i < 150; i++) begin
       int kind = stimulus_random.range(0, 9);
@@ -1270,6 +1450,35 @@
     ring_write(ADDRESS_PENALTY_RIGHT, 6);
     video_wait();
     intent(dropped(UNFRAMED) == 1, "lines after a core reset ignored");
+
+    // unknown_address is a ring bit, so a core reset amid STATUS reads leaves it set
+    ring_idle(8);
+    ring_wait();
+    answers.delete();
+    ring_read(6, 0);
+    for (int i = 0; i < 12; i++)
+      ring_read(ADDRESS_STATUS, 0);
+    video_idle(60);
+    video_core_reset(5);
+    video_wait();
+    begin
+      ring_answer_t records[$];
+      int reads_before = 0;
+      int reads_after = 0;
+      collect_answers(records);
+      foreach (records[i])
+        if (records[i].address == ADDRESS_STATUS) begin
+          reads_before += (records[i].ring_edge - 7 < core_reset_ring_edge);
+          reads_after += (records[i].ring_edge - 7 > core_release_ring_edge);
+        end
+      if (unknown_address_trace(records) != "111111111111")
+        error($sformatf("unknown_address %s in the STATUS answers around a core reset, expected 111111111111",
+                        unknown_address_trace(records)));
+      else
+        unknown_address_cases++;
+      intent(reads_before >= 2 && reads_after >= 2,
+             $sformatf("%0d STATUS reads before the core reset and %0d after", reads_before, reads_after));
+    end
     ring_read(ADDRESS_REVISION);
     wait_settled();
     ring_read(ADDRESS_STATUS);
@@ -1316,6 +1525,39 @@
     ring_wait();
     intent(ring.registers.penalty_left == 10 && ring.registers.length == 960, "ring registers back to defaults");
 
+    // a ring reset clears unknown_address, and a read of 0x06 on the first accepted edge after one sets it
+    ring_idle(8);
+    ring_wait();
+    answers.delete();
+    ring_read(6);
+    ring_read(ADDRESS_STATUS, 8);
+    ring_reset(2);
+    ring_idle(1);
+    ring_read(ADDRESS_STATUS, 0);
+    ring_read(6);
+    ring_read(ADDRESS_STATUS, 8);
+    ring_reset(2);
+    ring_idle(1);
+    ring_read(6, 0);
+    ring_read(ADDRESS_STATUS, 0);
+    begin
+      ring_answer_t records[$];
+      int first_cycle_sets = 0;
+      collect_answers(records);
+      foreach (records[i])
+        first_cycle_sets += (records[i].address == 6 && records[i].header_since_release == 3);
+      if (unknown_address_trace(records) != "1011")
+        error($sformatf("unknown_address %s in the STATUS answers around two ring resets, expected 1011",
+                        unknown_address_trace(records)));
+      else
+        unknown_address_cases++;
+      intent(first_cycle_sets == 1,
+             $sformatf("%0d reads of 06 in the first cycle after a ring reset", first_cycle_sets));
+    end
+    intent(unknown_address_cases == 2 && unknown_address_reset_clears >= 2,
+           $sformatf("unknown_address: %0d of 2 cases, %0d ring reset clears seen", unknown_address_cases,
+                     unknown_address_reset_clears));
+
     // a header on the second edge after a ring reset is ignored, one on the third is answered
     ring_write(ADDRESS_LINE_LENGTH, 0);
     ring_read(ADDRESS_STATUS);
@@ -1606,7 +1848,11 @@
         end
       end
     end
-    ring_read(ADDRESS_STATUS);
+    ring_read(ADDRESS_STATUS, 8);
+    ring_wait();
+    intent(unknown_address_sets > 0 && unknown_address_clears + unknown_address_reset_clears > 0,
+           $sformatf("unknown_address: %0d sets and %0d clears seen", unknown_address_sets,
+                     unknown_address_clears + unknown_address_reset_clears));
     finish(1500, 100);
   endtask
 
