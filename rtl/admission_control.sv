// Admits each crossing in its B cycle against the free FIFO space, keeps the
// occupancy, level and write pointer, and broadcasts the header and write
// enables to the lanes. The decision, the occupancy update and the watermark
// compares must close in one cycle, so we compute the three outcomes (capped
// count stored, count cut to the free space, nothing stored) side by side and
// let a 4-bit free-space compare pick one.
module admission_control
  import concentrator_pkg::*;
#(
  parameter int N_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_now,
  input  logic        e1_start,
  input  logic        e3_start,
  input  logic        e3_bslot,
  input  logic [5:0]  half_count,
  input  logic [3:0]  half_packed,
  input  logic [11:0] crossing_number,
  input  logic        crossing_parity,
  input  logic [1:0]  drain,
  input  logic [12:0] watermark1,
  input  logic [12:0] watermark2,
  input  logic [12:0] watermark3,
  output logic [1:0]  level_p2,
  output logic [1:0]  level_now,
  output logic [12:0] occupancy_now,
  output logic [3:0]  write_bank,
  output logic [9:0]  write_row,
  output logic        store,
  output logic [3:0]  store_bank,
  output logic [9:0]  store_row,
  output logic [3:0]  store_a_cells,
  output logic [3:0]  store_cells,
  output logic [31:0] header,
  output logic        count_truncated,
  output logic        count_dropped,
  output logic [6:0]  count_dropped_cells
);

  localparam int N = N_BANKS;
  localparam int CAP = (2 * N - 1 < 15) ? 2 * N - 1 : 15;
  localparam int SIZE = ROWS * N;

  logic [12:0] occupancy;
  logic [1:0]  level;
  logic [4:0]  admitted_count;
  logic        drop;

  // level towards the slots
  logic [1:0] level_p1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_p1 <= '0;
      level_p2 <= '0;
    end else begin
      level_p1 <= level;
      level_p2 <= level_p1;
    end
  end

  // Crossings can start two edges apart, so the level needs three stages to
  // stay with its crossing until the B cycle.
  logic [1:0]  start_level;
  logic [1:0]  held_level;
  logic [1:0]  crossing_level;
  logic [11:0] header_number;
  logic        header_parity;
  logic [5:0]  a_count;
  logic [3:0]  a_packed;

  always_ff @(posedge clk) begin
    if (start_now) begin
      start_level <= level_p2;
    end
    if (e1_start) begin
      held_level <= start_level;
    end
    if (e3_start) begin
      crossing_level <= held_level;
      header_number  <= crossing_number;
      header_parity  <= crossing_parity;
      a_count        <= half_count;
      a_packed       <= half_packed;
    end
  end

  // cell count wanted, capped
  logic [4:0] cells_packed;
  logic [3:0] cells_capped;

  assign cells_packed = 5'(a_packed) + 5'(half_packed);
  assign cells_capped = (cells_packed > 5'(CAP)) ? 4'(CAP) : cells_packed[3:0];

  // Below 16 free words the low bits of the occupancy give F - 1 directly,
  // because SIZE is a multiple of 512.
  logic       full;
  logic       near_full;
  logic [3:0] free_minus_one;
  logic       space_limited;
  logic       take_capped;
  logic       take_free;
  logic [3:0] cells;
  logic [4:0] admitted;

  assign full = (occupancy >= 13'(SIZE));
  assign near_full = (occupancy >= 13'(SIZE - 15));
  assign free_minus_one = ~occupancy[3:0];
  assign space_limited = near_full & (free_minus_one < cells_capped);
  assign store = e3_bslot & ~full;
  assign take_capped = store & ~space_limited;
  assign take_free = store & space_limited;
  assign cells = space_limited ? free_minus_one : cells_capped;
  assign admitted = store ? 5'(cells) + 5'd1 : 5'd0;

  // Candidate occupancies. A crossing cut to the free space fills the FIFO
  // exactly, so that candidate is SIZE - drain whatever the cell count.
  logic [12:0] remain;
  logic [12:0] occupancy_capped;
  logic [12:0] occupancy_filled;
  logic [12:0] occupancy_next;

  assign remain = occupancy - 13'(drain);
  assign occupancy_capped = remain + 13'(cells_capped) + 13'd1;
  assign occupancy_filled = 13'(SIZE) - 13'(drain);

  always_comb begin
    if (take_capped) begin
      occupancy_next = occupancy_capped;
    end else if (take_free) begin
      occupancy_next = occupancy_filled;
    end else begin
      occupancy_next = remain;
    end
  end

  // Watermark compares for each candidate. With gap = WM - remain the capped
  // case reduces to gap <= cells_capped.
  logic [2:0][12:0] watermark;
  logic [2:0][13:0] gap;
  logic [2:0]       above_remain;
  logic [2:0]       above_capped;
  logic [2:0]       above_filled;
  logic [2:0]       above;
  logic [1:0]       level_next;

  assign watermark = {watermark3, watermark2, watermark1};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      gap[i] = {1'b0, watermark[i]} + 14'(drain) - {1'b0, occupancy};
      above_remain[i] = gap[i][13];
      above_capped[i] = gap[i][13] | ((gap[i][12:4] == '0) && (gap[i][3:0] <= cells_capped));
      above_filled[i] = (watermark[i] < occupancy_filled);
    end
  end

  always_comb begin
    if (take_capped) begin
      above = above_capped;
    end else if (take_free) begin
      above = above_filled;
    end else begin
      above = above_remain;
    end
  end

  assign level_next = {(above[0] & above[1]) | (above[0] & above[2]) | (above[1] & above[2]),
                       above[0] ^ above[1] ^ above[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy      <= '0;
      level          <= '0;
      admitted_count <= '0;
      drop           <= 1'b0;
    end else begin
      occupancy      <= occupancy_next;
      level          <= level_next;
      admitted_count <= admitted;
      drop           <= e3_bslot & full;
    end
  end

  assign level_now = level;
  assign occupancy_now = occupancy;

  // write pointer, one candidate for each outcome
  function automatic logic [5:0] advance(input logic [4:0] sum);
    if (sum >= 5'(2 * N)) begin
      return {2'd2, 4'(sum - 5'(2 * N))};
    end else if (sum >= 5'(N)) begin
      return {2'd1, 4'(sum - 5'(N))};
    end else begin
      return {2'd0, sum[3:0]};
    end
  endfunction

  logic [5:0] step_capped;
  logic [5:0] step_free;
  logic [5:0] step;

  assign step_capped = advance(5'(write_bank) + 5'(cells_capped) + 5'd1);
  assign step_free = advance(5'(write_bank) + 5'(free_minus_one) + 5'd1);
  assign step = take_capped ? step_capped : step_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_row  <= '0;
    end else if (store) begin
      write_bank <= step[3:0];
      write_row  <= write_row + 10'(step[5:4]);
    end
  end

  // lane broadcast
  logic [6:0] cell_total;
  logic       truncated;

  assign cell_total = 7'(a_count) + 7'(half_count);
  assign truncated = space_limited | (7'(cells_capped) < cell_total);

  assign store_bank = write_bank;
  assign store_row = write_row;
  assign store_a_cells = a_packed;
  assign store_cells = cells;
  assign header = {TYPE_HEADER, header_number, cells, crossing_level, truncated, header_parity, 9'b0};

  // The counter pulses are formed from the loop registers one edge after the
  // admission edge, so that the counters rise two edges after it. A stored
  // crossing is truncated exactly when m + 1 <= C_A + C_B.
  logic [6:0] cell_total_q;

  always_ff @(posedge clk) begin
    cell_total_q <= cell_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_truncated     <= 1'b0;
      count_dropped       <= 1'b0;
      count_dropped_cells <= '0;
    end else begin
      count_truncated <= (admitted_count != '0) && (7'(admitted_count) <= cell_total_q);
      count_dropped   <= drop;
      if (drop) begin
        count_dropped_cells <= cell_total_q;
      end else if (admitted_count != '0) begin
        count_dropped_cells <= cell_total_q + 7'd1 - 7'(admitted_count);
      end else begin
        count_dropped_cells <= '0;
      end
    end
  end

endmodule
