module rfp_buffer
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // F0 pins
  input  logic [1:0]   fill_valid,
  input  logic [1:0]   fill_ok,
  input  logic [13:0]  fill_tag,
  input  logic [127:0] fill_data,
  input  logic [83:0]  fill_line,

  // fill registers, valid in F1
  output logic [1:0]   f1_valid,
  output logic [1:0]   f1_ok,
  output logic [13:0]  f1_tag,
  output logic [83:0]  f1_line,
  output logic [127:0] f1_data,

  // fill registers, valid in F2
  output logic [127:0] f2_data,

  // reads of each load pipe: entry combinational in A1, data in A2 from both banks
  input  logic [2:0]   rd_en,
  input  logic [20:0]  rd_entry,
  output logic [191:0] rd_data_bank0,
  output logic [191:0] rd_data_bank1,

  output logic [1:0]   ev_fill
);

  // F1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= '0;
    end else begin
      f1_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_ok   <= fill_ok;
    f1_tag  <= fill_tag;
    f1_line <= fill_line;
    f1_data <= fill_data;
  end

  assign ev_fill = 2'(f1_valid[0]) + 2'(f1_valid[1]);

  // F2 word for the match bypass
  always_ff @(posedge clk) begin
    f2_data <= f1_data;
  end

  // macros, one copy of each bank per load pipe
  logic [DATA_W-1:0] read_data [2][NAGU];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;

    // a fill whose tag belongs to the other bank is a protocol error and is not written
    assign write = f1_valid[b] & f1_ok[b] & (f1_tag[TAG_W*b] == 1'(b));

    for (genvar p = 0; p < NAGU; p++) begin : g_copy
      logic read;

      assign read = rd_en[p] & (rd_entry[TAG_W*p] == 1'(b));

      rfp_sram_64x64 u_sram (
        .clk     (clk),
        .rd_en   (read),
        .rd_addr (rd_entry[TAG_W*p+1 +: TAG_W-1]),
        .rd_data (read_data[b][p]),
        .wr_en   (write),
        .wr_addr (f1_tag[TAG_W*b+1 +: TAG_W-1]),
        .wr_data (f1_data[DATA_W*b +: DATA_W]),
        .wr_mask ('1)
      );
    end
  end

  for (genvar p = 0; p < NAGU; p++) begin : g_pipe
    assign rd_data_bank0[DATA_W*p +: DATA_W] = read_data[0][p];
    assign rd_data_bank1[DATA_W*p +: DATA_W] = read_data[1][p];
  end

  // protocol checks
  for (genvar k = 0; k < NPROBE; k++) begin : g_check_lane
    a_fill_bank : assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      f1_valid[k] |-> f1_tag[TAG_W*k] == 1'(k)
    );
  end

endmodule
