Release 2.1: a write or commit that the ring answers 0x01 is performed also when a core reset
begins before its answer byte, and the modules' checks stop in scan shift (the block plan, Reset
handshake and scan checks). Applied with patch -p2 inside a copy of the RTL, after the release 1.1
and release 1.4 patches.

--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -3,6 +3,7 @@
 module config_regs (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
   input  logic         cfg_request,
   input  logic [1:0]   cfg_kind,
   input  logic [5:0]   cfg_address,
@@ -60,6 +61,7 @@
     end
   end
 
+  // A request that stays up through a core reset is taken in the first cycle after the reset.
   always_ff @(posedge clk) begin
     if (reset) begin
       request_pending <= 1'b0;
@@ -143,8 +145,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -154,7 +157,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -166,7 +172,7 @@
   // Check the staging word around a commit. The constraints give its path to the SRAM data pins
   // a one-cycle hold multicycle, which is safe only while this holds.
   staging_stable_around_commit: assert property (
-    @(posedge clk) disable iff (reset || !checks_on)
+    @(posedge clk) disable iff (reset || scan_en || !checks_on)
     table_write || $past(table_write) |-> $stable(table_data)
   );
 `endif
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_en,
   input  logic             stall_window,
   input  logic             stall_param,
   input  logic             stall_output,
@@ -188,8 +189,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -199,7 +201,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -209,8 +214,8 @@
   end
 
   // Check the phase encoding
-  assert property (@(posedge clk) disable iff (reset || !checks_on) phase <= PHASE_DISCARD);
-  assert property (@(posedge clk) disable iff (reset || !checks_on)
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) phase <= PHASE_DISCARD);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on)
     (phase == PHASE_LOAD || phase == PHASE_SYMBOL || phase == PHASE_DRAIN) |-> last_step == (steps_left == 16'd1));
 `endif
 
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -480,8 +480,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -491,7 +492,10 @@
   end
 
   always @(posedge clk) begin
-    if (!rst) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!rst) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -505,17 +509,17 @@
   // in P2, and no commit may change the table under a symbol step. Together these hold P2's word equal to
   // the entry at P2's {class, half} without a reference into the macro.
   property word_read_for_own_step;
-    @(posedge clk) disable iff (rst || !checks_on)
+    @(posedge clk) disable iff (rst || scan_en || !checks_on)
     (p1_kind == KIND_SYMBOL) && advance |-> ($past(ram_address) == {p1_class, p1_half}) && !$past(table_write);
   endproperty
 
   property word_held_while_stalled;
-    @(posedge clk) disable iff (rst || !checks_on)
+    @(posedge clk) disable iff (rst || scan_en || !checks_on)
     (p2_kind == KIND_SYMBOL) && stall |=> $stable(p2_word);
   endproperty
 
   property no_commit_under_symbols;
-    @(posedge clk) disable iff (rst || !checks_on)
+    @(posedge clk) disable iff (rst || scan_en || !checks_on)
     table_write |-> (step_kind != KIND_SYMBOL) && (p1_kind != KIND_SYMBOL) && (p2_kind != KIND_SYMBOL);
   endproperty
 
@@ -531,14 +535,14 @@
   end
 
   property word_from_last_clocked_read;
-    @(posedge clk) disable iff (rst || !checks_on)
+    @(posedge clk) disable iff (rst || scan_en || !checks_on)
     (p1_kind == KIND_SYMBOL) && advance |-> (clocked_address == {p1_class, p1_half}) && !clocked_write;
   endproperty
 
   // Check that the word taken into P2 is known, since the macro's output is unknown after a write
   // edge or before its first read
   property word_known_when_taken;
-    @(posedge clk) disable iff (rst || !checks_on)
+    @(posedge clk) disable iff (rst || scan_en || !checks_on)
     (p1_kind == KIND_SYMBOL) && advance |-> !$isunknown(ram_word);
   endproperty
 
--- a/rtl/latent_packer.sv
+++ b/rtl/latent_packer.sv
@@ -140,8 +140,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -151,7 +152,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -161,10 +165,10 @@
   end
 
   // Check the queue bounds
-  assert property (@(posedge clk) disable iff (reset || !checks_on) push && !pop |-> count != 3'd4);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) count == {2'b00, head_valid} + {1'b0, stored});
-  assert property (@(posedge clk) disable iff (reset || !checks_on) store_push |-> stored != 2'd3);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) any_stored |-> head_valid);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) push && !pop |-> count != 3'd4);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) count == {2'b00, head_valid} + {1'b0, stored});
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) store_push |-> stored != 2'd3);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) any_stored |-> head_valid);
 `endif
 
 endmodule
--- a/rtl/param_queue.sv
+++ b/rtl/param_queue.sv
@@ -137,8 +137,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -148,7 +149,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -158,8 +162,8 @@
   end
 
   // Check the queue bounds
-  assert property (@(posedge clk) disable iff (reset || !checks_on) pop |-> count != 3'd0);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) push |-> count != 3'd4);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) pop |-> count != 3'd0);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) push |-> count != 3'd4);
 `endif
 
 endmodule
--- a/rtl/rans_decoder.sv
+++ b/rtl/rans_decoder.sv
@@ -194,6 +194,7 @@
   ) u_frame_control (
     .clk                (clk),
     .reset              (core_reset),
+    .scan_en            (scan_en),
     .stall_window       (stall_window),
     .stall_param        (stall_param),
     .stall_output       (stall_output),
@@ -274,6 +275,7 @@
   config_regs u_config_regs (
     .clk             (clk),
     .reset           (core_reset),
+    .scan_en         (scan_en),
     .cfg_request     (cfg_request),
     .cfg_kind        (cfg_kind),
     .cfg_address     (cfg_address),
--- a/rtl/refill_window.sv
+++ b/rtl/refill_window.sv
@@ -212,8 +212,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -223,7 +224,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -264,16 +268,16 @@
   end
 
   // Check that a beat lands only on freed slots and that words are reserved once, where they are
-  assert property (@(posedge clk) disable iff (reset || !checks_on) (slot_landing & slot_filled & ~slot_release) == 16'h0000);
-  assert property (@(posedge clk) disable iff (reset || !checks_on)
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) (slot_landing & slot_filled & ~slot_release) == 16'h0000);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on)
     (slot_reserve & ~((slot_filled & ~slot_held) | slot_landing)) == 16'h0000);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) $countones(slot_reserve) == int'(granted));
-  assert property (@(posedge clk) disable iff (reset || !checks_on) $countones(slot_held) == int'(reserved));
-  assert property (@(posedge clk) disable iff (reset || !checks_on)
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) $countones(slot_reserve) == int'(granted));
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) $countones(slot_held) == int'(reserved));
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on)
     {write_half, 3'b000} == reserve_pointer + available[3:0] || stream_end && available == 5'd0 && !beat_full);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) free_half == ({1'b0, available} + {2'b00, reserved} <= 6'd8));
-  assert property (@(posedge clk) disable iff (reset || !checks_on) release_half == (available <= 5'd8));
-  assert property (@(posedge clk) disable iff (reset || !checks_on) advance && |zero_next |-> stream_end);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) free_half == ({1'b0, available} + {2'b00, reserved} <= 6'd8));
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) release_half == (available <= 5'd8));
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) advance && |zero_next |-> stream_end);
 `endif
 
 endmodule
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -225,14 +225,16 @@
     end
   end
 
-  // Run the four-phase handshake. A core reset clears the request, so the core never
-  // sees it again after its own reset ends.
+  // Run the four-phase handshake. The ring sees a core reset two or three ring cycles after
+  // the core does, so a packet answered 0x01 in that time reaches a core in reset: the request
+  // therefore stays up through a core reset, and the core performs it once its reset ends. The
+  // request also rises when the ring's own reset takes effect at the edge after the answer byte,
+  // and then stays up for one ring cycle, in which a core out of reset captures it at the rated
+  // clocks.
   always_ff @(posedge ring_clk) begin
-    if (reset || core_in_reset) begin
-      cfg_request <= 1'b0;
-    end else if (launch) begin
+    if (launch) begin
       cfg_request <= 1'b1;
-    end else if (acknowledge_synced) begin
+    end else if (reset || acknowledge_synced) begin
       cfg_request <= 1'b0;
     end
   end
--- a/rtl/stream_buffer.sv
+++ b/rtl/stream_buffer.sv
@@ -157,8 +157,9 @@
   assign read_stopped = stopped;
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -168,7 +169,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -191,15 +195,15 @@
   end
 
   // Check that the offered beat is the last clocked read of the pointer's own address
-  assert property (@(posedge clk) disable iff (reset || !checks_on)
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on)
     beat_valid |-> clocked_read[pointer_buffer] && (clocked_address[pointer_buffer] == pointer_address));
-  assert property (@(posedge clk) disable iff (reset || !checks_on) beat_take |-> !$isunknown(beat_data));
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) beat_take |-> !$isunknown(beat_data));
 
   // Check buffer ownership and the read again rule
-  assert property (@(posedge clk) disable iff (reset || !checks_on) write_enable |-> !handed[write_buffer]);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) (ram_read & ram_write) == 2'b00);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) beat_take |-> beat_valid);
-  assert property (@(posedge clk) disable iff (reset || !checks_on)
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) write_enable |-> !handed[write_buffer]);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) (ram_read & ram_write) == 2'b00);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) beat_take |-> beat_valid);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on)
     beat_valid && !beat_take && !frame_flush |-> ram_read[pointer_buffer] && !step);
 `endif
 
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -105,8 +105,9 @@
   end
 
 `ifndef SYNTHESIS
-  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
-  // not flush the registers that have no reset.
+  // Hold the checks until a reset of 16 cycles or more. A shorter one, a random start or a scan
+  // shift leaves the registers that have no reset in any state, so the checks stop in the first
+  // cycle with scan_en at 1 and start again only after the next such reset.
   logic checks_on;
   int unsigned reset_cycles;
 
@@ -116,7 +117,10 @@
   end
 
   always @(posedge clk) begin
-    if (!reset) begin
+    if (scan_en) begin
+      reset_cycles <= 0;
+      checks_on <= 1'b0;
+    end else if (!reset) begin
       reset_cycles <= 0;
     end else if (reset_cycles < 15) begin
       reset_cycles <= reset_cycles + 1;
@@ -126,8 +130,8 @@
   end
 
   // Check the entry count
-  assert property (@(posedge clk) disable iff (reset || !checks_on) entry_count <= 2'd2);
-  assert property (@(posedge clk) disable iff (reset || !checks_on) push |-> entry_count != 2'd2);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) entry_count <= 2'd2);
+  assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) push |-> entry_count != 2'd2);
 `endif
 
 endmodule
