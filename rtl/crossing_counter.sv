// Crossing start, B slot, fast commands and crossing number
module crossing_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dig_valid,
  input  logic        dig_half,
  input  logic        fc_bcr,
  input  logic        fc_orbit,
  output logic        start_now,
  output logic        apply_now,
  output logic        apply_armed,
  output logic        e1_start,
  output logic        e1_bslot,
  output logic        e1_bvalid,
  output logic        orbit_q,
  output logic [11:0] crossing_number,
  output logic        crossing_parity
);

  logic        bcr_q;
  logic [11:0] next_number;
  logic        orbit_parity;

  // crossing start
  assign start_now = dig_valid & ~dig_half & ~e1_start;
  assign apply_now = start_now & apply_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_start  <= 1'b0;
      e1_bslot  <= 1'b0;
      e1_bvalid <= 1'b0;
    end else begin
      e1_start  <= start_now;
      e1_bslot  <= e1_start;
      e1_bvalid <= e1_start & dig_valid & dig_half;
    end
  end

  // fast commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_q     <= 1'b0;
      bcr_q       <= 1'b0;
      apply_armed <= 1'b0;
    end else begin
      orbit_q     <= fc_orbit;
      bcr_q       <= fc_bcr;
      apply_armed <= orbit_q | (apply_armed & ~start_now);
    end
  end

  // crossing number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_number <= '0;
      next_number     <= '0;
    end else if (bcr_q && e1_start) begin
      crossing_number <= '0;
      next_number     <= 12'd1;
    end else if (bcr_q) begin
      next_number <= '0;
    end else if (e1_start) begin
      crossing_number <= next_number;
      next_number     <= next_number + 12'd1;
    end
  end

  // orbit parity
  // orbit_parity has counted the orbits up to the edge before orbit_q's, so a
  // crossing that starts at the edge that samples fc_orbit takes the new
  // orbit's parity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_parity    <= 1'b0;
      crossing_parity <= 1'b0;
    end else begin
      orbit_parity <= orbit_parity ^ orbit_q;
      if (e1_start) begin
        crossing_parity <= orbit_parity ^ orbit_q;
      end
    end
  end

endmodule
