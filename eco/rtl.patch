Release 1.1 functional change of the ring node: a write or commit answered 0x01 is always
performed, also when more bytes follow its answer byte (the interface specification, Ring,
Packet length). Applied with patch -p1 to a copy of the 1.0 sources under build/.

--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -214,8 +214,9 @@
     end
   end
 
-  // Raise the request once the packet has ended on its answer byte. A further byte means
-  // the packet is too long, and the request is dropped although the answer says accepted.
+  // Raise the request in the cycle after an accepted answer byte, whatever follows it
+  // (release 1.1): an answer of 0x01 always means the packet is acted on. Bytes after the
+  // answer byte are a tail, forwarded unchanged and not decoded.
   always_ff @(posedge ring_clk) begin
     if (reset) begin
       launch <= 1'b0;
@@ -229,7 +230,7 @@
   always_ff @(posedge ring_clk) begin
     if (reset || core_in_reset) begin
       cfg_request <= 1'b0;
-    end else if (launch && !ring_in_valid) begin
+    end else if (launch) begin
       cfg_request <= 1'b1;
     end else if (acknowledge_synced) begin
       cfg_request <= 1'b0;
