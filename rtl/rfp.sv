module rfp
  import rfp_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [3:0]   disp_valid,
  input  logic [191:0] disp_pc,
  input  logic [27:0]  disp_lqid,

  input  logic [2:0]   agu_valid,
  input  logic [20:0]  agu_lqid,
  input  logic [143:0] agu_addr,
  input  logic [5:0]   agu_size,
  input  logic [2:0]   agu_signed,

  input  logic [2:0]   inv_valid,
  input  logic [125:0] inv_line,
  input  logic         inv_all,

  input  logic [2:0]   probe_slot_free,
  output logic [1:0]   probe_valid,
  output logic [3:0]   probe_slot,
  output logic [95:0]  probe_addr,
  output logic [13:0]  probe_tag,

  input  logic [1:0]   fill_valid,
  input  logic [1:0]   fill_ok,
  input  logic [13:0]  fill_tag,
  input  logic [127:0] fill_data,
  input  logic [83:0]  fill_line,

  output logic [2:0]   cmpl_valid,
  output logic [2:0]   cmpl_hit,
  output logic [20:0]  cmpl_lqid,
  output logic [191:0] cmpl_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // resets
  logic rst_n_sync;
  logic rst;
  logic rst_reg_n_sync;
  logic rst_reg;

  rfp_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

  rfp_sync u_rst_reg_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (rst_reg_n_sync)
  );

  always_ff @(posedge clk_reg) begin
    rst_reg <= ~rst_reg_n_sync;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // register-port configuration
  logic       cfg_enable;
  logic       cfg_stride_en;
  logic       cfg_context_en;
  logic [1:0] cfg_stride_thresh;
  logic [1:0] cfg_context_thresh;

  // event counts
  logic [2:0] ev_lookup;
  logic [2:0] ev_conflict;
  logic [2:0] ev_predict;
  logic [2:0] ev_alloc;
  logic [2:0] ev_drop;
  logic [1:0] ev_probe;
  logic [1:0] ev_fill;
  logic [1:0] ev_hit;
  logic [1:0] ev_replay;
  logic [2:0] ev_inval;
  logic [2:0] ev_tdrop_stride;
  logic [2:0] ev_tdrop_context;
  logic       sweep_busy;
  logic       stride_sweep_busy;
  logic       context_sweep_busy;

  assign sweep_busy = stride_sweep_busy | context_sweep_busy;

  // dispatch lanes
  logic [3:0]   d1_valid;
  logic [191:0] d1_pc;
  logic [35:0]  d1_ctx_index;
  logic [31:0]  d1_ctx_tag;
  logic [15:0]  d3_count;
  logic [3:0]   d4_valid;
  logic [27:0]  d4_lqid;

  // predictions, valid in D4
  logic [3:0]   str_valid;
  logic [7:0]   str_conf;
  logic [191:0] str_addr;
  logic [3:0]   ctx_valid;
  logic [7:0]   ctx_conf;
  logic [191:0] ctx_addr;

  // training, valid in T2 (the cycle after A1)
  logic [2:0]   tr_valid;
  logic [29:0]  tr_stride_row;
  logic [14:0]  tr_stride_tag;
  logic [26:0]  tr_ctx_index;
  logic [23:0]  tr_ctx_tag;
  logic [23:0]  tr_ctx_low;
  logic [5:0]   tr_ctx_conf;
  logic [143:0] tr_addr;

  // AGU registers of each load pipe, valid in A1
  logic [2:0]   a1_valid;
  logic [20:0]  a1_lqid;
  logic [143:0] a1_addr;

  // allocation, per entry group, in D4
  logic [3:0]   alloc_valid;
  logic [27:0]  alloc_lqid;
  logic [191:0] alloc_addr;
  logic [3:0]   kill_valid;
  logic [27:0]  kill_lqid;

  // entry array
  logic [ENTRIES-1:0]        ent_live;
  logic [ENTRIES-1:0]        ent_wait;
  logic [ENTRIES-1:0]        ent_probed;
  logic [ENTRIES-1:0]        ent_filled;
  logic [ENTRIES*LQID_W-1:0] ent_lqid;
  logic [ENTRIES*ADDR_W-1:0] ent_addr;
  logic [ENTRIES-1:0]        inv_kill;
  logic                      i1_all;

  // probe issue, in S1
  logic [1:0]  probe_issue;
  logic [13:0] probe_issue_tag;

  // fill registers
  logic [1:0]   f1_valid;
  logic [1:0]   f1_ok;
  logic [13:0]  f1_tag;
  logic [83:0]  f1_line;
  logic [127:0] f1_data;
  logic [127:0] f2_data;

  // buffer reads and frees of each load pipe
  logic [2:0]           rd_en;
  logic [20:0]          rd_entry;
  logic [191:0]         rd_data_bank0;
  logic [191:0]         rd_data_bank1;
  logic [3*ENTRIES-1:0] a2_free;
  logic [2:0]           a2_hit;
  logic [2:0]           a2_valid;

  rfp_dispatch u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_pc        (disp_pc),
    .disp_lqid      (disp_lqid),
    .d1_valid       (d1_valid),
    .d1_pc          (d1_pc),
    .d1_ctx_index   (d1_ctx_index),
    .d1_ctx_tag     (d1_ctx_tag),
    .d3_count       (d3_count),
    .d4_valid       (d4_valid),
    .d4_lqid        (d4_lqid),
    .ctx_valid      (ctx_valid),
    .ctx_conf       (ctx_conf),
    .ctx_addr       (ctx_addr),
    .a1_valid       (a1_valid),
    .a1_lqid        (a1_lqid),
    .a1_addr        (a1_addr),
    .tr_valid       (tr_valid),
    .tr_stride_row  (tr_stride_row),
    .tr_stride_tag  (tr_stride_tag),
    .tr_ctx_index   (tr_ctx_index),
    .tr_ctx_tag     (tr_ctx_tag),
    .tr_ctx_low     (tr_ctx_low),
    .tr_ctx_conf    (tr_ctx_conf),
    .tr_addr        (tr_addr),
    .ev_lookup      (ev_lookup)
  );

  rfp_stride_pred u_stride (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .d1_valid       (d1_valid),
    .d1_pc          (d1_pc),
    .d3_count       (d3_count),
    .tr_valid       (tr_valid),
    .tr_row         (tr_stride_row),
    .tr_tag         (tr_stride_tag),
    .tr_addr        (tr_addr),
    .str_valid      (str_valid),
    .str_conf       (str_conf),
    .str_addr       (str_addr),
    .sweep_busy     (stride_sweep_busy),
    .ev_conflict    (ev_conflict),
    .ev_tdrop       (ev_tdrop_stride)
  );

  rfp_context_pred u_context (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .d1_valid       (d1_valid),
    .d1_pc          (d1_pc),
    .d1_ctx_index   (d1_ctx_index),
    .d1_ctx_tag     (d1_ctx_tag),
    .a1_valid       (a1_valid),
    .a1_addr        (a1_addr),
    .tr_valid       (tr_valid),
    .tr_index       (tr_ctx_index),
    .tr_tag         (tr_ctx_tag),
    .tr_low         (tr_ctx_low),
    .tr_conf        (tr_ctx_conf),
    .tr_addr        (tr_addr),
    .ctx_valid      (ctx_valid),
    .ctx_conf       (ctx_conf),
    .ctx_addr       (ctx_addr),
    .sweep_busy     (context_sweep_busy),
    .ev_tdrop       (ev_tdrop_context)
  );

  rfp_alloc u_alloc (
    .clk                (clk),
    .rst                (rst),
    .d4_valid           (d4_valid),
    .d4_lqid            (d4_lqid),
    .str_valid          (str_valid),
    .str_conf           (str_conf),
    .str_addr           (str_addr),
    .ctx_valid          (ctx_valid),
    .ctx_conf           (ctx_conf),
    .ctx_addr           (ctx_addr),
    .sweep_busy         (sweep_busy),
    .cfg_enable         (cfg_enable),
    .cfg_stride_en      (cfg_stride_en),
    .cfg_context_en     (cfg_context_en),
    .cfg_stride_thresh  (cfg_stride_thresh),
    .cfg_context_thresh (cfg_context_thresh),
    .alloc_valid        (alloc_valid),
    .alloc_lqid         (alloc_lqid),
    .alloc_addr         (alloc_addr),
    .kill_valid         (kill_valid),
    .kill_lqid          (kill_lqid),
    .ev_predict         (ev_predict)
  );

  rfp_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_lqid      (alloc_lqid),
    .alloc_addr      (alloc_addr),
    .kill_valid      (kill_valid),
    .kill_lqid       (kill_lqid),
    .inv_valid       (inv_valid),
    .inv_line        (inv_line),
    .inv_all         (inv_all),
    .probe_issue     (probe_issue),
    .probe_issue_tag (probe_issue_tag),
    .f1_valid        (f1_valid),
    .f1_ok           (f1_ok),
    .f1_tag          (f1_tag),
    .f1_line         (f1_line),
    .a2_free         (a2_free),
    .ent_live        (ent_live),
    .ent_wait        (ent_wait),
    .ent_probed      (ent_probed),
    .ent_filled      (ent_filled),
    .ent_lqid        (ent_lqid),
    .ent_addr        (ent_addr),
    .inv_kill        (inv_kill),
    .i1_all          (i1_all),
    .ev_alloc        (ev_alloc),
    .ev_drop         (ev_drop),
    .ev_inval        (ev_inval)
  );

  rfp_probe #(
    .ENTRIES (ENTRIES)
  ) u_probe (
    .clk             (clk),
    .rst             (rst),
    .probe_slot_free (probe_slot_free),
    .ent_wait        (ent_wait),
    .ent_addr        (ent_addr),
    .probe_issue     (probe_issue),
    .probe_issue_tag (probe_issue_tag),
    .probe_valid     (probe_valid),
    .probe_slot      (probe_slot),
    .probe_addr      (probe_addr),
    .probe_tag       (probe_tag),
    .ev_probe        (ev_probe)
  );

  rfp_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .fill_valid    (fill_valid),
    .fill_ok       (fill_ok),
    .fill_tag      (fill_tag),
    .fill_data     (fill_data),
    .fill_line     (fill_line),
    .f1_valid      (f1_valid),
    .f1_ok         (f1_ok),
    .f1_tag        (f1_tag),
    .f1_line       (f1_line),
    .f1_data       (f1_data),
    .f2_data       (f2_data),
    .rd_en         (rd_en),
    .rd_entry      (rd_entry),
    .rd_data_bank0 (rd_data_bank0),
    .rd_data_bank1 (rd_data_bank1),
    .ev_fill       (ev_fill)
  );

  for (genvar p = 0; p < NAGU; p++) begin : g_match
    rfp_match #(
      .ENTRIES (ENTRIES)
    ) u_match (
      .clk           (clk),
      .rst           (rst),
      .agu_valid     (agu_valid[p]),
      .agu_lqid      (agu_lqid[LQID_W*p +: LQID_W]),
      .agu_addr      (agu_addr[ADDR_W*p +: ADDR_W]),
      .agu_size      (agu_size[2*p +: 2]),
      .agu_signed    (agu_signed[p]),
      .a1_valid      (a1_valid[p]),
      .a1_lqid       (a1_lqid[LQID_W*p +: LQID_W]),
      .a1_addr       (a1_addr[ADDR_W*p +: ADDR_W]),
      .ent_live      (ent_live),
      .ent_probed    (ent_probed),
      .ent_filled    (ent_filled),
      .ent_lqid      (ent_lqid),
      .ent_addr      (ent_addr),
      .inv_kill      (inv_kill),
      .i1_all        (i1_all),
      .f1_valid      (f1_valid),
      .f1_ok         (f1_ok),
      .f1_tag        (f1_tag),
      .f1_data       (f1_data),
      .f2_data       (f2_data),
      .rd_en         (rd_en[p]),
      .rd_entry      (rd_entry[TAG_W*p +: TAG_W]),
      .rd_data_bank0 (rd_data_bank0[DATA_W*p +: DATA_W]),
      .rd_data_bank1 (rd_data_bank1[DATA_W*p +: DATA_W]),
      .a2_valid      (a2_valid[p]),
      .a2_hit        (a2_hit[p]),
      .a2_free       (a2_free[ENTRIES*p +: ENTRIES]),
      .cmpl_valid    (cmpl_valid[p]),
      .cmpl_hit      (cmpl_hit[p]),
      .cmpl_lqid     (cmpl_lqid[LQID_W*p +: LQID_W]),
      .cmpl_data     (cmpl_data[DATA_W*p +: DATA_W])
    );
  end

  // counted in A2, where the completion is decided
  logic [2:0] a2_replay;

  assign a2_replay = a2_valid & ~a2_hit;

  always_comb begin
    ev_hit    = 2'(a2_hit[0]) + 2'(a2_hit[1]) + 2'(a2_hit[2]);
    ev_replay = 2'(a2_replay[0]) + 2'(a2_replay[1]) + 2'(a2_replay[2]);
  end

  rfp_regport #(
    .ENTRIES (ENTRIES)
  ) u_regport (
    .clk                (clk),
    .clk_reg            (clk_reg),
    .rst                (rst),
    .rst_reg            (rst_reg),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .ev_lookup          (ev_lookup),
    .ev_conflict        (ev_conflict),
    .ev_predict         (ev_predict),
    .ev_alloc           (ev_alloc),
    .ev_drop            (ev_drop),
    .ev_probe           (ev_probe),
    .ev_fill            (ev_fill),
    .ev_hit             (ev_hit),
    .ev_replay          (ev_replay),
    .ev_inval           (ev_inval),
    .ev_tdrop_stride    (ev_tdrop_stride),
    .ev_tdrop_context   (ev_tdrop_context),
    .sweep_busy         (sweep_busy),
    .cfg_enable         (cfg_enable),
    .cfg_stride_en      (cfg_stride_en),
    .cfg_context_en     (cfg_context_en),
    .cfg_stride_thresh  (cfg_stride_thresh),
    .cfg_context_thresh (cfg_context_thresh)
  );

endmodule
