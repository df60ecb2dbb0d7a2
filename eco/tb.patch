Release 1.1 testbench of the ring node: every case of the interface specification's Packet length
table, checked against a model of the node and followed by an access that shows its effect, and tail
bytes checked to come back unchanged. Applied with patch -p1 to a copy of the 1.0 bench under build/.

--- a/tb/rans_decoder_tb.sv
+++ b/tb/rans_decoder_tb.sv
@@ -113,13 +113,15 @@
 
   // Error reporting
   int error_count = 0;
+  bit keep_going = 1'b0;
   longint cycle = 0;
   longint ring_cycle = 0;
 
   function automatic void fail(input string message);
     error_count++;
     $display("ERROR at %0.4f us, clk cycle %0d, ring cycle %0d: %s", $realtime / 1us, cycle, ring_cycle, message);
-    if (error_count >= 5) begin
+    // The ring cases report each of their own failures and run on to the next case
+    if (error_count >= 5 && !keep_going) begin
       $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
       $finish;
     end
@@ -318,6 +320,8 @@
   int last_latent_frame = -1;
   bit hold_pending = 1'b0;
   logic [63:0] held_data;
+  bit latent_capture = 1'b0;
+  logic [63:0] captured_latents[$];
 
   // Hold latent_ready from a chosen beat of a frame until the sequence clears latent_block
   int hold_frame = -1;
@@ -361,7 +365,9 @@
     end
 
     // A frame with an alternative passes when all its beats match one of the two
-    if (core_checks_on && latent_valid === 1'b1 && latent_ready) begin
+    if (core_checks_on && latent_valid === 1'b1 && latent_ready && latent_capture) begin
+      captured_latents.push_back(latent_data);
+    end else if (core_checks_on && latent_valid === 1'b1 && latent_ready) begin
       if (latents_forbidden) begin
         fail($sformatf("latent beat %h while no frame may run", latent_data));
       end else if (expected_queue.size() == 0) begin
@@ -501,7 +507,9 @@
           if (pending_type == 2'b00 && ring_out_data != ACCEPTED)
             fail("read refused");
         end else if (pending_taken && pending_position > answer_position(pending_type)) begin
-          // longer packets are never sent; nothing to compare
+          if (ring_out_data !== pending_data)
+            fail($sformatf("tail byte %0d forwarded as %h, expected %h unchanged", pending_position, ring_out_data,
+                           pending_data));
         end else if (pending_taken && pending_type == 2'b00 && pending_position == 2) begin
           if (ring_out_data !== 8'h00)
             fail($sformatf("read data high byte %h", ring_out_data));
@@ -1432,8 +1440,8 @@
 
       // Packets with idle bytes between them: 0 read of STATUS, 1 CONTROL write, 2 CONTROL write for
       // ID 1 to 3, 3 short CONTROL write, 4 reserved type, 5 read of another address, 6 long CONTROL
-      // write, which is answered but not acted on, 7 long packet for ID 1 to 3. Every kind comes once,
-      // in random order, with a second CONTROL write.
+      // write, which is acted on when answered accepted, 7 long packet for ID 1 to 3. Every kind comes
+      // once, in random order, with a second CONTROL write.
       kinds = '{0, 1, 2, 3, 4, 5, 6, 7, 1};
       for (int i = kinds.size() - 1; i > 0; i--) begin
         int other;
@@ -1528,15 +1536,16 @@
           if (!ring_log[e][18])
             reset_edge = e;
 
-        // Whole CONTROL writes decide FRAME_HOLD by their answer, which leaves the node one edge after
-        // the answer byte went in. A write accepted just before the reset may be lost with its handshake.
+        // CONTROL writes of five bytes or more decide FRAME_HOLD by their answer, which leaves the node one
+        // edge after the answer byte went in. A write accepted just before the reset may be lost with its
+        // handshake.
         possible[0] = hold_start == 1'b0;
         possible[1] = hold_start == 1'b1;
         for (int e = 1; e + 5 < ring_log.size(); e++) begin
           if (!ring_log[e][17] || ring_log[e - 1][17])
             continue;
           if (ring_log[e][15:8] != 8'h00 || ring_log[e + 1][15:8] != {2'b01, 6'(CONTROL)} || !ring_log[e + 2][17]
-              || !ring_log[e + 3][17] || !ring_log[e + 4][17] || ring_log[e + 5][17])
+              || !ring_log[e + 3][17] || !ring_log[e + 4][17])
             continue;
           value = ring_log[e + 3][8];
           if (!ring_log[e + 5][16] || ring_log[e + 5][7:0] != ACCEPTED)
@@ -1550,7 +1559,7 @@
         end
         read_status(status);
         if (!possible[status[STATUS_COMMIT_READY]])
-          fail($sformatf("ring reset at byte %0d: FRAME_HOLD %b comes from no whole packet", offset,
+          fail($sformatf("ring reset at byte %0d: FRAME_HOLD %b comes from no accepted CONTROL write", offset,
                          status[STATUS_COMMIT_READY]));
       end
       note($sformatf("%0d resets applied, %0d bytes dropped by the node", stream_bytes.size(), ring_bytes_dropped));
@@ -2403,6 +2412,607 @@
         fail("no staging write or commit was refused with back-to-back packets");
       note($sformatf("%0d refusals with back-to-back packets", total));
       run_table_frame("frame after refused staging writes");
+
+      ring_length_cases();
+    endtask
+
+    // Packet length cases of the ring node
+    string case_problems;
+    int ring_cases_run = 0;
+    int ring_cases_failed = 0;
+    int steady_class;
+
+    function automatic void case_begin();
+      case_problems = "";
+    endfunction
+
+    function automatic void case_problem(input string text);
+      case_problems = (case_problems == "") ? text : {case_problems, "; ", text};
+    endfunction
+
+    function automatic void case_end(input string name, input string detail);
+      ring_cases_run++;
+      if (case_problems == "") begin
+        $display("note: ring case %s: pass, %s", name, detail);
+      end else begin
+        ring_cases_failed++;
+        $display("note: ring case %s: FAIL, %s", name, case_problems);
+        fail($sformatf("ring case %s: %s", name, case_problems));
+      end
+    endfunction
+
+    // Let the last write's handshake end and STATUS settle
+    task automatic ring_settle();
+      repeat (16)
+        @(posedge ring_clk);
+    endtask
+
+    task automatic case_status(input string where, input logic [3:0] expected);
+      logic [3:0] status;
+      read_status(status);
+      if (status !== expected)
+        case_problem($sformatf("%s: STATUS %b, expected %b", where, status, expected));
+    endtask
+
+    // FRAME_HOLD set, the block idle and ready for a commit
+    task automatic case_hold();
+      write(CONTROL, 16'h0001);
+      ring_settle();
+      case_status("with FRAME_HOLD set", 4'b0101);
+    endtask
+
+    function automatic void add_tail(ref logic [7:0] packet[$], input int low, input int high);
+      repeat (random_range(low, high))
+        packet.push_back(random_percent(30) ? 8'h00 : 8'(random32()));
+    endfunction
+
+    function automatic void append(ref logic [7:0] packet[$], input logic [7:0] more[$]);
+      foreach (more[i])
+        packet.push_back(more[i]);
+    endfunction
+
+    // Send one run of bytes once and compare what comes back with the node model
+    task automatic case_packet(input logic [7:0] packet[$], input bit accept, input bit commit_ready,
+                               input logic [3:0] status, output bit acted, output logic [7:0] reply[$]);
+      logic [7:0] expected[$];
+      bit complete;
+      ring_exchange(packet, reply, complete);
+      ring_node_expect(packet, 0, accept, commit_ready, status, expected, acted);
+      if (!ring_bytes_equal(reply, expected))
+        case_problem($sformatf("sent %s, returned %s, expected %s", ring_bytes_text(packet), ring_bytes_text(reply),
+                               ring_bytes_text(expected)));
+    endtask
+
+    // Drive a raw stream with the ring to the bench alone and collect the runs that come back
+    task automatic case_raw(input logic [7:0] stream_bytes[$], input bit stream_valid[$], output logic [7:0] runs[$][$]);
+      logic [7:0] run[$];
+      int first;
+      ring_lock();
+      ring_out_lengths.delete();
+      ring_out_bytes.delete();
+      foreach (stream_bytes[i]) begin
+        @(posedge ring_clk);
+        #(RING_DRIVE_DELAY);
+        ring_in_valid = stream_valid[i];
+        ring_in_data = stream_bytes[i];
+      end
+      @(posedge ring_clk);
+      #(RING_DRIVE_DELAY);
+      ring_in_valid = 1'b0;
+      ring_in_data = driver_random(256);
+      repeat (4)
+        @(posedge ring_clk);
+      runs.delete();
+      first = 0;
+      foreach (ring_out_lengths[i]) begin
+        run.delete();
+        for (int b = 0; b < ring_out_lengths[i]; b++)
+          run.push_back(ring_out_bytes[first + b]);
+        first += ring_out_lengths[i];
+        runs.push_back(run);
+      end
+      ring_unlock();
+    endtask
+
+    // A flat upper half with a little jitter, so that every bound moves against the chained classes
+    function automatic void flat_half(output logic [15:0] word[16]);
+      for (int j = 0; j < 16; j++)
+        word[j] = 16'(32768 + 2048 * j + random_below(1024));
+    endfunction
+
+    task automatic set_staging(input logic [15:0] word[16]);
+      for (int j = 0; j < 16; j++)
+        if (!stage_known[j] || stage_model[j] !== word[j])
+          write(STAGE + j, word[j]);
+    endtask
+
+    function automatic rans_table table_with(input int class_index, input logic [15:0] word[16]);
+      rans_table result;
+      result = new();
+      result.copy_from(loaded_table);
+      result.word[class_index][1] = word;
+      result.midpoint[class_index] = word[0];
+      return result;
+    endfunction
+
+    // Run a frame with its latents captured instead of checked, then read STATUS
+    task automatic capture_frame(input rans_frame frame, output logic [63:0] latents[$], output logic [3:0] status);
+      int quiet;
+      int waited;
+      int seen;
+      captured_latents.delete();
+      latent_capture = 1'b1;
+      frame.index = next_frame_index++;
+      foreach (frame.stream[i]) begin
+        stream_queue.push_back(frame.stream[i]);
+        stream_last_queue.push_back(i == frame.stream.size() - 1);
+        stream_frame_queue.push_back(frame.index);
+      end
+      foreach (frame.params[i]) begin
+        param_queue.push_back(frame.params[i]);
+        param_frame_queue.push_back(frame.index);
+      end
+      release_stream(frame.index);
+      write(CONTROL, 16'h0000);
+      quiet = 0;
+      waited = 0;
+      seen = 0;
+      while (quiet < 300 && waited < 30000) begin
+        @(posedge clk);
+        waited++;
+        if (captured_latents.size() != seen) begin
+          seen = captured_latents.size();
+          quiet = 0;
+        end else if (stream_queue.size() == 0 && !stream_tvalid) begin
+          quiet++;
+        end
+      end
+      latents = captured_latents;
+      latent_capture = 1'b0;
+      read_status(status);
+    endtask
+
+    function automatic bit latents_equal(input logic [63:0] latents[$], input rans_frame frame);
+      if (latents.size() != frame.latents.size())
+        return 1'b0;
+      foreach (latents[i])
+        if (latents[i] !== frame.latents[i])
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Put the core back to a known state after a frame that went wrong
+    task automatic case_recover();
+      core_reset();
+      repeat (6)
+        @(posedge ring_clk);
+      case_status("after the core reset that follows a wrong frame", 4'b0101);
+    endtask
+
+    // A frame of the steady class must have exactly the given length
+    task automatic length_check(input int symbols);
+      rans_frame frame;
+      logic [63:0] latents[$];
+      logic [3:0] status;
+      frame = make_frame(loaded_table, symbols, 2, steady_class);
+      capture_frame(frame, latents, status);
+      if (latents_equal(latents, frame) && status === 4'b0001)
+        return;
+      if (latents.size() == symbols)
+        case_problem($sformatf("frame of %0d steps gave latents that differ, STATUS %b after it", symbols, status));
+      else
+        case_problem($sformatf("frame of %0d steps gave %0d latents, STATUS %b after it", symbols, latents.size(),
+                               status));
+      case_recover();
+    endtask
+
+    // A frame of one class's upper half: 0 when it follows the expected table, 1 the other, 2 neither
+    task automatic table_check(input int class_index, input rans_table expected_table, input rans_table other_table,
+                               input string other_meaning, output int outcome);
+      rans_frame frame;
+      rans_frame other;
+      logic [63:0] latents[$];
+      logic [3:0] status;
+      frame = make_frame(expected_table, 60, 2, class_index);
+      other = frame.copy_inputs();
+      other.decode(other_table);
+      if (frame_symbols_model != 60)
+        write(FRAME_SYMBOLS, 60);
+      capture_frame(frame, latents, status);
+      if (latents_equal(latents, frame) && status === 4'b0001) begin
+        outcome = 0;
+        return;
+      end
+      if (latents_equal(latents, other)) begin
+        outcome = 1;
+        case_problem($sformatf("class %0d decodes as if %s", class_index, other_meaning));
+      end else begin
+        outcome = 2;
+        case_problem($sformatf("class %0d decodes as neither table, STATUS %b", class_index, status));
+      end
+      case_recover();
+    endtask
+
+    task automatic ring_length_cases();
+      logic [7:0] packet[$];
+      logic [7:0] second[$];
+      logic [7:0] reply[$];
+      logic [7:0] expected[$];
+      logic [7:0] runs[$][$];
+      logic [7:0] stream_bytes[$];
+      bit stream_valid[$];
+      logic [15:0] word[16];
+      logic [15:0] value;
+      rans_table previous_table;
+      rans_table other;
+      int class_list[$];
+      int class_index;
+      int j;
+      int symbols;
+      int outcome;
+      int refusals;
+      int id;
+      bit acted;
+      bit first_acted;
+      string answer_text;
+
+      keep_going = 1'b1;
+      for (int c = 0; c < 30; c++)
+        class_list.push_back(c);
+      for (int i = class_list.size() - 1; i > 0; i--) begin
+        int other_index;
+        other_index = random_range(0, i);
+        class_index = class_list[i];
+        class_list[i] = class_list[other_index];
+        class_list[other_index] = class_index;
+      end
+      steady_class = class_list.pop_front();
+
+      // Long read
+      case_begin();
+      case_hold();
+      packet_read(packet, 8'h00, STATUS);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      case_status("normal read after it", 4'b0101);
+      case_end("long_read", $sformatf("%0d bytes, returned %s", packet.size(), ring_bytes_text(reply)));
+
+      // Long CONTROL write, seen through COMMIT_READY
+      case_begin();
+      case_hold();
+      packet_write(packet, 8'h00, CONTROL, 16'h0000);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted)
+        frame_hold_model = 1'b0;
+      ring_settle();
+      case_status("FRAME_HOLD from the long write", {1'b0, frame_hold_model, 2'b01});
+      case_hold();
+      case_end("long_write_control", $sformatf("%0d bytes answered %h, FRAME_HOLD cleared", packet.size(), reply[4]));
+
+      // Long FRAME_SYMBOLS write, seen through a frame's length
+      case_begin();
+      case_hold();
+      symbols = random_range(40, 70);
+      write(FRAME_SYMBOLS, symbols - 8);
+      ring_settle();
+      packet_write(packet, 8'h00, FRAME_SYMBOLS, symbols);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted)
+        frame_symbols_model = symbols;
+      length_check(frame_symbols_model);
+      case_end("long_write_frame_symbols", $sformatf("%0d bytes answered %h, frame of %0d steps", packet.size(),
+                                                     reply[4], frame_symbols_model));
+
+      // Long staging write, seen in a commit: the bound is first set off by 512
+      case_begin();
+      case_hold();
+      class_index = class_list.pop_front();
+      j = random_range(1, 15);
+      flat_half(word);
+      value = word[j];
+      word[j] = value + 16'd512;
+      set_staging(word);
+      ring_settle();
+      packet_write(packet, 8'h00, STAGE + j, value);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted)
+        stage_model[j] = value;
+      ring_settle();
+      commit_entry(class_index, 1, refusals);
+      word = stage_model;
+      word[j] = acted ? value + 16'd512 : value;
+      other = table_with(class_index, word);
+      table_check(class_index, loaded_table, other, $sformatf("STAGE[%0d] was %sritten", j, acted ? "not w" : "w"),
+                  outcome);
+      if (outcome == 1) begin
+        loaded_table.copy_from(other);
+        stage_model = word;
+      end
+      case_end("long_write_stage", $sformatf("STAGE[%0d], %0d bytes answered %h, class %0d decodes with it", j,
+                                             packet.size(), reply[4], class_index));
+
+      // Long commit of the staging word
+      case_begin();
+      case_hold();
+      class_index = class_list.pop_front();
+      previous_table = new();
+      previous_table.copy_from(loaded_table);
+      other = table_with(class_index, stage_model);
+      packet_commit(packet, 8'h00, class_index, 1);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted) begin
+        loaded_table.copy_from(other);
+        other = previous_table;
+      end
+      ring_settle();
+      table_check(class_index, loaded_table, other, acted ? "the commit was dropped" : "the commit was performed",
+                  outcome);
+      if (outcome == 1)
+        loaded_table.copy_from(other);
+      case_end("long_commit", $sformatf("class %0d half 1, %0d bytes answered %h", class_index, packet.size(),
+                                        reply[2]));
+
+      // Long commit while COMMIT_READY is 0: refused, and the class keeps its table
+      case_begin();
+      write(CONTROL, 16'h0000);
+      ring_settle();
+      case_status("with FRAME_HOLD cleared", 4'b0001);
+      class_index = class_list.pop_front();
+      other = table_with(class_index, stage_model);
+      packet_commit(packet, 8'h00, class_index, 1);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b1, 1'b0, 4'b0001, acted, reply);
+      if (acted)
+        loaded_table.copy_from(other);
+      case_hold();
+      table_check(class_index, loaded_table, other, "the refused commit was performed", outcome);
+      case_end("long_commit_refused", $sformatf("class %0d half 1, %0d bytes answered %h, class unchanged",
+                                                class_index, packet.size(), reply[2]));
+
+      // Long staging write during a core reset: refused, and the staging word keeps its bound
+      case_begin();
+      case_hold();
+      class_index = class_list.pop_front();
+      j = random_range(1, 15);
+      value = stage_model[j] + 16'd512;
+      core_reset_begin();
+      repeat (6)
+        @(posedge ring_clk);
+      case_status("in a core reset", 4'b1000);
+      packet_write(packet, 8'h00, STAGE + j, value);
+      add_tail(packet, 1, 3);
+      case_packet(packet, 1'b0, 1'b0, 4'b1000, acted, reply);
+      if (acted)
+        stage_model[j] = value;
+      if ($realtime - core_reset_start < 8.0 * ring_period_ns * 1ns)
+        #(8.0 * ring_period_ns * 1ns - ($realtime - core_reset_start));
+      core_reset_end();
+      repeat (6)
+        @(posedge ring_clk);
+      case_status("after the core reset", 4'b0101);
+      commit_entry(class_index, 1, refusals);
+      word = stage_model;
+      word[j] = acted ? stage_model[j] - 16'd512 : value;
+      other = table_with(class_index, word);
+      table_check(class_index, loaded_table, other,
+                  $sformatf("the refused write of STAGE[%0d] was %sperformed", j, acted ? "not " : ""), outcome);
+      if (outcome == 1) begin
+        loaded_table.copy_from(other);
+        stage_model = word;
+      end
+      case_end("long_write_refused", $sformatf("STAGE[%0d] in a core reset, %0d bytes answered %h, bound kept", j,
+                                               packet.size(), reply[4]));
+
+      // Long commit one idle cycle after a write: the write's handshake may still be outstanding, and
+      // the commit's answer decides whether the class changes
+      case_begin();
+      case_hold();
+      class_index = class_list.pop_front();
+      previous_table = new();
+      previous_table.copy_from(loaded_table);
+      other = table_with(class_index, stage_model);
+      packet_write(packet, 8'h00, 6'h03, 16'(random32()));
+      stream_bytes.delete();
+      stream_valid.delete();
+      foreach (packet[i]) begin
+        stream_bytes.push_back(packet[i]);
+        stream_valid.push_back(1'b1);
+      end
+      stream_bytes.push_back(8'(random32()));
+      stream_valid.push_back(1'b0);
+      packet_commit(second, 8'h00, class_index, 1);
+      add_tail(second, 1, 3);
+      foreach (second[i]) begin
+        stream_bytes.push_back(second[i]);
+        stream_valid.push_back(1'b1);
+      end
+      case_raw(stream_bytes, stream_valid, runs);
+      answer_text = "nothing";
+      acted = 1'b0;
+      if (runs.size() != 2) begin
+        case_problem($sformatf("%0d runs came back, expected 2", runs.size()));
+      end else begin
+        ring_node_expect(packet, 0, 1'b1, 1'b1, 4'b0101, expected, first_acted);
+        if (!ring_bytes_equal(runs[0], expected))
+          case_problem($sformatf("write returned %s, expected %s", ring_bytes_text(runs[0]), ring_bytes_text(expected)));
+        if (runs[1].size() > 2)
+          answer_text = $sformatf("%h", runs[1][2]);
+        ring_node_expect(second, 0, runs[1].size() > 2 && runs[1][2] == RING_ACCEPTED, 1'b1, 4'b0101, expected, acted);
+        if (!ring_bytes_equal(runs[1], expected))
+          case_problem($sformatf("commit returned %s, expected %s", ring_bytes_text(runs[1]), ring_bytes_text(expected)));
+      end
+      if (acted) begin
+        loaded_table.copy_from(other);
+        other = previous_table;
+      end
+      ring_settle();
+      table_check(class_index, loaded_table, other, acted ? "the accepted commit was dropped" :
+                  "the refused commit was performed", outcome);
+      if (outcome == 1)
+        loaded_table.copy_from(other);
+      case_end("long_commit_in_handshake", $sformatf("class %0d, %0d bytes one idle cycle after a write, answered %s",
+                                                     class_index, second.size(), answer_text));
+
+      // A write followed at once by a write to the same block: the first acts, the second is a tail
+      case_begin();
+      case_hold();
+      symbols = random_range(40, 70);
+      write(FRAME_SYMBOLS, symbols - 8);
+      ring_settle();
+      packet_write(packet, 8'h00, FRAME_SYMBOLS, symbols);
+      packet_write(second, 8'h00, FRAME_SYMBOLS, symbols + 8);
+      append(packet, second);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted)
+        frame_symbols_model = symbols;
+      length_check(frame_symbols_model);
+      case_end("back_to_back_write_write", $sformatf("FRAME_SYMBOLS %0d then %0d, frame of %0d steps, tail back as %s",
+                                                     symbols, symbols + 8, frame_symbols_model,
+                                                     ring_bytes_text(reply[5:$])));
+
+      // A staging write followed at once by a commit: the bound changes, the class does not until a
+      // commit of its own
+      case_begin();
+      case_hold();
+      class_index = class_list.pop_front();
+      j = random_range(1, 15);
+      value = stage_model[j];
+      write(STAGE + j, value + 16'd512);
+      ring_settle();
+      packet_write(packet, 8'h00, STAGE + j, value);
+      packet_commit(second, 8'h00, class_index, 1);
+      append(packet, second);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted)
+        stage_model[j] = value;
+      ring_settle();
+      other = table_with(class_index, stage_model);
+      table_check(class_index, loaded_table, other, "the commit in the tail was performed", outcome);
+      if (outcome == 1)
+        loaded_table.copy_from(other);
+      case_hold();
+      commit_entry(class_index, 1, refusals);
+      word = stage_model;
+      word[j] = acted ? value + 16'd512 : value;
+      other = table_with(class_index, word);
+      table_check(class_index, loaded_table, other, $sformatf("STAGE[%0d] was %sritten", j, acted ? "not w" : "w"),
+                  outcome);
+      if (outcome == 1) begin
+        loaded_table.copy_from(other);
+        stage_model = word;
+      end
+      case_end("back_to_back_write_commit", $sformatf("STAGE[%0d] then commit of class %0d, bound written, class kept", j,
+                                                      class_index));
+
+      // A packet for the block followed at once by one for another ID
+      case_begin();
+      case_hold();
+      id = random_range(1, 3);
+      packet_write(packet, 8'h00, CONTROL, 16'h0000);
+      packet_write(second, id, CONTROL, 16'h0001);
+      append(packet, second);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      if (acted)
+        frame_hold_model = 1'b0;
+      ring_settle();
+      case_status("FRAME_HOLD from the first packet", {1'b0, frame_hold_model, 2'b01});
+      case_hold();
+      case_end("back_to_back_other_id", $sformatf("CONTROL write then a packet for ID %0d, returned %s", id,
+                                                  ring_bytes_text(reply)));
+
+      // A packet for another ID followed at once by one for the block: neither acts
+      case_begin();
+      case_hold();
+      packet_write(packet, 8'(random_range(1, 3)), CONTROL, 16'h0000);
+      packet_write(second, 8'h00, CONTROL, 16'h0000);
+      append(packet, second);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      ring_settle();
+      case_status("after the packets", 4'b0101);
+      case_end("back_to_back_block_second", $sformatf("returned %s, FRAME_HOLD kept", ring_bytes_text(reply)));
+
+      // Reserved type with the fields of a CONTROL write, short and long
+      for (int length = 2; length <= 7; length += 5) begin
+        case_begin();
+        case_hold();
+        packet_write(packet, 8'h00, CONTROL, 16'h0000);
+        packet[1][7:6] = RING_RESERVED;
+        while (packet.size() > length)
+          void'(packet.pop_back());
+        while (packet.size() < length)
+          packet.push_back(8'h00);
+        case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+        ring_settle();
+        case_status("after the packet", 4'b0101);
+        case_end((length == 2) ? "reserved_short" : "reserved_long", $sformatf("%0d bytes, returned %s", length,
+                                                                              ring_bytes_text(reply)));
+      end
+
+      // Short reads and writes of 2 to 4 bytes; the writes would clear FRAME_HOLD
+      for (int length = 2; length <= 4; length++) begin
+        case_begin();
+        packet_read(packet, 8'h00, STATUS);
+        while (packet.size() > length)
+          void'(packet.pop_back());
+        case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+        case_status("normal read after it", 4'b0101);
+        case_end($sformatf("short_read_%0d", length), $sformatf("returned %s", ring_bytes_text(reply)));
+
+        case_begin();
+        packet_write(packet, 8'h00, CONTROL, 16'h0000);
+        while (packet.size() > length)
+          void'(packet.pop_back());
+        case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+        ring_settle();
+        case_status("after the packet", 4'b0101);
+        case_end($sformatf("short_write_%0d", length), $sformatf("returned %s, FRAME_HOLD kept",
+                                                                 ring_bytes_text(reply)));
+      end
+
+      // Byte 0 alone
+      case_begin();
+      packet.delete();
+      packet.push_back(8'h00);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      case_status("normal read after it", 4'b0101);
+      case_end("byte_0_alone", $sformatf("returned %s", ring_bytes_text(reply)));
+
+      // Long packet for another ID
+      case_begin();
+      id = random_range(1, 3);
+      packet_write(packet, id, CONTROL, 16'h0000);
+      add_tail(packet, 1, 4);
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      ring_settle();
+      case_status("after the packet", 4'b0101);
+      case_end("other_id_long", $sformatf("ID %0d, %0d bytes, returned %s", id, packet.size(), ring_bytes_text(reply)));
+
+      // Short commit of 2 bytes: the class keeps its table
+      case_begin();
+      class_index = class_list.pop_front();
+      other = table_with(class_index, stage_model);
+      packet_commit(packet, 8'h00, class_index, 1);
+      void'(packet.pop_back());
+      case_packet(packet, 1'b1, 1'b1, 4'b0101, acted, reply);
+      ring_settle();
+      table_check(class_index, loaded_table, other, "the short commit was performed", outcome);
+      case_end("short_commit_2", $sformatf("class %0d, returned %s, class unchanged", class_index,
+                                           ring_bytes_text(reply)));
+
+      // A normal write and read once more
+      case_begin();
+      case_hold();
+      symbols = random_range(40, 70);
+      write(FRAME_SYMBOLS, symbols);
+      length_check(symbols);
+      case_end("normal_after_cases", $sformatf("frame of %0d steps", symbols));
+
+      keep_going = 1'b0;
+      note($sformatf("%0d ring cases, %0d failed", ring_cases_run, ring_cases_failed));
     endtask
 
     task automatic test_model_case();
--- a/tb/rans_model_pkg.sv
+++ b/tb/rans_model_pkg.sv
@@ -450,6 +450,77 @@
     endfunction
   endclass
 
+  // Configuration ring node
+  localparam logic [1:0] RING_READ = 2'b00;
+  localparam logic [1:0] RING_WRITE = 2'b01;
+  localparam logic [1:0] RING_COMMIT = 2'b10;
+  localparam logic [1:0] RING_RESERVED = 2'b11;
+  localparam logic [7:0] RING_ACCEPTED = 8'h01;
+  localparam logic [7:0] RING_REFUSED = 8'h02;
+
+  // One run of valid bytes at the node that is position hops from the master, with the nodes before it
+  // passing the run on. Gives the bytes that leave the node and whether it performs a write or commit.
+  // The node decodes up to the answer byte (byte 4, or byte 2 for a commit) and forwards every later
+  // byte unchanged, so a second packet with no idle cycle before it is part of the same run.
+  function automatic void ring_node_expect(input logic [7:0] packet[$], input int position, input bit accept,
+                                           input bit commit_ready, input logic [3:0] status,
+                                           output logic [7:0] reply[$], output bit acted);
+    logic [7:0] id;
+    logic [1:0] kind;
+    bit addressed;
+    int last;
+
+    reply.delete();
+    acted = 1'b0;
+    if (packet.size() == 0)
+      return;
+    id = packet[0] - 8'(position);
+    addressed = id == 8'h00;
+    reply.push_back(id - 8'd1);
+    if (packet.size() == 1)
+      return;
+    kind = packet[1][7:6];
+    reply.push_back(packet[1]);
+    last = (kind == RING_COMMIT) ? 2 : 4;
+
+    for (int i = 2; i < packet.size(); i++) begin
+      if (!addressed || kind == RING_RESERVED || i > last) begin
+        reply.push_back(packet[i]);
+      end else if (i < last) begin
+        if (kind != RING_READ)
+          reply.push_back(packet[i]);
+        else if (i == 2 || packet[1][5:0] != 6'h01)
+          reply.push_back(8'h00);
+        else
+          reply.push_back({4'h0, status});
+      end else if (kind == RING_READ) begin
+        reply.push_back(RING_ACCEPTED);
+      end else if (accept && (kind == RING_WRITE || commit_ready)) begin
+        reply.push_back(RING_ACCEPTED);
+        acted = 1'b1;
+      end else begin
+        reply.push_back(RING_REFUSED);
+      end
+    end
+  endfunction
+
+  function automatic string ring_bytes_text(input logic [7:0] bytes[$]);
+    string text;
+    text = "";
+    foreach (bytes[i])
+      text = {text, (i > 0) ? " " : "", $sformatf("%h", bytes[i])};
+    return (text == "") ? "nothing" : text;
+  endfunction
+
+  function automatic bit ring_bytes_equal(input logic [7:0] first[$], input logic [7:0] second[$]);
+    if (first.size() != second.size())
+      return 1'b0;
+    foreach (first[i])
+      if (first[i] !== second[i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   // Build a complete frame and check the model against itself
   function automatic rans_frame make_frame(input rans_table table_in, input int symbols,
                                            input int mode, input int class_count);
