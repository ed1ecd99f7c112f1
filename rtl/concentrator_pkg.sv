package concentrator_pkg;

  // word types
  localparam logic [2:0] TYPE_IDLE   = 3'b000;
  localparam logic [2:0] TYPE_HEADER = 3'b001;
  localparam logic [2:0] TYPE_CELL   = 3'b010;
  localparam logic [2:0] TYPE_CRC    = 3'b011;
  localparam logic [2:0] TYPE_ORBIT  = 3'b100;

  localparam int SLOTS      = 36;
  localparam int CHANNELS   = 72;
  localparam int SLOT_BITS  = 22;
  localparam int CHARGE_BITS = 12;
  localparam int TIME_BITS  = 10;
  localparam int ROWS       = 512;

  // register map, byte addresses
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h000;
  localparam logic [11:0] ADDR_OFFSET       = 12'h200;
  localparam logic [11:0] ADDR_WATERMARK1   = 12'h210;
  localparam logic [11:0] ADDR_WATERMARK2   = 12'h214;
  localparam logic [11:0] ADDR_WATERMARK3   = 12'h218;
  localparam logic [11:0] ADDR_WM_CONTROL   = 12'h21C;
  localparam logic [11:0] ADDR_CONTROL      = 12'h220;
  localparam logic [11:0] ADDR_TRUNCATED    = 12'h300;
  localparam logic [11:0] ADDR_DROPPED_XING = 12'h304;
  localparam logic [11:0] ADDR_DROPPED_CELL = 12'h308;
  localparam logic [11:0] ADDR_PEAK         = 12'h30C;
  localparam logic [11:0] ADDR_OCCUPANCY    = 12'h310;
  localparam logic [11:0] ADDR_STATUS       = 12'h314;
  localparam logic [11:0] ADDR_INFO         = 12'h318;

endpackage
