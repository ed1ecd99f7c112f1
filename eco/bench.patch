--- a/model/concentrator_model.sv	2026-12-20 12:19:39.097996765 +0000
+++ b/model/concentrator_model.sv	2026-12-20 12:19:39.105427410 +0000
@@ -87,9 +87,11 @@
   logic [11:0] pending_threshold [CHANNELS];
   logic [11:0] pending_offset [4];
   logic [12:0] pending_watermark [1:3];
+  logic [5:0]  pending_hysteresis;
   logic [11:0] active_threshold [CHANNELS];
   logic [11:0] active_offset [4];
   logic [12:0] active_watermark [1:3];
+  logic [5:0]  active_hysteresis;
 
   // port and crossing state
   logic        started_last;
@@ -140,6 +142,8 @@
     active_watermark[1] <= 13'(SIZE / 2);
     active_watermark[2] <= 13'(5 * SIZE / 8);
     active_watermark[3] <= 13'(3 * SIZE / 4);
+    pending_hysteresis <= '0;
+    active_hysteresis <= '0;
 
     started_last <= 1'b0;
     next_number <= '0;
@@ -194,8 +198,8 @@
     logic [11:0] charge;
     crossing_t   fresh, current_b, admitted;
     int          count, total, packed_cells, free_words, cells, words;
-    int          committed_now, fetch, edge_now, new_occupancy;
-    logic [1:0]  new_level;
+    int          committed_now, fetch, edge_now, new_occupancy, fall_below;
+    logic [1:0]  new_level, base_level;
     event_t      admission;
     logic [31:0] slot_word [2];
     logic [31:0] word;
@@ -221,6 +225,7 @@
         for (int c = 0; c < CHANNELS; c++) active_threshold[c] <= pending_threshold[c];
         for (int l = 0; l < 4; l++) active_offset[l] <= pending_offset[l];
         for (int w = 1; w <= 3; w++) active_watermark[w] <= pending_watermark[w];
+        active_hysteresis <= pending_hysteresis;
       end
 
       // crossing number and orbit parity
@@ -313,8 +318,19 @@
 
       // occupancy and level
       new_occupancy = int'(occupancy) + words - int'(drain_last);
-      new_level = 2'(int'(int'(active_watermark[1]) < new_occupancy) + int'(int'(active_watermark[2]) < new_occupancy)
-                     + int'(int'(active_watermark[3]) < new_occupancy));
+      base_level = 2'(int'(int'(active_watermark[1]) < new_occupancy) + int'(int'(active_watermark[2]) < new_occupancy)
+                      + int'(int'(active_watermark[3]) < new_occupancy));
+      new_level = base_level;
+
+      // A level that would fall holds until the occupancy is below the
+      // watermark register of the current level less the hysteresis. The bound
+      // is at least 1, so a field at or above that watermark still lets the
+      // level fall on an empty FIFO.
+      if (base_level < level) begin
+        fall_below = int'(active_watermark[level]) - int'(active_hysteresis);
+        if (fall_below < 1) fall_below = 1;
+        if (new_occupancy >= fall_below) new_level = level;
+      end
       occupancy <= 13'(new_occupancy);
       level <= new_level;
       level_d1 <= level;
@@ -328,6 +344,7 @@
         else if (cfg_addr == 12'h210) pending_watermark[1] <= cfg_wdata[12:0];
         else if (cfg_addr == 12'h214) pending_watermark[2] <= cfg_wdata[12:0];
         else if (cfg_addr == 12'h218) pending_watermark[3] <= cfg_wdata[12:0];
+        else if (cfg_addr == 12'h21C) pending_hysteresis <= cfg_wdata[5:0];
         else if (cfg_addr == 12'h220) clear = cfg_wdata[0];
       end
 
@@ -433,7 +450,7 @@
         12'h210: read_data = {19'b0, pending_watermark[1]};
         12'h214: read_data = {19'b0, pending_watermark[2]};
         12'h218: read_data = {19'b0, pending_watermark[3]};
-        12'h21C: read_data = '0;
+        12'h21C: read_data = {26'b0, pending_hysteresis};
         12'h220: read_data = '0;
         12'h300: read_data = {16'b0, truncated_crossings};
         12'h304: read_data = {16'b0, dropped_crossings};
--- a/tb/concentrator_tb.sv	2026-12-20 12:19:39.100941359 +0000
+++ b/tb/concentrator_tb.sv	2026-12-20 12:19:46.430889733 +0000
@@ -2516,6 +2516,804 @@
     end
   endtask
 
+  // hysteresis revision
+
+  // The bench runs the level rule itself on the model's occupancy and level at
+  // every edge. Its settings follow the model's write port, and its apply edges
+  // follow the orbits and crossing starts at the ports.
+  logic [12:0] rule_pending_watermark [1:3];
+  logic [12:0] rule_active_watermark [1:3];
+  logic [12:0] rule_watermark [1:3];
+  logic [5:0]  rule_pending_hysteresis = '0;
+  logic [5:0]  rule_active_hysteresis = '0;
+  logic [5:0]  rule_hysteresis = '0;
+  int          rule_orbits [$];
+  bit          rule_started_last = 0;
+  bit          rule_computed = 0;
+  int          rule_edge = 0;
+  int          rule_apply_edge = -1;
+  int          rule_orbit_edge = -1;
+  logic [1:0]  rule_level_before = 0;
+  int          rule_occupancy_before = 0;
+
+  // what the level did, and which of those edges a header showed
+  typedef struct {
+    int edge_number;
+    int from_level;
+    int to_level;
+    int occupancy;
+    int occupancy_before;
+    int bound;
+  } fall_t;
+
+  fall_t      falls [$];
+  int         held_edges [4] = '{default: 0};
+  int         held_headers [4] = '{default: 0};
+  int         fall_headers = 0;
+  int         before_fall_headers = 0;
+  logic [1:0] held_ring [8] = '{default: 0};
+  logic [1:0] fall_ring [8] = '{default: 0};
+  logic [1:0] level_ring [16] = '{default: 0};
+  int         occupancy_ring [16] = '{default: 0};
+  int         admitted_ring [16] = '{default: 0};
+  int         cut_holds [4] = '{default: 0};
+  localparam int CAP = (2 * N - 1 < 15) ? 2 * N - 1 : 15;
+
+  task automatic rule_reset();
+    rule_pending_watermark[1] = 13'(SIZE / 2);
+    rule_pending_watermark[2] = 13'(5 * SIZE / 8);
+    rule_pending_watermark[3] = 13'(3 * SIZE / 4);
+    rule_active_watermark = rule_pending_watermark;
+    rule_pending_hysteresis = '0;
+    rule_active_hysteresis = '0;
+    rule_orbits.delete();
+    rule_started_last = 0;
+  endtask
+
+  task automatic rule_stats_clear();
+    falls.delete();
+    held_edges = '{default: 0};
+    held_headers = '{default: 0};
+    cut_holds = '{default: 0};
+    fall_headers = 0;
+    before_fall_headers = 0;
+  endtask
+
+  function automatic logic [1:0] base_level(input int occupancy);
+    return 2'(int'(int'(rule_watermark[1]) < occupancy) + int'(int'(rule_watermark[2]) < occupancy)
+              + int'(int'(rule_watermark[3]) < occupancy));
+  endfunction
+
+  function automatic int fall_bound(input logic [1:0] current);
+    int bound;
+    bound = int'(rule_watermark[current]) - int'(rule_hysteresis);
+    return (bound < 1) ? 1 : bound;
+  endfunction
+
+  always @(negedge rst_n) rule_computed = 0;
+
+  always @(posedge clk) begin
+    bit start;
+    rule_edge++;
+    if (!rst_n || !domain_sync[1]) begin
+      rule_reset();
+      rule_computed = 0;
+    end else begin
+      rule_computed = 1;
+      rule_watermark = rule_active_watermark;
+      rule_hysteresis = rule_active_hysteresis;
+
+      // apply edge: the first crossing start at least two edges after an orbit
+      start = dig_valid && !dig_half && !rule_started_last;
+      rule_started_last = start;
+      if (start && rule_orbits.size() != 0 && rule_orbits[0] <= rule_edge - 2) begin
+        rule_active_watermark = rule_pending_watermark;
+        rule_active_hysteresis = rule_pending_hysteresis;
+        while (rule_orbits.size() != 0 && rule_orbits[0] <= rule_edge - 2) void'(rule_orbits.pop_front());
+        rule_apply_edge = rule_edge;
+      end
+      if (fc_orbit) begin
+        rule_orbits.push_back(rule_edge);
+        rule_orbit_edge = rule_edge;
+      end
+
+      if (cfg_write && cfg_addr[1:0] == 2'b00)
+        case (cfg_addr)
+          ADDR_WATERMARK1: rule_pending_watermark[1] = cfg_wdata[12:0];
+          ADDR_WATERMARK2: rule_pending_watermark[2] = cfg_wdata[12:0];
+          ADDR_WATERMARK3: rule_pending_watermark[3] = cfg_wdata[12:0];
+          ADDR_WATERMARK_CONTROL: rule_pending_hysteresis = cfg_wdata[5:0];
+          default: ;
+        endcase
+
+      // a crossing that starts here carries the level after the edge three back
+      if (start) begin
+        if (held_ring[(rule_edge + 5) % 8] != 0) held_headers[held_ring[(rule_edge + 5) % 8]]++;
+        if (fall_ring[(rule_edge + 5) % 8] != 0) fall_headers++;
+        if (fall_ring[(rule_edge + 6) % 8] != 0) before_fall_headers++;
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    logic [1:0] expected, counted;
+    int bound, slot;
+    fall_t entry;
+
+    slot = edge_count % 8;
+    held_ring[slot] = 0;
+    fall_ring[slot] = 0;
+    if (rule_computed && rst_n) begin
+      counted = base_level(int'(model_occupancy));
+      expected = counted;
+      bound = 0;
+      if (counted < rule_level_before) begin
+        bound = fall_bound(rule_level_before);
+        if (int'(model_occupancy) >= bound) expected = rule_level_before;
+      end
+      if (model_level !== expected)
+        fail($sformatf("model level %0d at occupancy %0d from level %0d, the rule gives %0d (watermarks %0d %0d %0d, hysteresis %0d)",
+                       model_level, model_occupancy, rule_level_before, expected, rule_watermark[1],
+                       rule_watermark[2], rule_watermark[3], rule_hysteresis));
+      else if (counted < rule_level_before && expected == rule_level_before) begin
+        held_edges[rule_level_before]++;
+        held_ring[slot] = rule_level_before;
+        if (model_admitted != 0 && rule_occupancy_before + int'(model_admitted) == SIZE
+            && int'(model_admitted) <= CAP)
+          cut_holds[rule_level_before]++;
+      end else if (counted < rule_level_before) begin
+        fall_ring[slot] = rule_level_before;
+        entry.edge_number = edge_count;
+        entry.from_level = rule_level_before;
+        entry.to_level = model_level;
+        entry.occupancy = model_occupancy;
+        entry.occupancy_before = rule_occupancy_before;
+        entry.bound = bound;
+        falls.push_back(entry);
+      end
+    end
+    level_ring[edge_count % 16] = model_level;
+    occupancy_ring[edge_count % 16] = model_occupancy;
+    admitted_ring[edge_count % 16] = model_admitted;
+    rule_level_before = model_level;
+    rule_occupancy_before = model_occupancy;
+  end
+
+  // crossing numbers by start edge, and the level in each header on the link
+  bit         track_headers = 0;
+  int         start_number [int];
+  logic [1:0] header_level_of [int];
+
+  always @(negedge clk) begin
+    if (track_headers) begin
+      if (started_crossings.size() != 0 && started_crossings[$].start_edge == edge_count)
+        start_number[edge_count] = int'(started_crossings[$].number);
+      if (compare_on && domain_sync[1])
+        for (int s = 0; s < 2; s++) begin
+          logic [31:0] word;
+          word = s ? link_frame[31:0] : link_frame[63:32];
+          if (word[31:29] == 3'b001) header_level_of[int'(word[28:17])] = word[12:11];
+        end
+    end
+  end
+
+  // Occupancy steering. Full crossings fill fast, three cells add a little
+  // under a busy link, and a bare header lets it fall about a word per crossing.
+  localparam int STEER_QUIET = 0;
+  localparam int STEER_IDLE = 1;
+  localparam int STEER_TRACK = 2;
+
+  bit steer_on = 0;
+  bit steer_gaps = 1;
+  int steer_mode = STEER_IDLE;
+  int steer_target = 0;
+  int steer_floor = 0;
+  int steer_step = 0;
+  int steer_moved = 0;
+
+  task automatic push_crossing(input int count_a, input int count_b);
+    pair_a.push_back(count_a);
+    pair_b.push_back(count_b);
+    push_tokens("AB");
+  endtask
+
+  always @(negedge clk) begin
+    if (steer_on && steer_mode == STEER_TRACK && steer_step != 0 && steer_target > steer_floor
+        && edge_count - steer_moved >= steer_step) begin
+      steer_target--;
+      steer_moved = edge_count;
+    end
+    if (steer_on && tokens.size() == 0)
+      case (steer_mode)
+        STEER_IDLE: begin
+          push_tokens("ab");
+          repeat (stimulus_pick(0, 4)) push_tokens("-");
+        end
+        STEER_TRACK: begin
+          if (int'(model_occupancy) + 64 < steer_target) push_crossing(SLOTS, SLOTS);
+          else if (int'(model_occupancy) < steer_target) push_crossing(2, 1);
+          else push_tokens("ab");
+          if (steer_gaps && stimulus_pick(0, 7) == 0) push_tokens("-");
+        end
+        default: ;
+      endcase
+  end
+
+  task automatic steer_track(input int target, input int step, input int floor);
+    steer_target = target;
+    steer_step = step;
+    steer_floor = floor;
+    steer_moved = edge_count;
+    steer_mode = STEER_TRACK;
+  endtask
+
+  task automatic wait_level(input string label, input int wanted, input int below, input int limit);
+    int waited;
+    waited = 0;
+    while (!(model_level == wanted && int'(model_occupancy) < below) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!(model_level == wanted && int'(model_occupancy) < below))
+      fail($sformatf("%s: no level %0d below occupancy %0d within %0d edges (level %0d, occupancy %0d)", label,
+                     wanted, below, limit, model_level, model_occupancy));
+  endtask
+
+  task automatic hysteresis_settings(input int mark1, input int mark2, input int mark3, input int field);
+    program_watermarks(mark1, mark2, mark3);
+    reg_write(ADDR_WATERMARK_CONTROL, 32'(field));
+    command(1, 0, PHASE_ANY);
+    wait_apply();
+  endtask
+
+  task automatic read_field(input string label, input logic [31:0] expected);
+    logic [31:0] data;
+    reg_read(ADDR_WATERMARK_CONTROL, data);
+    if (data !== expected) fail($sformatf("%s: WATERMARK_CONTROL reads %0h, expected %0h", label, data, expected));
+  endtask
+
+  // Every fall must come at the first edge below its bound and go to the level
+  // that the watermarks give. Steps lists the kinds of fall in the order they
+  // first come, "32 21 10" for 3 to 2, 2 to 1 and 1 to 0. The occupancy can
+  // climb back over a watermark and fall again, so a repeated kind counts once.
+  task automatic check_falls(input string label, input string steps, input bit headers_each = 1);
+    string seen, step;
+    int headers;
+    bit kinds [string];
+    seen = "";
+    foreach (falls[i]) begin
+      step = $sformatf("%0d%0d", falls[i].from_level, falls[i].to_level);
+      if (!kinds.exists(step)) begin
+        seen = (seen == "") ? step : {seen, " ", step};
+        kinds[step] = 1;
+        $display("%s: level %0d to %0d at occupancy %0d (bound %0d, %0d the edge before), edge %0d", label,
+                 falls[i].from_level, falls[i].to_level, falls[i].occupancy, falls[i].bound,
+                 falls[i].occupancy_before, falls[i].edge_number);
+      end
+      if (!(falls[i].occupancy < falls[i].bound && falls[i].occupancy_before >= falls[i].bound))
+        fail($sformatf("%s: level %0d fell at occupancy %0d after %0d, bound %0d", label, falls[i].from_level,
+                       falls[i].occupancy, falls[i].occupancy_before, falls[i].bound));
+    end
+    if (seen != steps) fail($sformatf("%s: falls %s, expected %s", label, seen, steps));
+    $display("%s: %0d falls, held edges %0d %0d %0d, headers in the held band %0d %0d %0d, headers at a fall %0d, just before %0d",
+             label, falls.size(), held_edges[1], held_edges[2], held_edges[3], held_headers[1], held_headers[2],
+             held_headers[3], fall_headers, before_fall_headers);
+    headers = 0;
+    foreach (steps[i])
+      if (i % 3 == 0) begin
+        int from;
+        from = int'(steps[i]) - int'("0");
+        headers += held_headers[from];
+        if (held_edges[from] == 0 || (headers_each && held_headers[from] == 0))
+          fail($sformatf("%s: level %0d was never seen held", label, from));
+      end
+    if (headers == 0) fail($sformatf("%s: no header showed a held level", label));
+  endtask
+
+  // Fill to a level with no gaps, so the occupancy only climbs, hold it, then
+  // let the FIFO empty slowly through every bound. With no hysteresis the band
+  // is the watermark itself, so the occupancy first hovers on each watermark.
+  task automatic hold_round(input int mark1, input int mark2, input int mark3, input int field, input int top,
+                            input int fill, input string steps);
+    string label;
+    label = $sformatf("hold_fall %0d/%0d/%0d hysteresis %0d", mark1, mark2, mark3, field);
+    steer_mode = STEER_IDLE;
+    hysteresis_settings(mark1, mark2, mark3, field);
+    rule_stats_clear();
+
+    steer_gaps = 0;
+    steer_track(fill, 0, 0);
+    wait_level(label, top, 8192, 6000);
+    steer_gaps = 1;
+    cycles(100);
+    reg_check(ADDR_STATUS);
+    if (field == 0) begin
+      steer_track(mark3, 0, 0);
+      cycles(600);
+      steer_track(mark2, 0, 0);
+      cycles(600);
+      reg_check(ADDR_STATUS);
+      steer_track(mark1, 0, 0);
+      cycles(600);
+    end
+    steer_track(steer_target, 3, 0);
+    while (steer_target > 0 && model_level != 0) begin
+      cycles(200);
+      reg_check(ADDR_STATUS);
+    end
+    wait_level(label, 0, 4, 4000);
+    steer_mode = STEER_IDLE;
+    cycles(60);
+    check_falls(label, steps, field != 0);
+  endtask
+
+  task automatic hold_fall_cases();
+    int low, field;
+    hold_round(300, 600, 900, 37, 3, 940, "32 21 10");
+    hold_round(300, 600, 900, 0, 3, 940, "32 21 10");
+    hold_round(1000, 1400, 1800, 63, 3, 1840, "32 21 10");
+    hold_round(250, 262, 274, 40, 3, 320, "30");
+    low = test_pick(120, 400);
+    field = test_pick(8, 62);
+    hold_round(low, low + test_pick(80, 200), low + test_pick(300, 500), field, 3, low + 560, "32 21 10");
+  endtask
+
+  // WATERMARK1 of 40 with the field at, above and below it
+  task automatic empty_fall_cases();
+    int fields [5] = '{63, 40, 41, 39, 30};
+    foreach (fields[i]) begin
+      string label;
+      int bound;
+      label = $sformatf("empty_fall hysteresis %0d", fields[i]);
+      bound = (40 - fields[i] < 1) ? 1 : 40 - fields[i];
+      steer_mode = STEER_IDLE;
+      hysteresis_settings(40, 4000, 4050, fields[i]);
+      rule_stats_clear();
+      steer_track(90, 0, 0);
+      wait_level(label, 1, 8192, 3000);
+      cycles(60);
+      steer_track(steer_target, 4, 3);
+      while (steer_target > 3) @(negedge clk);
+      cycles(40);
+      steer_mode = STEER_IDLE;
+      wait_level(label, 0, 1, 2000);
+      cycles(80);
+      check_falls(label, "10");
+      if (falls.size() != 0 && bound == 1 && falls[0].occupancy != 0)
+        fail($sformatf("%s: level fell at occupancy %0d, before the FIFO was empty", label, falls[0].occupancy));
+    end
+  endtask
+
+  // A field written during traffic takes effect at the apply edge: the level
+  // computed one edge later is the first to use it.
+  task automatic apply_case(input int phase, input int old_field, input int new_field);
+    string label;
+    int orbit, apply, expected_apply, old_crossing, new_crossing, waited;
+
+    label = $sformatf("field_apply %0d to %0d, orbit with the %s half", old_field, new_field, (phase == PHASE_A) ? "A" : "B");
+    steer_mode = STEER_IDLE;
+    hysteresis_settings(300, 4000, 4050, old_field);
+    steer_track(330, 0, 0);
+    wait_level(label, 1, 8192, 3000);
+    steer_track(272, 0, 0);
+    cycles(400);
+    if (model_level != 1 || model_occupancy >= 300)
+      fail($sformatf("%s: level %0d at occupancy %0d, not held", label, model_level, model_occupancy));
+
+    // the pending copy reads back and does not act yet
+    reg_write(ADDR_WATERMARK_CONTROL, 32'(new_field));
+    read_field(label, 32'(new_field));
+    cycles(40);
+    if (model_level != 1) fail($sformatf("%s: level fell before the apply", label));
+
+    steer_gaps = 0;
+    track_headers = 1;
+    start_number.delete();
+    header_level_of.delete();
+    cycles(8);
+    command(1, 0, phase);
+    wait_apply();
+    cycles(8);
+    orbit = rule_orbit_edge;
+    apply = rule_apply_edge;
+    expected_apply = orbit + ((phase == PHASE_A) ? 2 : 3);
+    if (apply != expected_apply) fail($sformatf("%s: orbit at edge %0d, apply edge %0d, expected %0d", label, orbit, apply, expected_apply));
+    if (level_ring[apply % 16] != 1 || level_ring[(apply + 1) % 16] != 0)
+      fail($sformatf("%s: level %0d after the apply edge and %0d after the next, expected 1 and 0", label,
+                     level_ring[apply % 16], level_ring[(apply + 1) % 16]));
+
+    // headers: the crossing two edges after the apply still carries level 1,
+    // the one four edges after carries 0
+    if (!start_number.exists(apply + 2) || !start_number.exists(apply + 4))
+      fail($sformatf("%s: no crossing started at edge %0d or %0d", label, apply + 2, apply + 4));
+    else begin
+      old_crossing = start_number[apply + 2];
+      new_crossing = start_number[apply + 4];
+      waited = 0;
+      while (!header_level_of.exists(new_crossing) && waited < 3000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (!header_level_of.exists(old_crossing) || !header_level_of.exists(new_crossing))
+        fail($sformatf("%s: headers of crossings %0d and %0d not seen", label, old_crossing, new_crossing));
+      else begin
+        $display("%s: orbit at edge %0d, apply edge %0d, crossing %0d from edge %0d carries level %0d, crossing %0d from edge %0d level %0d",
+                 label, orbit, apply, old_crossing, apply + 2, header_level_of[old_crossing], new_crossing, apply + 4,
+                 header_level_of[new_crossing]);
+        if (header_level_of[old_crossing] != 1 || header_level_of[new_crossing] != 0)
+          fail($sformatf("%s: header levels %0d and %0d, expected 1 and 0", label, header_level_of[old_crossing],
+                         header_level_of[new_crossing]));
+      end
+    end
+    track_headers = 0;
+    steer_gaps = 1;
+    steer_track(steer_target, 2, 0);
+    wait_level(label, 0, 4, 4000);
+    steer_mode = STEER_IDLE;
+  endtask
+
+  task automatic field_apply_cases();
+    apply_case(PHASE_A, 63, 0);
+    apply_case(PHASE_OTHER, 63, 20);
+  endtask
+
+  // presetn keeps both copies of the field, rst_n clears both
+  task automatic field_reset_cases();
+    int apply;
+
+    // presetn alone, with the level held and a new value pending
+    steer_mode = STEER_IDLE;
+    hysteresis_settings(300, 4000, 4050, 45);
+    steer_track(330, 0, 0);
+    wait_level("field_reset presetn", 1, 8192, 3000);
+    steer_track(272, 0, 0);
+    cycles(300);
+    reg_write(ADDR_WATERMARK_CONTROL, 32'd12);
+    rule_stats_clear();
+    @(posedge pclk);
+    #(test_pick(5, 95) * 1.0 + 0.41);
+    presetn = 0;
+    repeat (test_pick(2, 5)) @(posedge pclk);
+    #(test_pick(5, 95) * 1.0 + 0.29);
+    presetn = 1;
+    repeat (10) @(posedge pclk);
+    read_field("field_reset presetn", 32'd12);
+    if (model_level != 1 || held_edges[1] == 0 || falls.size() != 0)
+      fail($sformatf("field_reset presetn: level %0d, held %0d edges, %0d falls", model_level, held_edges[1], falls.size()));
+
+    // the kept pending value applies at the next orbit, and 12 lets the level fall
+    command(1, 0, PHASE_ANY);
+    wait_apply();
+    cycles(8);
+    apply = rule_apply_edge;
+    if (level_ring[apply % 16] != 1 || level_ring[(apply + 1) % 16] != 0)
+      fail($sformatf("field_reset presetn: level %0d after the apply edge and %0d after the next, expected 1 and 0",
+                     level_ring[apply % 16], level_ring[(apply + 1) % 16]));
+    $display("field_reset: presetn kept HYSTERESIS 45 active and 12 pending, which fell the level at edge %0d",
+             apply + 1);
+    steer_track(steer_target, 2, 0);
+    wait_level("field_reset presetn", 0, 4, 4000);
+
+    // rst_n alone, with 45 active and 12 pending
+    steer_mode = STEER_IDLE;
+    hysteresis_settings(300, 4000, 4050, 45);
+    reg_write(ADDR_WATERMARK_CONTROL, 32'd12);
+    steer_track(330, 0, 0);
+    wait_level("field_reset rst_n", 1, 8192, 3000);
+    steer_mode = STEER_QUIET;
+    cycles(20);
+    rst_n = 0;
+    forget_settings();
+    cycles(test_pick(2, 6));
+    release_clk_reset(-1);
+    repeat (10) @(posedge pclk);
+    read_field("field_reset rst_n", 32'd0);
+    for (int a = 'h200; a <= 'h220; a += 4) reg_check(12'(a));
+    reg_check(ADDR_STATUS);
+
+    // with the field cleared the level falls at WATERMARK1 itself
+    steer_mode = STEER_IDLE;
+    program_thresholds(100, 300);
+    program_offsets(100, 200, 300);
+    program_watermarks(300, 4000, 4050);
+    command(1, 0, PHASE_ANY);
+    wait_apply();
+    rule_stats_clear();
+    steer_track(330, 0, 0);
+    wait_level("field_reset rst_n", 1, 8192, 3000);
+    steer_track(steer_target, 3, 0);
+    wait_level("field_reset rst_n", 0, 4, 4000);
+    steer_mode = STEER_IDLE;
+    cycles(60);
+    check_falls("field_reset rst_n", "10");
+    if (falls.size() != 0 && falls[0].bound != 300)
+      fail($sformatf("field_reset rst_n: bound %0d after the reset, expected 300", falls[0].bound));
+  endtask
+
+  task automatic field_readback_cases();
+    logic [31:0] values [$];
+    values = '{32'h0000_0000, 32'h0000_003F, 32'h0000_0040, 32'hFFFF_FFFF, 32'hFFFF_FFC0, 32'h0000_0015,
+               32'h8000_002A};
+    repeat (4) values.push_back(test_random());
+    foreach (values[i]) begin
+      reg_write(ADDR_WATERMARK_CONTROL, values[i]);
+      read_field("field_readback", values[i] & 32'h3F);
+    end
+    reg_check(ADDR_WATERMARK3);
+    reg_check(ADDR_CONTROL);
+
+    // an unaligned write ends with PSLVERR and leaves the field alone
+    reg_write(ADDR_WATERMARK_CONTROL + 2, 32'h0000_0011);
+    read_field("field_readback", values[values.size() - 1] & 32'h3F);
+    reg_write(ADDR_WATERMARK_CONTROL, 32'h0);
+    command(1, 0, PHASE_ANY);
+    wait_apply();
+    read_field("field_readback", 32'h0);
+  endtask
+
+  // fill and drain rounds with random watermarks, ordered or not, and a random field
+  task automatic field_random_cases();
+    int total_held, total_falls;
+
+    steer_on = 0;
+    pattern = PATTERN_HITS;
+    program_offsets(30, 60, 90);
+    program_watermarks(200, 400, 600);
+    orbit_period = 900;
+    gap_permille = 40;
+    hits(2500, 500, 4095, 120);
+    apply_settings();
+    traffic_on = 1;
+    rule_stats_clear();
+    total_falls = 0;
+
+    for (int round = 0; round < 6; round++) begin
+      int mark;
+      hits(test_pick(1500, 3500), 500, 4095, 120);
+      cycles(test_pick(300, 700));
+      poll_registers();
+      hits(test_pick(0, 100), 500, 4095, 120);
+      cycles(test_pick(400, 900));
+      poll_registers();
+      total_falls += falls.size();
+      falls.delete();
+
+      mark = model_occupancy;
+      case (round % 3)
+        0: program_watermarks(mark / 2 + 1, mark + 40, mark + 400);
+        1: program_watermarks(mark + 300, mark / 3 + 1, mark + 20);
+        default: program_watermarks(test_pick(0, 700), test_pick(0, 700), test_pick(0, 700));
+      endcase
+      reg_write(ADDR_WATERMARK_CONTROL, test_random());
+      reg_check(ADDR_WATERMARK_CONTROL);
+      orbit_timer = 0;
+      apply_settings(0, (round % 2) ? PHASE_A : PHASE_OTHER);
+    end
+    wait_quiet();
+    total_falls += falls.size();
+    total_held = held_edges[1] + held_edges[2] + held_edges[3];
+    $display("field_random: held edges %0d %0d %0d, %0d falls, headers in the held band %0d %0d %0d",
+             held_edges[1], held_edges[2], held_edges[3], total_falls, held_headers[1], held_headers[2],
+             held_headers[3]);
+    if (total_held == 0 || total_falls == 0) fail("field_random: the level was never held or never fell");
+    orbit_period = 0;
+    gap_permille = 0;
+
+    // An orbit after the last crossing leaves an apply armed, and every later
+    // setting write would wait for it, so one empty crossing ends it here.
+    if (apply_pending) begin
+      push_tokens("ab");
+      wait_apply();
+    end
+  endtask
+
+  // A full FIFO cuts every stored crossing to the free space, and the new
+  // occupancy is then SIZE less the drain. WM_L is raised to just above SIZE at
+  // an apply edge while the FIFO is full, with a field that keeps the level
+  // held for as long as full crossings keep coming.
+  task automatic full_hold_case(input int level, input int mark, input int field);
+    string label, steps;
+    int marks [1:3], apply, first_crossing, last_crossing, checked;
+
+    label = $sformatf("full_hold level %0d watermark %0d hysteresis %0d", level, mark, field);
+    marks = '{1000, 2000, 3000};
+    for (int l = level + 1; l <= 3; l++) marks[l] = 8191;
+    marks[level] = 3000;
+    steer_mode = STEER_IDLE;
+    hysteresis_settings(marks[1], marks[2], marks[3], field);
+
+    steer_gaps = 0;
+    steer_track(SIZE + 100, 0, 0);
+    wait_level(label, level, 8192, 3000);
+    while (int'(model_occupancy) < SIZE - 16) @(negedge clk);
+    cycles(60);
+
+    track_headers = 1;
+    start_number.delete();
+    header_level_of.delete();
+    rule_stats_clear();
+    marks[level] = mark;
+    program_watermarks(marks[1], marks[2], marks[3]);
+    command(1, 0, PHASE_ANY);
+    wait_apply();
+    apply = rule_apply_edge;
+    cycles(300);
+    reg_check(ADDR_STATUS);
+    if (model_level != level || falls.size() != 0 || cut_holds[level] == 0)
+      fail($sformatf("%s: level %0d at occupancy %0d, %0d falls, %0d cut crossings held", label, model_level,
+                     model_occupancy, falls.size(), cut_holds[level]));
+    $display("%s: apply edge %0d, %0d edges held, %0d of them at a crossing cut to the free space", label,
+             apply, held_edges[level], cut_holds[level]);
+    first_crossing = -1;
+    last_crossing = -1;
+    foreach (start_number[edge_number])
+      if (edge_number >= apply + 4) begin
+        if (first_crossing < 0) first_crossing = start_number[edge_number];
+        last_crossing = start_number[edge_number];
+      end
+
+    // drain, then every header stored after the apply must carry the held level
+    steer_gaps = 1;
+    steer_mode = STEER_IDLE;
+    wait_level(label, 0, 4, 6000);
+    cycles(60);
+    track_headers = 0;
+    checked = 0;
+    for (int number = first_crossing; number != ((last_crossing + 1) % 4096); number = (number + 1) % 4096)
+      if (header_level_of.exists(number)) begin
+        checked++;
+        if (header_level_of[number] != level)
+          fail($sformatf("%s: header of crossing %0d carries level %0d, expected %0d", label, number,
+                         header_level_of[number], level));
+      end
+    if (first_crossing < 0 || checked == 0) fail($sformatf("%s: no header stored after the apply", label));
+    $display("%s: %0d headers from crossing %0d to %0d carry level %0d", label, checked, first_crossing,
+             last_crossing, level);
+    steps = $sformatf("%0d%0d", level, level - 1);
+    for (int l = level - 1; l > 0; l--) steps = $sformatf("%s %0d%0d", steps, l, l - 1);
+    check_falls(label, steps, 0);
+  endtask
+
+  task automatic full_hold_cases();
+    full_hold_case(1, 4096, 40);
+    full_hold_case(2, 4100, 63);
+    full_hold_case(3, 4120, 63);
+  endtask
+
+  // With the level held at L, WM_L is raised at an apply edge to a little over
+  // 1024 words above the occupancy, so that only bit 10 of the gap is set above
+  // bit 5. The edge after an apply edge stores no crossing while crossings
+  // start every second edge, so the level must fall there on the remaining
+  // occupancy, and the crossing that starts three edges later shows it.
+  task automatic raise_case(input int level, input int field, input int phase);
+    string label;
+    int marks [1:3], mark, target, apply, gap, old_crossing, new_crossing, waited;
+
+    label = $sformatf("mark_raise level %0d hysteresis %0d", level, field);
+    marks = '{300, 600, 900};
+    for (int l = level + 1; l <= 3; l++) marks[l] = 8000 + l;
+    marks[level] = 900;
+    steer_mode = STEER_IDLE;
+    hysteresis_settings(marks[1], marks[2], marks[3], field);
+    steer_track(1100, 0, 0);
+    wait_level(label, level, 8192, 3000);
+    cycles(300);
+
+    steer_gaps = 0;
+    track_headers = 1;
+    start_number.delete();
+    header_level_of.delete();
+    cycles(8);
+    target = 1024 + field / 2;
+    mark = int'(model_occupancy) + target;
+    marks[level] = mark;
+    reg_write(level == 1 ? ADDR_WATERMARK1 : level == 2 ? ADDR_WATERMARK2 : ADDR_WATERMARK3, 32'(mark));
+    command(1, 0, phase);
+    wait_apply();
+    cycles(8);
+    apply = rule_apply_edge;
+    gap = mark - occupancy_ring[(apply + 1) % 16];
+    $display("%s: watermark %0d, apply edge %0d, occupancy %0d after it and %0d one edge later (gap %0d)", label,
+             mark, apply, occupancy_ring[apply % 16], occupancy_ring[(apply + 1) % 16], gap);
+    if (gap < 1024 || gap > 1024 + field)
+      fail($sformatf("%s: gap %0d after the apply edge, outside 1024 to %0d", label, gap, 1024 + field));
+    if (level_ring[apply % 16] != level || level_ring[(apply + 1) % 16] != level - 1)
+      fail($sformatf("%s: level %0d after the apply edge and %0d after the next, expected %0d and %0d", label,
+                     level_ring[apply % 16], level_ring[(apply + 1) % 16], level, level - 1));
+    if (admitted_ring[(apply + 1) % 16] != 0)
+      fail($sformatf("%s: a crossing was stored at edge %0d", label, apply + 1));
+
+    if (!start_number.exists(apply + 2) || !start_number.exists(apply + 4))
+      fail($sformatf("%s: no crossing started at edge %0d or %0d", label, apply + 2, apply + 4));
+    else begin
+      old_crossing = start_number[apply + 2];
+      new_crossing = start_number[apply + 4];
+      waited = 0;
+      while (!header_level_of.exists(new_crossing) && waited < 3000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (!header_level_of.exists(old_crossing) || !header_level_of.exists(new_crossing))
+        fail($sformatf("%s: headers of crossings %0d and %0d not seen", label, old_crossing, new_crossing));
+      else begin
+        $display("%s: crossing %0d carries level %0d, crossing %0d level %0d", label, old_crossing,
+                 header_level_of[old_crossing], new_crossing, header_level_of[new_crossing]);
+        if (header_level_of[old_crossing] != level || header_level_of[new_crossing] != level - 1)
+          fail($sformatf("%s: header levels %0d and %0d, expected %0d and %0d", label, header_level_of[old_crossing],
+                         header_level_of[new_crossing], level, level - 1));
+      end
+    end
+    reg_check(ADDR_STATUS);
+    track_headers = 0;
+    steer_gaps = 1;
+  endtask
+
+  task automatic mark_raise_cases();
+    raise_case(1, 63, PHASE_A);
+    raise_case(2, 40, PHASE_OTHER);
+    raise_case(3, 63, PHASE_A);
+    raise_case(2, 63, PHASE_A);
+    steer_track(steer_target, 2, 0);
+    wait_level("mark_raise", 0, 4, 4000);
+    steer_mode = STEER_IDLE;
+  endtask
+
+  // The parts run alone or in turn. The first starts from a reset of both
+  // domains, and each later one from the thresholds and offsets that this one
+  // programs, with the FIFO empty.
+  task automatic test_hysteresis();
+    string parts [8] = '{"hold_fall", "empty_fall", "field_apply", "field_reset", "field_readback", "field_random",
+                         "full_hold", "mark_raise"};
+    bit all, first;
+    all = 1;
+    first = 1;
+    foreach (parts[i]) if (test_name == parts[i]) all = 0;
+    $display("hysteresis: parts from edge %0d", edge_count);
+
+    foreach (parts[part]) begin
+      if (!all && test_name != parts[part]) continue;
+      traffic_on = 0;
+      steer_on = 0;
+      cycles(2);
+      tokens.delete();
+      marks.delete();
+      commands.delete();
+      pair_a.delete();
+      pair_b.delete();
+      orbit_period = 0;
+      gap_permille = 0;
+      error_permille = 0;
+      empty_permille = 0;
+      if (first) begin
+        pattern = PATTERN_HITS;
+        forget_settings();
+        start_up();
+        program_thresholds(100, 300);
+        first = 0;
+      end
+      program_offsets(100, 200, 300);
+      pattern = PATTERN_COUNTS;
+      steer_mode = STEER_IDLE;
+      steer_gaps = 1;
+      steer_on = 1;
+
+      case (part)
+        0: hold_fall_cases();
+        1: empty_fall_cases();
+        2: field_apply_cases();
+        3: field_reset_cases();
+        4: field_readback_cases();
+        5: field_random_cases();
+        6: full_hold_cases();
+        default: mark_raise_cases();
+      endcase
+
+      steer_on = 0;
+      wait_quiet();
+      check_counters();
+    end
+  endtask
+
   // main
 
   int watchdog_cycles = 150000;
@@ -2546,8 +3344,11 @@
       "armed": test_armed();
       "random": test_mixed();
       "apb_cut", "clk_cut", "orbit_queue", "bcr_phase", "apb_resets", "crossing_resets", "races": test_races();
+      "hysteresis", "hold_fall", "empty_fall", "field_apply", "field_reset", "field_readback",
+        "field_random", "full_hold", "mark_raise": test_hysteresis();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("hysteresis")) test_hysteresis();
     finish_run();
   end
 
