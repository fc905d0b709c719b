module rfp_context_pred
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // dispatch registers, valid in D1
  input  logic [3:0]   d1_valid,
  input  logic [191:0] d1_pc,

  // index and tag of each lane, combinational in D1
  output logic [35:0]  d1_ctx_index,
  output logic [31:0]  d1_ctx_tag,

  // AGU registers, valid in A1, for the address history
  input  logic [2:0]   a1_valid,
  input  logic [143:0] a1_addr,

  // training requests, valid in T2
  input  logic [2:0]   tr_valid,
  input  logic [26:0]  tr_index,
  input  logic [23:0]  tr_tag,
  input  logic [23:0]  tr_low,
  input  logic [5:0]   tr_conf,
  input  logic [143:0] tr_addr,

  // context prediction of each lane, registered at the end of D3, valid in D4
  output logic [3:0]   ctx_valid,         // tag hit, bank won, not sweeping
  output logic [7:0]   ctx_conf,
  output logic [191:0] ctx_addr,

  output logic         sweep_busy,
  output logic [2:0]   ev_tdrop
);

  localparam int BANKS    = 4;
  localparam int DEPTH    = 2;
  localparam int ROW_W    = 7;
  localparam int CTAG_W   = 8;
  localparam int HIST_W   = 12;
  localparam int WORD_W   = 64;

  // entry [63:62] conf, [61:54] tag, [53:48] zero, [47:0] address; the zero field is not kept
  localparam int KEEP_W   = 2 + CTAG_W + ADDR_W;

  function automatic logic [WORD_W-1:0] entry_word(input logic [KEEP_W-1:0] kept);
    return {kept[KEEP_W-1:ADDR_W], 6'b0, kept[ADDR_W-1:0]};
  endfunction

  // reset sweep
  logic             sweeping;
  logic [ROW_W-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweeping;

  // address history, updated in pipe order
  logic [HIST_W-1:0] history;
  logic [HIST_W-1:0] history_next;

  always_comb begin
    history_next = history;
    for (int p = 0; p < NAGU; p++) begin
      if (a1_valid[p]) begin
        history_next = {history_next[HIST_W-4:0], 3'b000} ^ a1_addr[ADDR_W*p+3 +: HIST_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  // lane index and tag in D1
  logic [NDISP-1:0][8:0]        lane_index;
  logic [NDISP-1:0][CTAG_W-1:0] lane_tag;
  logic [NDISP-1:0][1:0]        lane_bank;
  logic [NDISP-1:0][ROW_W-1:0]  lane_row;
  logic [NDISP-1:0]             lane_live;
  logic [NDISP-1:0]             lane_first;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      lane_index[i] = d1_pc[ADDR_W*i+2 +: 9] ^ history[8:0];
      lane_tag[i]   = context_tag(d1_pc[ADDR_W*i +: ADDR_W]) ^ {history[11:9], 5'b00000};
      lane_bank[i]  = lane_index[i][1:0];
      lane_row[i]   = lane_index[i][8:2];
      lane_live[i]  = d1_valid[i] & ~sweeping;
      d1_ctx_index[9*i +: 9]          = lane_index[i];
      d1_ctx_tag[CTAG_W*i +: CTAG_W]  = lane_tag[i];
    end
  end

  // lowest lane wins its bank; the others have no context prediction
  logic [BANKS-1:0][NDISP-1:0]  bank_wish;
  logic [BANKS-1:0][NDISP-1:0]  bank_lane;
  logic [BANKS-1:0]             bank_want;
  logic [BANKS-1:0][ROW_W-1:0]  bank_row;

  always_comb begin
    logic taken;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < NDISP; i++) begin
        bank_wish[b][i] = lane_live[i] & (lane_bank[i] == 2'(b));
      end
      taken = 1'b0;
      for (int i = 0; i < NDISP; i++) begin
        bank_lane[b][i] = bank_wish[b][i] & ~taken;
        taken           = taken | bank_wish[b][i];
      end
      bank_want[b] = |bank_wish[b];
      bank_row[b]  = '0;
      for (int i = 0; i < NDISP; i++) begin
        bank_row[b] = bank_row[b] | ({ROW_W{bank_lane[b][i]}} & lane_row[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      lane_first[i] = bank_lane[lane_bank[i]][i];
    end
  end

  // training requests in T2: the new entry with its confidence
  logic [NAGU-1:0][1:0]         req_bank;
  logic [NAGU-1:0][ROW_W-1:0]   req_row;
  logic [NAGU-1:0][1:0]         req_conf;
  logic [NAGU-1:0][KEEP_W-1:0]  req_entry;
  logic [NAGU-1:0][1:0]         req_rank;
  logic [NAGU-1:0]              req_accept;
  logic [BANKS-1:0][1:0]        queue_count;

  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      req_bank[p] = tr_index[9*p +: 2];
      req_row[p]  = tr_index[9*p+2 +: ROW_W];
      req_conf[p] = '0;
      if (tr_low[8*p +: 8] == tr_addr[ADDR_W*p+3 +: 8]) begin
        req_conf[p] = (tr_conf[2*p +: 2] == 2'd3) ? 2'd3 : tr_conf[2*p +: 2] + 1'b1;
      end
      req_entry[p] = {req_conf[p], tr_tag[CTAG_W*p +: CTAG_W], tr_addr[ADDR_W*p +: ADDR_W]};
    end
  end

  // requests to one bank enter its queue in pipe order; the newest are dropped when it is full.
  // The head is written in every cycle, so its slot counts as free.
  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      req_rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        if (tr_valid[q] && req_bank[q] == req_bank[p]) begin
          req_rank[p] = req_rank[p] + 1'b1;
        end
      end
      req_accept[p] = tr_valid[p] & ~sweeping & (3'(req_rank[p]) + 3'(queue_count[req_bank[p]]) < 3'(DEPTH) + 3'(queue_count[req_bank[p]] != 2'd0));
    end
  end

  // banks
  logic [BANKS-1:0][WORD_W-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [DEPTH-1:0][ROW_W-1:0]  queue_row;
    logic [DEPTH-1:0][KEEP_W-1:0] queue_entry;
    logic                         head;
    logic [1:0]                   count;
    logic                         tail;
    logic [NAGU-1:0]              push;
    logic                         head_valid;
    logic [ROW_W-1:0]             head_row;
    logic [KEEP_W-1:0]            head_entry;
    logic [ROW_W-1:0]             rd_addr;
    logic [WORD_W-1:0]            rd_data;
    logic                         wr_en;
    logic [ROW_W-1:0]             wr_addr;
    logic [WORD_W-1:0]            wr_data;
    logic [KEEP_W-1:0]            landed_entry;
    logic                         bypass;
    logic                         train_enable;
    logic                         train_clk;

    assign tail       = head + count[0];
    assign head_valid = count != 2'd0;
    assign head_row   = queue_row[head];
    assign head_entry = queue_entry[head];
    assign rd_addr    = bank_row[b];

    assign queue_count[b] = count;

    always_comb begin
      for (int p = 0; p < NAGU; p++) begin
        push[p] = req_accept[p] & (req_bank[p] == 2'(b));
      end
    end

    // the head is written every cycle; the write port is not shared
    always_ff @(posedge clk) begin
      if (rst) begin
        head  <= 1'b0;
        count <= '0;
      end else begin
        head  <= head ^ head_valid;
        count <= count + 2'(push[0]) + 2'(push[1]) + 2'(push[2]) - 2'(head_valid);
      end
    end

    // a read at the edge where the head is written takes the written entry
    always_ff @(posedge clk) begin
      bypass <= head_valid & (head_row == rd_addr);
    end

    assign train_enable = (|push) | head_valid;

    rfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (train_enable),
      .test_enable (scan_en),
      .gated_clk   (train_clk)
    );

    always_ff @(posedge train_clk) begin
      for (int p = 0; p < NAGU; p++) begin
        if (push[p]) begin
          queue_row[tail + req_rank[p][0]]   <= req_row[p];
          queue_entry[tail + req_rank[p][0]] <= req_entry[p];
        end
      end
      landed_entry <= head_entry;
    end

    assign bank_data[b] = bypass ? entry_word(landed_entry) : rd_data;

    // write port: the sweep, then training
    assign wr_en   = sweeping | head_valid;
    assign wr_addr = sweeping ? sweep_row : head_row;
    assign wr_data = sweeping ? '0 : entry_word(head_entry);

    rfp_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (bank_want[b]),
      .rd_addr (rd_addr),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ('1)
    );
  end

  // D2 lane registers
  logic [NDISP-1:0]              d2_ok;
  logic [NDISP-1:0][BANKS-1:0]   d2_select;
  logic [NDISP-1:0][CTAG_W-1:0]  d2_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_ok <= '0;
    end else begin
      d2_ok <= lane_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDISP; i++) begin
      d2_select[i] <= BANKS'(1) << lane_bank[i];
      d2_tag[i]    <= lane_tag[i];
    end
  end

  // bank crossbar, registered straight after
  logic [NDISP-1:0][KEEP_W-1:0]  d2_entry;
  logic [NDISP-1:0]              d3_ok;
  logic [NDISP-1:0][KEEP_W-1:0]  d3_entry;
  logic [NDISP-1:0][CTAG_W-1:0]  d3_tag;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      d2_entry[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        d2_entry[i] = d2_entry[i] | ({KEEP_W{d2_select[i][b]}} & {bank_data[b][WORD_W-1:WORD_W-10], bank_data[b][ADDR_W-1:0]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_ok <= '0;
    end else begin
      d3_ok <= d2_ok;
    end
  end

  always_ff @(posedge clk) begin
    d3_entry <= d2_entry;
    d3_tag   <= d2_tag;
  end

  // D3 tag check
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
    end else begin
      for (int i = 0; i < NDISP; i++) begin
        ctx_valid[i] <= d3_ok[i] & (d3_entry[i][ADDR_W +: CTAG_W] == d3_tag[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDISP; i++) begin
      ctx_conf[2*i +: 2]           <= d3_entry[i][ADDR_W+CTAG_W +: 2];
      ctx_addr[ADDR_W*i +: ADDR_W] <= d3_entry[i][ADDR_W-1:0];
    end
  end

  // training drops
  logic [NAGU-1:0] dropped;
  logic [2:0]      drops;

  assign dropped = tr_valid & ~req_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
    end else begin
      drops <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]);
    end
  end

  assign ev_tdrop = drops;

endmodule
