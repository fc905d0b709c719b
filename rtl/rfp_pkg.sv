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

  // predictor tags fold in the PC bits that index nothing, so that every bit of the PC counts
  function automatic logic [4:0] stride_tag(input logic [47:0] pc);
    return pc[16:12] ^ pc[21:17] ^ pc[26:22] ^ pc[31:27] ^ pc[36:32] ^ pc[41:37] ^ pc[46:42] ^ {2'b00, pc[47], pc[1:0]};
  endfunction

  function automatic logic [7:0] context_tag(input logic [47:0] pc);
    return pc[18:11] ^ pc[26:19] ^ pc[34:27] ^ pc[42:35] ^ {1'b0, pc[47:43], pc[1:0]};
  endfunction

endpackage
