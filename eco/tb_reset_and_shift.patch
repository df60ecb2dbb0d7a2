Release 2.1 testbench of the reset handshake and the scan shift: +test=reset_answers sweeps the answer
byte of a commit, a staging write and a CONTROL write across a core reset, and +test=shift_resume
(+case=frame or +case=traffic, both by default) resumes after a shift and both resets. A run may
name several tests joined by plus signs (+test=resets+reset_answers), each from power-up. Applied
with patch -p2 inside a copy of the testbench, after the release 1.1 patch.

--- a/tb/rans_decoder_tb.sv
+++ b/tb/rans_decoder_tb.sv
@@ -87,6 +87,7 @@
 
   // Run options
   string test_name = "workload";
+  string first_test;
   string case_name = "default";
   int seed = 1;
   real period_ns = 0.68965;
@@ -106,7 +107,14 @@
     ring_trace = $test$plusargs("ring_trace");
     void'($value$plusargs("write_gap=%d", ring_write_gap_default));
     ring_write_gap = ring_write_gap_default;
-    random_seed(seed * 7919 + test_name.len());
+    first_test = test_name;
+    foreach (test_name[i]) begin
+      if (test_name[i] == "+") begin
+        first_test = test_name.substr(0, i - 1);
+        break;
+      end
+    end
+    random_seed(seed * 7919 + first_test.len());
     driver_random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
     clocks_ready = 1'b1;
   end
@@ -131,14 +139,28 @@
     $display("[%0.3f us, cycle %0d] %s", $realtime / 1us, cycle, message);
   endfunction
 
+  // Period changes, such as the tester's shift rate. Each generator takes its new period while its
+  // clock is low and then rises at the switch time, so that both clocks run in phase.
+  real core_period_next;
+  real ring_period_next;
+  realtime clock_switch_time;
+  bit [1:0] clock_switch_pending = 2'b00;
+
   // Core clock on an absolute grid, so that rounding never accumulates
   initial begin
     longint edge_index;
+    realtime origin;
     wait (clocks_ready);
     edge_index = 0;
+    origin = 0.0ns;
     forever begin
+      if (clock_switch_pending[0] && !clk) begin
+        period_ns = core_period_next;
+        origin = clock_switch_time - real'(edge_index + 1) * period_ns * 0.5ns;
+        clock_switch_pending[0] = 1'b0;
+      end
       edge_index++;
-      #(real'(edge_index) * period_ns * 0.5ns - $realtime);
+      #(origin + real'(edge_index) * period_ns * 0.5ns - $realtime);
       clk = ~clk;
     end
   end
@@ -149,15 +171,22 @@
     longint edge_index;
     int unsigned jitter_state;
     real rise;
+    real origin;
     wait (clocks_ready);
     jitter_state = 32'h1234_5677 + seed;
     edge_index = 0;
+    origin = 7.3890561;
     forever begin
+      if (clock_switch_pending[1]) begin
+        ring_period_ns = ring_period_next;
+        origin = clock_switch_time / 1ns - real'(edge_index) * ring_period_ns;
+        clock_switch_pending[1] = 1'b0;
+      end
       jitter_state = jitter_state * 1664525 + 1013904223;
-      rise = 7.3890561 + real'(edge_index) * ring_period_ns + (real'(jitter_state[31:20]) / 4096.0 - 0.5) * 0.2;
+      rise = origin + real'(edge_index) * ring_period_ns + (real'(jitter_state[31:20]) / 4096.0 - 0.5) * 0.2;
       #(rise * 1ns - $realtime);
       ring_clk = 1'b1;
-      #((7.3890561 + (real'(edge_index) + 0.5) * ring_period_ns) * 1ns - $realtime);
+      #((origin + (real'(edge_index) + 0.5) * ring_period_ns) * 1ns - $realtime);
       ring_clk = 1'b0;
       edge_index++;
     end
@@ -208,8 +237,12 @@
     end
   end
 
+  // A scan shift moves chain 19 through the ring node's flops, so the ring is not judged from the
+  // shift until the ring reset has acted again
   always @(posedge ring_clk) begin
-    if (!ring_rst_n && ring_reset_edges >= 3)
+    if (scan_en === 1'b1)
+      ring_checks_on <= 1'b0;
+    else if (!ring_rst_n && ring_reset_edges >= 3)
       ring_checks_on <= 1'b1;
     if (!ring_rst_n) begin
       ring_reset_edges <= ring_reset_edges + 1;
@@ -221,6 +254,11 @@
     end
   end
 
+  // In a scan shift the sources hold their ports, and the core's outputs are not judged from the shift
+  // until the core is reset again
+  bit ports_held = 1'b0;
+  bit shift_pending = 1'b0;
+
   // Stream source
   logic [127:0] stream_queue[$];
   bit stream_last_queue[$];
@@ -238,7 +276,9 @@
   endfunction
 
   always @(posedge clk) begin
-    if (stream_flush) begin
+    if (ports_held) begin
+      // every stream input keeps its value
+    end else if (stream_flush) begin
       stream_queue.delete();
       stream_last_queue.delete();
       stream_frame_queue.delete();
@@ -277,7 +317,9 @@
   bit param_flush = 1'b0;
 
   always @(posedge clk) begin
-    if (param_flush) begin
+    if (ports_held) begin
+      // every parameter input keeps its value
+    end else if (param_flush) begin
       param_queue.delete();
       param_frame_queue.delete();
       param_valid <= 1'b0;
@@ -340,7 +382,7 @@
       if (latent_valid !== 1'b0)
         fail("latent_valid not 0 while the core is in reset");
     end
-    if (core_checks_on && rst_n && core_release_edges >= 3) begin
+    if (core_checks_on && rst_n && core_release_edges >= 3 && !shift_pending) begin
       if ($isunknown({stream_tready, param_ready, latent_valid}))
         fail("handshake output unknown after reset");
     end
@@ -365,7 +407,9 @@
     end
 
     // A frame with an alternative passes when all its beats match one of the two
-    if (core_checks_on && latent_valid === 1'b1 && latent_ready && latent_capture) begin
+    if (shift_pending) begin
+      watchdog_gap = 0;
+    end else if (core_checks_on && latent_valid === 1'b1 && latent_ready && latent_capture) begin
       captured_latents.push_back(latent_data);
     end else if (core_checks_on && latent_valid === 1'b1 && latent_ready) begin
       if (latents_forbidden) begin
@@ -416,7 +460,7 @@
     end
 
     // A beat offered and not taken must stay
-    if (core_checks_on && hold_pending && rst_n && core_reset_edges == 0 && core_release_edges > 3) begin
+    if (core_checks_on && hold_pending && rst_n && core_reset_edges == 0 && core_release_edges > 3 && !shift_pending) begin
       if (latent_valid !== 1'b1 || latent_data !== held_data)
         fail("latent beat withdrawn or changed before latent_ready");
     end
@@ -453,6 +497,7 @@
   bit packet_in_window = 1'b0;
   bit previous_in_valid = 1'b0;
   longint ring_bytes_dropped = 0;
+  bit ring_checks_lapsed = 1'b0;
 
   // Optional log of every ring edge: {ring_rst_n, in valid, out valid, in data, out data}
   bit ring_log_enable = 1'b0;
@@ -480,6 +525,10 @@
     if (ring_log_enable)
       ring_log.push_back({ring_rst_n, ring_in_valid, ring_out_valid === 1'b1, ring_in_data, ring_out_data});
 
+    // Mark edges with the checks off for the master, which clears the mark at each attempt
+    if (!ring_checks_on)
+      ring_checks_lapsed = 1'b1;
+
     // Collect output packets
     if (ring_out_valid === 1'b1) begin
       ring_out_current.push_back(ring_out_data);
@@ -597,6 +646,7 @@
     int edges;
     int attempts;
     bit complete;
+    bit lapsed;
     forever begin
       wait (requests_issued > requests_started && !ring_direct);
       ring_busy = 1'b1;
@@ -615,6 +665,7 @@
         // so that the next ring edge samples it.
         ring_out_lengths.delete();
         ring_out_bytes.delete();
+        ring_checks_lapsed = 1'b0;
         foreach (bytes[i]) begin
           if (i > 0 || delay >= 0 || attempts > 0) begin
             @(posedge ring_clk);
@@ -642,6 +693,7 @@
             reply.push_back(ring_out_bytes.pop_front());
           complete = reply.size() == bytes.size();
         end
+        lapsed = ring_checks_lapsed;
         repeat (ring_gap - 1)
           @(posedge ring_clk);
         if (mode == MODE_EXCHANGE)
@@ -650,7 +702,10 @@
         // Repeat until accepted
         if (complete && reply[reply.size() - 1] == ACCEPTED)
           break;
-        if (complete && reply[reply.size() - 1] != REFUSED && ring_reset_edges == 0 && ring_release_edges > 6)
+        // Judge no answer from an attempt that met a ring edge with the checks off. In a scan shift the
+        // ring outputs carry chain 19, and the node holds scan data until the ring reset.
+        if (complete && reply[reply.size() - 1] != REFUSED && ring_reset_edges == 0 && ring_release_edges > 6
+            && !lapsed)
           fail($sformatf("packet %h %h answered %h", bytes[0], bytes[1], reply[reply.size() - 1]));
         ring_refused++;
         attempts++;
@@ -689,6 +744,25 @@
   localparam bit [31:0] START_CLASSES = 32'h8000_000F;
   localparam int START_FRAME_CLASSES = 4;
 
+  // Core reset around one write or commit: rst_n falls after this many ring edges from the master's
+  // start, and its answer byte is swept from E-2 to E13, where E1 is the first ring edge after the fall
+  localparam int ANSWER_RESET_EDGE = 8;
+  localparam int ANSWER_FIRST_EDGE = -2;
+  localparam int ANSWER_LAST_EDGE = 13;
+  localparam int ANSWER_RESET_PERIODS = 8;
+  localparam int ANSWER_SYMBOLS = 40;
+  localparam int ANSWER_COMMIT = 0;
+  localparam int ANSWER_STAGE = 1;
+  localparam int ANSWER_CONTROL = 2;
+  localparam string ANSWER_NAMES[3] = '{"commit", "staging write", "CONTROL write"};
+
+  // Scan shift at the tester's rate
+  localparam real SHIFT_PERIOD_NS = 10.0;
+  localparam int SHIFT_CYCLES = 40;
+  localparam bit [31:0] SHIFT_CLASSES = 32'h0000_000F;
+  localparam int SHIFT_FRAME_CLASSES = 4;
+  localparam int SHIFT_SYMBOLS = 200;
+
   // Sequences
   // The tasks sit in a class so that the simulator builds each of them once.
   class bench_sequence;
@@ -1581,6 +1655,8 @@
       logic [7:0] packet[$];
       logic [7:0] reply[$];
       bit complete;
+      logic [3:0] status;
+      int held_writes;
 
       table_source = new_table();
       load_table(table_source);
@@ -1625,8 +1701,11 @@
         wait_idle_and_check("after a core reset alone", 1'b0);
       end
 
-      // Core reset across a FRAME_HOLD = 0 write's handshake. The write lands before the reset or not at
-      // all, so FRAME_HOLD reads 1 afterwards either way.
+      // Core reset across a FRAME_HOLD = 0 write's handshake, which the ring has answered 0x01. At 0 cycles
+      // the reset begins before the request reaches the core, so the write is performed after the reset
+      // and FRAME_HOLD reads 0. Later the core may have performed it already, and then FRAME_HOLD reads 0
+      // if the request is taken once more after the reset, or 1 if the handshake had ended.
+      held_writes = 0;
       for (int cycles = 0; cycles < 10; cycles++) begin
         write(CONTROL, 16'h0001);
         packet_write(packet, 8'h00, CONTROL, 16'h0000);
@@ -1637,8 +1716,16 @@
         core_reset();
         repeat (12)
           @(posedge ring_clk);
-        check_status($sformatf("core reset %0d ring cycles after a FRAME_HOLD write", cycles), 4'b0101);
+        read_status(status);
+        if (status[STATUS_COMMIT_READY] === 1'b0)
+          held_writes++;
+        if (cycles == 0)
+          check_status_bits("core reset at once after a FRAME_HOLD = 0 write", 4'b0001, 4'b1111);
+        else
+          check_status_bits($sformatf("core reset %0d ring cycles after a FRAME_HOLD = 0 write", cycles), 4'b0001,
+                            4'b1011);
       end
+      note($sformatf("FRAME_HOLD = 0 write performed after the core reset %0d times of 10", held_writes));
       write(FRAME_SYMBOLS, 600);
       write(CONTROL, 16'h0000);
 
@@ -1819,7 +1906,8 @@
 
     // Assert the reset of the kind now. A core reset drops the traffic and offers the given frame
     // during the reset, so that its first beat and parameter set wait at the ports when it ends.
-    task automatic reset_begin(input int kind, input rans_frame frame);
+    // A stream that is not released waits in the bench instead.
+    task automatic reset_begin(input int kind, input rans_frame frame, input bit release_now = 1'b1);
       reset_start = $realtime;
       if (kind != RESET_RING)
         rst_n = 1'b0;
@@ -1834,7 +1922,7 @@
         frame_symbols_model = 0;
         latents_forbidden = 1'b1;
         if (frame != null)
-          queue_frame(frame);
+          queue_frame(frame, release_now);
       end
     endtask
 
@@ -1882,6 +1970,7 @@
     task automatic finish_recovery(input string where, input int symbols);
       write(FRAME_SYMBOLS, symbols);
       latents_forbidden = 1'b0;
+      release_stream(next_frame_index - 1);
       write(CONTROL, 16'h0000);
       wait_all_done();
       wait_idle_and_check(where, 1'b0);
@@ -1995,6 +2084,7 @@
       int symbols;
       int refusals;
       int j;
+      logic [3:0] status;
 
       // The block is idle with FRAME_HOLD set, and the last write's handshake has ended
       repeat (8)
@@ -2014,7 +2104,7 @@
       frame = null;
       if (kind != RESET_RING)
         frame = new_frame(symbols, 0, START_FRAME_CLASSES);
-      reset_begin(kind, frame);
+      reset_begin(kind, frame, 1'b0);
       reset_end(kind);
 
       // A reset from the sixth edge on comes after the answer byte has gone out accepted
@@ -2025,9 +2115,21 @@
       else if (ring_edges >= 6)
         fail($sformatf("%s: the write under test was not answered accepted", where));
 
-      // A core reset undoes the write whether it landed or not
+      // A refused write leaves FRAME_HOLD set. An accepted one that the core had not yet taken when a core
+      // reset alone began (the reset before the answer byte) is performed after the reset. Otherwise the
+      // core may have performed it already, and both resets may drop it, so FRAME_HOLD is not judged.
+      // The frame's stream waits until FRAME_SYMBOLS is written, since a cleared FRAME_HOLD would start it.
       if (kind != RESET_RING) begin
-        core_recovery(kind, where, symbols);
+        packet_read(packet, 8'h00, STATUS);
+        if (!answered)
+          first_access(where, packet, (kind == RESET_CORE) ? -1 : 1, 8'h05, 8'hFF);
+        else if (kind == RESET_CORE && ring_edges <= 5)
+          first_access(where, packet, -1, 8'h01, 8'hFF);
+        else
+          first_access(where, packet, (kind == RESET_CORE) ? -1 : 1, 8'h01, 8'hFB);
+        read_status(status);
+        frame_hold_model = status[STATUS_COMMIT_READY];
+        finish_recovery(where, symbols);
         write(CONTROL, 16'h0001);
         return;
       end
@@ -3146,30 +3248,489 @@
         fail($sformatf("case %s: FRAME_ERROR flags of the frames disagree with the case", name));
     endtask
 
+    // Writes and commits answered around a core reset
+
+    // Class 0 in two versions that differ in the lower half alone, and the one the block holds
+    rans_table answer_tables[2];
+    int answer_current;
+
+    // The expected answer for an answer byte sampled at E[edge_number]. The ring sees the fall from
+    // E2 and the rise from E2', which is E[ANSWER_RESET_PERIODS + 2]. COMMIT_READY may come one edge
+    // after that, so a commit at E3' may still be refused.
+    function automatic bit answer_allowed(input int kind, input int edge_number, input logic [7:0] answer);
+      if (kind == ANSWER_COMMIT && edge_number == ANSWER_RESET_PERIODS + 3)
+        return answer == ACCEPTED || answer == REFUSED;
+      if (edge_number <= 2 || edge_number >= ANSWER_RESET_PERIODS + 3)
+        return answer == ACCEPTED;
+      return answer == REFUSED;
+    endfunction
+
+    // Send one packet with its answer byte at E[edge_number] and pulse rst_n around it for eight ring
+    // periods. Gives the answer (0x00 for a packet that did not come back whole) and the time from
+    // the fall to the answer byte.
+    task automatic answer_point(input logic [7:0] packet[$], input int edge_number, output logic [7:0] answer,
+                                output real offset_ns);
+      logic [7:0] reply[$];
+      bit complete;
+      int delay;
+      realtime phase;
+      realtime fall;
+      realtime answer_time;
+
+      // Let the last handshake end, then start the master and the reset from one point
+      repeat (8)
+        @(posedge ring_clk);
+      #(2ns);
+      delay = ANSWER_RESET_EDGE + edge_number - 2 - answer_position(packet[1][7:6]);
+      phase = (6.0 + 0.5 * real'(((edge_number + 2) * 7) % 16)) * 1ns;
+      fork
+        begin
+          repeat (ANSWER_RESET_EDGE)
+            @(posedge ring_clk);
+          #(phase);
+          rst_n = 1'b0;
+          fall = $realtime;
+          #(real'(ANSWER_RESET_PERIODS) * ring_period_ns * 1ns);
+          rst_n = 1'b1;
+        end
+        begin
+          repeat (ANSWER_RESET_EDGE + edge_number)
+            @(posedge ring_clk);
+          answer_time = $realtime;
+        end
+        ring_exchange(packet, reply, complete, delay);
+      join
+      frame_hold_model = 1'b1;
+      frame_symbols_model = 0;
+      answer = complete ? reply[reply.size() - 1] : 8'h00;
+      offset_ns = (answer_time - fall) / 1ns;
+      repeat (4)
+        @(posedge ring_clk);
+    endtask
+
+    // A frame of class 0 whose latents differ between the two tables
+    function automatic rans_frame telling_frame(input rans_table expected, input rans_table other,
+                                                output rans_frame alternative);
+      rans_frame frame;
+      bit alike;
+      do begin
+        frame = make_frame(expected, ANSWER_SYMBOLS, 0, 1);
+        alternative = frame.copy_inputs();
+        alternative.decode(other);
+        alike = 1'b1;
+        foreach (frame.latents[i])
+          if (frame.latents[i] !== alternative.latents[i])
+            alike = 1'b0;
+      end while (alike);
+      return frame;
+    endfunction
+
+    // Decode a frame that tells the tables apart. Gives 1 if it matched the expected table, 0 if the
+    // other one, and -1 for neither. FRAME_HOLD is set again and a wrong table's error cleared after it.
+    task automatic answer_decode(input string where, input rans_table expected, input rans_table other,
+                                 output int seen);
+      rans_frame frame;
+      rans_frame alternative;
+      frame = telling_frame(expected, other, alternative);
+      if (frame_symbols_model != ANSWER_SYMBOLS)
+        write(FRAME_SYMBOLS, ANSWER_SYMBOLS);
+      queue_frame(frame, 1'b1, alternative);
+      write(CONTROL, 16'h0000);
+      wait_frame_done(frame.index, 20000);
+      write(CONTROL, 16'h0003);
+      wait_idle_and_check(where, 1'b0);
+      seen = -1;
+      if (frame_matches.exists(frame.index) && frame_matches[frame.index] == 2'b01)
+        seen = 1;
+      else if (frame_matches.exists(frame.index) && frame_matches[frame.index] == 2'b10)
+        seen = 0;
+    endtask
+
+    // Bring the staging word to the lower half of a table, writing only the bounds that differ
+    task automatic stage_lower_half(input rans_table source);
+      for (int j = 0; j < 16; j++)
+        if (!stage_known[j] || stage_model[j] !== source.word[0][0][j])
+          write(STAGE + j, source.word[0][0][j]);
+    endtask
+
+    // One commit of class 0, half 0, with the other table's lower half staged
+    task automatic answer_commit(input int edge_number);
+      logic [7:0] packet[$];
+      logic [7:0] answer;
+      real offset_ns;
+      string where;
+      string effect;
+      int seen;
+      int refusals;
+      rans_table staged;
+      rans_table held;
+
+      held = answer_tables[answer_current];
+      staged = answer_tables[1 - answer_current];
+      stage_lower_half(staged);
+      if (frame_symbols_model != ANSWER_SYMBOLS)
+        write(FRAME_SYMBOLS, ANSWER_SYMBOLS);
+      packet_commit(packet, 8'h00, 0, 0);
+      answer_point(packet, edge_number, answer, offset_ns);
+      where = $sformatf("commit answered at E%0d", edge_number);
+      check_status({where, ", after the reset"}, 4'b0101);
+
+      if (answer == ACCEPTED) begin
+        answer_decode(where, staged, held, seen);
+        effect = (seen == 1) ? "performed" : "not performed";
+        if (seen != 1)
+          fail($sformatf("%s: answered 0x01, but the frame decoded with the old lower half", where));
+
+        // Follow the block, so that a lost commit does not spoil the next point
+        if (seen != 0)
+          answer_current = 1 - answer_current;
+      end else begin
+        answer_decode(where, held, staged, seen);
+        effect = (seen == 1) ? "table unchanged" : "table changed";
+        if (seen != 1)
+          fail($sformatf("%s: answered %h, but the frame decoded with the staged lower half", where, answer));
+        commit_entry(0, 0, refusals);
+        answer_decode({where, ", sent again"}, staged, held, seen);
+        effect = {effect, (seen == 1) ? ", sent again and performed" : ", sent again and NOT performed"};
+        answer_current = 1 - answer_current;
+      end
+      answer_report(ANSWER_COMMIT, edge_number, offset_ns, answer, effect);
+    endtask
+
+    // One staging write of a bound of class 0's lower half, then a commit that shows it
+    task automatic answer_stage(input int edge_number);
+      logic [7:0] packet[$];
+      logic [7:0] answer;
+      logic [15:0] value;
+      real offset_ns;
+      string where;
+      string effect;
+      int seen;
+      int refusals;
+      int j;
+      rans_table held;
+      rans_table changed;
+
+      held = answer_tables[answer_current];
+      stage_lower_half(held);
+      if (frame_symbols_model != ANSWER_SYMBOLS)
+        write(FRAME_SYMBOLS, ANSWER_SYMBOLS);
+      j = 1 + (edge_number - ANSWER_FIRST_EDGE) % 14;
+      value = held.word[0][0][j - 1] + (held.word[0][0][j + 1] - held.word[0][0][j - 1]) / 4;
+      changed = new();
+      changed.copy_from(held);
+      changed.word[0][0][j] = value;
+      packet_write(packet, 8'h00, STAGE + j, value);
+      answer_point(packet, edge_number, answer, offset_ns);
+      where = $sformatf("staging write of bound %0d answered at E%0d", j, edge_number);
+      check_status({where, ", after the reset"}, 4'b0101);
+
+      // The commit that follows takes whatever the staging word holds
+      if (answer == ACCEPTED)
+        stage_model[j] = value;
+      commit_entry(0, 0, refusals);
+      if (answer == ACCEPTED) begin
+        answer_decode(where, changed, held, seen);
+        effect = (seen == 1) ? "performed" : "not performed";
+        if (seen != 1)
+          fail($sformatf("%s: answered 0x01, but the committed entry has the old bound", where));
+      end else begin
+        answer_decode(where, held, changed, seen);
+        effect = (seen == 1) ? "staging unchanged" : "staging changed";
+        if (seen != 1)
+          fail($sformatf("%s: answered %h, but the committed entry has the new bound", where, answer));
+        write(STAGE + j, value);
+        commit_entry(0, 0, refusals);
+        answer_decode({where, ", sent again"}, changed, held, seen);
+        effect = {effect, (seen == 1) ? ", sent again and performed" : ", sent again and NOT performed"};
+      end
+
+      // Put the bound back
+      write(STAGE + j, held.word[0][0][j]);
+      commit_entry(0, 0, refusals);
+      answer_report(ANSWER_STAGE, edge_number, offset_ns, answer, effect);
+    endtask
+
+    // One CONTROL write with FRAME_HOLD = 0. A performed write lets the next frame start without
+    // another write; FRAME_SYMBOLS is written first, since a frame started at 0 symbols would hide it.
+    task automatic answer_control(input int edge_number);
+      logic [7:0] packet[$];
+      logic [7:0] answer;
+      logic [3:0] status;
+      real offset_ns;
+      string where;
+      string effect;
+      bit started;
+      rans_frame frame;
+
+      if (frame_symbols_model != ANSWER_SYMBOLS)
+        write(FRAME_SYMBOLS, ANSWER_SYMBOLS);
+      packet_write(packet, 8'h00, CONTROL, 16'h0000);
+      answer_point(packet, edge_number, answer, offset_ns);
+      where = $sformatf("CONTROL write answered at E%0d", edge_number);
+
+      // A write answered before the fall may have been performed before the reset as well, and is
+      // then taken again only if its request is still up
+      read_status(status);
+      if (status[3] !== 1'b0 || status[STATUS_IDLE] !== 1'b1 || status[STATUS_FRAME_ERROR] !== 1'b0)
+        fail($sformatf("%s: STATUS %b after the reset", where, status));
+      if (answer == ACCEPTED && edge_number >= 0 && status[STATUS_COMMIT_READY] !== 1'b0)
+        fail($sformatf("%s: answered 0x01, but FRAME_HOLD reads 1 after the reset", where));
+      if (answer != ACCEPTED && status[STATUS_COMMIT_READY] !== 1'b1)
+        fail($sformatf("%s: answered %h, but FRAME_HOLD reads 0 after the reset", where, answer));
+
+      // Offer a frame with no further CONTROL write
+      write(FRAME_SYMBOLS, ANSWER_SYMBOLS);
+      frame = make_frame(answer_tables[answer_current], ANSWER_SYMBOLS, 0, 1);
+      queue_frame(frame);
+      repeat (400)
+        @(posedge clk);
+      started = beats_of(frame.index) > 0;
+      if (answer == ACCEPTED && edge_number >= 0 && !started)
+        fail($sformatf("%s: answered 0x01, but the frame does not start", where));
+      if (answer != ACCEPTED && started)
+        fail($sformatf("%s: answered %h, but the frame starts with no further write", where, answer));
+      if (answer == ACCEPTED && started)
+        effect = "performed, frame starts";
+      else if (answer == ACCEPTED)
+        effect = (edge_number < 0) ? "taken before the reset alone, frame held" : "not performed, frame held";
+      else
+        effect = started ? "frame starts" : "frame held";
+
+      // Send it again where it was refused, or release a frame that a lost write left held
+      if (!started) begin
+        write(CONTROL, 16'h0000);
+        if (answer != ACCEPTED)
+          effect = {effect, ", sent again and the frame starts"};
+      end
+      wait_frame_done(frame.index, 20000);
+      write(CONTROL, 16'h0003);
+      wait_idle_and_check(where, 1'b0);
+      answer_report(ANSWER_CONTROL, edge_number, offset_ns, answer, effect);
+    endtask
+
+    int answer_misses = 0;
+
+    function automatic void answer_report(input int kind, input int edge_number, input real offset_ns,
+                                          input logic [7:0] answer, input string effect);
+      bit allowed;
+      allowed = answer_allowed(kind, edge_number, answer);
+      note($sformatf("%s, answer byte at E%0d (%0.1f ns after rst_n fell): %h%s, %s", ANSWER_NAMES[kind],
+                     edge_number, offset_ns, answer, allowed ? "" : " (not the expected answer)", effect));
+      if (!allowed) begin
+        answer_misses++;
+        fail($sformatf("%s answered %h at E%0d, expected %s", ANSWER_NAMES[kind], answer, edge_number,
+                       answer_allowed(kind, edge_number, REFUSED) ? (answer_allowed(kind, edge_number, ACCEPTED)
+                       ? "01 or 02" : "02") : "01"));
+      end
+    endfunction
+
+    task automatic test_reset_answers();
+      int unsigned frequencies[SYMBOLS];
+
+      // Class 0 flat, and the same with bound j = j x 1820 in the lower half, below the midpoint 32768
+      for (int version = 0; version < 2; version++) begin
+        for (int symbol = 0; symbol < SYMBOLS; symbol++)
+          frequencies[symbol] = 2048;
+        if (version == 1) begin
+          for (int symbol = 0; symbol < 15; symbol++)
+            frequencies[symbol] = 1820;
+          frequencies[15] = 32768 - 15 * 1820;
+        end
+        answer_tables[version] = new();
+        answer_tables[version].copy_from(loaded_table);
+        answer_tables[version].set_frequencies(0, frequencies);
+      end
+      load_table(answer_tables[0], 32'h1);
+      answer_current = 0;
+      write(FRAME_SYMBOLS, ANSWER_SYMBOLS);
+      check_status("class 0 loaded", 4'b0101);
+
+      // Every point runs, so that the whole sweep is reported
+      keep_going = 1'b1;
+      for (int kind = 0; kind < 3; kind++) begin
+        note($sformatf("%s swept from E%0d to E%0d around a core reset of %0d ring periods", ANSWER_NAMES[kind],
+                       ANSWER_FIRST_EDGE, ANSWER_LAST_EDGE, ANSWER_RESET_PERIODS));
+        for (int edge_number = ANSWER_FIRST_EDGE; edge_number <= ANSWER_LAST_EDGE; edge_number++)
+          case (kind)
+            ANSWER_COMMIT: answer_commit(edge_number);
+            ANSWER_STAGE: answer_stage(edge_number);
+            default: answer_control(edge_number);
+          endcase
+      end
+      keep_going = 1'b0;
+      note($sformatf("%0d answers differ from the expected ones", answer_misses));
+    endtask
+
+    // Scan shift, then both resets
+
+    // Move both clocks to new periods and wait for their first edge on the new grid
+    task automatic set_clock_periods(input real core_ns, input real ring_ns);
+      core_period_next = core_ns;
+      ring_period_next = ring_ns;
+      clock_switch_time = $realtime + (2.0 * ring_period_ns + 5.0) * 1ns;
+      clock_switch_pending = 2'b11;
+      wait (clock_switch_pending == 2'b00);
+      @(posedge clk);
+      note($sformatf("clk period %0.5f ns, ring_clk period %0.1f ns", core_ns, ring_ns));
+    endtask
+
+    // Shift at the tester's rate with scan_en changed between clk edges, then return to the rated clocks.
+    // The outputs are not judged from the shift until the next core reset.
+    task automatic scan_shift(input real rated_ns, input real rated_ring_ns, input bit hold_ports);
+      if (hold_ports) begin
+        ports_held = 1'b1;
+        latent_block = 1000000;
+      end
+      set_clock_periods(SHIFT_PERIOD_NS, SHIFT_PERIOD_NS);
+      repeat (4)
+        @(posedge clk);
+      @(negedge clk);
+      scan_en = 1'b1;
+      shift_pending = 1'b1;
+      note("scan_en at 1");
+      repeat (SHIFT_CYCLES)
+        @(posedge clk);
+      @(negedge clk);
+      scan_en = 1'b0;
+      note($sformatf("scan_en at 0 after %0d clk cycles", SHIFT_CYCLES));
+      ports_held = 1'b0;
+      latent_block = 0;
+      repeat (4)
+        @(posedge clk);
+      set_clock_periods(rated_ns, rated_ring_ns);
+    endtask
+
+    // After both resets: load the classes again as after power-up, and decode two frames
+    task automatic shift_recovery(input string where, input rans_table table_source);
+      shift_pending = 1'b0;
+      frame_hold_model = 1'b1;
+      frame_symbols_model = 0;
+      foreach (stage_known[j])
+        stage_known[j] = 1'b0;
+      repeat (4)
+        @(posedge ring_clk);
+      check_status(where, 4'b0101);
+      set_throttle(0, 0, 0);
+      load_table(table_source, SHIFT_CLASSES);
+      write(FRAME_SYMBOLS, SHIFT_SYMBOLS);
+      repeat (2)
+        queue_frame(new_frame(SHIFT_SYMBOLS, 0, SHIFT_FRAME_CLASSES));
+      write(CONTROL, 16'h0000);
+      wait_all_done();
+      wait_idle_and_check(where, 1'b0);
+    endtask
+
+    // A frame stalled by latent_ready at 0 with every input held through the shift
+    task automatic shift_in_frame(input rans_table table_source, input real rated_ns, input real rated_ring_ns);
+      rans_frame frame;
+      note("scan shift in a stalled frame");
+      set_throttle(0, 0, 0);
+      if (frame_symbols_model != SHIFT_SYMBOLS)
+        write(FRAME_SYMBOLS, SHIFT_SYMBOLS);
+      frame = new_frame(SHIFT_SYMBOLS, 0, SHIFT_FRAME_CLASSES);
+      queue_frame(frame);
+      write(CONTROL, 16'h0000);
+      wait_frame_beats(frame.index, 60);
+      scan_shift(rated_ns, rated_ring_ns, 1'b1);
+      repeat (20)
+        @(posedge clk);
+      both_resets();
+      shift_recovery("both resets after a shift in a frame", table_source);
+    endtask
+
+    // Throttled frames and ring reads and writes running through the shift and into both resets
+    task automatic shift_in_traffic(input rans_table table_source, input real rated_ns, input real rated_ring_ns);
+      int first;
+      note("scan shift in traffic");
+      set_throttle(20, 20, 40);
+      if (frame_symbols_model != SHIFT_SYMBOLS)
+        write(FRAME_SYMBOLS, SHIFT_SYMBOLS);
+      first = next_frame_index;
+      repeat (3)
+        queue_frame(new_frame(SHIFT_SYMBOLS, 0, SHIFT_FRAME_CLASSES));
+      write(CONTROL, 16'h0000);
+      background_running = 1'b1;
+      fork
+        while (background_running) begin
+          logic [3:0] seen;
+          case (driver_random(3))
+            0: read_status(seen);
+            1: write(STAGE + driver_random(16), driver_random(65536));
+            default: write(FRAME_SYMBOLS, SHIFT_SYMBOLS);
+          endcase
+          repeat (driver_random(3))
+            @(posedge ring_clk);
+        end
+      join_none
+      wait_frame_beats(first + 1, random_range(20, 150));
+      scan_shift(rated_ns, rated_ring_ns, 1'b0);
+      repeat (random_range(5, 40))
+        @(posedge clk);
+      both_resets();
+      background_running = 1'b0;
+      wait (requests_done == requests_issued);
+      shift_recovery("both resets after a shift in traffic", table_source);
+    endtask
+
+    task automatic test_shift_resume();
+      rans_table table_source;
+      real rated_ns;
+      real rated_ring_ns;
+      rated_ns = period_ns;
+      rated_ring_ns = ring_period_ns;
+      table_source = new_table();
+      load_table(table_source, SHIFT_CLASSES);
+      if (case_name != "traffic")
+        shift_in_frame(table_source, rated_ns, rated_ring_ns);
+      if (case_name != "frame")
+        shift_in_traffic(table_source, rated_ns, rated_ring_ns);
+    endtask
+
   endclass
 
-  // Main sequence
+  // Main sequence. A run may name several tests, joined by plus signs, each from power-up,
+  // since the sign-off takes twelve runs at most.
   initial begin
     bench_sequence bench;
+    string names[$];
+    int start;
     bench = new();
     wait (clocks_ready);
-    note($sformatf("test %s, seed %0d, clk period %0.5f ns", test_name, seed, period_ns));
-    if (test_name != "random_start")
-      bench.power_up();
-    case (test_name)
-      "workload": bench.test_workload();
-      "throttle": bench.test_throttle();
-      "stalls": bench.test_stalls();
-      "tables": bench.test_tables();
-      "frame_symbols": bench.test_frame_symbols();
-      "ring_reset": bench.test_ring_reset();
-      "resets": bench.test_resets();
-      "errors": bench.test_errors();
-      "ring": bench.test_ring();
-      "model_case": bench.test_model_case();
-      "random_start": bench.test_random_start();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == "+") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (names[n]) begin
+      if (n > 0) begin
+        repeat (20)
+          @(posedge clk);
+        if (expected_queue.size() != 0)
+          fail($sformatf("%0d latent beats of test %s never arrived", expected_queue.size(), names[n - 1]));
+      end
+      note($sformatf("test %s, seed %0d, clk period %0.5f ns", names[n], seed, period_ns));
+      if (names[n] != "random_start")
+        bench.power_up();
+      case (names[n])
+        "workload": bench.test_workload();
+        "throttle": bench.test_throttle();
+        "stalls": bench.test_stalls();
+        "tables": bench.test_tables();
+        "frame_symbols": bench.test_frame_symbols();
+        "ring_reset": bench.test_ring_reset();
+        "resets": bench.test_resets();
+        "errors": bench.test_errors();
+        "ring": bench.test_ring();
+        "model_case": bench.test_model_case();
+        "random_start": bench.test_random_start();
+        "reset_answers": bench.test_reset_answers();
+        "shift_resume": bench.test_shift_resume();
+        default: fail($sformatf("unknown test %s", names[n]));
+      endcase
+    end
 
     repeat (20)
       @(posedge clk);
