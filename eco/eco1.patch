--- a/rtl/dmp_ring_node.v
+++ b/rtl/dmp_ring_node.v
@@ -13,7 +13,7 @@
     output status_ack
 );
 
-    localparam [35:0] CONFIG_RESET = {4'h8, 8'h10, 8'h10, 8'h10, 8'h10};
+    localparam [35:0] CONFIG_RESET = {4'h6, 8'h10, 8'h10, 8'h10, 8'h10};
 
     // word fields
     wire word_write = ring_in_data[31];
@@ -42,7 +42,7 @@
             for (l = 0; l < 4; l = l + 1) begin
                 gain[l] <= 8'h10;
             end
-            scale <= 4'h8;
+            scale <= 4'h6;
         end else if (config_write) begin
             for (l = 0; l < 4; l = l + 1) begin
                 if (word_address[2:0] == l[2:0]) begin
