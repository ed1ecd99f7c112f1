// Top-level testbench of the concentrator, checked against the reference model
`timescale 1ns/1ps

module concentrator_tb;

  localparam int N = 8;
  localparam int H = 8;
  localparam int SIZE = 512 * N;
  localparam int CHANNELS = 72;
  localparam int SLOTS = 36;
  localparam real PCLK_NS = 100.0;

  // register map
  localparam logic [11:0] ADDR_OFFSET = 12'h200;
  localparam logic [11:0] ADDR_WATERMARK1 = 12'h210;
  localparam logic [11:0] ADDR_WATERMARK2 = 12'h214;
  localparam logic [11:0] ADDR_WATERMARK3 = 12'h218;
  localparam logic [11:0] ADDR_WATERMARK_CONTROL = 12'h21C;
  localparam logic [11:0] ADDR_CONTROL = 12'h220;
  localparam logic [11:0] ADDR_TRUNCATED = 12'h300;
  localparam logic [11:0] ADDR_DROPPED_CROSSINGS = 12'h304;
  localparam logic [11:0] ADDR_DROPPED_CELLS = 12'h308;
  localparam logic [11:0] ADDR_PEAK = 12'h30C;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h310;
  localparam logic [11:0] ADDR_STATUS = 12'h314;
  localparam logic [11:0] ADDR_INFO = 12'h318;

  // traffic patterns
  localparam int PATTERN_HITS = 0;
  localparam int PATTERN_FULL = 1;
  localparam int PATTERN_COUNTS = 2;
  localparam int PATTERN_BAND = 3;

  // fast command phases
  localparam int PHASE_ANY = 0;
  localparam int PHASE_A = 1;
  localparam int PHASE_OTHER = 2;

  string test_name;
  int unsigned seed;
  real period_ns;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic [791:0] dig_data = '0;
  logic dig_valid = 0;
  logic dig_half = 0;
  logic fc_bcr = 0;
  logic fc_orbit = 0;

  logic        apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic        apb_pready, apb_pslverr;

  logic [63:0] link_frame;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic        cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [11:0] read_addr = '0;
  logic [31:0] model_read_data;
  logic        model_read_error;
  logic [63:0] model_frame;
  logic [12:0] model_occupancy;
  logic [1:0]  model_level;
  logic [4:0]  model_admitted;
  logic        model_drop;
  logic [13:0] model_committed;
  logic [11:0] model_crossings;

  concentrator dut (
    .clk, .rst_n, .pclk, .presetn,
    .dig_data, .dig_valid, .dig_half, .fc_bcr, .fc_orbit,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .link_frame,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  concentrator_model model (
    .clk, .rst_n,
    .dig_data, .dig_valid, .dig_half, .fc_bcr, .fc_orbit,
    .cfg_write, .cfg_addr, .cfg_wdata,
    .read_addr, .read_data(model_read_data), .read_error(model_read_error),
    .link_frame(model_frame), .occupancy(model_occupancy), .level(model_level),
    .admitted_count(model_admitted), .drop(model_drop), .committed(model_committed),
    .crossings_started(model_crossings)
  );

  apb_master apb (
    .pclk, .presetn,
    .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite),
    .paddr(apb_paddr), .pwdata(apb_pwdata),
    .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr)
  );

  logic        compare_on = 0;
  logic [15:0] orbits_due;
  logic [1:0]  domain_sync = '0;

  link_monitor monitor (
    .clk, .enable(compare_on), .domain_reset(!domain_sync[1]),
    .frame(link_frame), .orbits_due
  );

  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t cycle %0d: %s", $time, edge_count, text);
  endtask

  // random streams

  logic [63:0] stimulus_state;
  logic [63:0] test_state;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned stimulus_random();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state[63:32] ^ stimulus_state[31:0];
  endfunction

  function automatic int stimulus_pick(input int low, input int high);
    return low + int'(stimulus_random() % (high - low + 1));
  endfunction

  function automatic int unsigned test_random();
    test_state = xorshift(test_state);
    return test_state[63:32] ^ test_state[31:0];
  endfunction

  function automatic int test_pick(input int low, input int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  // clocks

  task automatic run_clk();
    real high_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  endtask

  task automatic run_pclk(input real phase_ns);
    #(phase_ns);
    forever begin
      pclk = 1;
      #(PCLK_NS / 2);
      pclk = 0;
      #(PCLK_NS / 2);
    end
  endtask

  // bench copy of the clk-domain reset release
  always @(posedge clk or negedge rst_n)
    if (!rst_n) domain_sync <= '0;
    else domain_sync <= {domain_sync[0], 1'b1};

  realtime rst_fall_time = 0;
  realtime rst_rise_time = 0;
  realtime presetn_rise_time = 0;
  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;
  always @(posedge presetn) presetn_rise_time = $realtime;

  // stimulus

  bit traffic_on = 0;
  int pattern = PATTERN_HITS;
  int hit_per_10k = 0;
  int hit_low = 0;
  int hit_high = 0;
  int noise_high = 0;
  int band_low = 0;
  int band_high = 0;
  int gap_permille = 0;
  int error_permille = 0;
  int empty_between = 0;

  logic [11:0] shadow_threshold [CHANNELS];

  byte tokens[$];
  int pair_a[$];
  int pair_b[$];
  int port_count_a = -1;
  int port_count_b = -1;
  int next_count_b = -1;

  typedef struct {
    bit orbit;
    bit bcr;
    int phase;
  } command_t;

  command_t commands[$];
  int orbit_period = 0;
  int orbit_phase = PHASE_ANY;
  bit orbit_with_bcr = 0;
  int orbit_timer = 0;
  bit write_busy = 0;

  int align_edge = -1;
  bit previous_start = 0;
  int last_start_edge = 0;
  int orbit_edges[$];
  bit apply_pending = 0;
  int accepted_orbits = 0;
  int orbit_history [4] = '{default: 0};
  int crossings_sent = 0;
  int started_a[$];
  int started_b[$];

  // Each crossing the bench starts, with the number and orbit count that its
  // header must carry. Serials count the crossings of the whole run.
  typedef struct {
    int serial;
    int start_edge;
    logic [11:0] number;
    int orbit;
  } crossing_record_t;

  crossing_record_t started_crossings[$];
  crossing_record_t headers_due[$];
  logic [11:0] next_number = 0;
  int orbit_edge [int];

  // fast commands that ride with scripted halves (o orbit, b bcr, x both)
  byte marks[$];
  int empty_permille = 0;

  assign orbits_due = 16'(orbit_history[(edge_count + 1) % 4]);

  function automatic logic [21:0] slot_value(input int charge);
    logic [11:0] clipped;
    clipped = (charge < 0) ? 12'd0 : (charge > 4095) ? 12'hFFF : 12'(charge);
    return {clipped, 10'(stimulus_random())};
  endfunction

  function automatic logic [791:0] make_half(input bit half, input int count);
    logic [791:0] data;
    int charge;
    int order [SLOTS];
    bit passing [SLOTS];

    if (pattern == PATTERN_COUNTS) begin
      for (int s = 0; s < SLOTS; s++) begin
        order[s] = s;
        passing[s] = 0;
      end
      for (int s = 0; s < count; s++) begin
        int other, swap;
        other = stimulus_pick(s, SLOTS - 1);
        swap = order[s];
        order[s] = order[other];
        order[other] = swap;
        passing[order[s]] = 1;
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      int channel;
      channel = half ? SLOTS + s : s;
      case (pattern)
        PATTERN_FULL:
          charge = stimulus_pick(3000, 4095);
        PATTERN_COUNTS:
          charge = passing[s] ? stimulus_pick(3000, 4095) : stimulus_pick(0, 40);
        PATTERN_BAND:
          charge = int'(shadow_threshold[channel]) + stimulus_pick(band_low, band_high);
        default:
          if (stimulus_pick(0, 9999) < hit_per_10k) charge = stimulus_pick(hit_low, hit_high);
          else charge = stimulus_pick(0, noise_high);
      endcase
      data[22 * s +: 22] = slot_value(charge);
    end
    return data;
  endfunction

  function automatic logic [791:0] junk();
    logic [791:0] data;
    for (int i = 0; i < 25; i++) data[32 * i +: 32] = stimulus_random();
    return data;
  endfunction

  // crossing counts of the counts pattern, weighted towards the header-lane case
  task automatic next_pair(output int count_a, output int count_b);
    int kind;
    if (pair_a.size() != 0) begin
      count_a = pair_a.pop_front();
      count_b = pair_b.pop_front();
      return;
    end
    kind = stimulus_pick(0, 99);
    if (kind < 45) begin
      count_a = stimulus_pick(0, H - 1);
      count_b = stimulus_pick(N - count_a, SLOTS);
    end else if (kind < 55) begin
      count_a = SLOTS;
      count_b = stimulus_pick(0, SLOTS);
    end else if (kind < 65) begin
      count_a = stimulus_pick(0, SLOTS);
      count_b = SLOTS;
    end else begin
      count_a = stimulus_pick(0, SLOTS);
      count_b = stimulus_pick(0, SLOTS);
    end
  endtask

  task automatic push_tokens(input string text);
    foreach (text[i]) begin
      tokens.push_back(text[i]);
      marks.push_back(".");
    end
  endtask

  task automatic push_script(input string text, input string commands_text);
    if (text.len() != commands_text.len()) fail($sformatf("script %s has commands %s", text, commands_text));
    foreach (text[i]) begin
      tokens.push_back(text[i]);
      marks.push_back(commands_text[i]);
    end
  endtask

  task automatic generate_tokens();
    int kind;
    if (empty_permille != 0 && stimulus_pick(0, 999) < empty_permille) begin
      push_tokens("ab");
      return;
    end
    if (stimulus_pick(0, 999) < gap_permille) begin
      push_tokens("-");
      return;
    end
    if (stimulus_pick(0, 999) >= error_permille) begin
      push_tokens("AB");
      if (pattern == PATTERN_COUNTS)
        repeat (empty_between) push_tokens("ab");
      return;
    end
    kind = stimulus_pick(0, 5);
    case (kind)
      0: push_tokens("A-");
      1: push_tokens("-B");
      2: push_tokens("AA");
      3: push_tokens("B");
      4: push_tokens("AAB");
      default: push_tokens("A-B");
    endcase
  endtask

  // Tokens: A and B are valid halves, a and b are valid halves with no passing
  // channel, and - is a cycle with dig_valid low.
  always @(posedge clk) begin
    bit accepting, start, orbit_sampled, bcr_sampled;
    byte token, mark;
    bit command_due;
    command_t command;
    crossing_record_t record;

    accepting = domain_sync[1];
    edge_count++;

    // what this edge samples
    start = accepting && dig_valid && !dig_half && !previous_start;
    previous_start = start;
    orbit_sampled = accepting && fc_orbit;
    bcr_sampled = accepting && fc_bcr;
    if (!accepting) begin
      orbit_edges.delete();
      accepted_orbits = 0;
      started_a.delete();
      started_b.delete();
      started_crossings.delete();
      next_number = 0;
    end
    if (orbit_sampled) begin
      orbit_edges.push_back(edge_count);
      accepted_orbits++;
      orbit_edge[accepted_orbits] = edge_count;
    end
    if (start) begin
      while (orbit_edges.size() != 0 && orbit_edges[0] <= edge_count - 2) void'(orbit_edges.pop_front());
      last_start_edge = edge_count;
      crossings_sent++;
      started_a.push_back(port_count_a);
      started_b.push_back(port_count_b);
    end

    // crossing number and orbit count, fixed at the start edge
    if (start) begin
      record.serial = crossings_sent;
      record.start_edge = edge_count;
      record.number = bcr_sampled ? 12'd0 : next_number;
      record.orbit = accepted_orbits;
      started_crossings.push_back(record);
      next_number = record.number + 12'd1;
    end else if (bcr_sampled) next_number = 0;
    apply_pending = (orbit_edges.size() != 0);
    orbit_history[edge_count % 4] = accepted_orbits;

    // next half
    if (align_edge == edge_count) begin
      tokens.delete();
      marks.delete();
      push_tokens("AB");
      align_edge = -1;
    end
    if (tokens.size() == 0 && traffic_on) generate_tokens();
    token = (tokens.size() != 0) ? tokens.pop_front() : "-";
    mark = (marks.size() != 0) ? marks.pop_front() : ".";

    case (token)
      "A", "a": begin
        int count_a, count_b;
        count_a = -1;
        count_b = -1;
        if (pattern == PATTERN_FULL) begin
          count_a = SLOTS;
          count_b = SLOTS;
        end else if (pattern == PATTERN_COUNTS) begin
          if (token == "A") next_pair(count_a, count_b);
          else begin
            count_a = 0;
            count_b = 0;
          end
        end
        next_count_b = count_b;
        port_count_a = count_a;
        port_count_b = count_b;
        dig_valid <= 1;
        dig_half <= 0;
        if (token == "a") dig_data <= '0;
        else dig_data <= make_half(0, count_a);
      end
      "B", "b": begin
        port_count_a = -1;
        port_count_b = -1;
        dig_valid <= 1;
        dig_half <= 1;
        if (token == "b") dig_data <= '0;
        else dig_data <= make_half(1, next_count_b);
      end
      default: begin
        port_count_a = -1;
        port_count_b = -1;
        dig_valid <= 0;
        dig_half <= 1'(stimulus_random());
        dig_data <= junk();
      end
    endcase

    // fast commands
    command_due = 0;
    if (commands.size() != 0) begin
      command = commands[0];
      case (command.phase)
        PHASE_A: command_due = (token == "A" || token == "a");
        PHASE_OTHER: command_due = !(token == "A" || token == "a");
        default: command_due = 1;
      endcase
      if (command_due) void'(commands.pop_front());
    end
    if (!command_due && orbit_period != 0) begin
      bit phase_ok;
      case (orbit_phase)
        PHASE_A: phase_ok = (token == "A" || token == "a");
        PHASE_OTHER: phase_ok = !(token == "A" || token == "a");
        default: phase_ok = 1;
      endcase
      orbit_timer++;
      if (orbit_timer >= orbit_period && phase_ok && !write_busy) begin
        orbit_timer = 0;
        command.orbit = 1;
        command.bcr = orbit_with_bcr;
        command_due = 1;
      end
    end
    fc_orbit <= (command_due && command.orbit) || mark == "o" || mark == "x";
    fc_bcr <= (command_due && command.bcr) || mark == "b" || mark == "x";
  end

  // model write port

  logic [43:0] model_writes[$];
  int model_writes_done = 0;

  always @(posedge clk) begin
    if (cfg_write) begin
      cfg_write <= 0;
      model_writes_done++;
    end else if (model_writes.size() != 0) begin
      logic [43:0] entry;
      entry = model_writes.pop_front();
      cfg_addr <= entry[43:32];
      cfg_wdata <= entry[31:0];
      cfg_write <= 1;
    end
  end

  // per-cycle checks and measurements

  int mismatches = 0;
  bit window_open = 0;
  realtime window_opened = 0;
  bit window_values [logic [31:0]];

  bit measure_on = 0;
  bit counted [8] = '{default: 0};
  longint slots_counted = 0;
  longint slots_busy = 0;

  int level_changes [2][2] = '{'{0, 0}, '{0, 0}};
  int levels_seen [4] = '{default: 0};
  logic [1:0] level_before = 0;
  bit track_levels = 0;

  int write_pointer = 0;
  int lane_cases [N] = '{default: 0};
  int peak_cases = 0;
  int admissions = 0;
  int drops = 0;
  int truncations = 0;

  logic [3:0] header_cells_seen = 0;
  int header_seen_edge = -100;

  // headers by crossing serial and markers by orbit count, with their place on
  // the link counted in words
  longint link_words = 0;
  int header_number [int];
  bit header_parity [int];
  longint header_position [int];
  longint marker_position [int];
  int marker_edge [int];

  function automatic string word_text(input logic [31:0] word);
    case (word[31:29])
      3'b000: return (word == 0) ? "idle" : $sformatf("idle?%08h", word);
      3'b001: return $sformatf("header bx %0d m %0d level %0d trunc %0d parity %0d", word[28:17],
                               word[16:13], word[12:11], word[10], word[9]);
      3'b010: return $sformatf("cell ch %0d q %0d t %0d", word[28:22], word[21:10], word[9:0]);
      3'b011: return $sformatf("crc %04h", word[15:0]);
      3'b100: return $sformatf("orbit %0d", word[15:0]);
      default: return $sformatf("type %0d %08h", word[31:29], word);
    endcase
  endfunction

  task automatic check_header(input logic [31:0] word);
    crossing_record_t record;
    if (headers_due.size() == 0) begin
      fail($sformatf("%s on the link with no stored crossing due", word_text(word)));
      return;
    end
    record = headers_due.pop_front();
    header_number[record.serial] = int'(word[28:17]);
    header_parity[record.serial] = word[9];
    header_position[record.serial] = link_words;
    if (word[28:17] != record.number || word[9] != record.orbit[0])
      fail($sformatf("crossing %0d from edge %0d: %s, expected number %0d and parity %0d (orbit count %0d)",
                     record.serial, record.start_edge, word_text(word), record.number, record.orbit % 2,
                     record.orbit));
  endtask

  function automatic string frame_text(input logic [63:0] frame);
    if ($isunknown(frame)) return $sformatf("%016h", frame);
    return {word_text(frame[63:32]), " | ", word_text(frame[31:0])};
  endfunction

  always @(negedge clk) begin
    int slot_index;

    // frames
    if (compare_on && link_frame !== model_frame) begin
      mismatches++;
      if (mismatches <= 6) begin
        $display("ERROR %0t cycle %0d: link_frame differs", $time, edge_count);
        $display("  dut   %s", frame_text(link_frame));
        $display("  model %s", frame_text(model_frame));
      end
    end

    // headers and markers seen on the link
    for (int s = 0; s < 2; s++) begin
      logic [31:0] word;
      word = s ? link_frame[31:0] : link_frame[63:32];
      if (word[31:29] == 3'b001) begin
        header_cells_seen = word[16:13];
        header_seen_edge = edge_count;
      end
      if (compare_on && domain_sync[1]) begin
        link_words++;
        if (word[31:29] == 3'b001) check_header(word);
        if (word[31:29] == 3'b100 && !marker_position.exists(int'(word[15:0]))) begin
          marker_position[int'(word[15:0])] = link_words;
          marker_edge[int'(word[15:0])] = edge_count;
        end
      end
    end

    // Reads in flight. A read may open its window at a falling edge where the
    // model's read port still shows the previous address, so that edge is skipped.
    if (window_open && $realtime > window_opened) window_values[model_read_data] = 1;

    // link occupancy for the throughput figure
    slot_index = edge_count % 8;
    if (counted[(edge_count + 3) % 8]) begin
      slots_counted += 2;
      slots_busy += int'(link_frame[63:32] != 0) + int'(link_frame[31:0] != 0);
    end
    counted[slot_index] = measure_on && model_committed >= 2;

    // admissions, with the write position of each packet
    if (!domain_sync[1]) begin
      write_pointer = 0;
      headers_due.delete();
    end else if (model_admitted != 0 || model_drop) begin
      int count_a, count_b, packed_a, cells, position;
      count_a = (started_a.size() != 0) ? started_a.pop_front() : -1;
      count_b = (started_b.size() != 0) ? started_b.pop_front() : -1;
      if (started_crossings.size() == 0) fail("admission of a crossing that the bench never started");
      else if (model_drop) void'(started_crossings.pop_front());
      else headers_due.push_back(started_crossings.pop_front());
      if (model_drop) drops++;
      else begin
        admissions++;
        cells = model_admitted - 1;
        position = write_pointer % N;
        if (cells == 15) peak_cases++;
        if (count_a >= 0 && count_b >= 0) begin
          packed_a = (count_a < H) ? count_a : H;
          if (packed_a < N && cells >= N) lane_cases[position]++;
          if (cells < count_a + count_b) truncations++;
        end
        write_pointer = (write_pointer + model_admitted) % (2 * SIZE);
      end
    end

    // level changes against the crossing phase
    if (track_levels && domain_sync[1] && model_level != level_before)
      level_changes[model_level > level_before][(edge_count - last_start_edge) % 2]++;
    if (domain_sync[1]) levels_seen[model_level]++;
    level_before = model_level;
  end

  // register access

  int apb_reads = 0;
  int apb_writes = 0;
  int apb_errors_seen = 0;

  function automatic bit write_error(input logic [11:0] address);
    if (address[1:0] != 0) return 1;
    if (address <= 12'h11C) return 0;
    if (address >= 12'h200 && address <= ADDR_CONTROL) return 0;
    return 1;
  endfunction

  function automatic bit is_setting(input logic [11:0] address);
    return !write_error(address) && address != ADDR_CONTROL;
  endfunction

  task automatic wait_apply();
    int waited;
    waited = 0;
    while (apply_pending || commands.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("an armed apply never came");
        return;
      end
    end
  endtask

  // 0: normal ending; 1: reset may end it either way; 2: it must end with PSLVERR
  function automatic int reset_case(input realtime start, input bit low_at_start);
    if (low_at_start && rst_rise_time <= start) return 2;
    if (low_at_start || rst_fall_time > start) return 1;
    if (start < rst_rise_time + 8 * PCLK_NS) return 1;
    return 0;
  endfunction

  // pready is low for at most eight access cycles, and for eight more while the
  // bridge returns to idle after presetn
  task automatic check_wait(input logic [11:0] address, input int waits, input realtime start);
    int limit;
    limit = (start < presetn_rise_time + 10 * PCLK_NS) ? 16 : 8;
    if (waits > limit) fail($sformatf("transfer to 0x%03h waited %0d pclk cycles", address, waits));
  endtask

  task automatic send_to_model(input logic [11:0] address, input logic [31:0] data);
    int ticket;
    ticket = model_writes_done + model_writes.size() + 1;
    model_writes.push_back({address, data});
    wait (model_writes_done >= ticket);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input bit immediate = 0);
    logic [31:0] unused;
    logic error;
    bit ended, low_at_start;
    int waits, case_kind;
    realtime start;

    if (is_setting(address) && !immediate) begin
      write_busy = 1;
      repeat (3) @(posedge clk);
      wait_apply();
    end

    start = $realtime;
    low_at_start = !rst_n;
    apb.transfer(1, address, data, unused, error, ended, waits);
    apb_writes++;
    case_kind = reset_case(start, low_at_start);

    if (ended && case_kind == 0) check_wait(address, waits, start);
    if (!ended) fail($sformatf("write 0x%03h did not end", address));
    else if (case_kind == 2 && !error) fail($sformatf("write 0x%03h in clk reset ended OKAY", address));
    else if (case_kind == 0 && error != write_error(address))
      fail($sformatf("write 0x%03h ended with pslverr %0d", address, error));
    else if (case_kind == 1 && !error && write_error(address))
      fail($sformatf("write 0x%03h to a bad address ended OKAY", address));

    if (ended && error) apb_errors_seen++;
    if (ended && !error) begin
      send_to_model(address, data);
      if (address <= 12'h11C) shadow_threshold[address[8:2]] = data[11:0];
    end
    write_busy = 0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input bit check = 1);
    logic error, expected_error;
    bit ended, low_at_start;
    int waits, case_kind;
    realtime start;
    string seen;

    read_addr = address;
    window_values.delete();
    window_open = 1;
    window_opened = $realtime;
    start = $realtime;
    low_at_start = !rst_n;
    apb.transfer(0, address, 32'h0, data, error, ended, waits);
    @(negedge clk);
    window_open = 0;
    expected_error = model_read_error;
    apb_reads++;
    if (ended && error) apb_errors_seen++;
    if (!check) return;

    case_kind = reset_case(start, low_at_start);
    if (ended && case_kind == 0) check_wait(address, waits, start);
    if (!ended) fail($sformatf("read 0x%03h did not end", address));
    else if (case_kind == 2) begin
      if (!error) fail($sformatf("read 0x%03h in clk reset ended OKAY", address));
    end else if (!(case_kind == 1 && error)) begin
      if (error !== expected_error)
        fail($sformatf("read 0x%03h ended with pslverr %0d, model %0d", address, error, expected_error));
      else if (!error && !window_values.exists(data)) begin
        seen = "";
        foreach (window_values[value]) seen = {seen, $sformatf(" %0h", value)};
        fail($sformatf("read 0x%03h gave %0h, model had%s", address, data, seen));
      end
    end
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] unused;
    reg_read(address, unused);
  endtask

  task automatic check_counters();
    reg_check(ADDR_TRUNCATED);
    reg_check(ADDR_DROPPED_CROSSINGS);
    reg_check(ADDR_DROPPED_CELLS);
    reg_check(ADDR_PEAK);
    reg_check(ADDR_OCCUPANCY);
    reg_check(ADDR_STATUS);
  endtask

  // Back-to-back writes to pending settings, then back-to-back reads of them. The
  // reads are checked once the model has every write, because settings only move
  // at an apply and none can come while write_busy holds the orbits back.
  task automatic back_to_back(input int count);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] data, read_values [$];
    logic error;
    bit ended;
    int waits;

    write_busy = 1;
    repeat (3) @(posedge clk);
    wait_apply();

    for (int i = 0; i < count; i++) begin
      logic [11:0] address;
      logic [31:0] value;
      case (test_pick(0, 3))
        0: address = 12'(ADDR_OFFSET + 4 * test_pick(0, 3));
        1: address = 12'(ADDR_WATERMARK1 + 4 * test_pick(0, 3));
        default: address = 12'(4 * test_pick(0, CHANNELS - 1));
      endcase
      value = test_random();
      if (address <= 12'h11C) value[11:0] = 12'(test_pick(100, 400));
      apb.transfer(1, address, value, data, error, ended, waits);
      apb_writes++;
      check_wait(address, waits, $realtime);
      if (!ended || error) fail($sformatf("back-to-back write 0x%03h ended %0d pslverr %0d", address, ended, error));
      else begin
        addresses.push_back(address);
        values.push_back(value);
      end
    end
    foreach (addresses[i]) begin
      apb.transfer(0, addresses[i], 32'h0, data, error, ended, waits);
      apb_reads++;
      check_wait(addresses[i], waits, $realtime);
      if (!ended || error) fail($sformatf("back-to-back read 0x%03h ended %0d pslverr %0d", addresses[i], ended, error));
      read_values.push_back(data);
    end

    foreach (addresses[i]) begin
      send_to_model(addresses[i], values[i]);
      if (addresses[i] <= 12'h11C) shadow_threshold[addresses[i][8:2]] = values[i][11:0];
    end
    write_busy = 0;
    foreach (addresses[i]) begin
      read_addr = addresses[i];
      #1;
      if (read_values[i] !== model_read_data)
        fail($sformatf("back-to-back read 0x%03h gave %0h, model %0h", addresses[i], read_values[i], model_read_data));
    end
  endtask

  // every register, to see that none changed without an OKAY write
  task automatic sweep_registers();
    for (int c = 0; c < CHANNELS; c++) reg_check(12'(4 * c));
    for (int a = 'h200; a <= 'h220; a += 4) reg_check(12'(a));
    for (int a = 'h300; a <= 'h318; a += 4) reg_check(12'(a));
  endtask

  // test steps

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic release_clk_reset(input int align);
    int edge_before;
    @(posedge clk);
    #1;
    edge_before = edge_count;
    if (align >= 0) align_edge = edge_before + align;
    #(test_pick(1, int'(period_ns) - 2) * 1.0 - 0.3);
    rst_n = 1;
  endtask

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    for (int c = 0; c < CHANNELS; c++) shadow_threshold[c] = 12'hFFF;
    repeat (3) @(posedge clk);
    compare_on = 1;
    repeat (3) @(posedge pclk);
    #(PCLK_NS * 0.37) presetn = 1;
    release_clk_reset(-1);
    repeat (10) @(posedge pclk);
    reg_check(ADDR_INFO);
    reg_check(ADDR_STATUS);
  endtask

  task automatic program_thresholds(input int low, input int high);
    for (int c = 0; c < CHANNELS; c++) reg_write(12'(4 * c), 32'(test_pick(low, high)));
  endtask

  task automatic program_offsets(input int level1, input int level2, input int level3);
    reg_write(ADDR_OFFSET, 0);
    reg_write(ADDR_OFFSET + 4, 32'(level1));
    reg_write(ADDR_OFFSET + 8, 32'(level2));
    reg_write(ADDR_OFFSET + 12, 32'(level3));
  endtask

  task automatic program_watermarks(input int mark1, input int mark2, input int mark3);
    reg_write(ADDR_WATERMARK1, 32'(mark1));
    reg_write(ADDR_WATERMARK2, 32'(mark2));
    reg_write(ADDR_WATERMARK3, 32'(mark3));
  endtask

  task automatic command(input bit orbit, input bit bcr, input int phase = PHASE_ANY);
    command_t entry;
    entry.orbit = orbit;
    entry.bcr = bcr;
    entry.phase = phase;
    commands.push_back(entry);
  endtask

  // orbit, then wait for its apply edge when crossings are flowing
  task automatic apply_settings(input bit bcr = 0, input int phase = PHASE_ANY);
    command(1, bcr, phase);
    if (traffic_on) wait_apply();
  endtask

  task automatic hits(input int per_10k, input int low, input int high, input int noise);
    pattern = PATTERN_HITS;
    hit_per_10k = per_10k;
    hit_low = low;
    hit_high = high;
    noise_high = noise;
  endtask

  task automatic wait_quiet();
    int waited;
    traffic_on = 0;
    waited = 0;
    cycles(10);
    while (model_occupancy != 0 || model_committed != 0) begin
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("the FIFO never drained");
        return;
      end
    end
    cycles(40);
  endtask

  task automatic clear_counters();
    reg_write(ADDR_CONTROL, 32'h0);
    check_counters();
    reg_write(ADDR_CONTROL, 32'h1);
    check_counters();
  endtask

  task automatic poll_registers();
    case (test_pick(0, 3))
      0: reg_check(ADDR_OCCUPANCY);
      1: reg_check(ADDR_STATUS);
      2: reg_check(ADDR_PEAK);
      default: reg_check(12'(ADDR_TRUNCATED + 4 * test_pick(0, 2)));
    endcase
  endtask

  // runs

  task automatic test_workload();
    int start_edge, end_edge;
    logic [1:0] top_level;

    start_up();
    program_thresholds(170, 210);
    program_offsets(500, 1100, 1800);
    program_watermarks(384, 768, 1536);
    hits(410, 230, 3300, 160);
    orbit_period = 7128;
    orbit_with_bcr = 1;
    apply_settings(1, PHASE_A);
    traffic_on = 1;
    start_edge = edge_count;

    top_level = 0;
    fork
      begin
        cycles(2000);
        measure_on = 1;
        cycles(16000);
        measure_on = 0;
        cycles(8);
      end
      begin
        while (traffic_on && edge_count < start_edge + 17500) begin
          poll_registers();
          cycles(test_pick(200, 800));
        end
      end
      begin
        while (edge_count < start_edge + 18000) begin
          @(negedge clk);
          if (model_level > top_level) top_level = model_level;
        end
      end
    join
    end_edge = edge_count;

    if (slots_counted == 0) fail("no cycle was counted for the throughput figure");
    else $display("FIGURE link_busy_permille %0d", (slots_busy * 1000) / slots_counted);
    $display("workload: %0d cycles, %0d crossings, top level %0d, %0d admitted, %0d dropped",
             end_edge - start_edge, crossings_sent, top_level, admissions, drops);
    if (top_level == 0) fail("the workload never raised the level");
    check_drain();
    check_counters();
  endtask

  // Net drain over the workload's measured window. The FIFO words fetched are
  // taken from the model's occupancy, and the packet sizes from the link.
  longint drain_words = 0;
  longint drain_cycles = 0;
  longint drain_slots [8] = '{default: 0};
  logic [12:0] occupancy_last = 0;

  always @(negedge clk) begin
    if (measure_on) begin
      drain_cycles++;
      drain_words += longint'(occupancy_last) + longint'(model_admitted) - longint'(model_occupancy);
      drain_slots[link_frame[63:61]]++;
      drain_slots[link_frame[31:29]]++;
    end
    occupancy_last = model_occupancy;
  end

  // A busy link carries H headers, C cells and H CRC words, so it drains
  // 4(H + C) / (2H + C) words a crossing, which is 4(m+1)/(m+2) at the mean m.
  // Idle slots and orbit markers can only lower the measured rate.
  task automatic check_drain();
    real rate, mean_cells, predicted, idle_share;
    longint headers, cells;
    headers = drain_slots[1];
    cells = drain_slots[2];
    if (drain_cycles == 0 || headers == 0) begin
      fail("no packet left in the drain window");
      return;
    end
    rate = 4.0 * real'(drain_words) / real'(2 * drain_cycles);
    mean_cells = real'(cells) / real'(headers);
    predicted = 4.0 * (mean_cells + 1.0) / (mean_cells + 2.0);
    idle_share = real'(drain_slots[0] + drain_slots[4]) / real'(2 * drain_cycles);
    $display("workload: drain %0.4f words a crossing, mean %0.4f cells a packet, 4(m+1)/(m+2) = %0.4f, %0d idle slots and %0d orbit markers in %0d cycles",
             rate, mean_cells, predicted, drain_slots[0], drain_slots[4], drain_cycles);
    if (rate > predicted * 1.002 || rate < predicted * (1.0 - idle_share) * 0.998)
      fail($sformatf("drain %0.4f words a crossing against %0.4f from the mean packet", rate, predicted));
  endtask

  // DROPPED_CELLS up to its saturation, crossing the top of its range in single cells
  task automatic saturate_dropped_cells();
    logic [31:0] count;
    int remaining, waited;

    // full crossings into a filling FIFO drop about 60 cells each
    pattern = PATTERN_FULL;
    traffic_on = 1;
    waited = 0;
    do begin
      cycles(100);
      waited += 100;
      reg_read(ADDR_DROPPED_CELLS, count);
    end while (count < 'hE000 && waited < 10000);
    wait_quiet();
    reg_read(ADDR_DROPPED_CELLS, count);
    $display("full: DROPPED_CELLS %0d before the single cells", count);

    // An A half of c passing channels alone drops c - 8 cells, and two empty
    // crossings behind it keep the FIFO from filling.
    remaining = 'hFF70 - int'(count);
    if (remaining < 0) fail($sformatf("DROPPED_CELLS already at %0h", count));
    pattern = PATTERN_COUNTS;
    empty_between = 2;
    repeat (remaining / 28) begin
      pair_a.push_back(SLOTS);
      pair_b.push_back(0);
    end
    repeat (remaining % 28 + 200) begin
      pair_a.push_back(H + 1);
      pair_b.push_back(0);
    end
    traffic_on = 1;
    while (pair_a.size() != 0) begin
      cycles(test_pick(10, 40));
      reg_check(ADDR_DROPPED_CELLS);
    end
    wait_quiet();
    check_counters();
    reg_read(ADDR_DROPPED_CELLS, count);
    $display("full: DROPPED_CELLS %0d at the end", count);
  endtask

  task automatic test_full();
    start_up();
    program_thresholds(20, 80);
    pattern = PATTERN_FULL;
    apply_settings();
    traffic_on = 1;

    // admission peak until the FIFO is full, then truncation
    cycles(1000);
    poll_registers();

    // A crossing is dropped only when the drain stops for two edges after a
    // filling admission, which takes an orbit marker right behind a CRC word at the
    // right moment. Orbits every third edge, gaps and a mix of small and full
    // crossings make that happen every few hundred crossings.
    pattern = PATTERN_COUNTS;
    empty_between = 0;
    gap_permille = 150;
    orbit_period = 3;
    for (int i = 0; i < 5000; i++) begin
      int kind;
      kind = test_pick(0, 5);
      pair_a.push_back((kind < 3) ? SLOTS : (kind == 5) ? 2 : 1);
      pair_b.push_back((kind < 3) ? SLOTS : (kind == 3) ? 0 : 1);
    end
    for (int waited = 0; waited < 6000 && !(drops >= 5 && waited >= 2000); waited += 250) begin
      cycles(250);
      reg_check(ADDR_DROPPED_CELLS);
      poll_registers();
    end
    orbit_period = 0;
    gap_permille = 0;
    pair_a.delete();
    pair_b.delete();
    wait_quiet();
    check_counters();
    begin
      logic [31:0] cells, crossings;
      reg_read(ADDR_DROPPED_CELLS, cells);
      reg_read(ADDR_DROPPED_CROSSINGS, crossings);
      $display("full: DROPPED_CELLS %0d, DROPPED_CROSSINGS %0d after the burst", cells, crossings);
    end
    clear_counters();

    // peak crossings from an empty FIFO at changing bank alignments
    pattern = PATTERN_COUNTS;
    empty_between = 0;
    for (int i = 0; i < 60; i++) begin
      pair_a.push_back(SLOTS);
      pair_b.push_back(SLOTS);
      if (i % 3 == 2) begin
        pair_a.push_back(test_pick(0, 5));
        pair_b.push_back(test_pick(0, 3));
      end
    end
    traffic_on = 1;
    while (pair_a.size() != 0) cycles(10);
    wait_quiet();
    check_counters();
    clear_counters();
    saturate_dropped_cells();
    $display("full: %0d admitted, %0d dropped, %0d truncated, %0d at the peak",
             admissions, drops, truncations, peak_cases);
    if (drops == 0 || truncations == 0) fail("the FIFO never dropped or truncated");
  endtask

  task automatic test_lanes();
    bit covered;
    int waited;

    start_up();
    program_thresholds(50, 110);
    pattern = PATTERN_COUNTS;
    empty_between = 2;
    foreach (lane_cases[i]) lane_cases[i] = 0;

    // one half all passing, both, and the edges of the header-lane case
    begin
      int firsts [8] = '{SLOTS, 0, SLOTS, 7, 0, 7, 1, SLOTS};
      int seconds [8] = '{0, SLOTS, SLOTS, 1, 8, SLOTS, 7, 3};
      foreach (firsts[i]) begin
        pair_a.push_back(firsts[i]);
        pair_b.push_back(seconds[i]);
      end
    end
    apply_settings();
    traffic_on = 1;

    waited = 0;
    do begin
      cycles(100);
      waited += 100;
      covered = 1;
      foreach (lane_cases[i]) if (lane_cases[i] < 2) covered = 0;
      if (waited % 1000 == 0) poll_registers();
    end while (!(covered && waited >= 2000) && waited < 8000);

    wait_quiet();
    check_counters();
    $write("lanes: header-lane cases by write bank:");
    foreach (lane_cases[i]) $write(" %0d", lane_cases[i]);
    $display("");
    if (!covered) fail("the header-lane case did not reach every write bank");
  endtask

  task automatic test_watermark();
    start_up();
    program_thresholds(150, 250);
    program_offsets(30, 60, 90);
    program_watermarks(200, 400, 600);
    orbit_period = 900;
    gap_permille = 40;
    track_levels = 1;
    hits(2500, 500, 4095, 120);
    apply_settings();
    traffic_on = 1;

    for (int round = 0; round < 12; round++) begin
      int mark;

      // fill, then drain through the watermarks
      hits(test_pick(1500, 3500), 500, 4095, 120);
      cycles(test_pick(300, 700));
      poll_registers();
      hits(test_pick(0, 100), 500, 4095, 120);
      cycles(test_pick(400, 900));
      poll_registers();

      // move the watermarks across the occupancy at an apply edge
      mark = model_occupancy;
      case (round % 4)
        0: program_watermarks(mark / 2 + 1, mark + 40, mark + 400);
        1: program_watermarks(mark + 300, mark / 3 + 1, mark + 20);
        2: program_watermarks(mark + 5, mark + 10, mark / 2 + 1);
        default: program_watermarks(test_pick(100, 700), test_pick(100, 700), test_pick(100, 700));
      endcase
      orbit_timer = 0;
      apply_settings(0, (round % 2) ? PHASE_A : PHASE_OTHER);
    end

    wait_quiet();
    check_counters();
    $display("watermark: level up %0d/%0d, down %0d/%0d at crossing phase 0/1, levels %0d %0d %0d %0d",
             level_changes[1][0], level_changes[1][1], level_changes[0][0], level_changes[0][1],
             levels_seen[0], levels_seen[1], levels_seen[2], levels_seen[3]);
    for (int direction = 0; direction < 2; direction++)
      for (int phase = 0; phase < 2; phase++)
        if (level_changes[direction][phase] == 0)
          fail($sformatf("no level %s at crossing phase %0d", direction ? "rise" : "fall", phase));
    foreach (levels_seen[l]) if (levels_seen[l] == 0) fail($sformatf("level %0d never reached", l));
  endtask

  task automatic clk_reset_in_traffic(input int align, input bit test_mode = 0);
    logic [11:0] address;

    cycles(test_pick(200, 600));
    scan_mode = test_mode;

    // A threshold read is in flight as rst_n falls, mostly before the clk side
    // has done it. INFO is read first so that the bridge's last answer differs
    // from every value the threshold can show.
    reg_check(ADDR_INFO);
    address = 12'(4 * test_pick(0, CHANNELS - 1));
    fork
      reg_check(address);
      begin
        // assert rst_n with an orbit still on its way to the formatter
        @(posedge apb_penable);
        #(test_pick(0, 90) * 1.0);
        command(1, 0, PHASE_ANY);
        cycles(align);
        @(posedge clk);
        #(test_pick(2, 10) * 1.0);
        rst_n = 0;
        for (int c = 0; c < CHANNELS; c++) shadow_threshold[c] = 12'hFFF;
      end
    join

    // commands and transfers while the clk domain is held, early and late
    command(1, 1, PHASE_ANY);
    address = 12'(4 * test_pick(0, CHANNELS - 1));
    reg_write(address, 32'h05A, 1);
    reg_check(ADDR_STATUS);
    repeat (test_pick(2, 6)) @(posedge pclk);
    reg_write(ADDR_OFFSET + 4, 32'h0C3, 1);
    reg_check(address);
    cycles(test_pick(3, 20));

    // leave test mode while still in reset
    scan_mode = 0;

    // release, with an access in the first pclk cycle and a half at the first edge
    release_clk_reset(align);
    reg_write(address, 32'h123, 1);
    cycles(10);
    sweep_registers();

    program_thresholds(100, 300);
    program_offsets(20, 50, 100);
    program_watermarks(150, 300, 450);
    apply_settings();
  endtask

  // In test mode a pulse of rst_n between two edges must clear the clk domain,
  // including an orbit that the formatter has just taken. The model always
  // releases two edges late, so the ports stay quiet around the release.
  task automatic scan_reset_pulse();
    int period_before;

    period_before = orbit_period;
    orbit_period = 0;
    wait_apply();
    traffic_on = 0;
    while (tokens.size() != 0) @(posedge clk);
    cycles(2);
    scan_mode = 1;

    // fc_orbit is driven after the first edge and sampled at the second
    @(posedge clk);
    #1;
    command(1, 0, PHASE_ANY);
    cycles(3);
    #1;
    rst_n = 0;
    for (int c = 0; c < CHANNELS; c++) shadow_threshold[c] = 12'hFFF;
    #(period_ns * 0.6);
    rst_n = 1;

    cycles(4);
    scan_mode = 0;
    cycles(20);
    sweep_registers();

    program_thresholds(100, 300);
    program_offsets(20, 50, 100);
    program_watermarks(150, 300, 450);
    orbit_period = period_before;
    traffic_on = 1;
    apply_settings();
  endtask

  // A full crossing is counted late in a CONTROL clear transfer and must survive
  // the clear. The acknowledge crosses a two-flop synchronizer before pready, so
  // the clear lands at least two pclk cycles before the transfer returns, and the
  // crossing is timed just after that.
  task automatic clear_racing_crossing();
    logic [31:0] unused;
    logic error;
    bit ended;
    int waits;
    realtime counted_at;

    wait_quiet();
    pattern = PATTERN_COUNTS;
    empty_between = 0;
    pair_a.push_back(SLOTS);
    pair_b.push_back(SLOTS);

    fork
      apb.transfer(1, ADDR_CONTROL, 32'h1, unused, error, ended, waits);
      begin
        // counted seven edges after the next one, 12 to 25 ns past the bound
        @(posedge apb_penable);
        #225;
        push_tokens("AB");
        @(posedge clk);
        counted_at = $realtime + 7 * period_ns;
        send_to_model(ADDR_CONTROL, 32'h1);
      end
    join
    apb_writes++;
    if (!ended || error) fail($sformatf("counter clear ended %0d pslverr %0d", ended, error));

    if (counted_at > apb.last_end - 2 * PCLK_NS) begin
      wait_quiet();
      check_counters();
    end else begin
      $display("note: the counter clear took %0d pclk cycles, too long to time the crossing", waits);
      wait_quiet();
      clear_counters();
    end
  endtask

  task automatic apb_reset_in_traffic();
    logic [11:0] address;
    logic [31:0] old_value, new_value, readback, unused;
    logic error;
    bit ended;
    int waits, cut_after;

    cycles(test_pick(200, 600));

    // cut a write short
    address = 12'(4 * test_pick(0, CHANNELS - 1));
    old_value = 32'(shadow_threshold[address[8:2]]);
    new_value = old_value ^ 32'(test_pick(1, 4095));
    write_busy = 1;
    repeat (3) @(posedge clk);
    wait_apply();
    cut_after = test_pick(1, 6);
    fork
      apb.transfer(1, address, new_value, unused, error, ended, waits);
      begin
        repeat (cut_after) @(posedge pclk);
        #(test_pick(5, 95) * 1.0 + 0.41);
        presetn = 0;
      end
    join
    if (ended) begin
      if (error) fail("write before presetn ended with pslverr");
      else send_to_model(address, new_value);
    end

    // no answer while presetn is low
    apb.probe_in_reset(3);
    repeat (2) @(posedge pclk);
    #(test_pick(5, 95) * 1.0 + 0.29);
    presetn = 1;

    // a transfer from the first pclk cycle, and what the cut write left behind
    reg_check(ADDR_INFO);
    if (!ended) begin
      reg_read(address, readback, 0);
      if (readback == new_value) send_to_model(address, new_value);
      else if (readback != old_value)
        fail($sformatf("write cut by presetn left %0h, neither %0h nor %0h", readback, old_value, new_value));
    end
    write_busy = 0;
    sweep_registers();
  endtask

  task automatic test_reset();
    start_up();
    program_thresholds(100, 300);
    program_offsets(20, 50, 100);
    program_watermarks(150, 300, 450);
    hits(500, 200, 4095, 150);
    orbit_period = 1500;
    apply_settings();
    traffic_on = 1;

    clk_reset_in_traffic(2);
    apb_reset_in_traffic();
    clk_reset_in_traffic(1, 1);
    apb_reset_in_traffic();
    scan_reset_pulse();
    clear_racing_crossing();
    hits(500, 200, 4095, 150);
    traffic_on = 1;

    // test mode must not disturb a running domain
    cycles(50);
    scan_mode = 1;
    cycles(test_pick(30, 60));
    scan_mode = 0;
    cycles(50);

    wait_quiet();
    check_counters();
  endtask

  task automatic wait_for_long_packet();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(header_seen_edge == edge_count && header_cells_seen >= 6) && waited < 3000);
  endtask

  task automatic test_settings();
    start_up();
    program_thresholds(100, 300);
    program_offsets(40, 80, 120);
    program_watermarks(150, 300, 450);
    hits(600, 150, 600, 200);
    orbit_period = 0;
    apply_settings();
    traffic_on = 1;

    for (int round = 0; round < 14; round++) begin
      int count;

      // pending writes under traffic
      if (round % 3 == 1) begin
        pattern = PATTERN_BAND;
        band_low = -3;
        band_high = 130;
      end else hits(test_pick(300, 900), 150, 4095, 200);
      count = test_pick(2, 8);
      for (int i = 0; i < count; i++) begin
        int value;
        case (test_pick(0, 5))
          0: value = 0;
          1: value = 12'hFFF;
          2: value = test_pick(3950, 4095);
          default: value = test_pick(100, 400);
        endcase
        reg_write(12'(4 * test_pick(0, CHANNELS - 1)), {20'(test_random()), 12'(value)});
      end
      reg_write(12'(ADDR_OFFSET + 4 * test_pick(0, 3)), {20'(test_random()), 12'(test_pick(0, 260))});
      reg_write(12'(ADDR_WATERMARK1 + 4 * test_pick(0, 2)), {19'(test_random()), 13'(test_pick(0, 800))});
      reg_write(ADDR_WATERMARK_CONTROL, test_random());
      if (round % 3 == 2) back_to_back(test_pick(2, 8));
      for (int i = 0; i < 3; i++) reg_check(12'(4 * test_pick(0, CHANNELS - 1)));
      reg_check(12'(ADDR_OFFSET + 4 * test_pick(0, 7)));
      reg_check(ADDR_WATERMARK_CONTROL);

      // apply, each round a different way
      case (round % 7)
        0: apply_settings(0, PHASE_A);
        1: apply_settings(0, PHASE_OTHER);
        2: apply_settings(1, test_pick(PHASE_A, PHASE_OTHER));
        3: begin
          command(1, 0, PHASE_ANY);
          command(1, 0, PHASE_ANY);
          wait_apply();
        end
        4: begin
          command(1, 0, PHASE_A);
          command(0, 0, PHASE_ANY);
          command(1, 0, PHASE_ANY);
          wait_apply();
        end
        5: begin
          wait_for_long_packet();
          apply_settings();
        end
        default: begin
          // hold the apply armed with no crossings, and read STATUS meanwhile
          traffic_on = 0;
          cycles(6);
          command(1, 0, PHASE_ANY);
          cycles(test_pick(4, 30));
          reg_check(ADDR_STATUS);
          traffic_on = 1;
          wait_apply();
          reg_check(ADDR_STATUS);
        end
      endcase

      // crossing-counter resets alone
      if (round % 2 == 0) command(0, 1, (round % 4 == 0) ? PHASE_A : PHASE_OTHER);
      cycles(test_pick(150, 500));
      poll_registers();
    end

    wait_quiet();
    check_counters();
  endtask

  task automatic test_armed();
    start_up();
    traffic_on = 1;
    cycles(50);

    // An orbit at every crossing start, then at every B half, keeps an apply
    // armed in every cycle.
    for (int phase = PHASE_A; phase <= PHASE_OTHER; phase++) begin
      orbit_phase = phase;
      orbit_period = 2;
      repeat (6) begin
        reg_check(ADDR_STATUS);
        cycles(test_pick(0, 7));
      end
      orbit_period = 0;
      wait_apply();
      reg_check(ADDR_STATUS);
    end

    // one orbit held armed while no crossing starts
    traffic_on = 0;
    cycles(6);
    command(1, 0, PHASE_ANY);
    cycles(test_pick(4, 30));
    reg_check(ADDR_STATUS);
    traffic_on = 1;
    wait_apply();
    reg_check(ADDR_STATUS);

    wait_quiet();
    check_counters();
  endtask

  task automatic test_halves();
    string bursts [8] = '{"AAAAAB", "BBBB", "A-A-AB", "-B-B", "ABAB-AB", "AAB-B", "A--B", "-AB-"};

    start_up();
    program_thresholds(100, 200);
    program_offsets(100, 200, 300);
    program_watermarks(300, 600, 900);
    hits(450, 120, 4095, 150);
    gap_permille = 50;
    error_permille = 250;
    orbit_period = 700;
    orbit_with_bcr = 0;
    apply_settings();
    traffic_on = 1;

    for (int round = 0; round < 24; round++) begin
      cycles(test_pick(100, 400));
      while (tokens.size() != 0) @(posedge clk);
      @(posedge clk);
      #1;
      push_tokens(bursts[test_pick(0, 7)]);
      if (round % 3 == 0) command(0, 1, test_pick(PHASE_ANY, PHASE_OTHER));
      if (round % 4 == 1) poll_registers();
      if (round == 12) orbit_with_bcr = 1;
    end

    wait_quiet();
    check_counters();
    idle_gap_cases();
  endtask

  // idle gaps in light traffic

  localparam int READ_LATENCY = 5;

  bit gap_measure = 0;
  bit gap_committed [8] = '{default: 0};
  longint gap_counted [8] = '{default: 0};
  longint gap_busy [8] = '{default: 0};

  // The busy figure is counted at the stated read latency and, for
  // comparison, at latencies 3, 4 and 6.
  always @(negedge clk) begin
    if (gap_measure)
      for (int latency = 3; latency <= 6; latency++)
        if (gap_committed[(edge_count + 8 - latency) % 8]) begin
          gap_counted[latency] += 2;
          gap_busy[latency] += longint'(link_frame[63:32] != 0) + longint'(link_frame[31:0] != 0);
        end
    gap_committed[edge_count % 8] = gap_measure && model_committed >= 2;
  end

  task automatic push_light(input int count);
    repeat (count) begin
      pair_a.push_back(1);
      pair_b.push_back(0);
      push_tokens("AB");
    end
  endtask

  // After a gap of at least eight cycles the FIFO is empty, so the first packet
  // committed after it must be the frame exactly five cycles later, with four
  // idle frames before it.
  task automatic gap_case(input int gap);
    int waited, first;
    logic [63:0] frames [READ_LATENCY + 1];

    do @(negedge clk); while (tokens.size() != 0);
    push_light(8);
    repeat (gap) push_tokens("-");
    push_light(8);
    while (tokens.size() > 16) @(negedge clk);
    if (gap < 8) return;

    waited = 0;
    while (model_committed < 2 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (model_committed < 2) begin
      fail($sformatf("idle_gap: no packet committed after a gap of %0d cycles", gap));
      return;
    end
    first = edge_count;
    foreach (frames[i]) begin
      if (i > 0) @(negedge clk);
      frames[i] = link_frame;
    end
    for (int i = 1; i < READ_LATENCY; i++)
      if (frames[i] != 0)
        fail($sformatf("idle_gap: frame %0d cycles after the commit at cycle %0d holds %s", i, first,
                       frame_text(frames[i])));
    if (frames[READ_LATENCY][63:61] != 3'b001 || frames[READ_LATENCY][31:29] != 3'b010)
      fail($sformatf("idle_gap: frame %0d cycles after the commit at cycle %0d holds %s", READ_LATENCY, first,
                     frame_text(frames[READ_LATENCY])));
  endtask

  task automatic idle_gap_cases();
    int gaps [7] = '{1, 2, 3, 5, 8, 13, 40};
    int figure [8];

    traffic_on = 0;
    orbit_period = 0;
    gap_permille = 0;
    error_permille = 0;
    cycles(2);
    tokens.delete();
    marks.delete();
    commands.delete();
    pair_a.delete();
    pair_b.delete();
    start_up();
    program_thresholds(100, 300);
    pattern = PATTERN_COUNTS;
    empty_between = 0;
    apply_settings();
    push_tokens("--ab");
    wait_apply();

    gap_measure = 1;
    foreach (gaps[i]) gap_case(gaps[i]);
    wait_quiet();
    gap_measure = 0;
    check_counters();

    for (int latency = 3; latency <= 6; latency++)
      figure[latency] = (gap_counted[latency] == 0) ? -1 : int'((gap_busy[latency] * 1000) / gap_counted[latency]);
    $display("idle_gap: busy figure at read latency 3 to 6: %0d %0d %0d %0d, over %0d counted slots at %0d",
             figure[3], figure[4], figure[5], figure[6], gap_counted[READ_LATENCY], READ_LATENCY);
    if (figure[READ_LATENCY] != 1000)
      fail($sformatf("idle_gap: busy figure %0d in light traffic", figure[READ_LATENCY]));
    for (int latency = 3; latency <= 6; latency++)
      if (latency != READ_LATENCY && (figure[latency] < 0 || figure[latency] >= 1000))
        fail($sformatf("idle_gap: the figure at read latency %0d is %0d, so the gaps do not tell it from %0d",
                       latency, figure[latency], READ_LATENCY));
  endtask

  task automatic test_mixed();
    start_up();
    program_thresholds(test_pick(0, 200), test_pick(200, 600));
    program_offsets(test_pick(0, 300), test_pick(0, 800), test_pick(0, 1500));
    program_watermarks(test_pick(0, 1500), test_pick(0, 2500), test_pick(0, 4200));
    orbit_period = test_pick(300, 3000);
    orbit_with_bcr = test_pick(0, 1);
    hits(400, 200, 4095, 250);
    apply_settings();
    traffic_on = 1;

    for (int phase = 0; phase < 16; phase++) begin
      case (test_pick(0, 5))
        0: pattern = PATTERN_FULL;
        1: begin
          pattern = PATTERN_BAND;
          band_low = -test_pick(0, 5);
          band_high = test_pick(5, 1500);
        end
        2: begin
          pattern = PATTERN_COUNTS;
          empty_between = test_pick(0, 3);
        end
        default: hits(test_pick(0, 3000), test_pick(0, 1000), 4095, test_pick(0, 400));
      endcase
      gap_permille = test_pick(0, 1) ? 0 : test_pick(0, 300);
      error_permille = test_pick(0, 1) ? 0 : test_pick(0, 300);

      repeat (test_pick(3, 10)) begin
        logic [11:0] address;
        case (test_pick(0, 9))
          0: reg_write(12'(4 * test_pick(0, CHANNELS - 1)), test_random());
          1: reg_write(12'(ADDR_OFFSET + 4 * test_pick(0, 3)), test_random() % 2048);
          2: reg_write(12'(ADDR_WATERMARK1 + 4 * test_pick(0, 2)), test_random() % 8192);
          3: begin
            address = 12'(test_random());
            if (address == ADDR_CONTROL) address = ADDR_INFO;
            reg_write(address, test_random());
          end
          4: reg_write(12'(12'h300 + 4 * test_pick(0, 6)), test_random());
          5: reg_check(12'(test_random()));
          6: reg_check(12'(test_pick(0, 'h3FF)));
          7: command(test_pick(0, 1), test_pick(0, 1), test_pick(PHASE_ANY, PHASE_OTHER));
          8: back_to_back(test_pick(1, 5));
          default: poll_registers();
        endcase
        cycles(test_pick(0, 200));
      end

      if (test_pick(0, 5) == 0) begin
        wait_quiet();
        check_counters();
        if (test_pick(0, 1)) clear_counters();
        traffic_on = 1;
      end
      cycles(test_pick(200, 900));
    end

    wait_quiet();
    check_counters();
  endtask

  // register races at reset

  localparam int WAIT_BOUND = 8;
  localparam int MARKER_BOUND = 12;

  logic [31:0] setting_written [logic [11:0]];
  realtime psel_rise_time = 0;
  always @(posedge apb_psel) psel_rise_time = $realtime;

  function automatic logic [31:0] setting_mask(input logic [11:0] address);
    return (address >= ADDR_WATERMARK1 && address <= ADDR_WATERMARK3) ? 32'h1FFF : 32'hFFF;
  endfunction

  function automatic logic [31:0] setting_reset(input logic [11:0] address);
    if (address < 12'h120) return 32'hFFF;
    case (address)
      ADDR_WATERMARK1: return 32'(SIZE / 2);
      ADDR_WATERMARK2: return 32'(5 * SIZE / 8);
      ADDR_WATERMARK3: return 32'(3 * SIZE / 4);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] setting_now(input logic [11:0] address);
    return setting_written.exists(address) ? setting_written[address] : setting_reset(address);
  endfunction

  task automatic forget_settings();
    setting_written.delete();
    for (int c = 0; c < CHANNELS; c++) shadow_threshold[c] = 12'hFFF;
  endtask

  // THRESHOLD[0] is left out, because a zeroed bus points at it
  function automatic logic [11:0] pick_setting(input logic [11:0] other);
    logic [11:0] address;
    do begin
      case (test_pick(0, 5))
        0: address = 12'(ADDR_WATERMARK1 + 4 * test_pick(0, 2));
        1: address = 12'(ADDR_OFFSET + 4 * test_pick(0, 3));
        default: address = 12'(4 * test_pick(1, CHANNELS - 1));
      endcase
    end while (address == other);
    return address;
  endfunction

  function automatic logic [11:0] pick_target();
    if (test_pick(0, 2) == 0) return 12'(ADDR_WATERMARK1 + 4 * test_pick(0, 2));
    return 12'(4 * test_pick(1, CHANNELS - 1));
  endfunction

  // Two reads that must end normally, their values checked by the caller. A write
  // that shows in the read-back goes to the model. Verilator inlines every call of
  // a timed task, so the reads share one call.
  task automatic read_back(input logic [11:0] addresses [2], input logic [31:0] values [2],
                           output logic [31:0] data [2]);
    logic error;
    bit ended;
    int waits;
    realtime start;
    foreach (addresses[i]) begin
      start = $realtime;
      apb.transfer(0, addresses[i], 32'h0, data[i], error, ended, waits);
      apb_reads++;
      if (!ended || error) fail($sformatf("read 0x%03h ended %0d pslverr %0d", addresses[i], ended, error));
      else check_wait(addresses[i], waits, start);
    end
    foreach (addresses[i])
      if (data[i] == values[i] && data[i] != setting_now(addresses[i])) begin
        setting_written[addresses[i]] = values[i];
        if (addresses[i] < 12'h120) shadow_threshold[addresses[i][8:2]] = values[i][11:0];
        send_to_model(addresses[i], values[i]);
      end
  endtask

  int presetn_outcomes [4] = '{default: 0};

  // One threshold or watermark write, with presetn falling at a point of the sweep.
  // The master resets the bus at the same moment, to zeros or to another setting.
  task automatic presetn_cut(input int trial, input int trials);
    logic [11:0] target, stray;
    logic [31:0] old_value, value, landed, stray_before, unused;
    logic [11:0] addresses [2];
    logic [31:0] values [2], readback [2];
    logic error;
    bit ended, garbage, began;
    int waits;
    real offset;
    realtime origin, cut_time;
    string where;

    garbage = trial[0];
    target = pick_target();
    stray = garbage ? pick_setting(target) : 12'h000;
    old_value = setting_now(target);
    stray_before = setting_now(stray);
    do value = test_random();
    while ((value & setting_mask(target)) == old_value || (value & setting_mask(stray)) == stray_before);
    landed = value & setting_mask(target);

    apb.reset_paddr = stray;
    apb.reset_pwrite = garbage ? 1'(test_random()) : 1'b0;
    apb.reset_pwdata = garbage ? test_random() : 32'h0;
    if (garbage && ((apb.reset_pwdata & setting_mask(stray)) == stray_before
                    || (apb.reset_pwdata & setting_mask(target)) == old_value))
      apb.reset_pwdata ^= 32'h5;

    // from 60 ns before the setup phase to past the end of the transfer
    offset = -60.0 + (real'(trial) + real'(test_pick(0, 999)) / 1000.0) * 760.0 / real'(trials);
    @(posedge pclk);
    origin = $realtime + 2 * PCLK_NS;
    fork
      begin
        @(posedge pclk);
        #1;
        apb.transfer(1, target, value, unused, error, ended, waits);
      end
      begin
        #(2 * PCLK_NS + offset);
        presetn = 0;
        cut_time = $realtime;
      end
    join
    apb_writes++;
    began = psel_rise_time >= origin - 1.0;

    repeat (test_pick(1, 3)) @(posedge pclk);
    #(test_pick(5, 95) * 1.0 + 0.29);
    presetn = 1;
    apb.reset_paddr = '0;
    apb.reset_pwrite = 0;
    apb.reset_pwdata = '0;

    addresses = '{target, stray};
    values = '{landed, stray_before};
    read_back(addresses, values, readback);
    where = $sformatf("write 0x%03h = %08h cut by presetn at %0t, %0.1f ns into the transfer, %s bus",
                      target, value, cut_time, offset, garbage ? "garbage" : "zeroed");
    if (ended && error) fail($sformatf("%s: ended with pslverr", where));
    else if (ended) begin
      presetn_outcomes[0]++;
      if (readback[0] != landed) fail($sformatf("%s: ended OKAY, reads %0h, expected %0h", where, readback[0], landed));
    end else if (!began) begin
      presetn_outcomes[1]++;
      if (readback[0] != old_value)
        fail($sformatf("%s: never started, reads %0h, expected %0h", where, readback[0], old_value));
    end else if (readback[0] == old_value) presetn_outcomes[2]++;
    else if (readback[0] == landed) presetn_outcomes[3]++;
    else fail($sformatf("%s: reads %0h, neither the old %0h nor the new %0h", where, readback[0], old_value, landed));
    if (readback[1] != stray_before)
      fail($sformatf("%s: 0x%03h changed from %0h to %0h", where, stray, stray_before, readback[1]));
  endtask

  int clk_cut_outcomes [5] = '{default: 0};
  int longest_cut_wait = 0;

  task automatic check_ending(input string where, input bit ended, input int waits);
    if (!ended) fail($sformatf("%s: did not end", where));
    else if (waits > WAIT_BOUND) fail($sformatf("%s: ended after %0d wait cycles, bound %0d", where, waits, WAIT_BOUND));
    if (waits > longest_cut_wait) longest_cut_wait = waits;
  endtask

  // One write with an rst_n pulse at offset ns from its setup phase, then a write
  // in the first pclk cycle after both have ended.
  task automatic rst_cut(input real offset, input real length, input bit report);
    logic [11:0] target, follow;
    logic [31:0] value, follow_value, landed, follow_landed, unused;
    logic [11:0] addresses [2];
    logic [31:0] values [2], readback [2];
    logic error, follow_error;
    bit ended, follow_ended;
    int waits, follow_waits;
    realtime origin, fall_time, rise_time, end_time, follow_start;
    string where;

    target = pick_target();
    follow = pick_setting(target);
    do value = test_random(); while ((value & setting_mask(target)) == setting_reset(target));
    do follow_value = test_random(); while ((follow_value & setting_mask(follow)) == setting_reset(follow));
    landed = value & setting_mask(target);
    follow_landed = follow_value & setting_mask(follow);

    @(posedge pclk);
    origin = $realtime + 2 * PCLK_NS;
    fork
      begin
        @(posedge pclk);
        #1;
        apb.transfer(1, target, value, unused, error, ended, waits);
        end_time = $realtime;
      end
      begin
        #(2 * PCLK_NS + offset);
        rst_n = 0;
        fall_time = $realtime;
        forget_settings();
        #(length);
        rst_n = 1;
        rise_time = $realtime;
      end
    join
    apb_writes++;

    follow_start = $realtime;
    apb.transfer(1, follow, follow_value, unused, follow_error, follow_ended, follow_waits);
    apb_writes++;
    while ($realtime < rise_time + 8 * PCLK_NS + 1.0) @(posedge pclk);

    addresses = '{target, follow};
    values = '{landed, follow_landed};
    read_back(addresses, values, readback);

    // the cut write
    where = $sformatf("write 0x%03h = %08h with rst_n low at %0t for %0.1f ns, %0.1f ns into the transfer",
                      target, value, fall_time, length, offset);
    check_ending(where, ended, waits);
    if (ended && error) apb_errors_seen++;
    if (follow_ended && follow_error) apb_errors_seen++;
    if (report)
      $display("clk_cut: rst_n low from %0.1f to %0.1f ns after the setup phase: %s after %0d wait cycles, reads %0h",
               offset, offset + length, error ? "pslverr" : "OKAY", waits, readback[0]);
    if (ended && error) begin
      clk_cut_outcomes[0]++;
      if (readback[0] != setting_reset(target))
        fail($sformatf("%s: pslverr, reads %0h, expected the reset value %0h", where, readback[0],
                       setting_reset(target)));
    end else if (ended) begin
      if (fall_time <= origin && rise_time >= end_time) fail($sformatf("%s: ended OKAY inside the reset", where));
      else if (rise_time < origin) begin
        if (readback[0] != landed)
          fail($sformatf("%s: ended OKAY after the reset, reads %0h, expected %0h", where, readback[0], landed));
      end else if (fall_time >= end_time - PCLK_NS / 2) begin
        if (readback[0] != setting_reset(target))
          fail($sformatf("%s: reset after the transfer, reads %0h, expected the reset value %0h", where,
                         readback[0], setting_reset(target)));
      end else if (readback[0] != landed && readback[0] != setting_reset(target))
        fail($sformatf("%s: ended OKAY, reads %0h, neither %0h nor the reset value %0h", where, readback[0], landed,
                       setting_reset(target)));
      clk_cut_outcomes[(readback[0] == landed) ? 2 : 1]++;
    end

    // the write right after
    where = $sformatf("write 0x%03h = %08h from %0t, after rst_n rose at %0t", follow, follow_value, follow_start,
                      rise_time);
    check_ending(where, follow_ended, follow_waits);
    if (follow_ended && follow_error) begin
      clk_cut_outcomes[3]++;
      if (follow_start >= rise_time + 8 * PCLK_NS) fail($sformatf("%s: pslverr", where));
      if (readback[1] != setting_reset(follow))
        fail($sformatf("%s: pslverr, reads %0h, expected the reset value %0h", where, readback[1],
                       setting_reset(follow)));
    end else if (follow_ended) begin
      clk_cut_outcomes[4]++;
      if (readback[1] != follow_landed)
        fail($sformatf("%s: ended OKAY, reads %0h, expected %0h", where, readback[1], follow_landed));
    end
  endtask

  task automatic clk_cut_trials();
    real lengths [8] = '{3.1, 9.3, 30.7, 70.2, 95.4, 150.6, 400.3, 900.8};
    real offsets [$], widths [$];

    // rst_n low from 5 to 190 ns after the pclk edge that raises the request,
    // which is the edge that samples the setup phase or the one after it
    repeat (3) begin
      offsets.push_back(105.0);
      widths.push_back(185.0);
      offsets.push_back(205.0);
      widths.push_back(185.0);
    end
    foreach (lengths[l])
      for (int step = 0; step < 6; step++) begin
        offsets.push_back(-150.0 + (real'(step) + real'(test_pick(0, 999)) / 1000.0) * 800.0 / 6.0);
        widths.push_back(lengths[l]);
      end

    foreach (offsets[i]) rst_cut(offsets[i], widths[i], i < 6);
    $display("clk_cut: cut writes %0d pslverr, %0d OKAY at the reset value, %0d OKAY at the new value; next writes %0d pslverr, %0d OKAY; longest wait %0d pclk cycles",
             clk_cut_outcomes[0], clk_cut_outcomes[1], clk_cut_outcomes[2], clk_cut_outcomes[3],
             clk_cut_outcomes[4], longest_cut_wait);
  endtask

  task automatic apb_cut_trials();
    for (int trial = 0; trial < 64; trial++) presetn_cut(trial, 64);
    $display("apb_cut: %0d writes ended before presetn, %0d cut before the setup phase, %0d cut and kept the old value, %0d cut and took the new one",
             presetn_outcomes[0], presetn_outcomes[1], presetn_outcomes[2], presetn_outcomes[3]);
  endtask

  // orbits over queued packets

  bit hold_fill = 0;

  task automatic fill_control();
    while (hold_fill) begin
      @(negedge clk);
      if (model_occupancy > 2600) empty_permille = 1000;
      else if (model_occupancy < 2100) empty_permille = 0;
    end
    empty_permille = 0;
  endtask

  // Steps give each scripted crossing's orbit count over the one before the script.
  task automatic orbit_case(input string label, input string script, input string commands_text,
                            input string steps);
    int base, orbits_before, orbits, last_old, late, waited, first, expected;
    longint first_position;

    waited = 0;
    while (model_occupancy < 2000 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (model_occupancy < 2000) fail($sformatf("orbit %s: the FIFO holds only %0d words", label, model_occupancy));

    do @(negedge clk); while (tokens.size() != 0);
    base = crossings_sent;
    orbits_before = accepted_orbits;
    push_script(script, commands_text);
    orbits = 0;
    foreach (commands_text[i]) if (commands_text[i] == "o" || commands_text[i] == "x") orbits++;
    last_old = base;
    foreach (steps[i]) if (steps[i] == "0") last_old = base + 1 + i;

    waited = 0;
    while (!header_position.exists(base + steps.len()) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!header_position.exists(base + steps.len())) begin
      fail($sformatf("orbit %s: the scripted crossings never reached the link", label));
      return;
    end

    // the first marker of the new orbits, soon after the first of them
    first = -1;
    for (int k = orbits_before + 1; k <= orbits_before + orbits; k++)
      if (marker_position.exists(k) && (first < 0 || marker_position[k] < marker_position[first])) first = k;
    if (first < 0 || !marker_position.exists(orbits_before + orbits)) begin
      fail($sformatf("orbit %s: no marker for orbit %0d", label, orbits_before + orbits));
      return;
    end
    first_position = marker_position[first];
    if (marker_edge[first] - orbit_edge[orbits_before + 1] < 3
        || marker_edge[first] - orbit_edge[orbits_before + 1] > MARKER_BOUND)
      fail($sformatf("orbit %s: orbit sampled at edge %0d, marker %0d at edge %0d", label,
                     orbit_edge[orbits_before + 1], first, marker_edge[first]));

    // the old orbit's queued packets follow the marker, with the old parity
    late = 0;
    for (int s = last_old; header_position.exists(s) && header_position[s] > first_position; s--) begin
      late++;
      if (header_parity[s] != orbits_before[0])
        fail($sformatf("orbit %s: crossing %0d of orbit %0d after the marker has parity %0d", label, s,
                       orbits_before, header_parity[s]));
    end
    if (late < 100) fail($sformatf("orbit %s: only %0d queued packets followed the marker", label, late));

    foreach (steps[i]) begin
      expected = orbits_before + int'(steps[i]) - int'("0");
      if (header_parity[base + 1 + i] != expected[0])
        fail($sformatf("orbit %s: scripted crossing %0d has parity %0d, orbit count %0d", label, i + 1,
                       header_parity[base + 1 + i], expected));
    end
    $display("orbit_queue: %s: orbit %0d at edge %0d, marker %0d at edge %0d, then %0d packets of orbit %0d",
             label, orbits_before + 1, orbit_edge[orbits_before + 1], first, marker_edge[first], late,
             orbits_before);
  endtask

  task automatic orbit_queue_cases();
    string labels [5] = '{"with the A half", "with the B half", "with no crossing", "held two cycles",
                          "at two crossing starts"};
    string scripts [5] = '{"ABAB", "ABAB", "--AB", "ABAB", "ABAB"};
    string orbits [5] = '{"o...", ".o..", "o...", "oo..", "o.o."};
    string steps [5] = '{"11", "01", "1", "12", "12"};

    // eight A and seven B channels pass every full half, 15 cells a crossing
    for (int i = 0; i < 15; i++) reg_write(12'(4 * ((i < 8) ? i : SLOTS + i - 8)), 32'(test_pick(100, 2000)));
    pattern = PATTERN_FULL;
    apply_settings();
    traffic_on = 1;
    wait_apply();
    hold_fill = 1;
    fork
      fill_control();
    join_none

    foreach (labels[i]) orbit_case(labels[i], scripts[i], orbits[i], steps[i]);
    hold_fill = 0;
  endtask

  // fc_bcr phases

  // Numbers give each scripted crossing's number, + for one more than the crossing before.
  task automatic bcr_case(input string label, input string script, input string commands_text,
                          input string numbers);
    int base, waited, expected, previous;
    string seen;

    do @(negedge clk); while (tokens.size() != 0);
    base = crossings_sent;
    push_script(script, commands_text);
    waited = 0;
    while (!header_position.exists(base + numbers.len()) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    for (int s = base; s <= base + numbers.len(); s++)
      if (!header_number.exists(s)) begin
        fail($sformatf("fc_bcr %s: no header for crossing %0d", label, s));
        return;
      end

    previous = header_number[base];
    seen = $sformatf("%0d,", previous);
    foreach (numbers[i]) begin
      expected = (numbers[i] == "+") ? (previous + 1) % 4096 : int'(numbers[i]) - int'("0");
      previous = header_number[base + 1 + i];
      seen = {seen, $sformatf(" %0d", previous)};
      if (previous != expected)
        fail($sformatf("fc_bcr %s: scripted crossing %0d has number %0d, expected %0d", label, i + 1, previous,
                       expected));
    end
    $display("bcr_phase: %s: %s", label, seen);
  endtask

  task automatic bcr_phase_cases();
    string labels [10] = '{"with the A half", "with the B half", "in a B slot with no B half", "between crossings",
                           "with a repeated A half", "with a lone B half", "held over an A and its B half",
                           "held over a B and the next A half", "held over two idle cycles",
                           "with fc_orbit at the A half"};
    string scripts [10] = '{"ABABAB", "ABABAB", "ABA-AB", "AB--AB", "AAB-AB", "ABBAB", "ABABAB", "ABABAB",
                            "AB--AB", "ABAB"};
    string commands_text [10] = '{"..b...", "...b..", "...b..", "..b...", ".b....", "..b..", "..bb..", ".bb...",
                                  "..bb..", "x..."};
    string numbers [10] = '{"+01", "++0", "++0", "+0", "+0", "+0", "+00", "+01", "+0", "01"};

    hits(0, 0, 0, 4095);
    traffic_on = 1;
    cycles(40);
    foreach (labels[i]) bcr_case(labels[i], scripts[i], commands_text[i], numbers[i]);
  endtask

  // both resets around a transfer

  // reset orders, 2 being both at once
  localparam int ORDER_CLK = 0;
  localparam int ORDER_APB = 1;
  localparam int ORDER_CLK_FIRST = 3;
  localparam int ORDER_APB_FIRST = 4;

  string order_names [5] = '{"rst_n alone", "presetn alone", "both at once", "rst_n first", "presetn first"};
  int reset_order_outcomes [2] = '{default: 0};

  // One write with rst_n, presetn or both falling at offset ns from its setup
  // phase, the second reset up to 150 ns after the first. Each reset is held
  // for its own random time, so they are released in either order. A write
  // that lands on the stray address, which the master drives as presetn falls,
  // would show a request that took the address after it was raised.
  task automatic reset_order_cut(input int order, input real offset);
    logic [11:0] target, stray;
    logic [31:0] value, landed, stray_before, unused;
    logic [11:0] addresses [2];
    logic [31:0] values [2], readback [2];
    logic [31:0] stray_data;
    logic error;
    bit ended, clk_reset, apb_reset;
    int waits;
    real clk_delay, apb_delay, clk_hold, apb_hold, lag;
    realtime origin, released;
    string where;

    clk_reset = order != ORDER_APB;
    apb_reset = order != ORDER_CLK;
    lag = (order == ORDER_CLK_FIRST || order == ORDER_APB_FIRST) ? real'(test_pick(5, 150)) : 0.0;
    clk_delay = (order == ORDER_APB_FIRST) ? lag : 0.0;
    apb_delay = (order == ORDER_CLK_FIRST) ? lag : 0.0;
    clk_hold = real'(test_pick(3, 400)) + 0.7;
    apb_hold = real'(test_pick(101, 350)) + 0.29;

    target = pick_target();
    stray = pick_setting(target);
    stray_before = setting_now(stray);
    do value = test_random();
    while ((value & setting_mask(target)) == setting_now(target) || (value & setting_mask(target)) == setting_reset(target));
    landed = value & setting_mask(target);
    do stray_data = test_random();
    while ((stray_data & setting_mask(stray)) == stray_before || (stray_data & setting_mask(stray)) == setting_reset(stray));
    apb.reset_paddr = stray;
    apb.reset_pwrite = 1;
    apb.reset_pwdata = stray_data;

    @(posedge pclk);
    origin = $realtime + 2 * PCLK_NS;
    fork
      begin
        @(posedge pclk);
        #1;
        apb.transfer(1, target, value, unused, error, ended, waits);
      end
      if (clk_reset) begin
        #(2 * PCLK_NS + offset + clk_delay);
        rst_n = 0;
        forget_settings();
        #(clk_hold);
        rst_n = 1;
      end
      if (apb_reset) begin
        #(2 * PCLK_NS + offset + apb_delay);
        presetn = 0;
        #(apb_hold);
        presetn = 1;
      end
    join
    apb_writes++;
    wait (rst_n && presetn);
    released = $realtime;
    apb.reset_paddr = '0;
    apb.reset_pwrite = 0;
    apb.reset_pwdata = '0;
    while ($realtime < released + 8 * PCLK_NS + 1.0) @(posedge pclk);

    addresses = '{target, stray};
    values = '{landed, setting_now(stray)};
    read_back(addresses, values, readback);
    where = $sformatf("write 0x%03h = %08h, %s, first reset %0.1f ns into the transfer, lag %0.1f ns",
                      target, value, order_names[order], offset, lag);
    if (ended && error) apb_errors_seen++;
    if (readback[1] != setting_now(stray))
      fail($sformatf("%s: stray 0x%03h reads %0h, expected %0h", where, stray, readback[1], setting_now(stray)));
    if (ended && !error && !clk_reset && readback[0] != landed)
      fail($sformatf("%s: ended OKAY, reads %0h, expected %0h", where, readback[0], landed));
    else if (readback[0] != landed && readback[0] != setting_now(target))
      fail($sformatf("%s: reads %0h, neither %0h nor %0h", where, readback[0], landed, setting_now(target)));
    reset_order_outcomes[readback[0] == landed]++;
  endtask

  // Two writes back to back with presetn falling around the end of the first.
  task automatic back_to_back_cut(input real offset);
    logic [11:0] addresses [2], stray;
    logic [31:0] values [2], landed [2], old_values [2], readback [2], stray_before, unused;
    logic [11:0] check_addresses [2];
    logic [31:0] check_values [2];
    logic slave_errors [2];
    bit ended [2];
    int waits [2];
    string where;

    addresses[0] = pick_target();
    addresses[1] = pick_setting(addresses[0]);
    do stray = pick_setting(addresses[1]); while (stray == addresses[0]);
    stray_before = setting_now(stray);
    foreach (addresses[i]) begin
      old_values[i] = setting_now(addresses[i]);
      do values[i] = test_random(); while ((values[i] & setting_mask(addresses[i])) == old_values[i]);
      landed[i] = values[i] & setting_mask(addresses[i]);
    end
    apb.reset_paddr = stray;
    apb.reset_pwrite = 1;
    apb.reset_pwdata = (stray_before + 32'd1) & setting_mask(stray);
    ended = '{0, 0};
    slave_errors = '{0, 0};

    @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        #1;
        for (int i = 0; i < 2; i++)
          if (i == 0 || ended[0]) apb.transfer(1, addresses[i], values[i], unused, slave_errors[i], ended[i], waits[i]);
      end
      begin
        #(2 * PCLK_NS + offset);
        presetn = 0;
        #(real'(test_pick(101, 250)) + 0.29);
        presetn = 1;
      end
    join
    apb_writes += 2;
    apb.reset_paddr = '0;
    apb.reset_pwrite = 0;
    apb.reset_pwdata = '0;
    repeat (9) @(posedge pclk);

    for (int i = 0; i < 2; i++) begin
      check_addresses = '{addresses[i], stray};
      check_values = '{landed[i], stray_before};
      read_back(check_addresses, check_values, readback);
      where = $sformatf("back-to-back write 0x%03h with presetn at %0.1f ns", addresses[i], offset);
      if (ended[i] && !slave_errors[i] && readback[0] != landed[i])
        fail($sformatf("%s: ended OKAY, reads %0h, expected %0h", where, readback[0], landed[i]));
      else if (readback[0] != landed[i] && readback[0] != old_values[i])
        fail($sformatf("%s: reads %0h, neither %0h nor %0h", where, readback[0], landed[i], old_values[i]));
      if (readback[1] != stray_before)
        fail($sformatf("%s: stray 0x%03h changed from %0h to %0h", where, stray, stray_before, readback[1]));
    end
  endtask

  // Each order of the two resets against points of a write, with extra points
  // between the edge that raises the request and the access in clk.
  task automatic apb_reset_trials();
    real offsets [$];
    for (int step = 0; step < 10; step++)
      offsets.push_back(-60.0 + (real'(step) + real'(test_pick(0, 999)) / 1000.0) * 760.0 / 10.0);
    for (int step = 0; step < 8; step++) offsets.push_back(200.0 + 5.0 * real'(step) + real'(test_pick(0, 49)) / 10.0);

    for (int order = ORDER_CLK; order <= ORDER_APB_FIRST; order++)
      foreach (offsets[i]) reset_order_cut(order, offsets[i]);
    for (int step = 0; step < 16; step++)
      back_to_back_cut(200.0 + (real'(step) + real'(test_pick(0, 999)) / 1000.0) * 600.0 / 16.0);
    $display("apb_resets: %0d cut writes kept the old or reset value, %0d took the new one",
             reset_order_outcomes[0], reset_order_outcomes[1]);
  endtask

  // resets in the crossing pipeline

  // One crossing with rst_n asserted after its edge E<reset_edge>, then
  // three scripted crossings whose numbers must count from 0 again. In test
  // mode the pulse is shorter than a clk cycle and the domain leaves reset at
  // once, so the ports stay quiet until the model's release has passed.
  task automatic crossing_reset_case(input bit test_mode, input int reset_edge, input string hit_marks,
                                     input string marks_text, input string numbers);
    int start_edge, base, waited;
    string seen;

    // a few live channels, so that the hit crossing has cells in the lanes
    do @(negedge clk); while (tokens.size() != 0);
    while ($realtime < rst_rise_time + 8 * PCLK_NS + 1.0) @(posedge pclk);
    for (int i = 0; i < 4; i++) reg_write(12'(4 * ((i < 2) ? i : SLOTS + i - 2)), 32'(test_pick(100, 400)));
    command(1, 0, PHASE_ANY);
    push_tokens("--ab");
    wait_apply();
    cycles(6);
    scan_mode = test_mode;
    @(posedge clk);
    #1;
    start_edge = edge_count + 2;
    push_script("AB", hit_marks);
    while (edge_count < start_edge + reset_edge - 1) begin
      @(posedge clk);
      #1;
    end
    #(test_pick(0, int'(period_ns) - 3) * 1.0 + 0.6);
    rst_n = 0;
    forget_settings();
    if (test_mode) begin
      #(period_ns * 0.6);
      rst_n = 1;
      cycles(4);
      scan_mode = 0;
    end else begin
      cycles(test_pick(1, 3));
      @(posedge clk);
      #(test_pick(1, int'(period_ns) - 2) * 1.0 - 0.3);
      rst_n = 1;
    end
    wait (domain_sync[1]);

    base = crossings_sent;
    push_script("ABABAB", marks_text);
    waited = 0;
    while (!header_number.exists(base + 3) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    seen = "";
    for (int i = 0; i < 3; i++) begin
      if (!header_number.exists(base + 1 + i)) begin
        fail($sformatf("crossing_resets: no header for crossing %0d after a reset at E%0d", i + 1, reset_edge));
        return;
      end
      seen = {seen, $sformatf(" %0d", header_number[base + 1 + i])};
      if (header_number[base + 1 + i] != int'(numbers[i]) - int'("0"))
        fail($sformatf("crossing_resets: %s reset after E%0d, marks %s: crossing %0d has number %0d, expected %s",
                       test_mode ? "test mode" : "functional", reset_edge, marks_text, i + 1,
                       header_number[base + 1 + i], numbers.substr(i, i)));
    end
    $display("crossing_resets: %s reset after E%0d, marks %s on the hit crossing and %s after: numbers%s",
             test_mode ? "test mode" : "functional", reset_edge, hit_marks, marks_text, seen);
  endtask

  task automatic crossing_reset_cases();
    string hit_marks [4] = '{"..", "b.", ".b", "x."};
    string marks_text [4] = '{"......", ".b....", "..b...", "x.o..."};
    string numbers [4] = '{"012", "001", "001", "012"};

    hits(3000, 500, 4095, 50);
    for (int mode = 0; mode < 2; mode++)
      for (int reset_edge = 1; reset_edge <= 6; reset_edge++)
        crossing_reset_case(mode, reset_edge, hit_marks[(reset_edge + mode) % 4], marks_text[reset_edge % 4],
                            numbers[reset_edge % 4]);
  endtask

  // The parts run alone or in turn, each from a reset of both domains.
  task automatic test_races();
    int first, last;
    case (test_name)
      "apb_cut": first = 0;
      "clk_cut": first = 1;
      "orbit_queue": first = 2;
      "bcr_phase": first = 3;
      "apb_resets": first = 4;
      "crossing_resets": first = 5;
      default: first = 0;
    endcase
    last = (test_name == "races") ? 5 : first;

    for (int part = first; part <= last; part++) begin
      traffic_on = 0;
      hold_fill = 0;
      cycles(2);
      tokens.delete();
      marks.delete();
      commands.delete();
      pattern = PATTERN_HITS;
      marker_position.delete();
      marker_edge.delete();
      orbit_edge.delete();
      forget_settings();
      start_up();

      case (part)
        0: apb_cut_trials();
        1: clk_cut_trials();
        2: orbit_queue_cases();
        3: bcr_phase_cases();
        4: apb_reset_trials();
        default: crossing_reset_cases();
      endcase

      if (part < 2 || part == 4) sweep_registers();
      else begin
        wait_quiet();
        check_counters();
      end
    end
  endtask

  // main

  int watchdog_cycles = 150000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.475;
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    test_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    $display("concentrator_tb: test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    // The pclk phase is odd against clk and moves with the seed.
    fork
      run_clk();
      run_pclk(17.3 + (seed * 37) % 61 + 0.123 * (seed % 7));
    join_none

    case (test_name)
      "workload": test_workload();
      "full": test_full();
      "lanes": test_lanes();
      "watermark": test_watermark();
      "reset": test_reset();
      "settings": test_settings();
      "halves": test_halves();
      "idle_gap": idle_gap_cases();
      "armed": test_armed();
      "random": test_mixed();
      "apb_cut", "clk_cut", "orbit_queue", "bcr_phase", "apb_resets", "crossing_resets", "races": test_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    wait (edge_count >= watchdog_cycles);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + mismatches + apb.protocol_errors + monitor.errors;
    $display("%s: %0d cycles, %0d crossings, %0d packets, %0d cells, %0d orbit markers on the link",
             test_name, edge_count, crossings_sent, monitor.packets, monitor.cells, monitor.markers);
    $display("%s: %0d reads, %0d writes, %0d with pslverr, longest wait %0d pclk cycles",
             test_name, apb_reads, apb_writes, apb_errors_seen, apb.longest_wait);
    $display("%s: %0d frame mismatches, %0d link errors, %0d apb errors, %0d other errors",
             test_name, mismatches, monitor.errors, apb.protocol_errors, errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
