package rfp_pkg;

  // widths
  localparam int ADDR_W = 48;
  localparam int LINE_W = 42;
  localparam int DATA_W = 64;
  localparam int LQID_W = 7;
  localparam int TAG_W  = 7;

  // lanes
  localparam int NDISP  = 4;
  localparam int NAGU   = 3;
  localparam int NINV   = 3;
  localparam int NPROBE = 2;
  localparam int NSLOT  = 3;

  // entry states
  localparam logic [2:0] ST_FREE   = 3'd0;
  localparam logic [2:0] ST_WAIT   = 3'd1;
  localparam logic [2:0] ST_PROBED = 3'd2;
  localparam logic [2:0] ST_FILLED = 3'd3;
  localparam logic [2:0] ST_DEAD   = 3'd4;

endpackage
