`timescale 1ns/1ps

// One monitor sits in every clock-gating cell. On an LQ-record gate it compares the enable that the cell latches at
// each rising edge with the one that the bench derives from the pins. The testbench itself must not reach inside the
// design, so this file is not in its file list. A build that adds it runs the bench with +gate_monitor.
module rfp_gate_monitor
  import rfp_ref_pkg::*;
(
  input wire clock,
  input wire enable,
  input wire test_enable
);

  int group;

  initial begin
    group = lq_gate_group($sformatf("%m"));
    lq_gate_cells++;
    if (group >= 0)
      lq_gate_found[group]++;
  end

  always @(posedge clock)
    if (group >= 0 && lq_gate_judging && test_enable === 1'b0) begin
      lq_gate_checked[group]++;
      if (enable === 1'b1)
        lq_gate_opened[group]++;
      if (enable !== lq_gate_expected[group]) begin
        lq_gate_errors++;
        if (lq_gate_errors <= 20)
          $display("ERROR cycle %0d (%0t): the LQ-record gate of rows %0d to %0d has enable %b, expected %b",
                   lq_gate_cycle, $realtime, 8 * group, 8 * group + 7, enable, lq_gate_expected[group]);
      end
    end

endmodule

bind ICGx1_ASAP7_75t_L rfp_gate_monitor u_gate_monitor (.clock(CLK), .enable(ENA), .test_enable(SE));
