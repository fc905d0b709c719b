module rfp_dispatch
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // D0 pins
  input  logic [3:0]   disp_valid,
  input  logic [191:0] disp_pc,
  input  logic [27:0]  disp_lqid,

  // dispatch registers, valid in D1 (lane i at [48*i +: 48])
  output logic [3:0]   d1_valid,
  output logic [191:0] d1_pc,

  // context index and tag of each lane, combinational in D1 from the context predictor
  input  logic [35:0]  d1_ctx_index,
  input  logic [31:0]  d1_ctx_tag,

  // in-flight count of earlier instances of each lane's stride row, 4 bits a lane, valid in D3
  output logic [15:0]  d3_count,

  // lane valid and LQ ID, valid in D4 (aligned with the predictions)
  output logic [3:0]   d4_valid,
  output logic [27:0]  d4_lqid,

  // context prediction of each lane, valid in D4, written into the LQ record
  input  logic [3:0]   ctx_valid,
  input  logic [7:0]   ctx_conf,
  input  logic [191:0] ctx_addr,

  // AGU registers of the load pipes, valid in A1
  input  logic [2:0]   a1_valid,
  input  logic [20:0]  a1_lqid,
  input  logic [143:0] a1_addr,

  // training requests, registered at the end of A1, valid in T2
  output logic [2:0]   tr_valid,
  output logic [29:0]  tr_stride_row,    // {bank[2:0], row[6:0]} per pipe
  output logic [14:0]  tr_stride_tag,
  output logic [26:0]  tr_ctx_index,
  output logic [23:0]  tr_ctx_tag,
  output logic [23:0]  tr_ctx_low,
  output logic [5:0]   tr_ctx_conf,
  output logic [143:0] tr_addr,

  // lanes looked up (valid in D4)
  output logic [2:0]   ev_lookup
);

  localparam int ROWS      = 128;
  localparam int GROUP     = 8;
  localparam int GROUPS    = ROWS / GROUP;
  localparam int KEY_W     = 15;
  localparam int CTX_W     = 17;
  localparam int LOW_W     = 8;
  localparam int CONF_W    = 2;
  localparam int BANKS     = 4;
  localparam int BANK_W    = LQID_W - 2;

  function automatic logic [3:0] count_saturated(input logic [ROWS-1:0] bits);
    logic [1:0] level1 [64];
    logic [2:0] level2 [32];
    logic [3:0] level3 [16];
    logic [4:0] level4 [8];
    logic [5:0] level5 [4];
    logic [6:0] level6 [2];
    logic [7:0] total;
    for (int k = 0; k < 64; k++) begin
      level1[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    end
    for (int k = 0; k < 32; k++) begin
      level2[k] = 3'(level1[2*k]) + 3'(level1[2*k+1]);
    end
    for (int k = 0; k < 16; k++) begin
      level3[k] = 4'(level2[2*k]) + 4'(level2[2*k+1]);
    end
    for (int k = 0; k < 8; k++) begin
      level4[k] = 5'(level3[2*k]) + 5'(level3[2*k+1]);
    end
    for (int k = 0; k < 4; k++) begin
      level5[k] = 6'(level4[2*k]) + 6'(level4[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      level6[k] = 7'(level5[2*k]) + 7'(level5[2*k+1]);
    end
    total = 8'(level6[0]) + 8'(level6[1]);
    return (total > 8'd15) ? 4'd15 : total[3:0];
  endfunction

  // dispatch registers
  logic [NDISP-1:0][LQID_W-1:0] d1_lqid;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= '0;
    end else begin
      d1_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_pc   <= disp_pc;
    d1_lqid <= disp_lqid;
  end

  // lane fields in D1; the stride key is the folded tag, row and bank (pc[11:2])
  logic [NDISP-1:0][KEY_W-1:0] d1_key;
  logic [NDISP-1:0][CTX_W-1:0] d1_ctx;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      d1_key[i] = {stride_tag(d1_pc[ADDR_W*i +: ADDR_W]), d1_pc[ADDR_W*i+2 +: 10]};
      d1_ctx[i] = {d1_ctx_tag[8*i +: 8], d1_ctx_index[9*i +: 9]};
    end
  end

  // lane pipeline to D4
  logic [NDISP-1:0]             d2_valid;
  logic [NDISP-1:0]             d3_valid;
  logic [NDISP-1:0][LQID_W-1:0] d2_lqid;
  logic [NDISP-1:0][LQID_W-1:0] d3_lqid;
  logic [NDISP-1:0][LQID_W-1:0] d4_lqid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= '0;
      d3_valid <= '0;
      d4_valid <= '0;
    end else begin
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_lqid   <= d1_lqid;
    d3_lqid   <= d2_lqid;
    d4_lqid_q <= d3_lqid;
  end

  assign d4_lqid = d4_lqid_q;

  // context fields recorded at D4
  logic [NDISP-1:0][LOW_W-1:0]  d4_low;
  logic [NDISP-1:0][CONF_W-1:0] d4_conf;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      d4_low[i]  = ctx_valid[i] ? ctx_addr[ADDR_W*i+3 +: LOW_W] : '0;
      d4_conf[i] = ctx_valid[i] ? ctx_conf[CONF_W*i +: CONF_W] : '0;
    end
  end

  // bank of each lane; the lanes of one cycle never share a bank
  logic [BANKS-1:0][NDISP-1:0] d1_bank_lane;
  logic [BANKS-1:0][NDISP-1:0] d4_bank_lane;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < NDISP; i++) begin
        d1_bank_lane[b][i] = d1_valid[i] & (d1_lqid[i][1:0] == 2'(b));
        d4_bank_lane[b][i] = d4_valid[i] & (d4_lqid_q[i][1:0] == 2'(b));
      end
    end
  end

  // write data of each bank
  logic [BANKS-1:0]              d1_bank_write;
  logic [BANKS-1:0]              d4_bank_write;
  logic [BANKS-1:0][BANK_W-1:0]  d1_bank_row;
  logic [BANKS-1:0][BANK_W-1:0]  d4_bank_row;
  logic [BANKS-1:0][KEY_W-1:0]   bank_key;
  logic [BANKS-1:0][CTX_W-1:0]   bank_ctx;
  logic [BANKS-1:0][LOW_W-1:0]   bank_low;
  logic [BANKS-1:0][CONF_W-1:0]  bank_conf;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      d1_bank_write[b] = |d1_bank_lane[b];
      d4_bank_write[b] = |d4_bank_lane[b];
      d1_bank_row[b]   = '0;
      d4_bank_row[b]   = '0;
      bank_key[b]      = '0;
      bank_ctx[b]      = '0;
      bank_low[b]      = '0;
      bank_conf[b]     = '0;
      for (int i = 0; i < NDISP; i++) begin
        d1_bank_row[b] = d1_bank_row[b] | ({BANK_W{d1_bank_lane[b][i]}} & d1_lqid[i][LQID_W-1:2]);
        d4_bank_row[b] = d4_bank_row[b] | ({BANK_W{d4_bank_lane[b][i]}} & d4_lqid_q[i][LQID_W-1:2]);
        bank_key[b]    = bank_key[b] | ({KEY_W{d1_bank_lane[b][i]}} & d1_key[i]);
        bank_ctx[b]    = bank_ctx[b] | ({CTX_W{d1_bank_lane[b][i]}} & d1_ctx[i]);
        bank_low[b]    = bank_low[b] | ({LOW_W{d4_bank_lane[b][i]}} & d4_low[i]);
        bank_conf[b]   = bank_conf[b] | ({CONF_W{d4_bank_lane[b][i]}} & d4_conf[i]);
      end
    end
  end

  // row enables; row r sits in bank r[1:0] at bank row r[6:2]
  logic [NAGU-1:0][LQID_W-1:0]  a1_id;
  logic [NAGU-1:0][ROWS-1:0]    a1_select;
  logic [ROWS-1:0]              d1_write;
  logic [ROWS-1:0]              d4_write;
  logic [ROWS-1:0]              a1_clear;

  assign a1_id = a1_lqid;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      d1_write[r] = d1_bank_write[r % BANKS] & (d1_bank_row[r % BANKS] == BANK_W'(r / BANKS));
      d4_write[r] = d4_bank_write[r % BANKS] & (d4_bank_row[r % BANKS] == BANK_W'(r / BANKS));
      a1_clear[r] = 1'b0;
      for (int p = 0; p < NAGU; p++) begin
        a1_select[p][r] = a1_valid[p] & (a1_id[p] == LQID_W'(r));
        a1_clear[r]     = a1_clear[r] | a1_select[p][r];
      end
    end
  end

  // LQ record, one clock gate for each group of rows
  logic [ROWS-1:0]              rec_inflight;
  logic [ROWS-1:0][KEY_W-1:0]   rec_key;
  logic [ROWS-1:0][CTX_W-1:0]   rec_ctx;
  logic [ROWS-1:0][LOW_W-1:0]   rec_low;
  logic [ROWS-1:0][CONF_W-1:0]  rec_conf;
  logic [GROUPS-1:0]            group_enable;
  logic [GROUPS-1:0]            group_clk;

  // group enables straight from the lanes, ahead of the bank selection
  logic [GROUPS-1:0] d1_group;
  logic [GROUPS-1:0] d4_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      d1_group[g] = 1'b0;
      d4_group[g] = 1'b0;
      for (int i = 0; i < NDISP; i++) begin
        d1_group[g] = d1_group[g] | (d1_valid[i] & (d1_lqid[i][LQID_W-1:3] == 4'(g)));
        d4_group[g] = d4_group[g] | (d4_valid[i] & (d4_lqid_q[i][LQID_W-1:3] == 4'(g)));
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = rst | d1_group[g] | d4_group[g] | (|a1_clear[GROUP*g +: GROUP]);

    rfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar k = 0; k < GROUP; k++) begin : g_row
      localparam int R = GROUP * g + k;
      localparam int B = R % BANKS;

      logic              inflight;
      logic [KEY_W-1:0]  key;
      logic [CTX_W-1:0]  ctx;
      logic [LOW_W-1:0]  low;
      logic [CONF_W-1:0] conf;

      // a dispatch of the row wins over an AGU clearing it in the same cycle
      always_ff @(posedge group_clk[g]) begin
        if (rst) begin
          inflight <= 1'b0;
        end else if (d1_write[R]) begin
          inflight <= 1'b1;
        end else if (a1_clear[R]) begin
          inflight <= 1'b0;
        end
      end

      always_ff @(posedge group_clk[g]) begin
        if (d1_write[R]) begin
          key <= bank_key[B];
          ctx <= bank_ctx[B];
        end
      end

      // context fields read as zero until the lookup result arrives in D4
      always_ff @(posedge group_clk[g]) begin
        if (d1_write[R]) begin
          low  <= '0;
          conf <= '0;
        end else if (d4_write[R]) begin
          low  <= bank_low[B];
          conf <= bank_conf[B];
        end
      end

      assign rec_inflight[R] = inflight;
      assign rec_key[R]      = key;
      assign rec_ctx[R]      = ctx;
      assign rec_low[R]      = low;
      assign rec_conf[R]     = conf;
    end
  end

  // in-flight compare against the stride bank and row; rows rewritten in this cycle are stale
  logic [NDISP-1:0][ROWS-1:0] d2_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDISP; i++) begin
      for (int r = 0; r < ROWS; r++) begin
        d2_match[i][r] <= rec_inflight[r] & ~d1_write[r] & (rec_key[r][9:0] == d1_key[i][9:0]);
      end
    end
  end

  // in-flight count
  logic [NDISP-1:0][3:0] d3_count_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDISP; i++) begin
      d3_count_q[i] <= count_saturated(d2_match[i]);
    end
  end

  assign d3_count = d3_count_q;

  // record read in A1
  logic [NAGU-1:0]              a1_first;
  logic [NAGU-1:0]              read_inflight;
  logic [NAGU-1:0][KEY_W-1:0]   read_key;
  logic [NAGU-1:0][CTX_W-1:0]   read_ctx;
  logic [NAGU-1:0][LOW_W-1:0]   read_low;
  logic [NAGU-1:0][CONF_W-1:0]  read_conf;

  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      read_inflight[p] = 1'b0;
      read_key[p]      = '0;
      read_ctx[p]      = '0;
      read_low[p]      = '0;
      read_conf[p]     = '0;
      for (int r = 0; r < ROWS; r++) begin
        read_inflight[p] = read_inflight[p] | (a1_select[p][r] & rec_inflight[r]);
        read_key[p]      = read_key[p] | ({KEY_W{a1_select[p][r]}} & rec_key[r]);
        read_ctx[p]      = read_ctx[p] | ({CTX_W{a1_select[p][r]}} & rec_ctx[r]);
        read_low[p]      = read_low[p] | ({LOW_W{a1_select[p][r]}} & rec_low[r]);
        read_conf[p]     = read_conf[p] | ({CONF_W{a1_select[p][r]}} & rec_conf[r]);
      end
    end
  end

  // a second pipe with the same LQ ID in one cycle does not train again
  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      a1_first[p] = 1'b1;
      for (int q = 0; q < p; q++) begin
        if (a1_valid[q] && a1_id[q] == a1_id[p]) begin
          a1_first[p] = 1'b0;
        end
      end
    end
  end

  // training registers
  logic [NAGU-1:0]              tr_valid_q;
  logic [NAGU-1:0][KEY_W-1:0]   tr_key;
  logic [NAGU-1:0][CTX_W-1:0]   tr_ctx;
  logic [NAGU-1:0][LOW_W-1:0]   tr_low;
  logic [NAGU-1:0][CONF_W-1:0]  tr_conf;
  logic [NAGU-1:0][ADDR_W-1:0]  tr_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid_q <= '0;
    end else begin
      tr_valid_q <= a1_valid & a1_first & read_inflight;
    end
  end

  always_ff @(posedge clk) begin
    tr_key    <= read_key;
    tr_ctx    <= read_ctx;
    tr_low    <= read_low;
    tr_conf   <= read_conf;
    tr_addr_q <= a1_addr;
  end

  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      tr_stride_row[10*p +: 10]         = {tr_key[p][2:0], tr_key[p][9:3]};
      tr_stride_tag[5*p +: 5]           = tr_key[p][14:10];
      tr_ctx_index[9*p +: 9]            = tr_ctx[p][8:0];
      tr_ctx_tag[8*p +: 8]              = tr_ctx[p][16:9];
      tr_ctx_low[LOW_W*p +: LOW_W]      = tr_low[p];
      tr_ctx_conf[CONF_W*p +: CONF_W]   = tr_conf[p];
    end
  end

  assign tr_valid = tr_valid_q;
  assign tr_addr  = tr_addr_q;

  // lookups
  assign ev_lookup = 3'(d4_valid[0]) + 3'(d4_valid[1]) + 3'(d4_valid[2]) + 3'(d4_valid[3]);

  // interface rule
  // checked on the dispatch registers, which hold no lane that arrived while the reset was still high
  for (genvar i = 0; i < NDISP; i++) begin : g_check_bank
    for (genvar j = i + 1; j < NDISP; j++) begin : g_other
      a_lqid_bank : assert property (
        @(posedge clk) disable iff (rst !== 1'b0)
        !(d1_valid[i] && d1_valid[j] && d1_lqid[i][1:0] == d1_lqid[j][1:0])
      );
    end
  end

endmodule
