// Receiver-side checks of the link frames: packet layout, CRC and orbit markers
`timescale 1ns/1ps
module link_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic        domain_reset,
  input  logic [63:0] frame,
  input  logic [15:0] orbits_due
);

  int errors = 0;
  int packets = 0;
  int markers = 0;
  int cells = 0;

  logic        open_packet;
  logic        crc_due;
  int          cells_left;
  int          cells_a;
  int          cells_b;
  int          last_channel;
  logic [15:0] crc;
  logic [15:0] last_marker;

  function automatic logic [15:0] crc_fold(input logic [15:0] value, input logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[15] ^ word[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  task automatic fail(input string text, input logic [31:0] word);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t link: %s (word %08h)", $time, text, word);
  endtask

  task automatic clear_state();
    open_packet = 0;
    crc_due = 0;
    cells_left = 0;
    crc = 16'hFFFF;
    last_marker = 0;
  endtask

  task automatic take(input logic [31:0] word);
    logic [2:0] kind;
    int channel;
    kind = word[31:29];

    if (crc_due) begin
      if (kind != 3'b011) fail("a CRC word must follow the last cell", word);
      else begin
        if (word[28:16] != 0) fail("CRC word with bits 28:16 set", word);
        if (word[15:0] != crc) fail($sformatf("CRC %04h expected", crc), word);
      end
      crc_due = 0;
      crc = 16'hFFFF;
      return;
    end

    case (kind)
      3'b000: if (word != 0) fail("idle word not all zero", word);

      3'b001: begin
        if (open_packet) fail("header inside a packet", word);
        if (word[8:0] != 0) fail("header with bits 8:0 set", word);
        crc = crc_fold(16'hFFFF, word);
        packets++;
        cells_left = word[16:13];
        cells_a = 0;
        cells_b = 0;
        last_channel = -1;
        open_packet = (cells_left != 0);
        crc_due = (cells_left == 0);
      end

      3'b010: begin
        channel = word[28:22];
        if (!open_packet) fail("cell outside a packet", word);
        else begin
          if (channel > 71) fail("channel number above 71", word);
          if (channel <= last_channel) fail("cells out of channel order", word);
          if (channel < 36) cells_a++;
          else cells_b++;
          if (cells_a > 8 || cells_b > 8) fail("more than eight cells from one half", word);
          last_channel = channel;
          crc = crc_fold(crc, word);
          cells++;
          cells_left--;
          if (cells_left == 0) begin
            open_packet = 0;
            crc_due = 1;
          end
        end
      end

      3'b011: fail("CRC word with no packet closing", word);

      3'b100: begin
        if (open_packet) fail("orbit marker inside a packet", word);
        if (word[28:16] != 0) fail("orbit marker with bits 28:16 set", word);
        if (word[15:0] != orbits_due)
          fail($sformatf("orbit marker count, %0d orbits sampled by then", orbits_due), word);
        if (word[15:0] == last_marker) fail("orbit marker with no new orbit", word);
        last_marker = word[15:0];
        markers++;
      end

      default: fail("unknown word type", word);
    endcase
  endtask

  initial clear_state();

  always @(negedge clk) begin
    if (!enable || domain_reset) clear_state();
    else begin
      take(frame[63:32]);
      take(frame[31:0]);
    end
  end

endmodule
