--- a/rtl/packet_unit.sv
+++ b/rtl/packet_unit.sv
@@ -435,6 +435,10 @@
       response_data <= read_data;
     end else if (tile_pending && tile_read_valid) begin
       response_data <= tile_read_data;
+    end else if (response_address == ADDR_CONTROL) begin
+      response_data[0] <= hold_z;
+    end else if (response_address == ADDR_ID) begin
+      response_data[9] <= id_select;
     end
   end
 
--- a/rtl/tag_unit.sv
+++ b/rtl/tag_unit.sv
@@ -99,7 +99,7 @@
   logic        response_full;
 
   always_ff @(posedge clk) begin
-    if (response_valid) begin
+    if (response_valid || response_full) begin
       slot_address <= response_address;
       slot_data    <= response_data;
     end
