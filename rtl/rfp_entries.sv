module rfp_entries
  import rfp_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // allocation per entry group and LQ-ID kills, in D4
  input  logic [3:0]                alloc_valid,
  input  logic [27:0]               alloc_lqid,
  input  logic [191:0]              alloc_addr,
  input  logic [3:0]                kill_valid,
  input  logic [27:0]               kill_lqid,

  // I0 pins
  input  logic [2:0]                inv_valid,
  input  logic [125:0]              inv_line,
  input  logic                      inv_all,

  // probe issue in S1 (lane k carries bank k)
  input  logic [1:0]                probe_issue,
  input  logic [13:0]               probe_issue_tag,

  // fill registers, valid in F1
  input  logic [1:0]                f1_valid,
  input  logic [1:0]                f1_ok,
  input  logic [13:0]               f1_tag,
  input  logic [83:0]               f1_line,

  // frees by the load pipes in A2, one-hot per pipe
  input  logic [3*ENTRIES-1:0]      a2_free,

  // entry array
  output logic [ENTRIES-1:0]        ent_live,
  output logic [ENTRIES-1:0]        ent_wait,
  output logic [ENTRIES-1:0]        ent_probed,
  output logic [ENTRIES-1:0]        ent_filled,
  output logic [ENTRIES*LQID_W-1:0] ent_lqid,
  output logic [ENTRIES*ADDR_W-1:0] ent_addr,

  // entries killed by an invalidate in I1 (combinational)
  output logic [ENTRIES-1:0]        inv_kill,
  output logic                      i1_all,

  output logic [2:0]                ev_alloc,
  output logic [2:0]                ev_drop,
  output logic [2:0]                ev_inval
);

  localparam int GROUP = ENTRIES / 4;

  // entry state, one flop per state and none set for FREE
  logic [ENTRIES-1:0] st_wait;
  logic [ENTRIES-1:0] st_probed;
  logic [ENTRIES-1:0] st_filled;
  logic [ENTRIES-1:0] st_dead;
  logic [ENTRIES-1:0] st_free;

  assign st_free    = ~(st_wait | st_probed | st_filled | st_dead);
  assign ent_wait   = st_wait;
  assign ent_probed = st_probed;
  assign ent_filled = st_filled;
  assign ent_live   = st_wait | st_probed | st_filled;

  // invalidate registers
  logic [2:0]   i1_valid;
  logic [125:0] i1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= '0;
      i1_all   <= 1'b0;
    end else begin
      i1_valid <= inv_valid;
      i1_all   <= inv_all;
    end
  end

  always_ff @(posedge clk) begin
    i1_line <= inv_line;
  end

  assign ev_inval = 3'(i1_valid[0]) + 3'(i1_valid[1]) + 3'(i1_valid[2]) + 3'(i1_all);

  // lowest free entry of each group
  logic [ENTRIES-1:0] first_free;
  logic [3:0]         group_has_free;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [GROUP-1:0] free;
    logic [GROUP-1:0] first;

    for (genvar i = 0; i < GROUP; i++) begin : g_member
      assign free[i] = st_free[4*i+g];
      assign first_free[4*i+g] = first[i];
    end

    assign first = free & (~free + GROUP'(1));

    assign group_has_free[g] = |free;
  end

  logic [3:0] granted;
  logic [3:0] dropped;

  assign granted = alloc_valid & group_has_free;
  assign dropped = alloc_valid & ~group_has_free;

  always_comb begin
    ev_alloc = '0;
    ev_drop  = '0;
    for (int g = 0; g < 4; g++) begin
      ev_alloc = ev_alloc + 3'(granted[g]);
      ev_drop  = ev_drop + 3'(dropped[g]);
    end
  end

  // per-entry events and next state
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int G = e % 4;
    localparam int B = e % 2;
    localparam logic [TAG_W-1:0] NUMBER = TAG_W'(e);

    logic [LQID_W-1:0] lqid;
    logic [ADDR_W-1:0] addr;
    logic [LINE_W-1:0] line;
    logic              alloc;
    logic              probe;
    logic              fill;
    logic              lqid_kill;
    logic              kill;
    logic [2:0]        inv_hit;
    logic [5:0]        low_bits;
    logic              addr_clk;
    logic              line_clk;

    assign alloc = alloc_valid[G] & first_free[e];
    assign probe = probe_issue[B] & (probe_issue_tag[TAG_W*B +: TAG_W] == NUMBER);
    assign fill  = f1_valid[B] & (f1_tag[TAG_W*B +: TAG_W] == NUMBER);

    always_comb begin
      lqid_kill = 1'b0;
      for (int k = 0; k < NDISP; k++) begin
        lqid_kill = lqid_kill | (kill_valid[k] & (kill_lqid[LQID_W*k +: LQID_W] == lqid));
      end
    end

    // before the fill only the page-offset bits of the line are known
    assign low_bits = st_filled[e] ? line[5:0] : addr[11:6];

    for (genvar l = 0; l < NINV; l++) begin : g_lane
      logic low_equal;
      logic high_equal;

      assign low_equal  = i1_line[LINE_W*l +: 6] == low_bits;
      assign high_equal = i1_line[LINE_W*l+6 +: LINE_W-6] == line[LINE_W-1:6];
      assign inv_hit[l] = i1_valid[l] & low_equal & (high_equal | ~st_filled[e]);
    end

    assign inv_kill[e] = ent_live[e] & (i1_all | (|inv_hit));

    assign kill = inv_kill[e] | lqid_kill | a2_free[e] | a2_free[ENTRIES+e] | a2_free[2*ENTRIES+e];

    always_ff @(posedge clk) begin
      if (rst) begin
        st_wait[e]   <= 1'b0;
        st_probed[e] <= 1'b0;
        st_filled[e] <= 1'b0;
        st_dead[e]   <= 1'b0;
      end else begin
        st_wait[e]   <= alloc | (st_wait[e] & ~probe & ~kill);
        st_probed[e] <= (st_wait[e] & probe & ~kill) | (st_probed[e] & ~fill & ~kill);
        st_filled[e] <= (st_probed[e] & fill & f1_ok[B] & ~kill) | (st_filled[e] & ~kill);
        st_dead[e]   <= (st_wait[e] & probe & kill) | (st_probed[e] & ~fill & kill) | (st_dead[e] & ~fill);
      end
    end

    // prediction and line registers
    rfp_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (alloc),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      lqid <= alloc_lqid[LQID_W*G +: LQID_W];
      addr <= alloc_addr[ADDR_W*G +: ADDR_W];
    end

    rfp_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (fill & f1_ok[B] & st_probed[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= f1_line[LINE_W*B +: LINE_W];
    end

    assign ent_lqid[LQID_W*e +: LQID_W] = lqid;
    assign ent_addr[ADDR_W*e +: ADDR_W] = addr;
  end

  // protocol checks
  for (genvar k = 0; k < NPROBE; k++) begin : g_check_lane
    // a fill may find its entry FREE when it answers a probe sent before a core reset
    a_fill_state : assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      f1_valid[k] |-> (int'(f1_tag[TAG_W*k +: TAG_W]) < ENTRIES) && !1'((st_wait | st_filled) >> f1_tag[TAG_W*k +: TAG_W])
    );

    a_probe_state : assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      probe_issue[k] |-> 1'(st_wait >> probe_issue_tag[TAG_W*k +: TAG_W])
    );
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_check_unique
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_other
      a_lqid_unique : assert property (
        @(posedge clk) disable iff (rst !== 1'b0)
        !(ent_live[i] && ent_live[j] && ent_lqid[LQID_W*i +: LQID_W] == ent_lqid[LQID_W*j +: LQID_W])
      );
    end
  end

endmodule
