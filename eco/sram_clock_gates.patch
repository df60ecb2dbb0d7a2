Release 1.4 power recovery: each SRAM's clock behind a clock gate, enabled only in the cycles in
which the macro must be read or written (the block plan, Gated SRAM clocks). Applied with
patch -p2 inside a copy of the RTL, after the release 1.1 patch.

--- a/rtl/cdf_ram.sv
+++ b/rtl/cdf_ram.sv
@@ -3,6 +3,7 @@
 module cdf_ram (
   input  logic         clk,
   input  logic         scan_en,
+  input  logic         clock_enable,
   input  logic         write,
   input  logic [5:0]   address,
   input  logic [255:0] write_data,
@@ -15,9 +16,20 @@
 
   assign macro_write = write & ~scan_en;
 
-  // Keep the macro selected so its output is never undefined after a read cycle
+  // Clock the macro only for a read that is used or a write. It draws its clock energy on every
+  // edge that reaches it, selected or not, and keeps its output while its clock is stopped.
+  logic ram_clock;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clock)
+  );
+
+  // Keep the macro selected so its output is never undefined after a clocked read
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (ram_clock),
     .ce_in   (1'b1),
     .we_in   (macro_write),
     .addr_in (address),
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -234,15 +234,21 @@
   assign final_state_ok = p1_final_ok;
 
   // P1: table read
+  // The word is used only by a symbol step entering P1, so the macro's clock runs for that and for a
+  // commit. Under a stall the stopped macro keeps P1's word.
   logic [255:0] ram_word;
+  logic         ram_clock_enable;
+
+  assign ram_clock_enable = table_write | (advance & (step_kind == KIND_SYMBOL));
 
   cdf_ram u_cdf_ram (
-    .clk        (clk),
-    .scan_en    (scan_en),
-    .write      (table_write),
-    .address    (ram_address),
-    .write_data (table_data),
-    .read_data  (ram_word)
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (ram_clock_enable),
+    .write        (table_write),
+    .address      (ram_address),
+    .write_data   (table_data),
+    .read_data    (ram_word)
   );
 
   // Look up the midpoint value as the upper bound of symbol 15
@@ -513,7 +519,32 @@
     table_write |-> (step_kind != KIND_SYMBOL) && (p1_kind != KIND_SYMBOL) && (p2_kind != KIND_SYMBOL);
   endproperty
 
+  // Follow the clocked edges of the macro, whose output holds between them
+  logic [5:0] clocked_address;
+  logic       clocked_write;
+
+  always @(posedge clk) begin
+    if (ram_clock_enable) begin
+      clocked_address <= ram_address;
+      clocked_write <= table_write;
+    end
+  end
+
+  property word_from_last_clocked_read;
+    @(posedge clk) disable iff (rst || !checks_on)
+    (p1_kind == KIND_SYMBOL) && advance |-> (clocked_address == {p1_class, p1_half}) && !clocked_write;
+  endproperty
+
+  // Check that the word taken into P2 is known, since the macro's output is unknown after a write
+  // edge or before its first read
+  property word_known_when_taken;
+    @(posedge clk) disable iff (rst || !checks_on)
+    (p1_kind == KIND_SYMBOL) && advance |-> !$isunknown(ram_word);
+  endproperty
+
   assert property (word_read_for_own_step);
+  assert property (word_from_last_clocked_read);
+  assert property (word_known_when_taken);
   assert property (word_held_while_stalled);
   assert property (no_commit_under_symbols);
 `endif
--- a/rtl/stream_buffer.sv
+++ b/rtl/stream_buffer.sv
@@ -45,6 +45,7 @@
   logic [1:0]   ram_write;
   logic [1:0]   ram_read;
   logic [1:0]   read_done;
+  logic [1:0]   ram_clock_enable;
   logic [127:0] read_data [2];
 
   // Locate the beat at the pointer
@@ -105,8 +106,14 @@
     assign ram_write[buffer] = write_enable & (write_buffer == buffer);
     assign ram_read[buffer] = read_enable & ((step ? next_buffer : pointer_buffer) == buffer);
 
+    // Clock the memory for a write, or for a read unless it read the same address on the last edge
+    // and keeps that beat on its output
+    assign ram_clock_enable[buffer] = ram_write[buffer] | (ram_read[buffer] & ~(read_done[buffer] & ~step));
+
     stream_ram u_ram (
       .clk          (clk),
+      .scan_en      (scan_en),
+      .clock_enable (ram_clock_enable[buffer]),
       .chip_enable  (ram_write[buffer] | ram_read[buffer]),
       .write_enable (ram_write[buffer]),
       .address      (ram_write[buffer] ? write_address : (step ? next_address : pointer_address)),
@@ -170,6 +177,24 @@
     end
   end
 
+  // Follow the clocked reads of each memory, whose output holds between them
+  logic [7:0] clocked_address [2];
+  logic [1:0] clocked_read;
+
+  always @(posedge clk) begin
+    for (int b = 0; b < 2; b++) begin
+      if (ram_clock_enable[b]) begin
+        clocked_address[b] <= ram_write[b] ? write_address : (step ? next_address : pointer_address);
+        clocked_read[b] <= ram_read[b];
+      end
+    end
+  end
+
+  // Check that the offered beat is the last clocked read of the pointer's own address
+  assert property (@(posedge clk) disable iff (reset || !checks_on)
+    beat_valid |-> clocked_read[pointer_buffer] && (clocked_address[pointer_buffer] == pointer_address));
+  assert property (@(posedge clk) disable iff (reset || !checks_on) beat_take |-> !$isunknown(beat_data));
+
   // Check buffer ownership and the read again rule
   assert property (@(posedge clk) disable iff (reset || !checks_on) write_enable |-> !handed[write_buffer]);
   assert property (@(posedge clk) disable iff (reset || !checks_on) (ram_read & ram_write) == 2'b00);
--- a/rtl/stream_ram.sv
+++ b/rtl/stream_ram.sv
@@ -2,6 +2,8 @@
 
 module stream_ram (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,
   input  logic         chip_enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -9,8 +11,18 @@
   output logic [127:0] read_data
 );
 
+  // Clock the macro only for a write or a read of a new address
+  logic ram_clock;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (ram_clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
