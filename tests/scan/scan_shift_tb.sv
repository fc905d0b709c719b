`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 64;
  localparam int MARKER = 8;

  logic        test_clock = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  rfp dut (
    .clk             (test_clock),
    .clk_reg         (test_clock),
    .rst_n           (1'b1),
    .rst_reg_n       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_valid      (4'b0),
    .disp_pc         (192'b0),
    .disp_lqid       (28'b0),
    .agu_valid       (3'b0),
    .agu_lqid        (21'b0),
    .agu_addr        (144'b0),
    .agu_size        (6'b0),
    .agu_signed      (3'b0),
    .inv_valid       (3'b0),
    .inv_line        (126'b0),
    .inv_all         (1'b0),
    .probe_slot_free (3'b0),
    .probe_valid     (),
    .probe_slot      (),
    .probe_addr      (),
    .probe_tag       (),
    .fill_valid      (2'b0),
    .fill_ok         (2'b0),
    .fill_tag        (14'b0),
    .fill_data       (128'b0),
    .fill_line       (84'b0),
    .cmpl_valid      (),
    .cmpl_hit        (),
    .cmpl_lqid       (),
    .cmpl_data       (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (8'b0),
    .reg_wdata       (32'b0),
    .reg_ack         (),
    .reg_rdata       ()
  );

  int    lengths [CHAINS];
  int    mismatches [CHAINS];
  int    errors = 0;
  int    shortest;
  int    longest;
  int    cycles;
  string chain_file;

  // Alternating bits whose phase turns at a place that differs by chain, then a run of zeros and a run of ones,
  // so that a chain one or more flops longer or shorter, or two chains exchanged, give another sequence at
  // scan_out. The bits after the pattern leave a one at every scan_out.
  function automatic logic pattern(int chain, int index);
    if (index >= PATTERN)
      return ~lengths[chain][0];
    if (index >= 48)
      return 1'b1;
    if (index >= 32)
      return 1'b0;
    return index[0] ^ (index >= MARKER + chain);
  endfunction

  // chain list
  task automatic read_chains();
    int    handle;
    string line;
    int    chain;
    int    length;
    int    in_index;
    int    out_index;
    int    found = 0;

    foreach (lengths[c])
      lengths[c] = 0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no chain list given (+chains=FILE)");
      errors++;
      return;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot read %s", chain_file);
      errors++;
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "chain %d length %d scan_in[%d] scan_out[%d]", chain, length, in_index, out_index) != 4)
        continue;
      if (chain < 0 || chain >= CHAINS || in_index != chain || out_index != chain || length <= 0
          || lengths[chain] != 0) begin
        $display("SCAN FAIL unexpected chain line: %s", line);
        errors++;
        continue;
      end
      lengths[chain] = length;
      found++;
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $display("SCAN FAIL %0d chains in %s, %0d expected", found, chain_file, CHAINS);
      errors++;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("SCAN PASS %0d chains of %0d to %0d flops, %0d pattern bits each after exactly its length, %0d shift cycles; scan_out all low with scan_en low, before shift and after it",
               CHAINS, shortest, longest, PATTERN, cycles);
    end
    else begin
      $display("SCAN FAIL %0d errors", errors);
      $error("scan shift");
    end
    $finish;
  endtask

  initial begin
    read_chains();
    if (errors > 0)
      finish_run();
    shortest = lengths[0];
    longest = lengths[0];
    foreach (lengths[c]) begin
      shortest = lengths[c] < shortest ? lengths[c] : shortest;
      longest = lengths[c] > longest ? lengths[c] : longest;
      mismatches[c] = 0;
    end

    // scan_out is low outside shift, even before any flop is known
    #1;
    if (scan_out !== 16'b0) begin
      $display("SCAN FAIL scan_out is %b with scan_en low and the flops unknown", scan_out);
      errors++;
    end

    // shift
    // The scan flops have only an inverted output, so a chain of odd length inverts the pattern. A bit applied
    // before edge k must be at scan_out after edge k + length - 1, that is before edge k + length.
    scan_en = 1'b1;
    cycles = longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= lengths[c] && cycle < lengths[c] + PATTERN) begin
          logic expected;
          expected = pattern(c, cycle - lengths[c]) ^ lengths[c][0];
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0)
              $display("SCAN FAIL chain %0d: scan_out is %b before edge %0d, pattern bit %0d (%b) expected",
                       c, scan_out[c], cycle, cycle - lengths[c], expected);
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
      #1 test_clock = 1'b1;
      #5 test_clock = 1'b0;
    end
    foreach (mismatches[c]) begin
      if (mismatches[c] > 0) begin
        $display("SCAN FAIL chain %0d (%0d flops): %0d of %0d pattern bits wrong at scan_out", c, lengths[c],
                 mismatches[c], PATTERN);
        errors++;
      end
    end

    // every scan_out falls with scan_en
    #4;
    if (scan_out !== 16'hffff) begin
      $display("SCAN FAIL scan_out is %b at the end of shift, all ones expected", scan_out);
      errors++;
    end
    scan_en = 1'b0;
    #1;
    if (scan_out !== 16'b0) begin
      $display("SCAN FAIL scan_out is %b with scan_en low", scan_out);
      errors++;
    end
    finish_run();
  end

endmodule
