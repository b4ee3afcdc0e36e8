diff -u a/rtl/chien_forney.v b/rtl/chien_forney.v
--- a/rtl/chien_forney.v
+++ b/rtl/chien_forney.v
@@ -507,16 +507,28 @@
     // Scatter the entries in the window onto the lanes
     reg [139:0] scatter;
     reg [10:0]  distance;
+    reg [13:0]  lane_open [0:1];
     integer     entry;
     integer     lane;
 
+    // In a boundary slice the ending codeword owns only the lanes before the new start. A
+    // codeword cut short by alignment has its values placed as if it ended at position 543,
+    // so without this limit they could land on the new pair and be counted.
+    always @(*) begin
+        for (bank = 0; bank < 2; bank = bank + 1) begin
+            for (lane = 0; lane < 14; lane = lane + 1) begin
+                lane_open[bank][lane] = !release_boundary || bank[0] == new_bank || lane < 2 * release_half;
+            end
+        end
+    end
+
     always @(*) begin
         scatter = 140'd0;
         for (bank = 0; bank < 2; bank = bank + 1) begin
             for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                 distance = {1'b0, entry_position[bank][entry]} - window_now[bank];
                 for (lane = 0; lane < 14; lane = lane + 1) begin
-                    if (active_now[bank] && !decision_uncorrectable[bank] && entry < entry_count[bank] && distance == lane[10:0])
+                    if (active_now[bank] && lane_open[bank][lane] && !decision_uncorrectable[bank] && entry < entry_count[bank] && distance == lane[10:0])
                         scatter[10*lane+:10] = scatter[10*lane+:10] | entry_value[bank][entry];
                 end
             end
