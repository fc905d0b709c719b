`timescale 1ns/1ps

// The LQ record clears the context low bits and the confidence of a row at its D1 write, and they read as zero until
// its D4 write (the specification, LQ record). The interface lets an AGU address read a row only four or more cycles
// after its dispatch, when the D4 write has been made, so the pins never show the cleared value. This monitor sits in
// the dispatch unit and compares, at every edge, each row that the bench expects cleared with zero. Like the
// clock-gate monitor, it is not in the bench's file list, and a build that adds it runs the bench with +gate_monitor.
module rfp_record_monitor
  import rfp_ref_pkg::*;
#(
  parameter int ROWS   = 128,
  parameter int LOW_W  = 8,
  parameter int CONF_W = 2
) (
  input wire                         clock,
  input wire                         test_enable,
  input wire [ROWS-1:0][LOW_W-1:0]   low,
  input wire [ROWS-1:0][CONF_W-1:0]  conf
);

  initial begin
    lq_row_monitors++;
    lq_row_monitor_rows = ROWS;
  end

  always @(posedge clock)
    if (lq_gate_judging && test_enable === 1'b0)
      for (int r = 0; r < ROWS && r < LQ_ROWS; r++)
        if (lq_row_cleared[r]) begin
          lq_row_checked++;
          if (low[r] !== '0 || conf[r] !== '0) begin
            lq_row_errors++;
            if (lq_row_errors <= 20)
              $display("ERROR cycle %0d (%0t): LQ-record row %0d has context low bits %h and confidence %h between its D1 and D4 writes, expected zero",
                       lq_gate_cycle, $realtime, r, low[r], conf[r]);
          end
        end

endmodule

bind rfp_dispatch rfp_record_monitor #(.ROWS(ROWS), .LOW_W(LOW_W), .CONF_W(CONF_W)) u_record_monitor (
  .clock       (clk),
  .test_enable (scan_en),
  .low         (rec_low),
  .conf        (rec_conf)
);
