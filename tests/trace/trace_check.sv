// Admission register trace and port-to-bank latency of the DUT against the reference model
module trace_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;
  localparam int N = 8;
  localparam int SIZE = 512 * N;
  localparam int SLOTS = 36;
  localparam int LATENCY_LIMIT = 6;

  concentrator_tb bench ();

  logic [12:0] dut_occupancy;
  logic [1:0]  dut_level;
  logic [4:0]  dut_admitted_count;
  logic        dut_drop;

  logic [N-1:0]       sram_csb;
  logic [N-1:0]       sram_web;
  logic [N-1:0][8:0]  sram_addr;
  logic [N-1:0][31:0] sram_din;

`ifdef NETLIST_PROBES
  `include "probes_netlist.svh"
`else
  `include "probes_rtl.svh"
`endif

  int edges_compared = 0;
  int mismatches = 0;

  // Both sides are registers on the rising edge, so we sample them at the
  // falling edge, clear of any clock gate delay in the DUT.
  always @(negedge bench.dut.clk) begin
    if (bench.dut.rst_n === 1'b1) begin
      edges_compared++;
      if (dut_occupancy !== bench.model.occupancy || dut_level !== bench.model.level
          || dut_admitted_count !== bench.model.admitted_count || dut_drop !== bench.model.drop) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $error("trace mismatch at edge %0d (%0t): occupancy %0d/%0d level %0d/%0d admitted_count %0d/%0d drop %b/%b (dut/model)",
                 edges_compared, $time, dut_occupancy, bench.model.occupancy, dut_level, bench.model.level,
                 dut_admitted_count, bench.model.admitted_count, dut_drop, bench.model.drop);
      end
    end
  end

  // crossings as the ports sample them

  typedef struct {
    int a_edge;
    bit b_valid;
    logic [11:0] number;
    bit parity;
    logic [SLOTS*22-1:0] a_data;
    logic [SLOTS*22-1:0] b_data;
  } port_crossing_t;

  port_crossing_t crossings [int];
  int awaiting_header [$];
  int owner [int];
  int owner_edge [int];
  int clk_edge = 0;
  int crossings_seen = 0;
  bit previous_start = 0;
  logic [11:0] next_number = 0;
  bit orbit_parity = 0;

  // The bench drives its ports with nonblocking assignments after each edge,
  // so at the edge we read what the port registers take.
  always @(posedge bench.clk) begin
    bit accepting, start;
    port_crossing_t crossing;

    clk_edge++;
    accepting = bench.domain_sync[1];
    if (!accepting) begin
      previous_start = 0;
      next_number = 0;
      orbit_parity = 0;
      awaiting_header.delete();
      owner.delete();
      owner_edge.delete();
    end

    start = accepting && bench.dig_valid && !bench.dig_half && !previous_start;
    if (previous_start && accepting && bench.dig_valid && bench.dig_half) begin
      crossings[crossings_seen].b_valid = 1;
      crossings[crossings_seen].b_data = bench.dig_data;
    end
    previous_start = start;

    if (accepting && bench.fc_orbit) orbit_parity = !orbit_parity;
    if (start) begin
      crossings_seen++;
      crossing.a_edge = clk_edge;
      crossing.b_valid = 0;
      crossing.number = bench.fc_bcr ? 12'd0 : next_number;
      crossing.parity = orbit_parity;
      crossing.a_data = bench.dig_data;
      crossing.b_data = '0;
      crossings[crossings_seen] = crossing;
      awaiting_header.push_back(crossings_seen);
      next_number = crossing.number + 12'd1;
    end else if (accepting && bench.fc_bcr) next_number = 0;
  end

  // words written into the SRAMs

  int histogram [int][3];
  int words_traced = 0;
  int largest = -1;
  int trace_errors = 0;
  int late_words = 0;
  int write_edges = 0;

  task automatic trace_error(input string text);
    trace_errors++;
    if (trace_errors <= REPORT_LIMIT) $error("latency trace at edge %0d: %s", clk_edge, text);
  endtask

  task automatic count_word(input int latency, input int kind, input string text);
    if (!histogram.exists(latency)) histogram[latency] = '{0, 0, 0};
    histogram[latency][kind]++;
    words_traced++;
    if (latency > largest) largest = latency;
    if (latency > LATENCY_LIMIT) begin
      late_words++;
      if (late_words <= REPORT_LIMIT) $error("latency %0d edges at edge %0d: %s", latency, clk_edge, text);
    end
  endtask

  // A header names its crossing by number and orbit parity. Crossings ahead
  // of it in the queue were dropped whole and never get a header.
  task automatic trace_header(input int position, input logic [31:0] word);
    int serial, index;
    index = -1;
    foreach (awaiting_header[i])
      if (crossings[awaiting_header[i]].number == word[28:17] && crossings[awaiting_header[i]].parity == word[9]) begin
        index = i;
        break;
      end
    if (index < 0) begin
      trace_error($sformatf("header %08h at position %0d matches no crossing from the ports", word, position));
      return;
    end
    serial = awaiting_header[index];
    repeat (index + 1) void'(awaiting_header.pop_front());

    for (int q = 1; q <= int'(word[16:13]); q++) begin
      int cell_position;
      cell_position = (position + q) % SIZE;
      if (owner.exists(cell_position))
        trace_error($sformatf("position %0d taken by crossing %0d before its cell was written", cell_position,
                              owner[cell_position]));
      owner[cell_position] = serial;
      owner_edge[cell_position] = clk_edge;
    end
    count_word(clk_edge - crossings[serial].a_edge, 0,
               $sformatf("header of crossing %0d (number %0d) from edge %0d", serial, word[28:17],
                         crossings[serial].a_edge));
  endtask

  // A cell belongs to the packet whose header covers its position, and its
  // channel and payload must be those that the ports took for that crossing.
  task automatic trace_cell(input int position, input logic [31:0] word);
    int serial, channel, slot, sample_edge;
    bit b_half;
    logic [21:0] sampled;

    if (!owner.exists(position)) begin
      trace_error($sformatf("cell %08h at position %0d with no header over it", word, position));
      return;
    end
    serial = owner[position];
    owner.delete(position);
    owner_edge.delete(position);

    channel = int'(word[28:22]);
    if (channel >= 2 * SLOTS) begin
      trace_error($sformatf("cell %08h at position %0d has channel %0d", word, position, channel));
      return;
    end
    b_half = channel >= SLOTS;
    slot = channel % SLOTS;
    if (b_half && !crossings[serial].b_valid) begin
      trace_error($sformatf("cell of channel %0d for crossing %0d, which had no B half", channel, serial));
      return;
    end
    sampled = b_half ? crossings[serial].b_data[22 * slot +: 22] : crossings[serial].a_data[22 * slot +: 22];
    if (sampled !== word[21:0]) begin
      trace_error($sformatf("cell of channel %0d for crossing %0d holds %06h, the ports took %06h", channel, serial,
                            word[21:0], sampled));
      return;
    end

    sample_edge = crossings[serial].a_edge + int'(b_half);
    count_word(clk_edge - sample_edge, b_half ? 2 : 1,
               $sformatf("cell of channel %0d of crossing %0d from edge %0d", channel, serial, sample_edge));
  endtask

  // We read the SRAM model's own input registers, because a netlist's pin
  // registers change in the same time step as the clock edge. At the falling
  // edge they hold what the macro took at the rising edge before.
  always @(negedge bench.dut.clk) begin
    int positions [N];
    bit written [N];

    if (bench.domain_sync[1] === 1'b1 && $isunknown({sram_csb, sram_web}))
      trace_error($sformatf("SRAM write port unknown: csb0 %b web0 %b", sram_csb, sram_web));
    for (int l = 0; l < N; l++) begin
      written[l] = sram_csb[l] === 1'b0 && sram_web[l] === 1'b0;
      positions[l] = int'(sram_addr[l]) * N + l;
    end
    if (bench.domain_sync[1] === 1'b1) write_edges++;

    // headers first, since cells of the same packet share the edge
    for (int l = 0; l < N; l++)
      if (written[l] && sram_din[l][31:29] == 3'b001) trace_header(positions[l], sram_din[l]);
    for (int l = 0; l < N; l++)
      if (written[l] && sram_din[l][31:29] != 3'b001) begin
        if (sram_din[l][31:29] == 3'b010) trace_cell(positions[l], sram_din[l]);
        else trace_error($sformatf("word %08h written at position %0d", sram_din[l], positions[l]));
      end
  end

  final begin
    int unwritten;

    // cells still missing well after their header
    unwritten = 0;
    foreach (owner_edge[position]) if (owner_edge[position] < clk_edge - 16) unwritten++;
    if (unwritten > 0) trace_error($sformatf("%0d cells never written after their header", unwritten));

    $display("latency: %0d words from %0d crossings traced over %0d edges, largest %0d edges from port to bank",
             words_traced, crossings_seen, write_edges, largest);
    foreach (histogram[latency])
      $display("latency %0d edges: %0d words (%0d headers, %0d A cells, %0d B cells)", latency,
               histogram[latency][0] + histogram[latency][1] + histogram[latency][2], histogram[latency][0],
               histogram[latency][1], histogram[latency][2]);

    if (mismatches > 0)
      $display("TRACE FAIL: %0d mismatching edges of %0d compared", mismatches, edges_compared);
    else if (edges_compared == 0)
      $display("TRACE FAIL: no edges compared");
    else if (largest > LATENCY_LIMIT)
      $display("TRACE FAIL: latency %0d edges above %0d, %0d words late", largest, LATENCY_LIMIT, late_words);
    else if (trace_errors > 0)
      $display("TRACE FAIL: %0d SRAM words not traced to the ports", trace_errors);
    else if (words_traced == 0)
      $display("TRACE FAIL: no SRAM writes traced");
    else
      $display("TRACE PASS: %0d edges compared, %0d SRAM words within %0d edges of the ports", edges_compared,
               words_traced, LATENCY_LIMIT);
  end

endmodule
