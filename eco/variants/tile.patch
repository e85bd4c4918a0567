--- a/rtl/packet_unit.sv
+++ b/rtl/packet_unit.sv
@@ -434,7 +434,9 @@
     if (read_accepted && !tile_address) begin
       response_data <= read_data;
     end else if (tile_pending && tile_read_valid) begin
-      response_data <= tile_read_data;
+      response_data    <= tile_read_data;
+      response_data[9] <= tile_read_data[9] | id_select;
+      response_data[0] <= tile_read_data[0] | (control_select & hold_z);
     end
   end
 
