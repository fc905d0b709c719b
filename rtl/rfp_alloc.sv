module rfp_alloc
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // lanes and predictions, valid in D4
  input  logic [3:0]   d4_valid,
  input  logic [27:0]  d4_lqid,
  input  logic [3:0]   str_valid,
  input  logic [7:0]   str_conf,
  input  logic [191:0] str_addr,
  input  logic [3:0]   ctx_valid,
  input  logic [7:0]   ctx_conf,
  input  logic [191:0] ctx_addr,
  input  logic         sweep_busy,

  input  logic         cfg_enable,
  input  logic         cfg_stride_en,
  input  logic         cfg_context_en,
  input  logic [1:0]   cfg_stride_thresh,
  input  logic [1:0]   cfg_context_thresh,

  // allocation request of each entry group (entry % 4), combinational in D4
  output logic [3:0]   alloc_valid,
  output logic [27:0]  alloc_lqid,
  output logic [191:0] alloc_addr,

  // LQ-ID kill of each dispatched lane, combinational in D4
  output logic [3:0]   kill_valid,
  output logic [27:0]  kill_lqid,

  output logic [2:0]   ev_predict
);

  localparam int GROUPS = 4;

  // usable prediction of each lane; stride wins over context
  logic [NDISP-1:0]             stride_ok;
  logic [NDISP-1:0]             context_ok;
  logic [NDISP-1:0]             predict;
  logic [NDISP-1:0][ADDR_W-1:0] lane_addr;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      stride_ok[i]  = cfg_stride_en & str_valid[i] & (str_conf[2*i +: 2] >= cfg_stride_thresh);
      context_ok[i] = cfg_context_en & ctx_valid[i] & (ctx_conf[2*i +: 2] >= cfg_context_thresh);
      predict[i]    = cfg_enable & ~sweep_busy & d4_valid[i] & (stride_ok[i] | context_ok[i]);
      lane_addr[i]  = stride_ok[i] ? str_addr[ADDR_W*i +: ADDR_W] : ctx_addr[ADDR_W*i +: ADDR_W];
    end
  end

  // pack predicting lanes in lane order onto the groups from the rotating pointer
  logic [1:0]                     pointer;
  logic [NDISP-1:0][1:0]          lane_group;
  logic [GROUPS-1:0][NDISP-1:0]   group_lane;
  logic [2:0]                     predictions;

  always_comb begin
    for (int i = 0; i < NDISP; i++) begin
      lane_group[i] = pointer;
      for (int j = 0; j < i; j++) begin
        lane_group[i] = lane_group[i] + 2'(predict[j]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < NDISP; i++) begin
        group_lane[g][i] = predict[i] & (lane_group[i] == 2'(g));
      end
    end
    predictions = 3'(predict[0]) + 3'(predict[1]) + 3'(predict[2]) + 3'(predict[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + predictions[1:0];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      alloc_valid[g]                   = |group_lane[g];
      alloc_lqid[LQID_W*g +: LQID_W]   = '0;
      alloc_addr[ADDR_W*g +: ADDR_W]   = '0;
      for (int i = 0; i < NDISP; i++) begin
        alloc_lqid[LQID_W*g +: LQID_W] = alloc_lqid[LQID_W*g +: LQID_W] | ({LQID_W{group_lane[g][i]}} & d4_lqid[LQID_W*i +: LQID_W]);
        alloc_addr[ADDR_W*g +: ADDR_W] = alloc_addr[ADDR_W*g +: ADDR_W] | ({ADDR_W{group_lane[g][i]}} & lane_addr[i]);
      end
    end
  end

  // every dispatched lane kills older entries of its LQ ID
  assign kill_valid = d4_valid;
  assign kill_lqid  = d4_lqid;

  assign ev_predict = predictions;

endmodule
