`timescale 1ps/1ps

module xprop_tb #(
  parameter int ENTRIES = 64
);

  localparam int CLK_HIGH_PS = 454;
  localparam int CLK_LOW_PS = 455;
  localparam int REG_HALF_PS = 2500;
  localparam int RESET_CYCLES = 12;
  localparam int REG_RESET_CYCLES = 6;
  localparam int TRAFFIC_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 40;
  localparam int LOOPS = 3;
  localparam int HISTORY = 16;
  localparam int REPORT_LIMIT = 10;

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  initial begin
    #1300;
    forever #REG_HALF_PS clk_reg = ~clk_reg;
  end

  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [3:0]   disp_valid = '0;
  logic [191:0] disp_pc = '0;
  logic [27:0]  disp_lqid = '0;
  logic [2:0]   agu_valid = '0;
  logic [20:0]  agu_lqid = '0;
  logic [143:0] agu_addr = '0;
  logic [5:0]   agu_size = '0;
  logic [2:0]   agu_signed = '0;
  logic [2:0]   inv_valid = '0;
  logic [125:0] inv_line = '0;
  logic         inv_all = 1'b0;
  logic [2:0]   probe_slot_free = '0;
  logic [1:0]   fill_valid = '0;
  logic [1:0]   fill_ok = '0;
  logic [13:0]  fill_tag = '0;
  logic [127:0] fill_data = '0;
  logic [83:0]  fill_line = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire  [15:0]  scan_out;
  wire  [1:0]   probe_valid;
  wire  [3:0]   probe_slot;
  wire  [95:0]  probe_addr;
  wire  [13:0]  probe_tag;
  wire  [2:0]   cmpl_valid;
  wire  [2:0]   cmpl_hit;
  wire  [20:0]  cmpl_lqid;
  wire  [191:0] cmpl_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  rfp #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (1'b0),
    .scan_in         (16'b0),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_pc         (disp_pc),
    .disp_lqid       (disp_lqid),
    .agu_valid       (agu_valid),
    .agu_lqid        (agu_lqid),
    .agu_addr        (agu_addr),
    .agu_size        (agu_size),
    .agu_signed      (agu_signed),
    .inv_valid       (inv_valid),
    .inv_line        (inv_line),
    .inv_all         (inv_all),
    .probe_slot_free (probe_slot_free),
    .probe_valid     (probe_valid),
    .probe_slot      (probe_slot),
    .probe_addr      (probe_addr),
    .probe_tag       (probe_tag),
    .fill_valid      (fill_valid),
    .fill_ok         (fill_ok),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .fill_line       (fill_line),
    .cmpl_valid      (cmpl_valid),
    .cmpl_hit        (cmpl_hit),
    .cmpl_lqid       (cmpl_lqid),
    .cmpl_data       (cmpl_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // results
  int  control_unknowns = 0;
  int  data_unknowns = 0;
  int  core_cycles_checked = 0;
  int  reg_cycles_checked = 0;
  int  probes = 0;
  int  fills = 0;
  int  completions = 0;
  int  hits = 0;
  int  transfers = 0;
  int  failures = 0;
  bit  core_checking = 1'b0;
  bit  reg_checking = 1'b0;
  bit  traffic_done = 1'b0;
  bit  port_done = 1'b0;
  int  cycle = 0;

  task automatic report_unknown(string kind, string text);
    if (control_unknowns + data_unknowns < REPORT_LIMIT)
      $display("XPROP FAIL %0t ps, cycle %0d: %s unknown: %s", $time, cycle, kind, text);
  endtask

  // core-side outputs, in the middle of each clk cycle after rst_n has risen
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles_checked++;
      if ($isunknown(probe_valid)) begin
        report_unknown("control", $sformatf("probe_valid = %b", probe_valid));
        control_unknowns++;
      end
      if ($isunknown(cmpl_valid)) begin
        report_unknown("control", $sformatf("cmpl_valid = %b", cmpl_valid));
        control_unknowns++;
      end
      if ($isunknown(cmpl_hit)) begin
        report_unknown("control", $sformatf("cmpl_hit = %b", cmpl_hit));
        control_unknowns++;
      end
      if ($isunknown(scan_out)) begin
        report_unknown("control", $sformatf("scan_out = %b", scan_out));
        control_unknowns++;
      end
      for (int k = 0; k < 2; k++) begin
        if (probe_valid[k] === 1'b1 && $isunknown({probe_slot[2*k +: 2], probe_addr[48*k +: 48], probe_tag[7*k +: 7]})) begin
          report_unknown("data", $sformatf("probe lane %0d slot %b tag %h addr %h", k, probe_slot[2*k +: 2],
                                           probe_tag[7*k +: 7], probe_addr[48*k +: 48]));
          data_unknowns++;
        end
      end
      for (int p = 0; p < 3; p++) begin
        if (cmpl_valid[p] === 1'b1 && $isunknown({cmpl_lqid[7*p +: 7], cmpl_data[64*p +: 64]})) begin
          report_unknown("data", $sformatf("completion pipe %0d lqid %h data %h", p, cmpl_lqid[7*p +: 7],
                                           cmpl_data[64*p +: 64]));
          data_unknowns++;
        end
      end
    end
  end

  // register-side outputs, in the middle of each clk_reg cycle after rst_reg_n has risen
  always @(negedge clk_reg) begin
    if (reg_checking) begin
      reg_cycles_checked++;
      if ($isunknown(reg_ack)) begin
        report_unknown("control", $sformatf("reg_ack = %b", reg_ack));
        control_unknowns++;
      end
      else if (reg_ack && $isunknown(reg_rdata)) begin
        report_unknown("data", $sformatf("reg_rdata = %h with reg_ack", reg_rdata));
        data_unknowns++;
      end
    end
  end

  // loads
  // Each of lanes 0 to 2 runs a loop of its own with a fixed PC and stride, and load pipe p sends the AGU
  // address of lane p's load a fixed number of cycles after its dispatch. Lane 3 dispatches loads that are
  // flushed before their AGU address, so their LQ IDs come back while their entries may still be live.
  logic [47:0] loop_pc [LOOPS];
  logic [47:0] loop_base [LOOPS];
  int          loop_stride [LOOPS];
  int          loop_delay [LOOPS];
  int          loop_iteration [LOOPS];
  bit          sent_valid [LOOPS][HISTORY];
  logic [6:0]  sent_lqid [LOOPS][HISTORY];
  int          sent_iteration [LOOPS][HISTORY];
  logic [6:0]  next_lqid = '0;

  // the cache answers each probe a fixed number of cycles later on the same lane
  localparam int FILL_DELAY [2] = '{2, 3};
  bit          fill_due [2][8];
  logic [6:0]  fill_due_tag [2][8];
  logic [47:0] fill_due_addr [2][8];
  bit          fill_due_ok [2][8];
  logic [41:0] last_probe_line = '0;

  function automatic logic [63:0] word_of(logic [47:0] address);
    return {address[47:3], 3'b000} ^ 64'h5a5a_c3c3_0ff0_9669;
  endfunction

  task automatic drive_core_inputs();
    int slot;

    disp_valid = '0;
    agu_valid = '0;
    agu_signed = '0;
    agu_size = '0;
    inv_valid = '0;
    inv_all = 1'b0;
    fill_valid = '0;
    fill_ok = '0;

    // probes seen in this cycle, answered later
    for (int k = 0; k < 2; k++) begin
      if (probe_valid[k] === 1'b1) begin
        slot = (cycle + FILL_DELAY[k]) % 8;
        fill_due[k][slot] = 1'b1;
        fill_due_tag[k][slot] = probe_tag[7*k +: 7];
        fill_due_addr[k][slot] = probe_addr[48*k +: 48];
        fill_due_ok[k][slot] = (probes % 7) != 3;
        last_probe_line = probe_addr[48*k + 6 +: 42];
        probes++;
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (cmpl_valid[p] === 1'b1) begin
        completions++;
        hits += cmpl_hit[p] === 1'b1;
      end
    end
    if (traffic_done)
      return;

    // dispatch
    for (int lane = 0; lane < LOOPS; lane++) begin
      int index;
      index = cycle % HISTORY;
      sent_valid[lane][index] = !(lane == 1 && cycle % 9 == 4);
      if (sent_valid[lane][index]) begin
        disp_valid[lane] = 1'b1;
        disp_pc[48*lane +: 48] = loop_pc[lane];
        disp_lqid[7*lane +: 7] = next_lqid;
        sent_lqid[lane][index] = next_lqid;
        sent_iteration[lane][index] = loop_iteration[lane];
        next_lqid++;
        loop_iteration[lane]++;
      end
    end
    if (cycle % 4 == 1) begin
      disp_valid[3] = 1'b1;
      disp_pc[144 +: 48] = 48'h0000_0004_200c + 48'(cycle % 64) * 48'h20;
      disp_lqid[21 +: 7] = next_lqid;
      next_lqid++;
    end

    // AGU addresses; pipe 2 loads a signed half word two bytes into the word
    for (int p = 0; p < LOOPS; p++) begin
      int index;
      index = (cycle - loop_delay[p] + HISTORY) % HISTORY;
      if (cycle >= loop_delay[p] && sent_valid[p][index]) begin
        agu_valid[p] = 1'b1;
        agu_lqid[7*p +: 7] = sent_lqid[p][index];
        agu_addr[48*p +: 48] = loop_base[p] + 48'(sent_iteration[p][index] * loop_stride[p]) + (p == 2 ? 48'd2 : 48'd0);
        agu_size[2*p +: 2] = p == 2 ? 2'd1 : 2'd3;
        agu_signed[p] = p == 2;
      end
    end

    // fills
    for (int k = 0; k < 2; k++) begin
      slot = cycle % 8;
      if (fill_due[k][slot]) begin
        fill_valid[k] = 1'b1;
        fill_ok[k] = fill_due_ok[k][slot];
        fill_tag[7*k +: 7] = fill_due_tag[k][slot];
        fill_data[64*k +: 64] = word_of(fill_due_addr[k][slot]);
        fill_line[42*k +: 42] = fill_due_addr[k][slot][47:6];
        fill_due[k][slot] = 1'b0;
        fills++;
      end
    end

    // invalidates: a recently probed line, an unrelated line, and once a translation change
    if (cycle % 10 == 7) begin
      inv_valid[(cycle / 10) % 3] = 1'b1;
      inv_line[42*((cycle / 10) % 3) +: 42] = last_probe_line;
    end
    if (cycle % 23 == 11) begin
      inv_valid[2] = 1'b1;
      inv_line[84 +: 42] = 42'h3_0000_0f00 + 42'(cycle);
    end
    inv_all = cycle == 1200;

    // free load-port slots
    case (cycle % 7)
      0: probe_slot_free = 3'b000;
      3: probe_slot_free = 3'b010;
      5: probe_slot_free = 3'b101;
      default: probe_slot_free = 3'b111;
    endcase

    // one loop changes its stride now and then, so that its row trains again
    if (cycle % 400 == 399)
      loop_stride[2] = loop_stride[2] == 24 ? -16 : 24;
  endtask

  // register port: a four-phase transfer, answered at the next clk_reg edge
  task automatic transfer(bit write, logic [7:0] address, logic [31:0] data);
    int waited;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) begin
      $display("XPROP FAIL register access to %h got no acknowledge in 64 clk_reg cycles", address);
      failures++;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
    if (reg_ack !== 1'b0) begin
      $display("XPROP FAIL reg_ack stayed high after the request of %h fell", address);
      failures++;
    end
    transfers++;
  endtask

  initial begin
    loop_pc = '{48'h0000_1234_5000, 48'h0000_0777_0124, 48'h0000_0042_0a88};
    loop_base = '{48'h0000_8000_0000, 48'h0000_9000_0400, 48'h0000_a000_0800};
    loop_stride = '{8, 64, 24};
    loop_delay = '{6, 9, 12};
    foreach (loop_iteration[l])
      loop_iteration[l] = 0;
    foreach (fill_due[k, s])
      fill_due[k][s] = 1'b0;
  end

  // register side: reset, then transfers until the traffic ends
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_checking = 1'b1;
    transfer(1'b0, 8'h03, '0);
    transfer(1'b0, 8'h02, '0);
    transfer(1'b1, 8'h01, 32'h0000_0101);
    transfer(1'b0, 8'h01, '0);
    while (!traffic_done) begin
      for (int address = 8'h10; address <= 8'h1a && !traffic_done; address++)
        transfer(1'b0, 8'(address), '0);
      transfer(1'b1, 8'h10, 32'h0000_0100);
      transfer(1'b0, 8'h00, '0);
      transfer(1'b0, 8'h02, '0);
    end
    port_done = 1'b1;
  end

  // core side: reset, traffic, drain
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    for (cycle = 0; cycle < TRAFFIC_CYCLES + DRAIN_CYCLES; cycle++) begin
      traffic_done = cycle >= TRAFFIC_CYCLES;
      drive_core_inputs();
      @(negedge clk);
    end
    wait (port_done);
    repeat (4) @(negedge clk_reg);

    if (probes == 0 || fills == 0 || completions == 0 || hits == 0 || transfers == 0) begin
      $display("XPROP FAIL the traffic reached too little of the design: %0d probes, %0d fills, %0d completions, %0d hits, %0d register transfers",
               probes, fills, completions, hits, transfers);
      failures++;
    end
    if (control_unknowns + data_unknowns > 0) begin
      $display("XPROP FAIL %0d unknown control outputs and %0d unknown qualified data outputs", control_unknowns,
               data_unknowns);
      failures++;
    end
    if (failures == 0) begin
      $display("XPROP no unknown on probe_valid, cmpl_valid, cmpl_hit, reg_ack or scan_out, nor on the data they qualify, in %0d clk and %0d clk_reg cycles after reset with %0d entries; %0d probes, %0d fills, %0d completions, %0d hits, %0d register transfers",
               core_cycles_checked, reg_cycles_checked, ENTRIES, probes, fills, completions, hits, transfers);
    end
    else begin
      $error("four-state run");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("XPROP FAIL watchdog: the run did not end");
    $error("four-state run");
    $finish;
  end

endmodule
