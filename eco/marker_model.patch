--- a/model/concentrator_model.sv
+++ b/model/concentrator_model.sv
@@ -104,6 +104,7 @@
   logic        apply_armed;
   logic        marker_pending;
   logic [15:0] orbit_count;
+  logic [12:0] orbit_occupancy;
   logic        orbit_parity;
 
   // admission and counters
@@ -154,6 +155,7 @@
     apply_armed <= 1'b0;
     marker_pending <= 1'b0;
     orbit_count <= '0;
+    orbit_occupancy <= '0;
     orbit_parity <= 1'b0;
 
     occupancy <= '0;
@@ -349,7 +351,12 @@
       // orbit count and marker
       orbit_d1 <= fc_orbit;
       orbit_d2 <= orbit_d1;
-      if (orbit_d2) orbit_count <= orbit_count + 16'd1;
+      // The snapshot loads with the count and takes the occupancy from before
+      // this edge, which is one edge after the orbit sample.
+      if (orbit_d2) begin
+        orbit_count <= orbit_count + 16'd1;
+        orbit_occupancy <= occupancy;
+      end
 
       // fetch
       committed_now = (write_d2 - read_pointer + LAP) % LAP;
@@ -373,7 +380,7 @@
           crc_next = 16'hFFFF;
           crc_due_next = 1'b0;
         end else if (!packet_open_next && marker_next) begin
-          slot_word[slot] = {3'b100, 13'b0, orbit_count};
+          slot_word[slot] = {3'b100, orbit_occupancy, orbit_count};
           marker_next = 1'b0;
           marker_sent = 1'b1;
         end else if (count_next > 0 && buffer_ready[head_next] <= edge_now) begin
