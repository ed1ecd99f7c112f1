// Four-state reset of a netlist: control outputs known once each reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 12.475;
  localparam real PCLK_NS = 100.0;
  localparam int QUIET_CYCLES = 400;

  // Both resets assert asynchronously, so their outputs must be known this
  // long after the pin falls, with no clock edge in between.
  localparam real ACT_NS = 1.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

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
  logic [7:0]   scan_out;

  concentrator dut (
    .clk, .rst_n, .pclk, .presetn,
    .dig_data, .dig_valid, .dig_half, .fc_bcr, .fc_orbit,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .link_frame,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out
  );

  // clocks
  initial forever begin
    #(CLK_NS / 2) clk = 1;
    #(CLK_NS / 2) clk = 0;
  end

  initial begin
    #(PCLK_NS * 0.31);
    forever begin
      #(PCLK_NS / 2) pclk = 1;
      #(PCLK_NS / 2) pclk = 0;
    end
  end

  bit clk_side_on = 0;
  bit pclk_side_on = 0;
  bit clk_in_reset = 0;
  bit pclk_in_reset = 0;
  int link_checks = 0;
  int apb_checks = 0;
  int unknown = 0;
  int not_reset = 0;
  bit x_before_reset = 0;

  task automatic check_link(input string when);
    link_checks++;
    if ($isunknown(link_frame)) begin
      unknown++;
      if (unknown <= 10) $display("x check: link_frame %h %s at %0t", link_frame, when, $time);
    end else if (clk_in_reset && link_frame !== '0) begin
      not_reset++;
      if (not_reset <= 10) $display("x check: link_frame %h in reset at %0t", link_frame, $time);
    end
  endtask

  task automatic check_apb(input string when);
    apb_checks++;
    if ($isunknown({apb_pready, apb_pslverr})) begin
      unknown++;
      if (unknown <= 10) $display("x check: apb_pready %b apb_pslverr %b %s at %0t", apb_pready, apb_pslverr, when, $time);
    end else if (pclk_in_reset && {apb_pready, apb_pslverr} !== 2'b00) begin
      not_reset++;
      if (not_reset <= 10) $display("x check: apb_pready %b apb_pslverr %b in reset at %0t", apb_pready, apb_pslverr, $time);
    end
  endtask

  // From each reset's act time on, sampled at both clocks' falling edges
  always @(negedge clk) begin
    if (clk_side_on) check_link("at clk");
    if (pclk_side_on) check_apb("at clk");
  end

  always @(negedge pclk) begin
    if (clk_side_on) check_link("at pclk");
    if (pclk_side_on) check_apb("at pclk");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // a few cycles from X with the resets high
    repeat (3) @(posedge clk);
    #(CLK_NS * 0.3);
    x_before_reset = $isunknown({link_frame, apb_pready, apb_pslverr});
    $display("x check: before reset link_frame %h apb_pready %b apb_pslverr %b", link_frame, apb_pready, apb_pslverr);

    // both resets down between clock edges
    rst_n = 0;
    presetn = 0;
    clk_in_reset = 1;
    pclk_in_reset = 1;
    #(ACT_NS);
    clk_side_on = 1;
    pclk_side_on = 1;
    check_link("as reset acts");
    check_apb("as reset acts");

    // held for four pclk cycles, presetn released first
    repeat (4) @(posedge pclk);
    #(PCLK_NS * 0.37);
    presetn = 1;
    pclk_in_reset = 0;
    repeat (2) @(posedge clk);
    #(CLK_NS * 0.4);
    rst_n = 1;
    clk_in_reset = 0;

    repeat (QUIET_CYCLES) @(posedge clk);
    #(CLK_NS * 0.25);
    check_link("at the end");
    check_apb("at the end");

    $display("x check: %0d link_frame and %0d APB samples, %0d unknown, %0d not at reset value",
             link_checks, apb_checks, unknown, not_reset);
    if ($isunknown(apb_prdata))
      $display("x check: note, apb_prdata %h at the end", apb_prdata);
    if (!x_before_reset)
      $display("XCHECK FAIL: the control outputs were known before reset, so the run did not start from X");
    else if (unknown > 0 || not_reset > 0)
      $display("XCHECK FAIL: %0d unknown and %0d non-reset samples of the control outputs", unknown, not_reset);
    else if (link_checks == 0 || apb_checks == 0)
      $display("XCHECK FAIL: no samples taken");
    else
      $display("XCHECK PASS: %0d samples of link_frame, apb_pready and apb_pslverr", link_checks + apb_checks);
    $finish;
  end

endmodule
