// Scan shift of a stitched netlist: a pattern through every chain at 20 MHz
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam real SHIFT_NS = 50.0;
  localparam int EXTRA_BITS = 64;

  logic clk = 0;
  logic pclk = 0;

  logic [791:0] dig_data = '0;
  logic         dig_valid = 0;
  logic         dig_half = 0;
  logic         fc_bcr = 0;
  logic         fc_orbit = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [63:0]  link_frame;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Both resets stay released, because scan_mode routes the pins straight
  // to every asynchronous clear and a low pin would wipe the chains.
  concentrator dut (
    .clk, .rst_n(1'b1), .pclk, .presetn(1'b1),
    .dig_data, .dig_valid, .dig_half, .fc_bcr, .fc_orbit,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .link_frame,
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in, .scan_out
  );

  // chain table from the netlist
  int chains;
  int length [MAX_CHAINS];
  bit on_pclk [MAX_CHAINS];
  bit inverted [MAX_CHAINS];
  int seed;
  bit configured = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "SCAN FAIL: no chain table (+chains=N, 1 to %0d)", MAX_CHAINS);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", i);
      if (!$value$plusargs($sformatf("on_pclk%0d=%%d", i), on_pclk[i])) on_pclk[i] = 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i])) inverted[i] = 0;
    end
    configured = 1;
  end

  // clocks, pclk a quarter period behind clk
  initial begin
    wait (configured);
    fork
      forever begin
        #(SHIFT_NS / 2) clk = 1;
        #(SHIFT_NS / 2) clk = 0;
      end
      begin
        #(SHIFT_NS / 4);
        forever begin
          #(SHIFT_NS / 2) pclk = 1;
          #(SHIFT_NS / 2) pclk = 0;
        end
      end
    join_none
  end

  int compared [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  bit done [MAX_CHAINS];

  // One process a chain. Bit n of the pattern is set up at the falling edge
  // before rising edge n, reaches the last flop at edge n + length - 1, and
  // is read at the falling edge after that.
  for (genvar chain = 0; chain < MAX_CHAINS; chain++) begin : g_chain
    wire shift_clock = on_pclk[chain] ? pclk : clk;

    initial begin
      logic pattern [$];
      logic [31:0] state;
      logic expected;
      int pattern_bits;
      int edge_number;

      wait (configured);
      if (chain < chains) begin
        state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9) ^ (32'(chain) << 20);
        pattern_bits = length[chain] + EXTRA_BITS;
        for (int n = 0; n < pattern_bits; n++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern.push_back(state[0]);
        end

        edge_number = 0;
        @(negedge shift_clock);
        scan_in[chain] = pattern[0];
        while (edge_number < pattern_bits + length[chain] - 1) begin
          @(posedge shift_clock);
          edge_number++;
          @(negedge shift_clock);
          scan_in[chain] = edge_number < pattern_bits ? pattern[edge_number] : 1'b0;
          if (edge_number >= length[chain]) begin
            expected = pattern[edge_number - length[chain]] ^ inverted[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 5)
                $display("scan mismatch: chain %0d bit %0d at %0t, scan_out %b, expected %b",
                         chain, edge_number - length[chain], $time, scan_out[chain], expected);
            end
          end
        end
      end
      done[chain] = 1;
    end
  end

  initial begin
    int total_compared;
    int total_mismatches;

    wait (configured);
    for (int i = 0; i < MAX_CHAINS; i++) wait (done[i]);

    total_compared = 0;
    total_mismatches = 0;
    for (int i = 0; i < chains; i++) begin
      $display("chain %0d: %0d flops on %s, %0d bits compared, %0d mismatches",
               i, length[i], on_pclk[i] ? "pclk" : "clk", compared[i], mismatches[i]);
      total_compared += compared[i];
      total_mismatches += mismatches[i];
    end
    if (total_mismatches > 0)
      $display("SCAN FAIL: %0d of %0d bits wrong at scan_out", total_mismatches, total_compared);
    else if (total_compared == 0)
      $display("SCAN FAIL: no bits compared");
    else
      $display("SCAN PASS: %0d bits through %0d chains", total_compared, chains);
    $finish;
  end

endmodule
