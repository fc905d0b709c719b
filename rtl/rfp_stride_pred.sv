module rfp_stride_pred
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // dispatch registers, valid in D1
  input  logic [3:0]   d1_valid,
  input  logic [191:0] d1_pc,

  // in-flight counts, valid in D3
  input  logic [15:0]  d3_count,

  // training requests, valid in T2
  input  logic [2:0]   tr_valid,
  input  logic [29:0]  tr_row,
  input  logic [14:0]  tr_tag,
  input  logic [143:0] tr_addr,

  // stride prediction of each lane, registered at the end of D3, valid in D4
  output logic [3:0]   str_valid,         // tag hit, bank won, not sweeping
  output logic [7:0]   str_conf,
  output logic [191:0] str_addr,

  output logic         sweep_busy,
  output logic [2:0]   ev_conflict,       // lookups that lost their bank, counted in D4
  output logic [2:0]   ev_tdrop
);

  localparam int BANKS   = 8;
  localparam int DEPTH   = 4;
  localparam int ROW_W   = 7;
  localparam int TAG_W5  = 5;
  localparam int WORD_W  = 64;

  // entry fields
  localparam int CONF_LSB   = 62;
  localparam int TAG_LSB    = 57;
  localparam int STRIDE_LSB = 48;

  function automatic logic [13:0] stride_times(input logic [8:0] stride, input logic [4:0] steps);
    logic [13:0] wide;
    logic [13:0] sum;
    wide = {{5{stride[8]}}, stride};
    sum  = '0;
    for (int k = 0; k < 5; k++) begin
      if (steps[k]) begin
        sum = sum + (wide << k);
      end
    end
    return sum;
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

  // lane fields in D1
  logic [NDISP-1:0][2:0]        lane_bank;
  logic [NDISP-1:0][ROW_W-1:0]  lane_row;
  logic [NDISP-1:0][TAG_W5-1:0] lane_tag;
  logic [NDISP-1:0]             lane_live;
  logic [NDISP-1:0]             lane_first;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      lane_bank[i] = d1_pc[ADDR_W*i+2 +: 3];
      lane_row[i]  = d1_pc[ADDR_W*i+5 +: ROW_W];
      lane_tag[i]  = stride_tag(d1_pc[ADDR_W*i +: ADDR_W]);
      lane_live[i] = d1_valid[i] & ~sweeping;
    end
  end

  // lowest lane wins its bank
  logic [BANKS-1:0][NDISP-1:0]  bank_wish;
  logic [BANKS-1:0][NDISP-1:0]  bank_lane;
  logic [BANKS-1:0]             bank_want;
  logic [BANKS-1:0][ROW_W-1:0]  bank_row;

  always_comb begin
    logic taken;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < NDISP; i++) begin
        bank_wish[b][i] = lane_live[i] & (lane_bank[i] == 3'(b));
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

  // training requests in T2
  logic [NAGU-1:0][2:0]        req_bank;
  logic [NAGU-1:0][ROW_W-1:0]  req_row;
  logic [NAGU-1:0][1:0]        req_rank;
  logic [NAGU-1:0]             req_accept;
  logic [BANKS-1:0][2:0]       queue_count;

  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      req_bank[p] = tr_row[10*p+7 +: 3];
      req_row[p]  = tr_row[10*p +: ROW_W];
    end
  end

  // requests to one bank enter its queue in pipe order; the newest are dropped when it is full
  always_comb begin
    for (int p = 0; p < NAGU; p++) begin
      req_rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        if (tr_valid[q] && req_bank[q] == req_bank[p]) begin
          req_rank[p] = req_rank[p] + 1'b1;
        end
      end
      req_accept[p] = tr_valid[p] & ~sweeping & ((3'(req_rank[p]) + queue_count[req_bank[p]]) < 3'(DEPTH));
    end
  end

  // banks
  logic [BANKS-1:0]              bank_steal;
  logic [BANKS-1:0][3:0]         bank_pending;
  logic [BANKS-1:0][WORD_W-1:0]  bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [DEPTH-1:0][ROW_W-1:0]  queue_row;
    logic [DEPTH-1:0][TAG_W5-1:0] queue_tag;
    logic [DEPTH-1:0][ADDR_W-1:0] queue_addr;
    logic [DEPTH-1:0]             queue_live;
    logic [1:0]                   head;
    logic [2:0]                   count;
    logic [3:0]                   age;
    logic [1:0]                   tail;
    logic [NAGU-1:0]              push;
    logic                         head_valid;
    logic [ROW_W-1:0]             head_row;
    logic [TAG_W5-1:0]            head_tag;
    logic [ADDR_W-1:0]            head_addr;
    logic                         share;
    logic                         steal;
    logic                         alone;
    logic                         train_read;
    logic                         rd_en;
    logic [ROW_W-1:0]             rd_addr;
    logic [WORD_W-1:0]            rd_data;
    logic                         wr_en;
    logic [ROW_W-1:0]             wr_addr;
    logic [WORD_W-1:0]            wr_data;
    logic                         train_enable;
    logic                         train_clk;

    // training pipeline: update holds the request whose word arrives, write the word going to the macro
    logic                         update_valid;
    logic                         update_chained;
    logic [ROW_W-1:0]             update_row;
    logic [TAG_W5-1:0]            update_tag;
    logic [ADDR_W-1:0]            update_addr;
    logic                         write_valid;
    logic [ROW_W-1:0]             write_row;
    logic [WORD_W-1:0]            write_word;
    logic [WORD_W-1:0]            landed_data;
    logic                         bypass;

    // queue state
    assign tail       = head + count[1:0];
    assign head_valid = count != 3'd0;
    assign head_row   = queue_row[head];
    assign head_tag   = queue_tag[head];
    assign head_addr  = queue_addr[head];

    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_live[e] = {1'b0, 2'(2'(e) - head)} < count;
      end
      for (int p = 0; p < NAGU; p++) begin
        push[p] = req_accept[p] & (req_bank[p] == 3'(b));
      end
    end

    // read port: a same-row lookup shares its word, a free port or a starved request takes the port.
    // The address does not wait for the row compare because a shared read has the same row either way.
    assign share      = head_valid & bank_want[b] & (bank_row[b] == head_row);
    assign steal      = head_valid & bank_want[b] & ~share & age[3];
    assign alone      = head_valid & ~bank_want[b];
    assign train_read = share | steal | alone;
    assign rd_en      = bank_want[b] | head_valid;
    assign rd_addr    = (bank_want[b] & ~(head_valid & age[3])) ? bank_row[b] : head_row;

    assign bank_steal[b]  = steal;
    assign queue_count[b] = count;

    // training not yet written, counted for the lookup of this bank
    logic [DEPTH+NAGU:0] unwritten;
    logic [3:0]          pending;

    always_comb begin
      unwritten[DEPTH+NAGU] = update_valid & (update_row == bank_row[b]);
      for (int e = 0; e < DEPTH; e++) begin
        unwritten[e] = queue_live[e] & (queue_row[e] == bank_row[b]);
      end
      for (int p = 0; p < NAGU; p++) begin
        unwritten[DEPTH+p] = tr_valid[p] & (req_bank[p] == 3'(b)) & (req_row[p] == bank_row[b]);
      end
      pending = '0;
      for (int k = 0; k <= DEPTH + NAGU; k++) begin
        pending = pending + 4'(unwritten[k]);
      end
    end

    assign bank_pending[b] = pending;

    // queue control
    always_ff @(posedge clk) begin
      if (rst) begin
        head  <= '0;
        count <= '0;
        age   <= '0;
      end else begin
        head  <= head + 2'(train_read);
        count <= count + 3'(push[0]) + 3'(push[1]) + 3'(push[2]) - 3'(train_read);
        if (!head_valid || train_read) begin
          age <= '0;
        end else if (!age[3]) begin
          age <= age + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        update_valid <= 1'b0;
        write_valid <= 1'b0;
      end else begin
        update_valid <= train_read;
        write_valid <= update_valid;
      end
    end

    // a read at the edge where the write lands takes the landed word instead of the macro word
    always_ff @(posedge clk) begin
      bypass  <= write_valid & (write_row == rd_addr);
      update_chained <= update_valid & (update_row == head_row);
    end

    assign bank_data[b] = bypass ? landed_data : rd_data;

    // training registers
    assign train_enable = (|push) | train_read | update_valid | write_valid;

    rfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (train_enable),
      .test_enable (scan_en),
      .gated_clk   (train_clk)
    );

    always_ff @(posedge train_clk) begin
      for (int p = 0; p < NAGU; p++) begin
        if (push[p]) begin
          queue_row[tail + req_rank[p]]  <= req_row[p];
          queue_tag[tail + req_rank[p]]  <= tr_tag[TAG_W5*p +: TAG_W5];
          queue_addr[tail + req_rank[p]] <= tr_addr[ADDR_W*p +: ADDR_W];
        end
      end
    end

    // read-modify-write; consecutive updates of one row take the word still in the write register
    logic [WORD_W-1:0]  old_word;
    logic [1:0]         old_conf;
    logic [8:0]         old_stride;
    logic [ADDR_W-1:0]  delta;
    logic               delta_fits;
    logic               tag_hit;
    logic [1:0]         new_conf;
    logic [8:0]         new_stride;

    always_comb begin
      old_word   = update_chained ? write_word : bank_data[b];
      old_conf   = old_word[CONF_LSB +: 2];
      old_stride = old_word[STRIDE_LSB +: 9];
      tag_hit    = old_word[TAG_LSB +: TAG_W5] == update_tag;
      delta      = update_addr - old_word[ADDR_W-1:0];
      delta_fits = (delta[ADDR_W-1:8] == '0) | (delta[ADDR_W-1:8] == '1);
      new_conf   = '0;
      new_stride = '0;
      if (tag_hit) begin
        if (delta_fits && delta[8:0] == old_stride) begin
          new_conf   = (old_conf == 2'd3) ? 2'd3 : old_conf + 1'b1;
          new_stride = old_stride;
        end else if (old_conf != 2'd0) begin
          new_conf   = old_conf - 1'b1;
          new_stride = old_stride;
        end else if (delta_fits) begin
          new_stride = delta[8:0];
        end
      end
    end

    always_ff @(posedge train_clk) begin
      update_row       <= head_row;
      update_tag       <= head_tag;
      update_addr      <= head_addr;
      write_row       <= update_row;
      write_word      <= {new_conf, update_tag, new_stride, update_addr};
      landed_data <= write_word;
    end

    // write port: the sweep, then training
    assign wr_en   = sweeping | write_valid;
    assign wr_addr = sweeping ? sweep_row : write_row;
    assign wr_data = sweeping ? '0 : write_word;

    rfp_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ('1)
    );
  end

  // lane results of D1
  logic [NDISP-1:0]  lane_ok;
  logic [NDISP-1:0]  lane_conflict;
  logic [2:0]        conflicts;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      lane_ok[i]       = lane_first[i] & ~bank_steal[lane_bank[i]];
      lane_conflict[i] = lane_live[i] & ~lane_ok[i];
    end
    conflicts = 3'(lane_conflict[0]) + 3'(lane_conflict[1]) + 3'(lane_conflict[2]) + 3'(lane_conflict[3]);
  end

  // D2 lane registers
  logic [NDISP-1:0]              d2_ok;
  logic [NDISP-1:0][BANKS-1:0]   d2_select;
  logic [NDISP-1:0][TAG_W5-1:0]  d2_tag;
  logic [NDISP-1:0][3:0]         d2_pending;
  logic [2:0]                    d2_conflicts;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_ok        <= '0;
      d2_conflicts <= '0;
    end else begin
      d2_ok        <= lane_ok;
      d2_conflicts <= conflicts;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDISP; i++) begin
      d2_select[i]  <= BANKS'(1) << lane_bank[i];
      d2_tag[i]     <= lane_tag[i];
      d2_pending[i] <= bank_pending[lane_bank[i]] + 1'b1;
    end
  end

  // bank crossbar, registered straight after
  logic [NDISP-1:0][WORD_W-1:0]  d2_word;
  logic [NDISP-1:0]              d3_ok;
  logic [NDISP-1:0][WORD_W-1:0]  d3_word;
  logic [NDISP-1:0][TAG_W5-1:0]  d3_tag;
  logic [NDISP-1:0][3:0]         d3_pending;
  logic [2:0]                    d3_conflicts;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      d2_word[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        d2_word[i] = d2_word[i] | ({WORD_W{d2_select[i][b]}} & bank_data[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_ok        <= '0;
      d3_conflicts <= '0;
    end else begin
      d3_ok        <= d2_ok;
      d3_conflicts <= d2_conflicts;
    end
  end

  always_ff @(posedge clk) begin
    d3_word    <= d2_word;
    d3_tag     <= d2_tag;
    d3_pending <= d2_pending;
  end

  // D3 tag check and prediction: last + stride * (1 + instances in flight).
  // The offset fits 14 bits, so the upper address bits only take -1, 0 or +1, prepared early.
  logic [NDISP-1:0]                 d3_hit;
  logic [NDISP-1:0][4:0]            d3_steps;
  logic [NDISP-1:0][13:0]           d3_offset;
  logic [NDISP-1:0][14:0]           d3_low;
  logic [NDISP-1:0][ADDR_W-15:0]    d3_upper;
  logic [NDISP-1:0][ADDR_W-15:0]    d3_upper_up;
  logic [NDISP-1:0][ADDR_W-15:0]    d3_upper_down;
  logic [NDISP-1:0][ADDR_W-1:0]     d3_predict;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      d3_hit[i]        = d3_ok[i] & (d3_word[i][TAG_LSB +: TAG_W5] == d3_tag[i]);
      d3_steps[i]      = 5'(d3_count[4*i +: 4]) + 5'(d3_pending[i]);
      d3_offset[i]     = stride_times(d3_word[i][STRIDE_LSB +: 9], d3_steps[i]);
      d3_low[i]        = {1'b0, d3_word[i][13:0]} + {1'b0, d3_offset[i]};
      d3_upper[i]      = d3_word[i][ADDR_W-1:14];
      d3_upper_up[i]   = d3_upper[i] + 1'b1;
      d3_upper_down[i] = d3_upper[i] - 1'b1;
      if (d3_low[i][14] == d3_offset[i][13]) begin
        d3_predict[i] = {d3_upper[i], d3_low[i][13:0]};
      end else if (d3_low[i][14]) begin
        d3_predict[i] = {d3_upper_up[i], d3_low[i][13:0]};
      end else begin
        d3_predict[i] = {d3_upper_down[i], d3_low[i][13:0]};
      end
    end
  end

  logic [2:0] d4_conflicts;

  always_ff @(posedge clk) begin
    if (rst) begin
      str_valid    <= '0;
      d4_conflicts <= '0;
    end else begin
      str_valid    <= d3_hit;
      d4_conflicts <= d3_conflicts;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDISP; i++) begin
      str_conf[2*i +: 2]          <= d3_word[i][CONF_LSB +: 2];
      str_addr[ADDR_W*i +: ADDR_W] <= d3_predict[i];
    end
  end

  assign ev_conflict = d4_conflicts;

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
