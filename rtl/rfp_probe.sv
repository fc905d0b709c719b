module rfp_probe
  import rfp_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst,

  // S0 pins
  input  logic [2:0]                probe_slot_free,

  input  logic [ENTRIES-1:0]        ent_wait,
  input  logic [ENTRIES*ADDR_W-1:0] ent_addr,

  // probes loaded into the output registers at the end of S1
  output logic [1:0]                probe_issue,
  output logic [13:0]               probe_issue_tag,

  // S2 pins, registered
  output logic [1:0]                probe_valid,
  output logic [3:0]                probe_slot,
  output logic [95:0]               probe_addr,
  output logic [13:0]               probe_tag,

  output logic [1:0]                ev_probe
);

  localparam int ROWS = ENTRIES / 2;
  localparam int ENTRY_W = (ENTRIES > 64) ? 7 : (ENTRIES > 32) ? 6 : 5;
  localparam int ROW_W = ENTRY_W - 1;

  // free slots, valid in S1
  logic [NSLOT-1:0] s1_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_free <= '0;
    end else begin
      s1_free <= probe_slot_free;
    end
  end

  // staged candidate of each bank: one-hot over the rows of the bank (zero when empty), with its
  // address and row loaded at staging so that S1 has no select on the way to the probe registers
  logic [1:0]               candidate;
  logic [NPROBE*ADDR_W-1:0] candidate_addr;
  logic [ROW_W-1:0]         stage_row [NPROBE];

  for (genvar b = 0; b < NPROBE; b++) begin : g_bank
    logic [ROWS-1:0]   stage;
    logic [ADDR_W-1:0] stage_addr;
    logic [ROWS-1:0]   waiting;
    logic [ROWS-1:0]   others;
    logic [ROWS-1:0]   pick;
    logic [ADDR_W-1:0] pick_addr;
    logic [ROW_W-1:0]  pick_row;
    logic              restage;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign waiting[r] = ent_wait[2*r+b];
    end

    // a staged entry that is no longer waiting is dropped
    assign candidate[b] = |(stage & waiting);

    // lowest waiting entry other than the staged one, as x & -x
    assign others = waiting & ~stage;
    assign pick   = others & (~others + ROWS'(1));

    always_comb begin
      pick_addr = '0;
      pick_row  = '0;
      for (int r = 0; r < ROWS; r++) begin
        pick_addr = pick_addr | ({ADDR_W{pick[r]}} & ent_addr[ADDR_W*(2*r+b) +: ADDR_W]);
        pick_row  = pick_row | ({ROW_W{pick[r]}} & ROW_W'(r));
      end
    end

    assign restage = probe_issue[b] | ~candidate[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage <= '0;
      end else if (restage) begin
        stage <= pick;
      end
    end

    always_ff @(posedge clk) begin
      if (restage) begin
        stage_addr   <= pick_addr;
        stage_row[b] <= pick_row;
      end
    end

    assign candidate_addr[ADDR_W*b +: ADDR_W] = stage_addr;
    assign probe_issue_tag[TAG_W*b +: TAG_W]  = TAG_W'({stage_row[b], 1'(b)});
  end

  // slot steering
  logic [NSLOT-1:0] low_slot;
  logic [NSLOT-1:0] second_slot;
  logic             any_free;
  logic             two_free;
  logic             turn;
  logic             contest;
  logic [1:0]       slot [NPROBE];
  logic [NSLOT-1:0] other_free;

  assign low_slot[0] = s1_free[0];
  assign low_slot[1] = s1_free[1] & ~s1_free[0];
  assign low_slot[2] = s1_free[2] & ~s1_free[1] & ~s1_free[0];

  assign other_free = s1_free & ~low_slot;

  assign second_slot[0] = other_free[0];
  assign second_slot[1] = other_free[1] & ~other_free[0];
  assign second_slot[2] = other_free[2] & ~other_free[1] & ~other_free[0];

  assign any_free    = |s1_free;
  assign two_free    = |second_slot;
  assign contest     = candidate[0] & candidate[1] & any_free & ~two_free;

  always_comb begin
    probe_issue[0] = candidate[0] & any_free & ~(contest & turn);
    probe_issue[1] = candidate[1] & any_free & ~(contest & ~turn);
  end

  // lane 1 takes the second slot only when lane 0 issues too
  always_comb begin
    slot[0] = low_slot[2] ? 2'd2 : {1'b0, low_slot[1]};
    if (probe_issue[0]) begin
      slot[1] = second_slot[2] ? 2'd2 : {1'b0, second_slot[1]};
    end else begin
      slot[1] = slot[0];
    end
  end

  // bank 0 wins the first contest after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (contest) begin
      turn <= ~turn;
    end
  end

  assign ev_probe = 2'(probe_issue[0]) + 2'(probe_issue[1]);

  // S2 output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= '0;
    end else begin
      probe_valid <= probe_issue;
    end
  end

  logic [ROW_W-1:0] probe_row [NPROBE];

  always_ff @(posedge clk) begin
    probe_slot <= {slot[1], slot[0]};
    probe_addr <= candidate_addr;
    probe_row  <= stage_row;
  end

  assign probe_tag = {TAG_W'({probe_row[1], 1'b1}), TAG_W'({probe_row[0], 1'b0})};

endmodule
