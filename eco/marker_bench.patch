--- a/tb/link_monitor.sv
+++ b/tb/link_monitor.sv
@@ -5,7 +5,8 @@
   input  logic        enable,
   input  logic        domain_reset,
   input  logic [63:0] frame,
-  input  logic [15:0] orbits_due
+  input  logic [15:0] orbits_due,
+  input  logic [12:0] occupancy_due
 );
 
   int errors = 0;
@@ -101,7 +102,8 @@
 
       3'b100: begin
         if (open_packet) fail("orbit marker inside a packet", word);
-        if (word[28:16] != 0) fail("orbit marker with bits 28:16 set", word);
+        if (word[28:16] != occupancy_due)
+          fail($sformatf("orbit marker occupancy, %0d words expected", occupancy_due), word);
         if (word[15:0] != orbits_due)
           fail($sformatf("orbit marker count, %0d orbits sampled by then", orbits_due), word);
         if (word[15:0] == last_marker) fail("orbit marker with no new orbit", word);
--- a/tb/concentrator_tb.sv
+++ b/tb/concentrator_tb.sv
@@ -104,11 +104,12 @@
 
   logic        compare_on = 0;
   logic [15:0] orbits_due;
+  logic [12:0] occupancy_due;
   logic [1:0]  domain_sync = '0;
 
   link_monitor monitor (
     .clk, .enable(compare_on), .domain_reset(!domain_sync[1]),
-    .frame(link_frame), .orbits_due
+    .frame(link_frame), .orbits_due, .occupancy_due
   );
 
   int errors = 0;
@@ -225,6 +226,9 @@
   bit apply_pending = 0;
   int accepted_orbits = 0;
   int orbit_history [4] = '{default: 0};
+  logic [12:0] snapshot = '0;
+  logic [12:0] snapshot_history [4] = '{default: '0};
+  logic [1:0]  orbit_delay = '0;
   int crossings_sent = 0;
   int started_a[$];
   int started_b[$];
@@ -248,6 +252,7 @@
   int empty_permille = 0;
 
   assign orbits_due = 16'(orbit_history[(edge_count + 1) % 4]);
+  assign occupancy_due = snapshot_history[(edge_count + 3) % 4];
 
   function automatic logic [21:0] slot_value(input int charge);
     logic [11:0] clipped;
@@ -417,6 +422,17 @@
     apply_pending = (orbit_edges.size() != 0);
     orbit_history[edge_count % 4] = accepted_orbits;
 
+    // The snapshot loads with the count, two edges after the sample. It takes
+    // the model's occupancy as it stood before this edge, O(e+1).
+    if (!accepting) begin
+      orbit_delay = '0;
+      snapshot = '0;
+    end else begin
+      if (orbit_delay[1]) snapshot = model_occupancy;
+      orbit_delay = {orbit_delay[0], orbit_sampled};
+    end
+    snapshot_history[edge_count % 4] = snapshot;
+
     // next half
     if (align_edge == edge_count) begin
       tokens.delete();
@@ -551,6 +567,10 @@
   longint header_position [int];
   longint marker_position [int];
   int marker_edge [int];
+  logic [12:0] marker_occupancy [int];
+  logic [12:0] sent_occupancy [int];
+  logic [12:0] marker_bits = '0;
+  int full_markers = 0;
 
   function automatic string word_text(input logic [31:0] word);
     case (word[31:29])
@@ -559,7 +579,7 @@
                                word[16:13], word[12:11], word[10], word[9]);
       3'b010: return $sformatf("cell ch %0d q %0d t %0d", word[28:22], word[21:10], word[9:0]);
       3'b011: return $sformatf("crc %04h", word[15:0]);
-      3'b100: return $sformatf("orbit %0d", word[15:0]);
+      3'b100: return $sformatf("orbit %0d occupancy %0d", word[15:0], word[28:16]);
       default: return $sformatf("type %0d %08h", word[31:29], word);
     endcase
   endfunction
@@ -609,9 +629,15 @@
       if (compare_on && domain_sync[1]) begin
         link_words++;
         if (word[31:29] == 3'b001) check_header(word);
+        if (word[31:29] == 3'b100) begin
+          marker_bits |= word[28:16];
+          if (word[28:16] == 13'h1000) full_markers++;
+        end
         if (word[31:29] == 3'b100 && !marker_position.exists(int'(word[15:0]))) begin
           marker_position[int'(word[15:0])] = link_words;
           marker_edge[int'(word[15:0])] = edge_count;
+          marker_occupancy[int'(word[15:0])] = word[28:16];
+          sent_occupancy[int'(word[15:0])] = model_occupancy;
         end
       end
     end
@@ -2471,6 +2497,210 @@
                             numbers[reset_edge % 4]);
   endtask
 
+  // orbit markers with the occupancy
+
+  function automatic string marker_text(input int count);
+    if (!marker_position.exists(count)) return $sformatf("no marker %0d", count);
+    return $sformatf("marker %0d at edge %0d, occupancy %0d", count, marker_edge[count], marker_occupancy[count]);
+  endfunction
+
+  task automatic forget_markers();
+    marker_position.delete();
+    marker_edge.delete();
+    marker_occupancy.delete();
+    sent_occupancy.delete();
+    orbit_edge.delete();
+  endtask
+
+  task automatic wait_marker(input int count, input int limit);
+    int waited;
+    waited = 0;
+    while (!marker_position.exists(count) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  // Two crossings of 16 words, then orbits at their admission edges a+4 and
+  // a+5 on a quiet link. The first marker goes out at a+7, the edge at which
+  // the second count rises, and must keep its own snapshot of 16 words. The
+  // second marker follows at a+8 with 32 words.
+  task automatic marker_send_edge_case();
+    int first;
+
+    wait_quiet();
+    first = accepted_orbits + 1;
+    push_script("ABAB-----", "....oo...");
+    wait_marker(first + 1, 40);
+    if (!marker_position.exists(first) || !marker_position.exists(first + 1)) begin
+      fail($sformatf("marker_races: quiet link: %s, %s", marker_text(first), marker_text(first + 1)));
+      return;
+    end
+    if (marker_edge[first] != orbit_edge[first + 1] + 2 || marker_edge[first + 1] != marker_edge[first] + 1)
+      fail($sformatf("marker_races: quiet link: orbit %0d at edge %0d, %s, %s", first + 1, orbit_edge[first + 1],
+                     marker_text(first), marker_text(first + 1)));
+    if (marker_occupancy[first] == marker_occupancy[first + 1])
+      fail($sformatf("marker_races: quiet link: both markers carry occupancy %0d", marker_occupancy[first]));
+    $display("marker_races: count rising at the sending edge: orbits at edges %0d and %0d, %s, %s",
+             orbit_edge[first], orbit_edge[first + 1], marker_text(first), marker_text(first + 1));
+  endtask
+
+  // Orbits while full crossings go out. With two orbits, the first marker must
+  // still be pending when the second count rises, so that one marker carries
+  // the second pair. With one, the marker must wait for a packet to close and
+  // then carry its snapshot, not the occupancy of the cycle it goes out in. The
+  // orbit lands inside a packet in most tries.
+  task automatic marker_busy_case(input string label, input int orbits, input int phase);
+    int first, last;
+    bit pending;
+
+    for (int attempt = 1; attempt <= 12; attempt++) begin
+      first = accepted_orbits + 1;
+      last = first + orbits - 1;
+      command(1, 0, PHASE_A);
+      if (orbits == 2) command(1, 0, phase);
+      wait_marker(last, 300);
+      if (!marker_position.exists(last)) begin
+        fail($sformatf("marker_races: %s: no marker for orbit %0d", label, last));
+        return;
+      end
+      if (orbits == 2) pending = !marker_position.exists(first);
+      else pending = (marker_edge[last] > orbit_edge[last] + 3);
+      if (pending && marker_occupancy[last] != sent_occupancy[last]) begin
+        $display("marker_races: %s: orbit %0d at edge %0d, %s, %0d in its cycle, try %0d", label, last,
+                 orbit_edge[last], marker_text(last), sent_occupancy[last], attempt);
+        return;
+      end
+      cycles(test_pick(3, 11));
+    end
+    fail($sformatf("marker_races: %s: no try left a marker pending", label));
+  endtask
+
+  // An orbit offset edges after the first edge that the released domain takes,
+  // with crossings from that edge on. The reset cuts a marker that is pending
+  // with a snapshot of the FIFO, and fc_orbit is high at the edge before the
+  // first one taken, so the only marker after the release must be orbit 1.
+  task automatic marker_reset_case(input int offset);
+    int cut_edge, edge_before;
+    string marks_text;
+
+    do @(negedge clk); while (tokens.size() != 0);
+    cut_edge = edge_count + 7;
+    push_script("ABAB--", "...o..");
+    while (edge_count < cut_edge) begin
+      @(posedge clk);
+      #1;
+    end
+    rst_n = 0;
+    forget_settings();
+    forget_markers();
+    command(1, 0, PHASE_ANY);
+    cycles(test_pick(1, 3));
+
+    @(posedge clk);
+    #1;
+    edge_before = edge_count;
+    marks_text = "o-------------";
+    marks_text[1 + offset] = "o";
+    push_script("-ABABAB-------", marks_text);
+    #(test_pick(1, int'(period_ns) - 3) * 1.0);
+    rst_n = 1;
+
+    wait_marker(1, 60);
+    cycles(10);
+    if (!marker_position.exists(1) || marker_position.exists(2) || orbit_edge[1] != edge_before + 3 + offset)
+      fail($sformatf("marker_races: orbit %0d edges after the release: %s, %s", offset, marker_text(1),
+                     marker_text(2)));
+    else
+      $display("marker_races: orbit %0d edges after the release, at edge %0d: %s", offset, orbit_edge[1],
+               marker_text(1));
+  endtask
+
+  task automatic marker_race_cases();
+    // eight A and seven B channels pass every full half, 16 words a crossing
+    for (int i = 0; i < 15; i++) reg_write(12'(4 * ((i < 8) ? i : SLOTS + i - 8)), 32'(test_pick(100, 2000)));
+    pattern = PATTERN_FULL;
+    command(1, 0, PHASE_ANY);
+    push_tokens("--ab");
+    wait_apply();
+
+    marker_send_edge_case();
+
+    traffic_on = 1;
+    hold_fill = 1;
+    fork
+      fill_control();
+    join_none
+    cycles(400);
+    marker_busy_case("second orbit at the next crossing start", 2, PHASE_A);
+    marker_busy_case("fc_orbit held two cycles", 2, PHASE_ANY);
+    marker_busy_case("orbit while a packet goes out", 1, PHASE_A);
+    hold_fill = 0;
+    wait_quiet();
+
+    for (int offset = 0; offset <= 6; offset++) marker_reset_case(offset);
+  endtask
+
+  // Markers over the whole FIFO: at empty, while full crossings fill it, at
+  // full and while it drains. Bare crossings among the full ones make the
+  // occupancy odd at times, so that together the markers set every bit of the
+  // field. A full FIFO holds 4096 words only after an admission edge that
+  // follows an edge without a fetch, and the marker of an orbit sampled just
+  // before that edge must not be replaced by a later one. At full an orbit
+  // therefore comes with a B half every 15 edges or so, until a marker shows
+  // 4096 words.
+  task automatic marker_range_cases();
+    int first, waited;
+
+    marker_bits = '0;
+    full_markers = 0;
+    push_script("----ab", "o.....");
+    wait_marker(1, 20);
+    if (!marker_position.exists(1) || marker_occupancy[1] != 0)
+      fail($sformatf("marker_range: empty FIFO: %s", marker_text(1)));
+
+    for (int i = 0; i < 15; i++) reg_write(12'(4 * ((i < 8) ? i : SLOTS + i - 8)), 32'(test_pick(100, 2000)));
+    pattern = PATTERN_FULL;
+    apply_settings();
+    traffic_on = 1;
+    wait_apply();
+
+    empty_permille = 150;
+    orbit_phase = PHASE_ANY;
+    orbit_period = 29;
+    waited = 0;
+    while (model_occupancy < SIZE - 2 && waited < 3000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (model_occupancy < SIZE - 2) fail($sformatf("marker_range: the FIFO holds only %0d words", model_occupancy));
+
+    orbit_phase = PHASE_OTHER;
+    orbit_period = 15;
+    waited = 0;
+    while (full_markers == 0 && waited < 3000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (full_markers == 0) fail("marker_range: no marker with 4096 words at a full FIFO");
+
+    orbit_phase = PHASE_ANY;
+    orbit_period = 29;
+    wait_quiet();
+    empty_permille = 0;
+    orbit_period = 0;
+    cycles(20);
+
+    first = accepted_orbits + 1;
+    command(1, 0, PHASE_ANY);
+    wait_marker(first, 20);
+    if (!marker_position.exists(first) || marker_occupancy[first] != 0)
+      fail($sformatf("marker_range: empty FIFO after the drain: %s", marker_text(first)));
+    if (marker_bits != 13'h1FFF) fail($sformatf("marker_range: the markers set only bits %04h", marker_bits));
+    $display("marker_range: %0d markers setting bits %04h, %0d of them with 4096 words, the first at %0d edges into the full FIFO",
+             monitor.markers, marker_bits, full_markers, waited);
+  endtask
+
   // The parts run alone or in turn, each from a reset of both domains.
   task automatic test_races();
     int first, last;
@@ -2481,9 +2711,11 @@
       "bcr_phase": first = 3;
       "apb_resets": first = 4;
       "crossing_resets": first = 5;
+      "marker_races": first = 6;
+      "marker_range": first = 7;
       default: first = 0;
     endcase
-    last = (test_name == "races") ? 5 : first;
+    last = (test_name == "races") ? 7 : first;
 
     for (int part = first; part <= last; part++) begin
       traffic_on = 0;
@@ -2493,9 +2725,7 @@
       marks.delete();
       commands.delete();
       pattern = PATTERN_HITS;
-      marker_position.delete();
-      marker_edge.delete();
-      orbit_edge.delete();
+      forget_markers();
       forget_settings();
       start_up();
 
@@ -2505,8 +2735,11 @@
         2: orbit_queue_cases();
         3: bcr_phase_cases();
         4: apb_reset_trials();
-        default: crossing_reset_cases();
+        5: crossing_reset_cases();
+        6: marker_race_cases();
+        default: marker_range_cases();
       endcase
+      orbit_period = 0;
 
       if (part < 2 || part == 4) sweep_registers();
       else begin
@@ -2543,6 +2776,7 @@
       "settings": test_settings();
       "halves": test_halves();
       "idle_gap": idle_gap_cases();
+      "marker_races", "marker_range": test_races();
       "armed": test_armed();
       "random": test_mixed();
       "apb_cut", "clk_cut", "orbit_queue", "bcr_phase", "apb_resets", "crossing_resets", "races": test_races();
