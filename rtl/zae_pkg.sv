// Langen-ZAE shared constants

package zae_pkg;

  // command opcodes
  localparam logic [3:0] OP_APPEND = 4'h1;
  localparam logic [3:0] OP_CONFIG = 4'h2;
  localparam logic [3:0] OP_CLOSE  = 4'h3;
  localparam logic [3:0] OP_FINISH = 4'h4;

  // completion status codes
  localparam logic [3:0] ST_OK         = 4'd0;
  localparam logic [3:0] ST_PROG_FAIL  = 4'd1;
  localparam logic [3:0] ST_FRAMING    = 4'd2;
  localparam logic [3:0] ST_MALFORMED  = 4'd3;
  localparam logic [3:0] ST_ZONE_STATE = 4'd4;
  localparam logic [3:0] ST_OVERRUN    = 4'd5;
  localparam logic [3:0] ST_NO_SLOT    = 4'd6;
  localparam logic [3:0] ST_ZONE_BUSY  = 4'd7;

  // zone states
  localparam logic [2:0] ZS_UNCONF = 3'd0;
  localparam logic [2:0] ZS_EMPTY  = 3'd1;
  localparam logic [2:0] ZS_OPEN   = 3'd2;
  localparam logic [2:0] ZS_CLOSED = 3'd3;
  localparam logic [2:0] ZS_FULL   = 3'd4;

  // sizes
  localparam int ZONES         = 16;
  localparam int SLOTS         = 4;
  localparam int CHANNELS      = 4;
  localparam int DATA_UNITS    = 15;
  localparam int UNIT_BEATS    = 256;
  localparam int MAX_UNITS     = 64;
  localparam int OFFSET_W      = 22;
  localparam int STRIPE_W      = 20;
  localparam int LBA_W         = 32;
  localparam int TAG_W         = 16;
  localparam int WINDOW        = 4;
  localparam int RING_PER_SLOT = 64;
  localparam int SCAN_CHAINS   = 8;

  // unit position of the parity unit
  localparam logic [3:0] PARITY_UNIT = 4'd15;

endpackage
