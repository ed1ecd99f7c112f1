--- a/rtl/concentrator.sv
+++ b/rtl/concentrator.sv
@@ -306,6 +306,7 @@
     .write_bank  (write_bank),
     .write_row   (write_row),
     .orbit_q     (orbit_q),
+    .occupancy   (occupancy),
     .fetch_count (fetch_count),
     .fetch_bank  (fetch_bank),
     .fetch_row   (fetch_row),
--- a/rtl/link_formatter.sv
+++ b/rtl/link_formatter.sv
@@ -4,6 +4,8 @@
 // buffer three edges after the fetch. Each edge fills slot 0 and then slot 1
 // of the next frame with a due CRC word, a pending orbit marker between
 // packets, the next buffered word or an idle word, in that order of priority.
+// A marker carries the orbit count and, in bits 28:16, the FIFO occupancy of
+// the cycle in which that count rose.
 // The packet CRC is folded a whole word at a time, and two folds can chain in
 // one cycle.
 module link_formatter
@@ -17,6 +19,7 @@
   input  logic [3:0]  write_bank,
   input  logic [9:0]  write_row,
   input  logic        orbit_q,
+  input  logic [12:0] occupancy,
   output logic [1:0]  fetch_count,
   output logic [3:0]  fetch_bank,
   output logic [8:0]  fetch_row,
@@ -191,6 +194,7 @@
   logic [15:0] crc;
   logic [15:0] orbit_count;
   logic        orbit_f;
+  logic [12:0] orbit_occupancy;
   logic        crc_due_next;
   logic        packet_open_next;
   logic [3:0]  cells_left_next;
@@ -222,7 +226,7 @@
         crc_due_next = 1'b0;
         crc_next     = CRC_INIT;
       end else if (!packet_open_next && marker_pending_next) begin
-        slot_word           = {TYPE_ORBIT, 13'd0, orbit_count};
+        slot_word           = {TYPE_ORBIT, orbit_occupancy, orbit_count};
         marker_pending_next = 1'b0;
       end else if (buffer_count > 5'(taken)) begin
         slot_word = candidate;
@@ -248,6 +252,17 @@
     marker_pending_next = marker_pending_next | orbit_f;
   end
 
+  // The occupancy snapshot loads at the edge at which the orbit count rises,
+  // so that a marker carries the count and the occupancy of one orbit; a
+  // later orbit while the marker is pending replaces both.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      orbit_occupancy <= '0;
+    end else if (orbit_f) begin
+      orbit_occupancy <= occupancy;
+    end
+  end
+
   // frame and orbit registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
