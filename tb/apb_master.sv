// APB3 master for the concentrator testbench, with protocol checks on the slave
`timescale 1ns/1ps
module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 40;

  int protocol_errors = 0;
  int longest_wait = 0;
  realtime last_end = -1.0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // values put on the bus at a reset
  logic        reset_pwrite = 0;
  logic [11:0] reset_paddr = '0;
  logic [31:0] reset_pwdata = '0;

  // The master shares presetn with the slave, so it drops the transfer and moves
  // its outputs at once, while the slave may still be finishing the cut transfer.
  // The address, direction and data go to zero unless a test sets other values.
  always @(negedge presetn) begin
    psel <= 0;
    penable <= 0;
    pwrite <= reset_pwrite;
    paddr <= reset_paddr;
    pwdata <= reset_pwdata;
  end

  // One transfer. ended is 0 when presetn cut it short or the slave never answered.
  // A call made at the edge where the previous transfer ended starts its setup phase
  // there, back to back. Slave outputs are sampled at the falling edge, where they
  // are settled, to keep clear of the order in which simulators resume tasks at the
  // rising edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output bit ended,
                          output int wait_cycles);
    ended = 0;
    error = 0;
    read_data = '0;
    wait_cycles = 0;

    if ($realtime != last_end) @(posedge pclk);
    if (!presetn) return;
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;

    @(posedge pclk);
    if (!presetn) return;
    penable <= 1;

    forever begin
      @(negedge pclk);
      if (!presetn) return;
      if (pready === 1) break;
      wait_cycles++;
      if (wait_cycles > WAIT_LIMIT) begin
        protocol_errors++;
        $display("ERROR %0t apb: no pready after %0d cycles, %s 0x%03h", $time, wait_cycles,
                 write ? "write" : "read", address);
        @(posedge pclk);
        psel <= 0;
        penable <= 0;
        return;
      end
    end

    read_data = prdata;
    error = pslverr;
    ended = 1;
    if (wait_cycles > longest_wait) longest_wait = wait_cycles;
    @(posedge pclk);
    psel <= 0;
    penable <= 0;
    last_end = $realtime;
  endtask

  // Drive a setup and access phase while presetn is low, and check it is never answered.
  task automatic probe_in_reset(input int cycles);
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= 0;
    paddr <= 12'h318;
    repeat (cycles) begin
      @(posedge pclk);
      penable <= 1;
    end
    psel <= 0;
    penable <= 0;
  endtask

  // slave protocol, once a pclk edge has passed in presetn
  bit reset_seen = 0;

  always @(negedge pclk) begin
    if (!presetn) begin
      if (reset_seen && (pready !== 0 || pslverr !== 0 || prdata !== 0)) begin
        protocol_errors++;
        $display("ERROR %0t apb: outputs not 0 in presetn (pready %b pslverr %b prdata %h)",
                 $time, pready, pslverr, prdata);
      end
    end else begin
      if (pready === 1 && !(psel && penable)) begin
        protocol_errors++;
        $display("ERROR %0t apb: pready outside an access phase", $time);
      end
      if (pslverr === 1 && pready !== 1) begin
        protocol_errors++;
        $display("ERROR %0t apb: pslverr without pready", $time);
      end
      if (prdata !== 0 && !(psel && penable && !pwrite && pready === 1)) begin
        protocol_errors++;
        $display("ERROR %0t apb: prdata %h outside the ending cycle of a read", $time, prdata);
      end
      if (psel && penable && $isunknown({pready, pslverr})) begin
        protocol_errors++;
        $display("ERROR %0t apb: pready or pslverr unknown", $time);
      end
    end
    if (!presetn) reset_seen = 1;
  end

endmodule
