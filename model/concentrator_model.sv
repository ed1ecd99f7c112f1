// Cycle-level reference model of the concentrator, for the testbench only
module concentrator_model #(
  parameter int N_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [791:0] dig_data,
  input  logic         dig_valid,
  input  logic         dig_half,
  input  logic         fc_bcr,
  input  logic         fc_orbit,

  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [11:0]  read_addr,
  output logic [31:0]  read_data,
  output logic         read_error,

  output logic [63:0]  link_frame,
  output logic [12:0]  occupancy,
  output logic [1:0]   level,
  output logic [4:0]   admitted_count,
  output logic         drop,
  output logic [13:0]  committed,
  output logic [11:0]  crossings_started
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SIZE = 512 * N_BANKS;
  localparam int LAP = 2 * SIZE;
  localparam int H = (N_BANKS < 8) ? N_BANKS : 8;
  localparam int CAP = (2 * N_BANKS - 1 < 15) ? 2 * N_BANKS - 1 : 15;
  localparam int BUFFER_WORDS = 16;
  localparam int CHANNELS = 72;
  localparam int SLOTS = 36;

  // crossing on its way to admission
  typedef struct packed {
    logic              valid;
    logic [11:0]       number;
    logic              parity;
    logic [1:0]        level;
    logic [6:0]        count_a;
    logic [6:0]        count_b;
    logic [4:0]        packed_a;
    logic [4:0]        packed_b;
    logic [15:0][31:0] words;
  } crossing_t;

  // counter increments of one admission
  typedef struct packed {
    logic       truncated;
    logic       dropped;
    logic [6:0] cells;
  } event_t;

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count, input int increment);
    int sum;
    sum = int'(count) + increment;
    return (sum > 16'hFFFF) ? 16'hFFFF : sum[15:0];
  endfunction

  // reset synchronizer
  logic [1:0] reset_sync;
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_sync <= 2'b00;
    else reset_sync <= {reset_sync[0], 1'b1};

  assign running = reset_sync[1];

  // settings, pending and active
  logic [11:0] pending_threshold [CHANNELS];
  logic [11:0] pending_offset [4];
  logic [12:0] pending_watermark [1:3];
  logic [11:0] active_threshold [CHANNELS];
  logic [11:0] active_offset [4];
  logic [12:0] active_watermark [1:3];

  // port and crossing state
  logic        started_last;
  logic [11:0] next_number;
  logic [11:0] start_count;
  logic [12:0] b_limit [SLOTS];
  logic [1:0]  level_d1, level_d2;
  crossing_t   pipe [4];

  // orbit and apply
  logic        orbit_d1, orbit_d2;
  logic        apply_armed;
  logic        marker_pending;
  logic [15:0] orbit_count;
  logic        orbit_parity;

  // admission and counters
  logic [1:0]  drain_last;
  event_t      event_d1, event_d2;
  logic [15:0] truncated_crossings, dropped_crossings, dropped_cells;
  logic [12:0] peak_occupancy;

  // FIFO
  logic [31:0] memory [SIZE];
  int          write_pointer, write_d1, write_d2, read_pointer;

  // formatter
  int          edge_number;
  logic [31:0] buffer_word [BUFFER_WORDS];
  int          buffer_ready [BUFFER_WORDS];
  int          buffer_head, buffer_count;
  logic [15:0] crc;
  logic        crc_due, packet_open;
  logic [3:0]  cells_left;

  task automatic clear_state();
    for (int c = 0; c < CHANNELS; c++) begin
      pending_threshold[c] <= 12'hFFF;
      active_threshold[c] <= 12'hFFF;
    end
    for (int l = 0; l < 4; l++) begin
      pending_offset[l] <= '0;
      active_offset[l] <= '0;
    end
    pending_watermark[1] <= 13'(SIZE / 2);
    pending_watermark[2] <= 13'(5 * SIZE / 8);
    pending_watermark[3] <= 13'(3 * SIZE / 4);
    active_watermark[1] <= 13'(SIZE / 2);
    active_watermark[2] <= 13'(5 * SIZE / 8);
    active_watermark[3] <= 13'(3 * SIZE / 4);

    started_last <= 1'b0;
    next_number <= '0;
    start_count <= '0;
    level_d1 <= '0;
    level_d2 <= '0;
    for (int s = 0; s < 4; s++) pipe[s] <= '0;
    for (int s = 0; s < SLOTS; s++) b_limit[s] <= '0;

    orbit_d1 <= 1'b0;
    orbit_d2 <= 1'b0;
    apply_armed <= 1'b0;
    marker_pending <= 1'b0;
    orbit_count <= '0;
    orbit_parity <= 1'b0;

    occupancy <= '0;
    level <= '0;
    admitted_count <= '0;
    drop <= 1'b0;
    drain_last <= '0;
    event_d1 <= '0;
    event_d2 <= '0;
    truncated_crossings <= '0;
    dropped_crossings <= '0;
    dropped_cells <= '0;
    peak_occupancy <= '0;

    write_pointer <= 0;
    write_d1 <= 0;
    write_d2 <= 0;
    read_pointer <= 0;

    edge_number <= 0;
    buffer_head <= 0;
    buffer_count <= 0;
    crc <= 16'hFFFF;
    crc_due <= 1'b0;
    packet_open <= 1'b0;
    cells_left <= '0;
    link_frame <= '0;
  endtask

  always_ff @(posedge clk or negedge rst_n) begin
    logic        start, apply, b_half, clear;
    logic [11:0] number;
    logic        parity;
    logic [1:0]  crossing_level;
    logic [11:0] limit_threshold [CHANNELS];
    logic [11:0] limit_offset;
    logic [12:0] limit;
    logic [11:0] charge;
    crossing_t   fresh, current_b, admitted;
    int          count, total, packed_cells, free_words, cells, words;
    int          committed_now, fetch, edge_now, new_occupancy;
    logic [1:0]  new_level;
    event_t      admission;
    logic [31:0] slot_word [2];
    logic [31:0] word;
    logic [15:0] crc_next;
    logic        crc_due_next, packet_open_next, marker_next, marker_sent;
    logic [3:0]  cells_left_next;
    int          head_next, count_next;

    if (!rst_n || !running) begin
      clear_state();
    end else begin
      edge_now = edge_number + 1;
      edge_number <= edge_now;

      // crossing start and apply
      start = dig_valid && !dig_half && !started_last;
      b_half = started_last && dig_valid && dig_half;
      apply = start && apply_armed;
      started_last <= start;
      apply_armed <= (apply_armed && !apply) || orbit_d1;

      if (apply) begin
        for (int c = 0; c < CHANNELS; c++) active_threshold[c] <= pending_threshold[c];
        for (int l = 0; l < 4; l++) active_offset[l] <= pending_offset[l];
        for (int w = 1; w <= 3; w++) active_watermark[w] <= pending_watermark[w];
      end

      // crossing number and orbit parity
      number = fc_bcr ? 12'd0 : next_number;
      parity = orbit_parity ^ fc_orbit;
      orbit_parity <= parity;
      if (start) begin
        next_number <= number + 12'd1;
        start_count <= start_count + 12'd1;
      end else if (fc_bcr) begin
        next_number <= 12'd0;
      end

      // A half compare and pack
      crossing_level = level_d2;
      for (int c = 0; c < CHANNELS; c++)
        limit_threshold[c] = apply ? pending_threshold[c] : active_threshold[c];
      limit_offset = apply ? pending_offset[crossing_level] : active_offset[crossing_level];

      fresh = '0;
      if (start) begin
        fresh.valid = 1'b1;
        fresh.number = number;
        fresh.parity = parity;
        fresh.level = crossing_level;
        count = 0;
        for (int s = 0; s < SLOTS; s++) begin
          limit = {1'b0, limit_threshold[s]} + {1'b0, limit_offset};
          charge = dig_data[22*s+10 +: 12];
          if ({1'b0, charge} > limit) begin
            if (count < H) fresh.words[count] = {3'b010, 7'(s), dig_data[22*s +: 22]};
            count++;
          end
        end
        fresh.count_a = 7'(count);
        fresh.packed_a = 5'((count < H) ? count : H);
        for (int s = 0; s < SLOTS; s++)
          b_limit[s] <= {1'b0, limit_threshold[SLOTS+s]} + {1'b0, limit_offset};
      end

      // B half of the crossing started at the last edge
      current_b = pipe[0];
      if (b_half && current_b.valid) begin
        count = 0;
        for (int s = 0; s < SLOTS; s++) begin
          charge = dig_data[22*s+10 +: 12];
          if ({1'b0, charge} > b_limit[s]) begin
            if (count < H) current_b.words[int'(current_b.packed_a) + count] = {3'b010, 7'(SLOTS+s), dig_data[22*s +: 22]};
            count++;
          end
        end
        current_b.count_b = 7'(count);
        current_b.packed_b = 5'((count < H) ? count : H);
      end

      pipe[0] <= fresh;
      pipe[1] <= current_b;
      pipe[2] <= pipe[1];
      pipe[3] <= pipe[2];

      // admission of the crossing started four edges ago
      admitted = pipe[3];
      admission = '0;
      words = 0;
      if (admitted.valid) begin
        total = int'(admitted.count_a) + int'(admitted.count_b);
        packed_cells = int'(admitted.packed_a) + int'(admitted.packed_b);
        free_words = SIZE - int'(occupancy);
        if (free_words == 0) begin
          admission.dropped = 1'b1;
          admission.cells = 7'(total);
        end else begin
          cells = packed_cells;
          if (cells > CAP) cells = CAP;
          if (cells > free_words - 1) cells = free_words - 1;
          words = cells + 1;
          admission.truncated = (cells < total);
          admission.cells = 7'(total - cells);
          memory[write_pointer % SIZE] <= {3'b001, admitted.number, 4'(cells), admitted.level,
                                           admission.truncated, admitted.parity, 9'b0};
          for (int q = 1; q <= cells; q++)
            memory[(write_pointer + q) % SIZE] <= admitted.words[q-1];
        end
      end
      admitted_count <= 5'(words);
      drop <= admission.dropped;
      write_pointer <= (write_pointer + words) % LAP;
      write_d1 <= write_pointer;
      write_d2 <= write_d1;

      // occupancy and level
      new_occupancy = int'(occupancy) + words - int'(drain_last);
      new_level = 2'(int'(int'(active_watermark[1]) < new_occupancy) + int'(int'(active_watermark[2]) < new_occupancy)
                     + int'(int'(active_watermark[3]) < new_occupancy));
      occupancy <= 13'(new_occupancy);
      level <= new_level;
      level_d1 <= level;
      level_d2 <= level_d1;

      // settings writes and counter clear
      clear = 1'b0;
      if (cfg_write && cfg_addr[1:0] == 2'b00) begin
        if (cfg_addr < 12'h120) pending_threshold[cfg_addr[8:2]] <= cfg_wdata[11:0];
        else if (cfg_addr >= 12'h200 && cfg_addr < 12'h210) pending_offset[cfg_addr[3:2]] <= cfg_wdata[11:0];
        else if (cfg_addr == 12'h210) pending_watermark[1] <= cfg_wdata[12:0];
        else if (cfg_addr == 12'h214) pending_watermark[2] <= cfg_wdata[12:0];
        else if (cfg_addr == 12'h218) pending_watermark[3] <= cfg_wdata[12:0];
        else if (cfg_addr == 12'h220) clear = cfg_wdata[0];
      end

      // counters, two edges after the admission
      event_d1 <= admission;
      event_d2 <= event_d1;
      if (clear) begin
        truncated_crossings <= '0;
        dropped_crossings <= '0;
        dropped_cells <= '0;
        peak_occupancy <= '0;
      end else begin
        truncated_crossings <= saturate(truncated_crossings, int'(event_d2.truncated));
        dropped_crossings <= saturate(dropped_crossings, int'(event_d2.dropped));
        dropped_cells <= saturate(dropped_cells, int'(event_d2.cells));
        if (occupancy > peak_occupancy) peak_occupancy <= occupancy;
      end

      // orbit count and marker
      orbit_d1 <= fc_orbit;
      orbit_d2 <= orbit_d1;
      if (orbit_d2) orbit_count <= orbit_count + 16'd1;

      // fetch
      committed_now = (write_d2 - read_pointer + LAP) % LAP;
      fetch = 0;
      if (buffer_count + 2 <= BUFFER_WORDS) fetch = (committed_now < 2) ? committed_now : 2;
      drain_last <= 2'(fetch);
      read_pointer <= (read_pointer + fetch) % LAP;

      // framing
      crc_next = crc;
      crc_due_next = crc_due;
      packet_open_next = packet_open;
      cells_left_next = cells_left;
      marker_next = marker_pending;
      marker_sent = 1'b0;
      head_next = buffer_head;
      count_next = buffer_count;
      for (int slot = 0; slot < 2; slot++) begin
        if (crc_due_next) begin
          slot_word[slot] = {3'b011, 13'b0, crc_next};
          crc_next = 16'hFFFF;
          crc_due_next = 1'b0;
        end else if (!packet_open_next && marker_next) begin
          slot_word[slot] = {3'b100, 13'b0, orbit_count};
          marker_next = 1'b0;
          marker_sent = 1'b1;
        end else if (count_next > 0 && buffer_ready[head_next] <= edge_now) begin
          word = buffer_word[head_next];
          slot_word[slot] = word;
          crc_next = crc_word(crc_next, word);
          head_next = (head_next + 1) % BUFFER_WORDS;
          count_next--;
          if (word[31:29] == 3'b001) begin
            cells_left_next = word[16:13];
            packet_open_next = (word[16:13] != 0);
            crc_due_next = (word[16:13] == 0);
          end else if (packet_open_next) begin
            cells_left_next = cells_left_next - 4'd1;
            if (cells_left_next == 0) begin
              packet_open_next = 1'b0;
              crc_due_next = 1'b1;
            end
          end
        end else begin
          slot_word[slot] = '0;
        end
      end
      link_frame <= {slot_word[0], slot_word[1]};
      crc <= crc_next;
      crc_due <= crc_due_next;
      packet_open <= packet_open_next;
      cells_left <= cells_left_next;

      // A new orbit wins over a marker sent at the same edge, because the sent
      // marker carries the count from before that orbit.
      if (orbit_d2) marker_pending <= 1'b1;
      else if (marker_sent) marker_pending <= 1'b0;

      // buffer fill, ready four edges after the fetch
      for (int f = 0; f < fetch; f++) begin
        buffer_word[(head_next + count_next + f) % BUFFER_WORDS] <= memory[(read_pointer + f) % SIZE];
        buffer_ready[(head_next + count_next + f) % BUFFER_WORDS] <= edge_now + 4;
      end
      buffer_head <= head_next;
      buffer_count <= count_next + fetch;
    end
  end

  assign committed = 14'((write_d2 - read_pointer + LAP) % LAP);
  assign crossings_started = start_count;

  // register reads
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (read_addr[1:0] != 2'b00) read_error = 1'b1;
    else if (read_addr < 12'h120) read_data = {20'b0, pending_threshold[read_addr[8:2]]};
    else if (read_addr >= 12'h200 && read_addr < 12'h210) read_data = {20'b0, pending_offset[read_addr[3:2]]};
    else begin
      case (read_addr)
        12'h210: read_data = {19'b0, pending_watermark[1]};
        12'h214: read_data = {19'b0, pending_watermark[2]};
        12'h218: read_data = {19'b0, pending_watermark[3]};
        12'h21C: read_data = '0;
        12'h220: read_data = '0;
        12'h300: read_data = {16'b0, truncated_crossings};
        12'h304: read_data = {16'b0, dropped_crossings};
        12'h308: read_data = {16'b0, dropped_cells};
        12'h30C: read_data = {19'b0, peak_occupancy};
        12'h310: read_data = {19'b0, occupancy};
        12'h314: read_data = {23'b0, apply_armed | orbit_d1, 6'b0, level};
        12'h318: read_data = {28'b0, 4'(N_BANKS)};
        default: read_error = 1'b1;
      endcase
    end
  end

endmodule
