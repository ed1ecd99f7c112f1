// The link formatter drains the bank FIFO into 64-bit frames for the
// serializer. We fetch up to two committed words a cycle while the words in
// flight and in the buffer stay at 16 or fewer, and they land in a 16-word
// buffer three edges after the fetch. Each edge fills slot 0 and then slot 1
// of the next frame with a due CRC word, a pending orbit marker between
// packets, the next buffered word or an idle word, in that order of priority.
// The packet CRC is folded a whole word at a time, and two folds can chain in
// one cycle.
module link_formatter
  import concentrator_pkg::TYPE_CRC;
  import concentrator_pkg::TYPE_ORBIT;
#(
  parameter int N_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  write_bank,
  input  logic [9:0]  write_row,
  input  logic        orbit_q,
  output logic [1:0]  fetch_count,
  output logic [3:0]  fetch_bank,
  output logic [8:0]  fetch_row,
  output logic [1:0]  drain,
  input  logic [31:0] read_word0,
  input  logic [31:0] read_word1,
  output logic [63:0] link_frame
);

  localparam int N = N_BANKS;
  localparam int DEPTH = 16;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Row i marks the bits of {crc, word} that XOR into bit i of the CRC after
  // one word. We find it by running the serial register over 32 input bits
  // that are kept as separate symbols.
  function automatic logic [15:0][47:0] crc_matrix();
    logic [15:0][47:0] terms;
    logic [47:0]       feedback;
    for (int i = 0; i < 16; i++) begin
      terms[i] = 48'd1 << (32 + i);
    end
    for (int b = 31; b >= 0; b--) begin
      feedback = terms[15] ^ (48'd1 << b);
      for (int i = 15; i > 0; i--) begin
        terms[i] = terms[i-1] ^ (CRC_POLY[i] ? feedback : 48'd0);
      end
      terms[0] = CRC_POLY[0] ? feedback : 48'd0;
    end
    return terms;
  endfunction

  localparam logic [15:0][47:0] CRC_MATRIX = crc_matrix();

  function automatic logic [15:0] crc_fold(input logic [15:0] crc_in, input logic [31:0] word);
    logic [15:0] crc_out;
    for (int i = 0; i < 16; i++) begin
      crc_out[i] = ^(CRC_MATRIX[i] & {crc_in, word});
    end
    return crc_out;
  endfunction

  // next FIFO position, as {row with lap bit, bank}
  function automatic logic [13:0] advance(input logic [13:0] position);
    if (position[3:0] == 4'(N - 1)) begin
      return {position[13:4] + 10'd1, 4'd0};
    end
    return {position[13:4], position[3:0] + 4'd1};
  endfunction

  // commit pointer
  logic [13:0] written_position;
  logic [13:0] commit_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_position <= '0;
      commit_position  <= '0;
    end else begin
      written_position <= {write_row, write_bank};
      commit_position  <= written_position;
    end
  end

  // fetch
  logic [13:0] read_position;
  logic [13:0] read_following;
  logic [13:0] read_position_next;
  logic [4:0]  outstanding;
  logic [4:0]  outstanding_fetched;
  logic [1:0]  taken;

  always_comb begin
    if (outstanding > 5'(DEPTH - 2) || commit_position == read_position) begin
      fetch_count = 2'd0;
    end else if (commit_position == read_following) begin
      fetch_count = 2'd1;
    end else begin
      fetch_count = 2'd2;
    end
  end

  assign fetch_bank = read_position[3:0];
  assign fetch_row  = read_position[12:4];

  always_comb begin
    case (fetch_count)
      2'd1:    read_position_next = read_following;
      2'd2:    read_position_next = advance(read_following);
      default: read_position_next = read_position;
    endcase
  end

  // Add the fetch first and subtract the words taken last, because the frame
  // settles that count late in the cycle.
  assign outstanding_fetched = outstanding + 5'(fetch_count);

  logic [1:0] drain_delayed;
  logic [1:0] arriving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position  <= '0;
      read_following <= 14'd1;
      outstanding    <= '0;
      drain          <= '0;
      drain_delayed  <= '0;
      arriving       <= '0;
    end else begin
      read_position  <= read_position_next;
      read_following <= advance(read_position_next);
      case (taken)
        2'd1:    outstanding <= outstanding_fetched - 5'd1;
        2'd2:    outstanding <= outstanding_fetched - 5'd2;
        default: outstanding <= outstanding_fetched;
      endcase
      drain          <= fetch_count;
      drain_delayed  <= drain;
      arriving       <= drain_delayed;
    end
  end

  // word buffer
  logic [DEPTH-1:0][31:0] buffer_word;
  logic [3:0]             buffer_head;
  logic [3:0]             buffer_tail;
  logic [4:0]             buffer_count;
  logic [3:0]             tail_next;
  logic [4:0]             buffer_count_arrived;

  assign tail_next            = buffer_tail + 4'd1;
  assign buffer_count_arrived = buffer_count + 5'(arriving);

  always_ff @(posedge clk) begin
    if (arriving != 2'd0) begin
      buffer_word[buffer_tail] <= read_word0;
    end
    if (arriving == 2'd2) begin
      buffer_word[tail_next] <= read_word1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_tail <= buffer_tail + 4'(arriving);
      case (taken)
        2'd1: begin
          buffer_head  <= buffer_head + 4'd1;
          buffer_count <= buffer_count_arrived - 5'd1;
        end
        2'd2: begin
          buffer_head  <= buffer_head + 4'd2;
          buffer_count <= buffer_count_arrived - 5'd2;
        end
        default: begin
          buffer_count <= buffer_count_arrived;
        end
      endcase
    end
  end

  // framing
  logic        crc_due;
  logic        packet_open;
  logic [3:0]  cells_left;
  logic        marker_pending;
  logic [15:0] crc;
  logic [15:0] orbit_count;
  logic        orbit_f;
  logic        crc_due_next;
  logic        packet_open_next;
  logic [3:0]  cells_left_next;
  logic        marker_pending_next;
  logic [15:0] crc_next;
  logic [31:0] head_word;
  logic [31:0] second_word;
  logic [31:0] candidate;
  logic [31:0] slot_word;
  logic [63:0] frame_next;

  assign head_word   = buffer_word[buffer_head];
  assign second_word = buffer_word[buffer_head + 4'd1];

  always_comb begin
    crc_due_next        = crc_due;
    packet_open_next    = packet_open;
    cells_left_next     = cells_left;
    marker_pending_next = marker_pending;
    crc_next            = crc;
    taken               = 2'd0;
    frame_next          = '0;

    for (int slot = 0; slot < 2; slot++) begin
      candidate = (taken == 2'd0) ? head_word : second_word;
      slot_word = '0;
      if (crc_due_next) begin
        slot_word    = {TYPE_CRC, 13'd0, crc_next};
        crc_due_next = 1'b0;
        crc_next     = CRC_INIT;
      end else if (!packet_open_next && marker_pending_next) begin
        slot_word           = {TYPE_ORBIT, 13'd0, orbit_count};
        marker_pending_next = 1'b0;
      end else if (buffer_count > 5'(taken)) begin
        slot_word = candidate;
        taken     = taken + 2'd1;
        crc_next  = crc_fold(crc_next, candidate);
        if (packet_open_next) begin
          cells_left_next = cells_left_next - 4'd1;
          if (cells_left_next == 4'd0) begin
            packet_open_next = 1'b0;
            crc_due_next     = 1'b1;
          end
        end else begin
          // A word between packets is taken as a header, whatever its type.
          cells_left_next  = candidate[16:13];
          packet_open_next = candidate[16:13] != 4'd0;
          crc_due_next     = candidate[16:13] == 4'd0;
        end
      end
      frame_next[32*(1-slot) +: 32] = slot_word;
    end

    // A marker sent at this edge still leaves a new orbit pending.
    marker_pending_next = marker_pending_next | orbit_f;
  end

  // frame and orbit registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_due        <= 1'b0;
      packet_open    <= 1'b0;
      cells_left     <= '0;
      marker_pending <= 1'b0;
      crc            <= CRC_INIT;
      orbit_f        <= 1'b0;
      orbit_count    <= '0;
      link_frame     <= '0;
    end else begin
      crc_due        <= crc_due_next;
      packet_open    <= packet_open_next;
      cells_left     <= cells_left_next;
      marker_pending <= marker_pending_next;
      crc            <= crc_next;
      orbit_f        <= orbit_q;
      orbit_count    <= orbit_count + 16'(orbit_f);
      link_frame     <= frame_next;
    end
  end

endmodule
