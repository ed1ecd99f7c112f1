// Settings, counters and status behind the config bus. Each offset and
// watermark has a pending copy, which the bus writes and reads, and an active
// copy, which the datapath uses, and all active copies load together at an
// apply edge. The thresholds are held in the slots and reached over thr_*.
module config_regs
  import concentrator_pkg::*;
#(
  parameter int N_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_access,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  // only the low 13 bits carry settings
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  output logic        thr_write,
  output logic [6:0]  thr_channel,
  output logic [11:0] thr_wdata,
  input  logic [11:0] thr_rdata,

  input  logic        apply_now,
  input  logic        apply_armed,
  input  logic        orbit_q,
  input  logic [1:0]  level_p2,
  output logic [11:0] offset_load,
  output logic [12:0] watermark1,
  output logic [12:0] watermark2,
  output logic [12:0] watermark3,

  input  logic [1:0]  level,
  input  logic [12:0] occupancy,
  input  logic        count_truncated,
  input  logic        count_dropped,
  input  logic [6:0]  count_dropped_cells
);

  localparam int SIZE = ROWS * N_BANKS;
  localparam logic [12:0] WATERMARK1_RESET = 13'(SIZE / 2);
  localparam logic [12:0] WATERMARK2_RESET = 13'(5 * SIZE / 8);
  localparam logic [12:0] WATERMARK3_RESET = 13'(3 * SIZE / 4);

  logic [3:0][11:0] pending_offset;
  logic [3:0][11:0] active_offset;
  logic [12:0]      pending_watermark1;
  logic [12:0]      pending_watermark2;
  logic [12:0]      pending_watermark3;
  logic [15:0]      truncated_crossings;
  logic [15:0]      dropped_crossings;
  logic [15:0]      dropped_cells;
  logic [12:0]      peak_occupancy;

  // address decode
  logic [9:0] word;
  logic       aligned;
  logic       hit_threshold;
  logic       hit_offset;
  logic       hit_watermark1;
  logic       hit_watermark2;
  logic       hit_watermark3;
  logic       hit_wm_control;
  logic       hit_control;
  logic       hit_truncated;
  logic       hit_dropped_crossings;
  logic       hit_dropped_cells;
  logic       hit_peak;
  logic       hit_occupancy;
  logic       hit_status;
  logic       hit_info;
  logic       read_only;
  logic       mapped;

  assign word    = cfg_addr[11:2];
  assign aligned = cfg_addr[1:0] == 2'b00;

  assign hit_threshold         = cfg_addr[11:9] == ADDR_THRESHOLD[11:9] && cfg_addr[8:2] < 7'(CHANNELS);
  assign hit_offset            = cfg_addr[11:4] == ADDR_OFFSET[11:4];
  assign hit_watermark1        = word == ADDR_WATERMARK1[11:2];
  assign hit_watermark2        = word == ADDR_WATERMARK2[11:2];
  assign hit_watermark3        = word == ADDR_WATERMARK3[11:2];
  assign hit_wm_control        = word == ADDR_WM_CONTROL[11:2];
  assign hit_control           = word == ADDR_CONTROL[11:2];
  assign hit_truncated         = word == ADDR_TRUNCATED[11:2];
  assign hit_dropped_crossings = word == ADDR_DROPPED_XING[11:2];
  assign hit_dropped_cells     = word == ADDR_DROPPED_CELL[11:2];
  assign hit_peak              = word == ADDR_PEAK[11:2];
  assign hit_occupancy         = word == ADDR_OCCUPANCY[11:2];
  assign hit_status            = word == ADDR_STATUS[11:2];
  assign hit_info              = word == ADDR_INFO[11:2];

  assign read_only = hit_truncated | hit_dropped_crossings | hit_dropped_cells | hit_peak
                   | hit_occupancy | hit_status | hit_info;
  assign mapped    = hit_threshold | hit_offset | hit_watermark1 | hit_watermark2 | hit_watermark3
                   | hit_wm_control | hit_control | read_only;

  assign cfg_error = ~aligned | ~mapped | (cfg_write & read_only);

  // write strobes
  logic write_ok;
  logic clear;

  assign write_ok = cfg_access & cfg_write & aligned;
  assign clear    = write_ok & hit_control & cfg_wdata[0];

  // thresholds in the slots
  assign thr_write   = write_ok & hit_threshold;
  assign thr_channel = cfg_addr[8:2];
  assign thr_wdata   = cfg_wdata[11:0];

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_threshold) begin
      read_data[11:0] = thr_rdata;
    end
    if (hit_offset) begin
      read_data[11:0] = pending_offset[cfg_addr[3:2]];
    end
    if (hit_watermark1) begin
      read_data[12:0] = pending_watermark1;
    end
    if (hit_watermark2) begin
      read_data[12:0] = pending_watermark2;
    end
    if (hit_watermark3) begin
      read_data[12:0] = pending_watermark3;
    end
    if (hit_truncated) begin
      read_data[15:0] = truncated_crossings;
    end
    if (hit_dropped_crossings) begin
      read_data[15:0] = dropped_crossings;
    end
    if (hit_dropped_cells) begin
      read_data[15:0] = dropped_cells;
    end
    if (hit_peak) begin
      read_data[12:0] = peak_occupancy;
    end
    if (hit_occupancy) begin
      read_data[12:0] = occupancy;
    end
    if (hit_status) begin
      // An orbit arms the apply at the edge that samples it, one edge
      // before the armed register follows.
      read_data[8]   = apply_armed | orbit_q;
      read_data[1:0] = level;
    end
    if (hit_info) begin
      read_data[3:0] = 4'(N_BANKS);
    end
  end

  assign cfg_rdata = cfg_error ? '0 : read_data;

  // pending settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_offset     <= '0;
      pending_watermark1 <= WATERMARK1_RESET;
      pending_watermark2 <= WATERMARK2_RESET;
      pending_watermark3 <= WATERMARK3_RESET;
    end else if (write_ok) begin
      if (hit_offset) begin
        pending_offset[cfg_addr[3:2]] <= cfg_wdata[11:0];
      end
      if (hit_watermark1) begin
        pending_watermark1 <= cfg_wdata[12:0];
      end
      if (hit_watermark2) begin
        pending_watermark2 <= cfg_wdata[12:0];
      end
      if (hit_watermark3) begin
        pending_watermark3 <= cfg_wdata[12:0];
      end
    end
  end

  // active settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_offset <= '0;
      watermark1    <= WATERMARK1_RESET;
      watermark2    <= WATERMARK2_RESET;
      watermark3    <= WATERMARK3_RESET;
    end else if (apply_now) begin
      active_offset <= pending_offset;
      watermark1    <= pending_watermark1;
      watermark2    <= pending_watermark2;
      watermark3    <= pending_watermark3;
    end
  end

  // The slots load their offset copy at the edge that starts a crossing. On
  // an apply edge that copy must already be the new setting, so we hand them
  // the pending value while an apply is armed.
  assign offset_load = apply_armed ? pending_offset[level_p2] : active_offset[level_p2];

  // counters and peak
  // The cell count is added to the low seven bits, and the upper nine bits
  // only take the carry, which keeps the adder short at the slow corner.
  logic [7:0] dropped_cells_low;
  logic [8:0] dropped_cells_high;
  logic       dropped_cells_full;

  assign dropped_cells_low  = {1'b0, dropped_cells[6:0]} + {1'b0, count_dropped_cells};
  assign dropped_cells_high = dropped_cells[15:7] + 9'(dropped_cells_low[7]);
  assign dropped_cells_full = dropped_cells_low[7] & (&dropped_cells[15:7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_crossings <= '0;
      dropped_crossings   <= '0;
      dropped_cells       <= '0;
      peak_occupancy      <= '0;
    end else if (clear) begin
      truncated_crossings <= '0;
      dropped_crossings   <= '0;
      dropped_cells       <= '0;
      peak_occupancy      <= '0;
    end else begin
      if (count_truncated && truncated_crossings != '1) begin
        truncated_crossings <= truncated_crossings + 16'd1;
      end
      if (count_dropped && dropped_crossings != '1) begin
        dropped_crossings <= dropped_crossings + 16'd1;
      end
      dropped_cells <= dropped_cells_full ? '1 : {dropped_cells_high, dropped_cells_low[6:0]};
      if (occupancy > peak_occupancy) begin
        peak_occupancy <= occupancy;
      end
    end
  end

endmodule
