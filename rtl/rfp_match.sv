module rfp_match
  import rfp_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst,

  // A0 pins of this load pipe
  input  logic                      agu_valid,
  input  logic [6:0]                agu_lqid,
  input  logic [47:0]               agu_addr,
  input  logic [1:0]                agu_size,
  input  logic                      agu_signed,

  // AGU registers, valid in A1, for training
  output logic                      a1_valid,
  output logic [6:0]                a1_lqid,
  output logic [47:0]               a1_addr,

  // entry array
  input  logic [ENTRIES-1:0]        ent_live,
  input  logic [ENTRIES-1:0]        ent_probed,
  input  logic [ENTRIES-1:0]        ent_filled,
  input  logic [ENTRIES*LQID_W-1:0] ent_lqid,
  input  logic [ENTRIES*ADDR_W-1:0] ent_addr,
  input  logic [ENTRIES-1:0]        inv_kill,
  input  logic                      i1_all,

  // fill registers
  input  logic [1:0]                f1_valid,
  input  logic [1:0]                f1_ok,
  input  logic [13:0]               f1_tag,
  input  logic [127:0]              f1_data,
  // the F2 source is decided in A1 from the F1 registers
  input  logic [127:0]              f2_data,

  // buffer read: entry in A1, data in A2
  output logic                      rd_en,
  output logic [6:0]                rd_entry,
  input  logic [63:0]               rd_data_bank0,
  input  logic [63:0]               rd_data_bank1,

  // A2 decision
  output logic                      a2_valid,
  output logic                      a2_hit,
  output logic [ENTRIES-1:0]        a2_free,

  // A3 pins, registered
  output logic                      cmpl_valid,
  output logic                      cmpl_hit,
  output logic [6:0]                cmpl_lqid,
  output logic [63:0]               cmpl_data
);

  localparam int WORD_W = ADDR_W - 3;
  localparam int BYTES = DATA_W / 8;
  localparam int ENTRY_W = (ENTRIES > 64) ? 7 : (ENTRIES > 32) ? 6 : 5;

  // A1 registers
  logic [1:0] a1_size;
  logic       a1_signed;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= agu_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_lqid   <= agu_lqid;
    a1_addr   <= agu_addr;
    a1_size   <= agu_size;
    a1_signed <= agu_signed;
  end

  // LQ-ID match over every live entry, at most one hit
  logic [ENTRIES-1:0] match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign match[e] = ent_live[e] & (ent_lqid[LQID_W*e +: LQID_W] == a1_lqid);
  end

  // entry number and state of the match
  logic [ENTRY_W-1:0] entry;
  logic               matched;
  logic               filled;
  logic               probed;
  logic               killed;

  always_comb begin
    entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry | ({ENTRY_W{match[e]}} & ENTRY_W'(e));
    end
  end

  assign matched = |match;
  assign filled  = |(match & ent_filled);
  assign probed  = |(match & ent_probed);
  assign killed  = |(match & inv_kill);

  // the macro captures this address at the edge ending A1
  assign rd_en    = a1_valid & filled;
  assign rd_entry = TAG_W'(entry);

  // data source, one-hot: macro of either bank, F2 or F1 of either fill lane
  logic [NPROBE-1:0] fill_now;
  logic [1:0]        source_bank;
  logic [NPROBE-1:0] source_f2;
  logic [NPROBE-1:0] source_f1;

  // a fill in F1 now writes the macro on the edge of this read, so its word is taken from F2
  for (genvar k = 0; k < NPROBE; k++) begin : g_fill_lane
    assign fill_now[k]    = f1_valid[k] & (f1_tag[TAG_W*k +: TAG_W] == TAG_W'(entry));
    assign source_f2[k]   = probed & fill_now[k] & f1_ok[k];
    assign source_f1[k]   = probed & ~(|fill_now) & (entry[0] == 1'(k));
    assign source_bank[k] = filled & (entry[0] == 1'(k));
  end

  // shift and extension controls; byte 0 is always kept
  logic [2:0]       offset;
  logic [3:0]       length;
  logic             crossing;
  logic [BYTES-1:0] shift;
  logic [BYTES-1:1] keep;
  logic [BYTES-1:1] extend;
  logic [BYTES-1:0] sign_byte;
  logic [2:0]       last_byte;

  assign offset    = a1_addr[2:0];
  assign length    = 4'd1 << a1_size;
  assign crossing  = (4'(offset) + length) > 4'd8;
  assign last_byte = offset + 3'(length - 4'd1);

  for (genvar i = 0; i < BYTES; i++) begin : g_byte_control
    assign shift[i]     = offset == 3'(i);
    assign sign_byte[i] = last_byte == 3'(i);
  end

  for (genvar i = 1; i < BYTES; i++) begin : g_byte_extend
    assign keep[i]   = 4'(i) < length;
    assign extend[i] = a1_signed & ~keep[i];
  end

  // A2 registers
  logic [ENTRIES-1:0] a2_match;
  logic               a2_matched;
  logic [ENTRY_W-1:0] a2_entry;
  logic [LQID_W-1:0]  a2_lqid;
  logic [WORD_W-1:0]  a2_word;
  logic               a2_killed;
  logic               a2_crossing;
  logic [1:0]         a2_source_bank;
  logic [NPROBE-1:0]  a2_source_f2;
  logic [NPROBE-1:0]  a2_source_f1;
  logic [BYTES-1:0]   a2_shift;
  logic [BYTES-1:1]   a2_keep;
  logic [BYTES-1:1]   a2_extend;
  logic [BYTES-1:0]   a2_sign_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_match       <= match;
    a2_matched     <= matched;
    a2_entry       <= entry;
    a2_lqid        <= a1_lqid;
    a2_word        <= a1_addr[ADDR_W-1:3];
    a2_killed      <= killed;
    a2_crossing    <= crossing;
    a2_source_bank <= source_bank;
    a2_source_f2   <= source_f2;
    a2_source_f1   <= source_f1;
    a2_shift       <= shift;
    a2_keep        <= keep;
    a2_extend      <= extend;
    a2_sign_byte   <= sign_byte;
  end

  assign a2_free = a2_match & {ENTRIES{a2_valid}};

  // the predicted word is selected in A2 to keep the match fan-out off the macro address path;
  // a live entry is not reallocated before the end of A2, so its address is still in place
  logic [WORD_W-1:0] predicted;

  always_comb begin
    predicted = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      predicted = predicted | ({WORD_W{a2_match[e]}} & ent_addr[ADDR_W*e+3 +: WORD_W]);
    end
  end

  // hit decision; a pending fill must be in F1 during A2
  logic [NPROBE-1:0] arrived;
  logic              available;

  for (genvar k = 0; k < NPROBE; k++) begin : g_arrived
    assign arrived[k] = a2_source_f1[k] & f1_valid[k] & f1_ok[k] & (f1_tag[TAG_W*k +: TAG_W] == TAG_W'(a2_entry));
  end

  // A fill that reaches the pins with inv_all may already carry the word of the new translation, which a load
  // ordered before the change must not see, so the F1 word is not forwarded then.
  assign available = (|a2_source_bank) | (|a2_source_f2) | ((|arrived) & ~i1_all);
  assign a2_hit    = a2_valid & a2_matched & (a2_word == predicted) & ~a2_crossing & ~a2_killed & available;

  // data select
  logic [DATA_W-1:0] word;

  always_comb begin
    word = ({DATA_W{a2_source_f2[0]}} & f2_data[DATA_W-1:0])
         | ({DATA_W{a2_source_f2[1]}} & f2_data[2*DATA_W-1:DATA_W])
         | ({DATA_W{a2_source_f1[0]}} & f1_data[DATA_W-1:0])
         | ({DATA_W{a2_source_f1[1]}} & f1_data[2*DATA_W-1:DATA_W])
         | ({DATA_W{a2_source_bank[0]}} & rd_data_bank0)
         | ({DATA_W{a2_source_bank[1]}} & rd_data_bank1);
  end

  // byte shift and extension
  logic [DATA_W-1:0] shifted;
  logic              sign;
  logic [DATA_W-1:0] result;

  always_comb begin
    shifted = '0;
    sign    = 1'b0;
    for (int i = 0; i < BYTES; i++) begin
      for (int s = 0; s < BYTES - i; s++) begin
        shifted[8*i +: 8] = shifted[8*i +: 8] | ({8{a2_shift[s]}} & word[8*(i+s) +: 8]);
      end
      sign = sign | (a2_sign_byte[i] & word[8*i+7]);
    end
  end

  assign result[7:0] = {8{a2_hit}} & shifted[7:0];

  for (genvar i = 1; i < BYTES; i++) begin : g_byte
    assign result[8*i +: 8] = ({8{a2_keep[i] & a2_hit}} & shifted[8*i +: 8]) | {8{a2_extend[i] & a2_hit & sign}};
  end

  // A3 completion registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_valid <= 1'b0;
      cmpl_hit   <= 1'b0;
    end else begin
      cmpl_valid <= a2_valid;
      cmpl_hit   <= a2_hit;
    end
  end

  always_ff @(posedge clk) begin
    cmpl_lqid <= a2_lqid;
    cmpl_data <= result;
  end

endmodule
