--- a/rtl/ncd_ring_node.sv
+++ b/rtl/ncd_ring_node.sv
@@ -469,7 +469,10 @@
         req_valid <= 1'b0;
       end
 
-      if (take && request_head[17:16] == TAG_READ) begin
+      // a ring reset can cut a read between its words, so the flush restarts the count
+      if (flush_request) begin
+        read_index <= '0;
+      end else if (take && request_head[17:16] == TAG_READ) begin
         read_index <= take_pop ? 6'd0 : read_index + 1'b1;
       end
     end
