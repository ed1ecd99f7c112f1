// Port register, channel thresholds and compare for one digitizer slot
module slot_compare #(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] dig_slot,
  input  logic        dig_half,
  input  logic        start_now,
  input  logic        apply_now,
  input  logic [11:0] offset_load,
  input  logic        thr_write,
  input  logic [6:0]  thr_channel,
  input  logic [11:0] thr_wdata,
  output logic [11:0] thr_rdata,
  output logic        pass,
  output logic [21:0] payload
);

  localparam logic [6:0] CHANNEL_LO = 7'(SLOT);
  localparam logic [6:0] CHANNEL_HI = 7'(SLOT + 36);

  // port register
  logic [21:0] slot_q;
  logic        half_q;

  always_ff @(posedge clk) begin
    slot_q <= dig_slot;
    half_q <= dig_half;
  end

  // thresholds and offset
  logic        match_lo;
  logic        match_hi;
  logic [11:0] pending_lo;
  logic [11:0] pending_hi;
  logic [11:0] active_lo;
  logic [11:0] active_hi;
  logic [11:0] offset_copy;

  assign match_lo = thr_channel == CHANNEL_LO;
  assign match_hi = thr_channel == CHANNEL_HI;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_lo <= 12'hFFF;
      pending_hi <= 12'hFFF;
      active_lo <= 12'hFFF;
      active_hi <= 12'hFFF;
      offset_copy <= 12'h000;
    end else begin
      if (thr_write && match_lo) begin
        pending_lo <= thr_wdata;
      end
      if (thr_write && match_hi) begin
        pending_hi <= thr_wdata;
      end
      if (apply_now) begin
        active_lo <= pending_lo;
        active_hi <= pending_hi;
      end
      if (start_now) begin
        offset_copy <= offset_load;
      end
    end
  end

  always_comb begin
    thr_rdata = 12'h000;
    if (match_lo) begin
      thr_rdata = pending_lo;
    end
    if (match_hi) begin
      thr_rdata = pending_hi;
    end
  end

  // compare
  logic [11:0] threshold;
  logic [12:0] limit;

  assign threshold = half_q ? active_hi : active_lo;
  assign limit = {1'b0, threshold} + {1'b0, offset_copy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
    end else begin
      pass <= {1'b0, slot_q[21:10]} > limit;
    end
  end

  always_ff @(posedge clk) begin
    payload <= slot_q;
  end

endmodule
