// Admission register trace of the DUT against the reference model
module trace_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  concentrator_tb bench ();

  logic [12:0] dut_occupancy;
  logic [1:0]  dut_level;
  logic [4:0]  dut_admitted_count;
  logic        dut_drop;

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

  final begin
    if (mismatches > 0)
      $display("TRACE FAIL: %0d mismatching edges of %0d compared", mismatches, edges_compared);
    else if (edges_compared == 0)
      $display("TRACE FAIL: no edges compared");
    else
      $display("TRACE PASS: %0d edges compared", edges_compared);
  end

endmodule
