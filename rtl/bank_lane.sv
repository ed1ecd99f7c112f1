// One FIFO bank with its write and read registers.
// At admission the lane takes up to two words of the packet: the first goes
// to the pin registers on the SRAM's write port, the second to staging, which
// moves to the pins one edge later. The A cell is held from the cycle before,
// and the header arrives on its own bus for the lane at the write pointer.
// On the read side we register the fetch, read port 1 at the next edge and
// catch dout1 in a gated strip that feeds the two read buses.
module bank_lane #(
  parameter int N_BANKS = 8,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        e3_start,
  input  logic [28:0] lane_word,
  // The write enables follow from the stored cell count, which also covers
  // truncation, so the crossbar's valid flag is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        lane_valid,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        store,
  input  logic [3:0]  store_bank,
  input  logic [8:0]  store_row,
  input  logic [3:0]  store_a_cells,
  input  logic [3:0]  store_cells,
  input  logic [31:0] header,

  input  logic [1:0]  fetch_count,
  input  logic [3:0]  fetch_bank,
  input  logic [8:0]  fetch_row,
  output logic [31:0] read_bus0,
  output logic [31:0] read_bus1
);

  import concentrator_pkg::TYPE_CELL;

  localparam int N = N_BANKS;
  localparam logic [3:0] LANE_BANK = 4'(LANE);
  localparam logic [3:0] PREVIOUS_BANK = 4'((LANE + N - 1) % N);

  // A cell
  logic [28:0] a_word;

  always_ff @(posedge clk) begin
    if (e3_start) begin
      a_word <= lane_word;
    end
  end

  // packet offsets held by this lane
  logic [4:0] first_offset;
  logic [4:0] second_offset;
  logic       header_first;
  logic       a_first;
  logic       a_second;
  logic       first_enable;
  logic       second_enable;

  assign first_offset = (LANE_BANK >= store_bank) ? 5'(LANE) - {1'b0, store_bank}
                                                  : 5'(LANE + N) - {1'b0, store_bank};
  assign second_offset = first_offset + 5'(N);

  assign header_first = store_bank == LANE_BANK;
  assign a_first = first_offset <= {1'b0, store_a_cells};
  assign a_second = second_offset <= {1'b0, store_a_cells};

  // The cell count comes late from the admission loop. Each bank value gets
  // its own compare against a constant offset, and the early store_bank
  // only picks among the results.
  logic [N-1:0] first_reach;
  logic [N-1:0] second_reach;

  always_comb begin
    for (int b = 0; b < N; b++) begin
      first_reach[b] = (store_bank == 4'(b)) && ({1'b0, store_cells} >= 5'((LANE - b + N) % N));
      second_reach[b] = (store_bank == 4'(b)) && ({1'b0, store_cells} >= 5'((LANE - b + N) % N + N));
    end
  end

  assign first_enable = store && (|first_reach);
  assign second_enable = store && (|second_reach);

  // words and rows
  logic [31:0] first_word;
  logic [28:0] second_cell;
  logic [8:0]  first_row;

  always_comb begin
    if (header_first) begin
      first_word = header;
    end else if (a_first) begin
      first_word = {TYPE_CELL, a_word};
    end else begin
      first_word = {TYPE_CELL, lane_word};
    end
  end

  assign second_cell = a_second ? a_word : lane_word;
  assign first_row = store_row + {8'b0, LANE_BANK < store_bank};

  // pin and staging registers
  logic        pin_write;
  logic [8:0]  pin_row;
  logic [31:0] pin_data;
  logic        staging_write;
  logic [28:0] staging_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write <= 1'b0;
      staging_write <= 1'b0;
    end else begin
      pin_write <= first_enable || staging_write;
      staging_write <= second_enable;
    end
  end

  // Stores come at least two edges apart, so a staged word never meets a
  // new store. We select on the local staging flag to keep the late store
  // signal off the data path, and the second row is always the first plus
  // one, so no staging row is kept.
  always_ff @(posedge clk) begin
    staging_cell <= second_cell;
    if (staging_write) begin
      pin_row <= pin_row + 9'd1;
      pin_data <= {TYPE_CELL, staging_cell};
    end else begin
      pin_row <= first_row;
      pin_data <= first_word;
    end
  end

  // fetch registers
  logic       sel0;
  logic       sel1;
  logic       sel0_d1;
  logic       sel1_d1;
  logic       sel0_d2;
  logic       sel1_d2;
  logic [8:0] read_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel0 <= 1'b0;
      sel1 <= 1'b0;
      sel0_d1 <= 1'b0;
      sel1_d1 <= 1'b0;
      sel0_d2 <= 1'b0;
      sel1_d2 <= 1'b0;
    end else begin
      sel0 <= (fetch_count != 2'd0) && (fetch_bank == LANE_BANK);
      sel1 <= (fetch_count == 2'd2) && (fetch_bank == PREVIOUS_BANK);
      sel0_d1 <= sel0;
      sel1_d1 <= sel1;
      sel0_d2 <= sel0_d1;
      sel1_d2 <= sel1_d1;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= (LANE_BANK >= fetch_bank) ? fetch_row : fetch_row + 9'd1;
  end

  // SRAM
  logic [31:0] read_data;

  sram_bank u_sram (
    .clk          (clk),
    .write_enable (pin_write),
    .write_row    (pin_row),
    .write_data   (pin_data),
    .read_enable  (sel0 || sel1),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // read strip
  logic        strip_clk;
  logic [31:0] strip_data;

  clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (sel0_d1 || sel1_d1),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    strip_data <= read_data;
  end

  assign read_bus0 = strip_data & {32{sel0_d2}};
  assign read_bus1 = strip_data & {32{sel1_d2}};

endmodule
