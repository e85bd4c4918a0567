--- a/rtl/packet_unit.sv
+++ b/rtl/packet_unit.sv
@@ -390,11 +390,14 @@
   // where read_value is loaded, so a held response and a tile read's word
   // never change.
   logic [31:0] read_data;
+  logic        hold_z_late;
+
+  always_ff @(posedge clk) hold_z_late <= hold_z;
 
   always_comb begin
     read_data    = read_value;
     read_data[9] = read_value[9] | id_select;
-    read_data[0] = read_value[0] | (control_select & hold_z);
+    read_data[0] = read_value[0] | (control_select & hold_z_late);
   end
 
   // The response pulse itself counts as busy because the tag unit marks its
