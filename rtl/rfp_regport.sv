module rfp_regport
  import rfp_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst,
  input  logic        rst_reg,
  input  logic        scan_en,

  // register port, clk_reg
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // event counts, clk
  input  logic [2:0]  ev_lookup,
  input  logic [2:0]  ev_conflict,
  input  logic [2:0]  ev_predict,
  input  logic [2:0]  ev_alloc,
  input  logic [2:0]  ev_drop,
  input  logic [1:0]  ev_probe,
  input  logic [1:0]  ev_fill,
  input  logic [1:0]  ev_hit,
  input  logic [1:0]  ev_replay,
  input  logic [2:0]  ev_inval,
  input  logic [2:0]  ev_tdrop_stride,
  input  logic [2:0]  ev_tdrop_context,
  input  logic        sweep_busy,

  // configuration, clk
  output logic        cfg_enable,
  output logic        cfg_stride_en,
  output logic        cfg_context_en,
  output logic [1:0]  cfg_stride_thresh,
  output logic [1:0]  cfg_context_thresh
);

  // register-side handshake
  // The state bits are the request level (bit 0) and reg_ack (bit 1), so both leave flops and every
  // transition changes one bit.
  localparam logic [1:0] REG_IDLE = 2'b00;
  localparam logic [1:0] REG_REQ  = 2'b01;
  localparam logic [1:0] REG_ACK  = 2'b11;
  localparam logic [1:0] REG_DROP = 2'b10;

  logic [1:0]  reg_state;
  logic        reg_ack_sync;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_state <= REG_IDLE;
    end
    else begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_req && !reg_ack_sync)
            reg_state <= REG_REQ;
        end
        REG_REQ: begin
          if (reg_ack_sync)
            reg_state <= REG_ACK;
        end
        REG_ACK: begin
          if (!reg_req)
            reg_state <= REG_DROP;
        end
        REG_DROP: begin
          if (!reg_ack_sync)
            reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  assign reg_ack = reg_state[1];

  // held request and read data
  // These registers have no reset, so a reset of either domain cannot clear or upset a word that the
  // other domain is about to load.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg && reg_state == REG_IDLE && reg_req && !reg_ack_sync) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg && reg_state == REG_REQ && reg_ack_sync)
      reg_rdata <= read_hold;
  end

  // crossings
  logic core_req_sync;
  logic core_ack;

  rfp_sync u_req_sync (
    .clk (clk),
    .d   (reg_state[0]),
    .q   (core_req_sync)
  );

  rfp_sync u_ack_sync (
    .clk (clk_reg),
    .d   (core_ack),
    .q   (reg_ack_sync)
  );

  // core-side access
  logic access;
  logic write_access;

  assign access = !rst && core_req_sync && !core_ack;
  assign write_access = access && hold_write;

  always_ff @(posedge clk) begin
    if (rst)
      core_ack <= 1'b0;
    else
      core_ack <= core_req_sync;
  end

  // configuration
  logic [2:0] ctrl;
  logic [1:0] stride_thresh;
  logic [1:0] context_thresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 3'b111;
      stride_thresh <= 2'd2;
      context_thresh <= 2'd3;
    end
    else if (write_access && hold_addr == 8'h00) begin
      ctrl <= hold_wdata[2:0];
    end
    else if (write_access && hold_addr == 8'h01) begin
      stride_thresh <= hold_wdata[1:0];
      context_thresh <= hold_wdata[9:8];
    end
  end

  assign cfg_enable = ctrl[0];
  assign cfg_stride_en = ctrl[1];
  assign cfg_context_en = ctrl[2];
  assign cfg_stride_thresh = stride_thresh;
  assign cfg_context_thresh = context_thresh;

  // event registers
  // Events are registered before they are added, so the producers' late paths end here.
  localparam int COUNTERS = 11;

  logic [2:0] lookup_q;
  logic [2:0] conflict_q;
  logic [2:0] predict_q;
  logic [2:0] alloc_q;
  logic [2:0] drop_q;
  logic [1:0] probe_q;
  logic [1:0] fill_q;
  logic [1:0] hit_q;
  logic [1:0] replay_q;
  logic [2:0] inval_q;
  logic [2:0] tdrop_stride_q;
  logic [2:0] tdrop_context_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= '0;
      conflict_q <= '0;
      predict_q <= '0;
      alloc_q <= '0;
      drop_q <= '0;
      probe_q <= '0;
      fill_q <= '0;
      hit_q <= '0;
      replay_q <= '0;
      inval_q <= '0;
      tdrop_stride_q <= '0;
      tdrop_context_q <= '0;
    end
    else begin
      lookup_q <= ev_lookup;
      conflict_q <= ev_conflict;
      predict_q <= ev_predict;
      alloc_q <= ev_alloc;
      drop_q <= ev_drop;
      probe_q <= ev_probe;
      fill_q <= ev_fill;
      hit_q <= ev_hit;
      replay_q <= ev_replay;
      inval_q <= ev_inval;
      tdrop_stride_q <= ev_tdrop_stride;
      tdrop_context_q <= ev_tdrop_context;
    end
  end

  logic [3:0] increment [COUNTERS];

  assign increment[0] = 4'(lookup_q);
  assign increment[1] = 4'(conflict_q);
  assign increment[2] = 4'(predict_q);
  assign increment[3] = 4'(alloc_q);
  assign increment[4] = 4'(drop_q);
  assign increment[5] = 4'(probe_q);
  assign increment[6] = 4'(fill_q);
  assign increment[7] = 4'(hit_q);
  assign increment[8] = 4'(replay_q);
  assign increment[9] = 4'(inval_q);
  assign increment[10] = 4'(tdrop_stride_q) + 4'(tdrop_context_q);

  // counters
  logic                counter_select;
  logic [COUNTERS-1:0] counter_write;
  logic                any_event;
  logic                counter_enable;
  logic                counter_clk;
  logic [31:0]         counter [COUNTERS];

  assign counter_select = hold_addr[7:4] == 4'h1 && hold_addr[3:0] < 4'(COUNTERS);

  always_comb begin
    any_event = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_write[i] = write_access && counter_select && hold_addr[3:0] == 4'(i);
      any_event = any_event || increment[i] != 4'd0;
    end
  end

  // The gate also opens in reset, because the counters reset synchronously.
  assign counter_enable = rst || any_event || counter_write != '0;

  rfp_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst)
        counter[i] <= '0;
      else if (counter_write[i])
        counter[i] <= hold_wdata;
      else
        counter[i] <= counter[i] + 32'(increment[i]);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (hold_addr)
      8'h00: read_value[2:0] = ctrl;
      8'h01: begin
        read_value[1:0] = stride_thresh;
        read_value[9:8] = context_thresh;
      end
      8'h02: read_value[0] = sweep_busy;
      8'h03: read_value[7:0] = 8'(ENTRIES);
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_select && hold_addr[3:0] == 4'(i))
            read_value = counter[i];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      read_hold <= read_value;
  end

endmodule
