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

endpackage
