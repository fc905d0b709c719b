`timescale 1ns/1ps

module rfp_tb;
  import rfp_ref_pkg::*;

  // clocks
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  bit bench_ready = 1'b0;

  // pins
  logic         rst_n;
  logic         rst_reg_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [3:0]   disp_valid;
  logic [191:0] disp_pc;
  logic [27:0]  disp_lqid;
  logic [2:0]   agu_valid;
  logic [20:0]  agu_lqid;
  logic [143:0] agu_addr;
  logic [5:0]   agu_size;
  logic [2:0]   agu_signed;
  logic [2:0]   inv_valid;
  logic [125:0] inv_line;
  logic         inv_all;
  logic [2:0]   probe_slot_free;
  logic [1:0]   probe_valid;
  logic [3:0]   probe_slot;
  logic [95:0]  probe_addr;
  logic [13:0]  probe_tag;
  logic [1:0]   fill_valid;
  logic [1:0]   fill_ok;
  logic [13:0]  fill_tag;
  logic [127:0] fill_data;
  logic [83:0]  fill_line;
  logic [2:0]   cmpl_valid;
  logic [2:0]   cmpl_hit;
  logic [20:0]  cmpl_lqid;
  logic [191:0] cmpl_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  rfp dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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

  // reset timing at the pins
  localparam int RESET_SYNC_EDGES = 3;
  localparam int CORE_RESET_MIN = 13;
  localparam int REG_RESET_MIN = 3;
  localparam int POWER_UP_CORE_RESET = 26;
  localparam int SWEEP_CYCLES = 128;
  localparam int MIN_DISTANCE = 4;

  // traffic profiles
  localparam int PROFILE_IDLE = 0;
  localparam int PROFILE_WORKLOAD = 1;
  localparam int PROFILE_RANDOM = 2;
  localparam int PROFILE_ONE_LANE = 3;
  localparam int PROFILE_SIZES = 4;

  // free-slot modes
  localparam int FREE_ALL = 0;
  localparam int FREE_RANDOM = 1;
  localparam int FREE_NONE = 2;
  localparam int FREE_PATTERN = 3;

  // sparse free slots with uneven gaps, one or two at a time
  localparam bit [2:0] FREE_SPARSE [13] = '{3'b000, 3'b001, 3'b000, 3'b000, 3'b100, 3'b000, 3'b010, 3'b011, 3'b000,
                                            3'b000, 3'b000, 3'b101, 3'b000};

  typedef struct {
    longint unsigned pc;
    bit [6:0] lqid;
  } dispatch_t;

  typedef struct {
    longint unsigned pc;
    longint unsigned base;
    longint stride;
    longint iteration;
    int distance;
    int pipe;
    bit [1:0] size;
    bit is_signed;
    int offset;
    int load_class;
  } loop_t;

  string test_name;
  int seed;
  rfp_random random;
  rfp_random idle_random;
  rfp_memory memory;
  rfp_cache cache;
  rfp_scoreboard scoreboard;
  int entries;
  int failures;

  longint cycle;
  longint reg_cycle;
  event cycle_done;
  event reg_cycle_done;

  // plans, keyed by cycle * 8 + lane
  dispatch_t dispatch_plan [longint];
  agu_t agu_plan [longint];
  longint unsigned invalidate_plan [longint];
  bit invalidate_all_plan [longint];

  // load-queue IDs
  bit [6:0] free_ids [$];
  bit [6:0] id_return [longint][$];
  bit id_in_pool [128];
  bit [3:0] dispatch_low_bits [longint];

  // traffic
  int profile;
  int free_mode;
  int free_percent;
  int store_percent;
  int snoop_percent;
  int remap_interval;
  loop_t loops [$];
  longint unsigned recent_addr [$];
  longint generator_step;
  int last_pipe;
  longint last_dispatch;

  // core reset control
  longint core_reset_start;
  int core_reset_length;
  longint core_accept;
  bit core_reset_window;
  bit core_rst_active;
  longint first_judged_cycle;
  bit random_start;
  bit rtl_checks_on;
  bit verbose;
  bit stale_fills;

  // register-port reset control
  longint reg_reset_start;
  int reg_reset_length;
  longint reg_accept;
  bit reg_rst_active;
  bit reg_judging;
  logic reg_ack_last;
  bit reg_request_in_core_reset;
  bit reg_master_holds;
  longint reg_raise_cycle;
  longint reg_ack_cycle;
  event reg_request_raised;

  // probes at the pins, kept for directed checks
  typedef struct {
    longint cycle;
    int lane;
    bit [6:0] tag;
    longint unsigned addr;
  } probe_seen_t;
  bit probe_log_on;
  probe_seen_t probe_log [$];

  // rst_n and the groups of the dispatch and AGU lanes at the pins, by cycle modulo 8, for the LQ-record gates
  bit gate_rst_pin [8];
  bit [LQ_GROUPS-1:0] gate_dispatch_groups [8];
  bit [LQ_GROUPS-1:0] gate_agu_groups [8];
  // LQ IDs dispatched at the pins by cycle modulo 8, and whether a lane's LQ ID or bank was not known
  bit [LQ_ROWS-1:0] row_dispatch [8];
  bit row_dispatch_unknown [8];
  longint gate_first_cycle;
  bit gate_monitor_required;

  // last dispatch of each LQ ID at the pins
  longint lqid_dispatch_cycle [128];

  // rate window
  bit window_on;
  longint window_cycles;
  longint window_lookups;
  longint window_probes;
  longint window_completions;

  // clock generation
  initial begin
    wait (bench_ready);
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    wait (bench_ready);
    #(reg_phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // setup and test selection
  initial begin
    // The RTL assertions see unknown or random state until the first core reset has acted, so they are off until
    // then. Later resets need nothing, because the RTL disables them while rst is high.
    $assertoff(0, dut);
    rtl_checks_on = 0;
    period_ns = 0.909;
    reg_period_ns = 5.0;
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    gate_monitor_required = $test$plusargs("gate_monitor");
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    idle_random = new(longint'(seed) * 7919 + 17);
    probe_log_on = 0;
    reg_phase_ns = 0.3 + 0.001 * real'(random.below(4000));
    memory = new();
    cache = new(memory, random);
    scoreboard = new(memory);
    failures = 0;
    entries = 64;
    cycle = 0;
    reg_cycle = 0;
    profile = PROFILE_IDLE;
    free_mode = FREE_ALL;
    free_percent = 100;
    store_percent = 0;
    snoop_percent = 0;
    remap_interval = 0;
    generator_step = 0;
    window_on = 0;
    random_start = (test_name == "resets");
    stale_fills = (test_name == "resets");
    for (int i = 0; i < 128; i++) begin
      free_ids.push_back(7'(i));
      id_in_pool[i] = 1;
      lqid_dispatch_cycle[i] = -1000;
    end
    for (int i = 0; i < 8; i++) begin
      gate_rst_pin[i] = 0;
      gate_dispatch_groups[i] = '0;
      gate_agu_groups[i] = '0;
      row_dispatch[i] = '0;
      row_dispatch_unknown[i] = 0;
    end
    gate_first_cycle = 0;

    scan_en = 1'b0;
    scan_in = 16'h0;
    drive_idle();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    reg_ack_last = 1'b0;
    reg_judging = 0;
    reg_rst_active = 0;
    reg_request_in_core_reset = 0;
    reg_master_holds = 0;
    reg_raise_cycle = 0;
    reg_ack_cycle = 0;

    // both resets from the first cycle, unless the test starts from a random state
    if (random_start) begin
      rst_n = 1'b1;
      rst_reg_n = 1'b1;
      core_reset_start = 40;
      core_reset_length = CORE_RESET_MIN;
      reg_reset_start = 9;
      reg_reset_length = REG_RESET_MIN;
    end
    else begin
      // At power-up the core reset lasts until the register-port reset has acted, so that a request left in
      // the register port's power-up state cannot reach the core (interface document, Resets).
      rst_n = 1'b0;
      rst_reg_n = 1'b0;
      core_reset_start = 1;
      core_reset_length = POWER_UP_CORE_RESET;
      reg_reset_start = 1;
      reg_reset_length = REG_RESET_MIN;
    end
    core_accept = 1000000000;
    core_reset_window = 1;
    core_rst_active = 0;
    reg_accept = 1000000000;
    gate_rst_pin[0] = rst_n;
    first_judged_cycle = core_reset_start + 4;

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    bench_ready = 1;
    fork
      run_test();
    join_none
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    #(limit_ns);
    $display("ERROR watchdog: the test did not finish within %0.0f ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // each core cycle checks the outputs, then drives the next inputs
  always @(negedge clk) begin : core_cycle
    bit [1:0] new_probe;
    bit [6:0] new_tag [PROBE_LANES];
    longint unsigned new_addr [PROBE_LANES];
    cycle = cycle + 1;
    if (cycle == first_judged_cycle)
      scoreboard.judging = 1;
    scoreboard.check_outputs(cycle, probe_valid, probe_slot, probe_addr, probe_tag, cmpl_valid, cmpl_hit,
                             cmpl_lqid, cmpl_data, new_probe, new_tag, new_addr);
    if (window_on) begin
      window_cycles++;
      for (int lane = 0; lane < PROBE_LANES; lane++)
        if (probe_valid[lane] === 1'b1)
          window_probes++;
      for (int p = 0; p < LOAD_PIPES; p++)
        if (cmpl_valid[p] === 1'b1)
          window_completions++;
    end
    for (int lane = 0; lane < PROBE_LANES; lane++) begin
      if (verbose && new_probe[lane])
        $display("cycle %0d: probe lane %0d tag %0d addr %h", cycle, lane, new_tag[lane], new_addr[lane]);
      if (!core_reset_window && new_probe[lane])
        cache.on_probe(cycle, lane, new_tag[lane], new_addr[lane]);
      if (probe_log_on && new_probe[lane])
        probe_log.push_back('{cycle, lane, new_tag[lane], new_addr[lane]});
    end
    core_reset_control();
    return_ids();
    if (!core_reset_window)
      generate_traffic();
    drive_inputs();
    check_agu_distance();
    expect_lq_gates();
    expect_lq_rows();
    -> cycle_done;
  end

  task automatic core_reset_control();
    if (cycle == core_reset_start) begin
      if (verbose)
        note($sformatf("rst_n low for %0d cycles", core_reset_length));
      rst_n = 1'b0;
      core_reset_window = 1;
      scoreboard.core_reset_start(cycle);
      cache.clear();
    end
    if (cycle == core_reset_start + RESET_SYNC_EDGES) begin
      core_rst_active = 1;
      if (!rtl_checks_on) begin
        $asserton(0, dut);
        rtl_checks_on = 1;
        lq_gate_judging = 1;
        gate_first_cycle = cycle;
      end
    end
    if (cycle == core_reset_start + core_reset_length) begin
      rst_n = 1'b1;
      core_accept = cycle + RESET_SYNC_EDGES;
      scoreboard.core_reset_end(core_accept);
    end
    if (cycle == core_accept) begin
      core_reset_window = 0;
      core_rst_active = 0;
      cache.clear();
      if (stale_fills)
        for (int t = 0; t < TAGS; t++)
          if (scoreboard.tags[t].outstanding)
            cache.send_stale(scoreboard.tags[t].lane, 7'(t), scoreboard.tags[t].probe_addr,
                             cycle + 1 + random.below(90));
      scoreboard.clear_tags();
      scoreboard.clear_counts();
    end
  endtask

  // start a core reset in the next cycle
  task automatic core_reset(int length);
    core_reset_start = cycle + 1;
    core_reset_length = length;
    core_accept = 1000000000;
  endtask

  function automatic bit garbage_cycle();
    return core_reset_window && cycle >= core_reset_start + RESET_SYNC_EDGES && cycle < core_accept;
  endfunction

  task automatic drive_idle();
    disp_valid = 4'h0;
    disp_pc = '0;
    disp_lqid = '0;
    agu_valid = 3'h0;
    agu_lqid = '0;
    agu_addr = '0;
    agu_size = '0;
    agu_signed = '0;
    inv_valid = 3'h0;
    inv_line = '0;
    inv_all = 1'b0;
    probe_slot_free = 3'h0;
    fill_valid = 2'h0;
    fill_ok = 2'h0;
    fill_tag = '0;
    fill_data = '0;
    fill_line = '0;
  endtask

  // inputs that the design must ignore while its reset is asserted
  task automatic drive_garbage();
    for (int i = 0; i < 4; i++)
      disp_pc[48*i +: 48] = 48'(random.next());
    for (int i = 0; i < 3; i++) begin
      agu_addr[48*i +: 48] = 48'(random.next());
      inv_line[42*i +: 42] = 42'(random.next());
    end
    for (int i = 0; i < 2; i++) begin
      fill_data[64*i +: 64] = random.next();
      fill_line[42*i +: 42] = 42'(random.next());
    end
    disp_valid = 4'(random.next());
    disp_lqid = 28'(random.next());
    agu_valid = 3'(random.next());
    agu_lqid = 21'(random.next());
    agu_size = 6'(random.next());
    agu_signed = 3'(random.next());
    inv_valid = 3'(random.next());
    inv_all = random.chance(20);
    probe_slot_free = 3'(random.next());
    fill_valid = 2'(random.next());
    fill_ok = 2'(random.next());
    fill_tag = 14'(random.next());
  endtask

  // traffic before the first reset is random but keeps to the interface rules (one LQ ID per lane, no fill
  // without a probe)
  task automatic drive_random_start();
    drive_garbage();
    for (int i = 0; i < 4; i++)
      disp_lqid[7*i +: 7] = {5'(random.next()), 2'(i)};
    for (int i = 0; i < 3; i++)
      agu_lqid[7*i +: 7] = {5'(random.next()), 2'(i)};
    fill_valid = 2'b00;
  endtask

  task automatic drive_inputs();
    agu_t agus [LOAD_PIPES];
    longint unsigned lines [INVALIDATE_LANES];
    bit [3:0] dispatch_valid;
    bit [2:0] invalidate_valid;
    bit all;
    bit [2:0] slots;
    bit fill_is_valid;
    bit fill_is_ok;
    bit fill_is_stale;
    bit [6:0] tag;
    longint unsigned data;
    longint unsigned line;

    drive_idle();
    dispatch_valid = 0;
    for (int lane = 0; lane < DISPATCH_LANES; lane++) begin
      longint key;
      key = cycle * 8 + lane;
      if (dispatch_plan.exists(key)) begin
        dispatch_valid[lane] = 1'b1;
        dispatch_low_bits.delete(cycle);
        disp_pc[48*lane +: 48] = 48'(dispatch_plan[key].pc);
        disp_lqid[7*lane +: 7] = dispatch_plan[key].lqid;
        dispatch_plan.delete(key);
      end
    end
    disp_valid = dispatch_valid;

    // idle dispatch lanes and AGU pipes carry fields that the unit must ignore
    for (int lane = 0; lane < DISPATCH_LANES; lane++) begin
      if (!dispatch_valid[lane]) begin
        disp_pc[48*lane +: 48] = 48'(idle_random.next());
        disp_lqid[7*lane +: 7] = 7'(idle_random.next());
      end
    end

    for (int p = 0; p < LOAD_PIPES; p++) begin
      longint key;
      key = cycle * 8 + p;
      agus[p].valid = 0;
      agus[p].lqid = 0;
      agus[p].addr = 0;
      agus[p].size = 0;
      agus[p].is_signed = 0;
      agus[p].expect_outcome = EXPECT_ANY;
      agus[p].load_class = CLASS_OTHER;
      agus[p].loop_id = 0;
      if (agu_plan.exists(key)) begin
        agus[p] = agu_plan[key];
        agu_plan.delete(key);
        agu_valid[p] = 1'b1;
        agu_lqid[7*p +: 7] = agus[p].lqid;
        agu_addr[48*p +: 48] = 48'(agus[p].addr);
        agu_size[2*p +: 2] = agus[p].size;
        agu_signed[p] = agus[p].is_signed;
      end
      else begin
        agu_lqid[7*p +: 7] = 7'(idle_random.next());
        agu_addr[48*p +: 48] = 48'(idle_random.next());
        agu_size[2*p +: 2] = 2'(idle_random.next());
        agu_signed[p] = idle_random.chance(50);
      end
    end

    invalidate_valid = 0;
    for (int lane = 0; lane < INVALIDATE_LANES; lane++) begin
      longint key;
      key = cycle * 8 + lane;
      lines[lane] = 0;
      if (invalidate_plan.exists(key)) begin
        invalidate_valid[lane] = 1'b1;
        lines[lane] = invalidate_plan[key] & LINE_MASK;
        inv_line[42*lane +: 42] = 42'(lines[lane]);
        invalidate_plan.delete(key);
      end
    end
    inv_valid = invalidate_valid;
    all = invalidate_all_plan.exists(cycle);
    if (all)
      invalidate_all_plan.delete(cycle);
    inv_all = all;

    case (free_mode)
      FREE_ALL: slots = 3'b111;
      FREE_NONE: slots = 3'b000;
      FREE_PATTERN: slots = FREE_SPARSE[cycle % 13];
      default: begin
        for (int s = 0; s < 3; s++)
          slots[s] = random.chance(free_percent);
      end
    endcase
    probe_slot_free = slots;

    for (int lane = 0; lane < PROBE_LANES; lane++) begin
      cache.fill_for(cycle, lane, fill_is_valid, fill_is_ok, tag, data, line, fill_is_stale);
      fill_valid[lane] = fill_is_valid;
      fill_ok[lane] = fill_is_ok;
      fill_tag[7*lane +: 7] = tag;
      fill_data[64*lane +: 64] = data;
      fill_line[42*lane +: 42] = 42'(line);
      if (fill_is_valid && verbose)
        $display("cycle %0d: fill lane %0d tag %0d ok %0d%s", cycle, lane, tag, fill_is_ok,
                 fill_is_stale ? " (before the reset)" : "");
      if (fill_is_valid)
        scoreboard.note_fill(cycle, lane, fill_is_ok, tag, line, fill_is_stale);
    end

    // inputs around a core reset: idle until it acts, then random until it ends
    if (core_reset_window && cycle > core_reset_start && cycle < core_reset_start + RESET_SYNC_EDGES)
      drive_idle();
    if (garbage_cycle())
      drive_garbage();
    if (random_start && cycle < first_judged_cycle - 4)
      drive_random_start();

    if (verbose) begin
      for (int lane = 0; lane < DISPATCH_LANES; lane++)
        if (disp_valid[lane] === 1'b1)
          $display("cycle %0d: dispatch lane %0d pc %h lqid %0d", cycle, lane, disp_pc[48*lane +: 48],
                   disp_lqid[7*lane +: 7]);
      for (int p = 0; p < LOAD_PIPES; p++)
        if (agu_valid[p] === 1'b1)
          $display("cycle %0d: agu pipe %0d lqid %0d addr %h", cycle, p, agu_lqid[7*p +: 7], agu_addr[48*p +: 48]);
      for (int lane = 0; lane < INVALIDATE_LANES; lane++)
        if (inv_valid[lane] === 1'b1)
          $display("cycle %0d: invalidate lane %0d line %h", cycle, lane, inv_line[42*lane +: 42]);
    end
    scoreboard.note_dispatch(cycle, disp_valid);
    scoreboard.note_agu(cycle, agus);
    scoreboard.note_invalidate(cycle, inv_valid, lines, inv_all);
    scoreboard.note_free(cycle, probe_slot_free);
    if (window_on)
      for (int lane = 0; lane < DISPATCH_LANES; lane++)
        if (disp_valid[lane])
          window_lookups++;
  endtask

  // The interface requires every AGU address four or more cycles after the dispatch of its load. A dispatch of the
  // same LQ ID in the cycle of the AGU address belongs to the next load, which the interface allows.
  function automatic void check_agu_distance();
    if (garbage_cycle() || (random_start && cycle < first_judged_cycle - 4))
      return;
    for (int p = 0; p < LOAD_PIPES; p++) begin
      bit [6:0] id;
      id = agu_lqid[7*p +: 7];
      if (agu_valid[p] === 1'b1 && cycle - lqid_dispatch_cycle[id] < MIN_DISTANCE)
        scoreboard.error(cycle, $sformatf("AGU address of LQ ID %0d on pipe %0d only %0d cycles after its dispatch",
                                          id, p, cycle - lqid_dispatch_cycle[id]));
    end
    for (int lane = 0; lane < DISPATCH_LANES; lane++)
      if (disp_valid[lane] === 1'b1)
        lqid_dispatch_cycle[disp_lqid[7*lane +: 7]] = cycle;
  endfunction

  // rst follows rst_n at the pins three cycles later, and the first three cycles count as reset
  function automatic bit rst_during(longint when);
    return when < RESET_SYNC_EDGES || !gate_rst_pin[(when - RESET_SYNC_EDGES) % 8];
  endfunction

  // An LQ-record gate opens for rst, for a D1 write or A1 clear of the previous cycle's inputs, and for a D4 write of
  // a dispatch four cycles back whose D0 to D3 cycles had rst low.
  function automatic void expect_lq_gates();
    int slot;
    bit [LQ_GROUPS-1:0] open;
    slot = int'(cycle % 8);
    gate_rst_pin[slot] = (rst_n === 1'b1);
    gate_dispatch_groups[slot] = '0;
    gate_agu_groups[slot] = '0;
    for (int lane = 0; lane < DISPATCH_LANES; lane++)
      if (disp_valid[lane] === 1'b1)
        gate_dispatch_groups[slot][disp_lqid[7*lane+3 +: 4]] = 1'b1;
    for (int p = 0; p < LOAD_PIPES; p++)
      if (agu_valid[p] === 1'b1)
        gate_agu_groups[slot][agu_lqid[7*p+3 +: 4]] = 1'b1;
    open = '0;
    if (rst_during(cycle))
      open = '1;
    if (!rst_during(cycle - 1))
      open |= gate_dispatch_groups[(cycle - 1) % 8] | gate_agu_groups[(cycle - 1) % 8];
    if (!rst_during(cycle - 1) && !rst_during(cycle - 2) && !rst_during(cycle - 3) && !rst_during(cycle - 4))
      open |= gate_dispatch_groups[(cycle - 4) % 8];
    lq_gate_expected = open;
    lq_gate_cycle = cycle;
  endfunction

  // A dispatch at the pins in cycle t writes its row at the edge that closes cycle t + 1 if rst was low in cycle t,
  // clearing the context low bits and confidence, and writes them again at the edge that closes cycle t + 4. The edges
  // that close cycles t + 2 to t + 4 therefore see the row cleared, unless another dispatch of the same LQ ID from
  // cycle t - 3 on writes it in between; such rows, and every row after a cycle whose lanes were unknown or shared a
  // bank, are not judged.
  function automatic void expect_lq_rows();
    int slot;
    bit [LQ_ROWS-1:0] cleared;
    bit [3:0] banks;
    slot = int'(cycle % 8);
    row_dispatch[slot] = '0;
    row_dispatch_unknown[slot] = 0;
    banks = '0;
    for (int lane = 0; lane < DISPATCH_LANES; lane++) begin
      bit [6:0] id;
      id = disp_lqid[7*lane +: 7];
      if (disp_valid[lane] === 1'b1) begin
        if ($isunknown(id) || banks[id[1:0]])
          row_dispatch_unknown[slot] = 1;
        else begin
          row_dispatch[slot][id] = 1'b1;
          banks[id[1:0]] = 1'b1;
        end
      end else if (disp_valid[lane] !== 1'b0)
        row_dispatch_unknown[slot] = 1;
    end
    cleared = '0;
    for (int age = 2; age <= 4; age++) begin
      longint t;
      bit [LQ_ROWS-1:0] others;
      bit unknown;
      t = cycle - age;
      if (t < 0 || rst_during(t))
        continue;
      others = '0;
      unknown = row_dispatch_unknown[t % 8];
      for (longint u = t - 3; u < cycle; u++)
        if (u >= 0 && u != t) begin
          others |= row_dispatch[u % 8];
          unknown |= row_dispatch_unknown[u % 8];
        end
      if (!unknown)
        cleared |= row_dispatch[t % 8] & ~others;
    end
    lq_row_cleared = cleared;
  endfunction

  // The record monitor has a file of its own too. With +gate_monitor it must be found once, in a dispatch unit of
  // 128 rows, and have compared rows.
  function automatic void check_lq_rows();
    if (lq_row_monitors == 0) begin
      if (gate_monitor_required)
        scoreboard.error(cycle, "+gate_monitor given, but no dispatch unit carries the record monitor");
      else
        $display("LQ-record rows: no monitor in this build, cleared rows not compared");
      return;
    end
    if (lq_row_monitors != 1 || lq_row_monitor_rows != LQ_ROWS)
      scoreboard.error(cycle, $sformatf("%0d record monitors of %0d rows found, expected 1 of %0d", lq_row_monitors,
                                        lq_row_monitor_rows, LQ_ROWS));
    if (lq_row_checked == 0)
      scoreboard.error(cycle, "the record monitor compared no row between its D1 and D4 writes");
    if (lq_row_errors > 0)
      scoreboard.error(cycle, $sformatf("%0d LQ-record rows differ from zero between their D1 and D4 writes",
                                        lq_row_errors));
    $display("LQ-record rows: %0d row-cycles compared between D1 and D4 writes", lq_row_checked);
  endfunction

  // The gate monitors have a file of their own that the bench leaves out. A build that adds it runs with
  // +gate_monitor, and there each LQ-record gate must be found once and compared at every edge since the first reset.
  function automatic void check_lq_gates();
    longint edges;
    longint opened;
    edges = cycle - gate_first_cycle;
    opened = 0;
    if (lq_gate_cells == 0) begin
      if (gate_monitor_required)
        scoreboard.error(cycle, "+gate_monitor given, but no clock-gate cell carries a monitor");
      else
        $display("LQ-record gates: no monitor in this build, enables not compared");
      return;
    end
    for (int g = 0; g < LQ_GROUPS; g++) begin
      opened += lq_gate_opened[g];
      if (lq_gate_found[g] != 1)
        scoreboard.error(cycle, $sformatf("%0d clock-gate cells found for LQ-record rows %0d to %0d, expected 1",
                                          lq_gate_found[g], 8 * g, 8 * g + 7));
      else if (lq_gate_checked[g] != edges)
        scoreboard.error(cycle, $sformatf("LQ-record gate of rows %0d to %0d compared at %0d edges of %0d", 8 * g,
                                          8 * g + 7, lq_gate_checked[g], edges));
    end
    if (lq_gate_errors > 0)
      scoreboard.error(cycle, $sformatf("%0d LQ-record gate enables differ from the specification", lq_gate_errors));
    $display("LQ-record gates: %0d clock-gate cells, %0d edges, %0d gate openings of %0d", lq_gate_cells, edges,
             opened, LQ_GROUPS * edges);
  endfunction

  // load-queue IDs
  task automatic return_ids();
    bit [6:0] returned [$];
    if (id_return.exists(cycle)) begin
      returned = id_return[cycle];
      foreach (returned[i]) begin
        bit [6:0] id;
        id = returned[i];
        if (!id_in_pool[id]) begin
          free_ids.push_back(id);
          id_in_pool[id] = 1;
        end
      end
      id_return.delete(cycle);
    end
  endtask

  function automatic void give_back_id(bit [6:0] id, longint when);
    if (when <= cycle)
      when = cycle + 1;
    id_return[when].push_back(id);
  endfunction

  function automatic bit take_id(output bit [6:0] id);
    id = 0;
    if (free_ids.size() == 0)
      return 0;
    id = free_ids.pop_front();
    id_in_pool[id] = 0;
    return 1;
  endfunction

  // The lanes of one cycle carry LQ IDs with distinct low bits, as an in-order load queue hands them out.
  function automatic bit take_dispatch_id(input longint when, input bit [3:0] avoid, output bit [6:0] id);
    bit [3:0] used;
    id = 0;
    used = avoid;
    if (dispatch_low_bits.exists(when))
      used = used | dispatch_low_bits[when];
    foreach (free_ids[i]) begin
      if (!used[free_ids[i][1:0]]) begin
        id = free_ids[i];
        free_ids.delete(i);
        id_in_pool[id] = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  // a particular ID for a directed case
  function automatic bit claim_id(bit [6:0] id);
    foreach (free_ids[i]) begin
      if (free_ids[i] == id) begin
        free_ids.delete(i);
        id_in_pool[id] = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  // plans
  function automatic void plan_dispatch(longint when, int lane, longint unsigned pc, bit [6:0] id);
    dispatch_t d;
    d.pc = pc & ADDR_MASK;
    d.lqid = id;
    if (when <= cycle)
      scoreboard.error(cycle, $sformatf("bench plans a dispatch for past cycle %0d", when));
    if (dispatch_plan.exists(when * 8 + lane))
      scoreboard.error(cycle, $sformatf("bench plans two dispatches in lane %0d of cycle %0d", lane, when));
    if (!dispatch_low_bits.exists(when))
      dispatch_low_bits[when] = 4'b0000;
    if (dispatch_low_bits[when][id[1:0]])
      scoreboard.error(cycle, $sformatf("bench plans two LQ IDs with low bits %0d in cycle %0d", id[1:0], when));
    dispatch_low_bits[when][id[1:0]] = 1'b1;
    dispatch_plan[when * 8 + lane] = d;
  endfunction

  function automatic bit agu_free(longint when, int pipe);
    return !agu_plan.exists(when * 8 + pipe);
  endfunction

  function automatic void plan_agu(longint when, int pipe, bit [6:0] id, longint unsigned addr, bit [1:0] size,
                                   bit is_signed, int expect_outcome, int load_class);
    agu_t a;
    a.valid = 1;
    a.lqid = id;
    a.addr = addr & ADDR_MASK;
    a.size = size;
    a.is_signed = is_signed;
    a.expect_outcome = expect_outcome;
    a.load_class = load_class;
    a.loop_id = 0;
    if (when <= cycle)
      scoreboard.error(cycle, $sformatf("bench plans an AGU address for past cycle %0d", when));
    if (!agu_free(when, pipe))
      scoreboard.error(cycle, $sformatf("bench plans two AGU addresses in pipe %0d of cycle %0d", pipe, when));
    agu_plan[when * 8 + pipe] = a;
  endfunction

  function automatic void plan_invalidate(longint when, int lane, longint unsigned line);
    if (when <= cycle)
      scoreboard.error(cycle, $sformatf("bench plans an invalidate for past cycle %0d", when));
    invalidate_plan[when * 8 + lane] = line & LINE_MASK;
  endfunction

  function automatic void plan_store(longint when, int lane, longint unsigned vaddr, longint unsigned data,
                                     longint unsigned byte_mask, int write_delay);
    plan_invalidate(when, lane, memory.store(vaddr, data, byte_mask, when, write_delay));
  endfunction

  function automatic void plan_snoop(longint when, int lane, longint unsigned vaddr);
    plan_invalidate(when, lane, memory.physical_line(vaddr, when));
  endfunction

  function automatic void plan_remap(longint when);
    memory.remap(when);
    invalidate_all_plan[when] = 1;
  endfunction

  // a load from dispatch to AGU, returning its AGU cycle (0 when no ID is free)
  function automatic longint plan_load(longint when, int lane, longint unsigned pc, longint unsigned addr,
                                       bit [1:0] size, bit is_signed, int distance, int pipe, int load_class,
                                       int expect_outcome, int reuse_delay);
    bit [6:0] id;
    longint target;
    int chosen;
    if (!take_dispatch_id(when, 4'b0000, id))
      return 0;
    plan_dispatch(when, lane, pc, id);
    target = when + distance;
    chosen = -1;
    while (chosen < 0) begin
      if (pipe >= 0) begin
        if (agu_free(target, pipe))
          chosen = pipe;
      end
      else begin
        int first;
        first = int'(random.below(LOAD_PIPES));
        for (int k = 0; k < LOAD_PIPES; k++)
          if (chosen < 0 && agu_free(target, (first + k) % LOAD_PIPES))
            chosen = (first + k) % LOAD_PIPES;
      end
      if (chosen < 0)
        target++;
    end
    plan_agu(target, chosen, id, addr, size, is_signed, expect_outcome, load_class);
    last_pipe = chosen;
    give_back_id(id, target + 1 + reuse_delay);
    recent_addr.push_back(addr);
    if (recent_addr.size() > 48)
      void'(recent_addr.pop_front());
    return target;
  endfunction

  // a wrong-path load, never sent to the AGU
  function automatic bit plan_flushed(longint when, int lane, longint unsigned pc, int flush_delay);
    bit [6:0] id;
    if (!take_dispatch_id(when, 4'b0000, id))
      return 0;
    plan_dispatch(when, lane, pc, id);
    give_back_id(id, when + flush_delay);
    return 1;
  endfunction

  function automatic longint unsigned loop_address(int k);
    return loops[k].base + longint'(loops[k].stride * loops[k].iteration) + longint'(loops[k].offset);
  endfunction

  function automatic longint plan_loop_load(longint when, int lane, int k, int expect_outcome);
    longint agu_cycle;
    agu_cycle = plan_load(when, lane, loops[k].pc, loop_address(k), loops[k].size, loops[k].is_signed,
                          loops[k].distance, loops[k].pipe, loops[k].load_class, expect_outcome, 0);
    if (agu_cycle != 0) begin
      loops[k].iteration++;
      agu_plan[agu_cycle * 8 + last_pipe].loop_id = k + 1;
    end
    return agu_cycle;
  endfunction

  function automatic void add_loop(longint unsigned pc, longint unsigned base, longint stride, int distance,
                                   int pipe, bit [1:0] size, bit is_signed, int offset, int load_class);
    loop_t l;
    l.pc = pc;
    l.base = base;
    l.stride = stride;
    l.iteration = 0;
    l.distance = distance;
    l.pipe = pipe;
    l.size = size;
    l.is_signed = is_signed;
    l.offset = offset;
    l.load_class = load_class;
    loops.push_back(l);
  endfunction

  function automatic longint unsigned workload_pc(int bank, int row);
    return 64'h0004_0000 + 64'(32 * row) + 64'(4 * bank);
  endfunction

  // traffic of the running profile, planned for the current cycle
  task automatic generate_traffic();
    longint next;
    next = cycle + 1;
    case (profile)
      PROFILE_WORKLOAD: workload_step(next);
      PROFILE_RANDOM: random_step(next);
      PROFILE_ONE_LANE: one_lane_step(next);
      PROFILE_SIZES: sizes_step(next);
      default: ;
    endcase
    generator_step++;
  endtask

  // Lane 0 carries loop A, lane 1 loops B0 and B1, lane 2 random loads and loop C one cycle in 16, and lane 3
  // wrong-path loads. The loop loads slightly exceed two a cycle, so that the probe queue never runs dry.
  function automatic void workload_step(longint when);
    void'(plan_loop_load(when, 0, 0, EXPECT_ANY));
    void'(plan_loop_load(when, 1, 1 + int'(generator_step % 2), EXPECT_ANY));
    if (generator_step % 16 == 5) begin
      void'(plan_loop_load(when, 2, 3, EXPECT_ANY));
    end
    else begin
      longint unsigned pc;
      longint unsigned addr;
      pc = workload_pc(4 + int'(generator_step % 3), 0);
      addr = 64'h0000_2000_0000 + 8 * longint'(random.below(8192));
      void'(plan_load(when, 2, pc, addr, 2'd3, 1'b0, 12, 2, CLASS_OTHER, EXPECT_ANY, 0));
    end
    void'(plan_flushed(when, 3, workload_pc(7, int'(generator_step % 2)), 8));
  endfunction

  function automatic void one_lane_step(longint when);
    int k;
    k = int'(generator_step % loops.size());
    void'(plan_loop_load(when, 0, k, EXPECT_ANY));
  endfunction

  function automatic void sizes_step(longint when);
    for (int lane = 0; lane < 2; lane++) begin
      int k;
      k = int'((2 * generator_step + lane) % loops.size());
      void'(plan_loop_load(when, lane, k,
                           crosses_word(loop_address(k), loops[k].size) ? EXPECT_REPLAY : EXPECT_ANY));
    end
  endfunction

  function automatic void random_step(longint when);
    for (int lane = 0; lane < DISPATCH_LANES; lane++) begin
      int kind;
      if (!random.chance(55))
        continue;
      kind = int'(random.below(100));
      if (kind < 65) begin
        int k;
        k = int'(random.below(loops.size()));
        loops[k].size = 2'(random.below(4));
        loops[k].is_signed = random.chance(50);
        if (random.chance(10))
          loops[k].distance = random.range(MIN_DISTANCE, 40);
        void'(plan_loop_load(when, lane, k, EXPECT_ANY));
      end
      else if (kind < 88) begin
        longint unsigned addr;
        addr = 64'h0000_3000_0000 + longint'(random.below(4096));
        if (random.chance(30) && recent_addr.size() > 0)
          addr = recent_addr[random.below(recent_addr.size())] ^ 64'(random.below(8));
        void'(plan_load(when, lane, 64'h0008_0400 + 64'(4 * random.below(16)), addr, 2'(random.below(4)),
                        random.chance(50), random.range(MIN_DISTANCE, 30), -1, CLASS_OTHER, EXPECT_ANY,
                        int'(random.below(4))));
      end
      else begin
        longint unsigned pc;
        pc = random.chance(30) ? loops[random.below(loops.size())].pc : 64'h0008_0800 + 64'(4 * random.below(16));
        void'(plan_flushed(when, lane, pc, random.range(1, 12)));
      end
    end

    // stores and snoops, often to words that loads use, often through the alias
    for (int lane = 0; lane < INVALIDATE_LANES; lane++) begin
      longint unsigned target;
      if (recent_addr.size() == 0)
        break;
      target = recent_addr[random.below(recent_addr.size())];
      if (random.chance(10))
        target = target + 8 * longint'(random.range(1, 16));
      if (random.chance(50))
        target = target ^ (ALIAS_PAGE_BIT << 12);
      if (random.chance(store_percent))
        plan_store(when, lane, target, random.next(), 64'(random.range(1, 255)), random.range(1, 12));
      else if (random.chance(snoop_percent))
        plan_snoop(when, lane, target);
    end
    if (remap_interval > 0 && random.below(remap_interval) == 0)
      plan_remap(when);
  endfunction

  // register port, driven on the falling edge of clk_reg
  always @(negedge clk_reg) begin : reg_cycle_block
    reg_cycle = reg_cycle + 1;
    if (reg_cycle == reg_reset_start)
      rst_reg_n = 1'b0;
    if (reg_cycle == reg_reset_start + RESET_SYNC_EDGES)
      reg_rst_active = 1;
    if (reg_cycle == reg_reset_start + reg_reset_length) begin
      rst_reg_n = 1'b1;
      reg_accept = reg_cycle + RESET_SYNC_EDGES;
    end
    if (reg_cycle == reg_accept)
      reg_rst_active = 0;
    if (reg_cycle == reg_reset_start + 4)
      reg_judging = 1;
    // reg_req as it stands here was driven in the previous cycle, before the edge that moved reg_ack
    if (reg_judging) begin
      if (reg_rst_active && reg_cycle >= reg_reset_start + 4) begin
        if (reg_ack !== 1'b0)
          scoreboard.error(cycle, $sformatf("reg_ack is %b during the register-port reset", reg_ack));
      end
      else if ($isunknown(reg_ack))
        scoreboard.error(cycle, "reg_ack unknown");
      else begin
        if (reg_ack && !reg_ack_last && !reg_req)
          scoreboard.error(cycle, "reg_ack rises with no request");
        if (!reg_ack && reg_ack_last === 1'b1 && reg_req)
          scoreboard.error(cycle, $sformatf("reg_ack falls while the request is still high (clk_reg cycle %0d)",
                                            reg_cycle));
      end
    end
    reg_ack_last = reg_ack;

    // the fields need to be stable only while reg_req is high
    if (reg_req === 1'b0) begin
      reg_write = idle_random.chance(50);
      reg_addr = 8'(idle_random.next());
      reg_wdata = 32'(idle_random.next());
    end
    -> reg_cycle_done;
  end

  // The requester changes every field in the cycle in which it lowers reg_req, so that a field loaded again after
  // the request shows.
  task automatic drop_request();
    reg_req = 1'b0;
    reg_write = ~reg_write;
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;
  endtask

  // start a register-port reset in the next clk_reg cycle
  task automatic reg_reset(int length);
    reg_reset_start = reg_cycle + 1;
    reg_reset_length = length;
    reg_accept = 1000000000;
  endtask

  // no transfer starts while rst_reg_n is low or its reset has not ended
  function automatic bit reg_reset_pending();
    return reg_cycle >= reg_reset_start && reg_cycle < reg_accept;
  endfunction

  // the bench's register master shares rst_reg_n and acts on it as late as the design does
  function automatic bit reg_in_reset();
    return reg_cycle >= reg_reset_start + RESET_SYNC_EDGES && reg_cycle < reg_accept;
  endfunction

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    int waited;
    bit quiet;
    longint raised;
    completed = 0;
    rdata = 0;
    @(reg_cycle_done);
    while (reg_reset_pending() || reg_ack !== 1'b0)
      @(reg_cycle_done);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_request_in_core_reset = core_rst_active;
    reg_raise_cycle = cycle;
    raised = reg_cycle;
    quiet = !core_reset_window;
    -> reg_request_raised;
    waited = 0;
    forever begin
      @(reg_cycle_done);
      if (core_reset_window || reg_reset_pending())
        quiet = 0;
      if (reg_in_reset() && !reg_master_holds) begin
        drop_request();
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (!core_reset_window && !reg_in_reset())
        waited++;
      if (waited > 24) begin
        scoreboard.error(cycle, $sformatf("register %s of 0x%02h: no reg_ack within 24 clk_reg cycles",
                                          write ? "write" : "read", addr));
        drop_request();
        return;
      end
    end
    reg_ack_cycle = cycle;
    if (quiet && reg_cycle - raised != 4)
      scoreboard.error(cycle, $sformatf("reg_ack rises %0d clk_reg cycles after reg_req, expected 4",
                                        reg_cycle - raised));
    if (reg_request_in_core_reset && core_rst_active)
      scoreboard.error(cycle, $sformatf("reg_ack for 0x%02h, requested during the core reset, rises before it ends",
                                        addr));
    rdata = reg_rdata;
    if ($isunknown(reg_rdata) && !write)
      scoreboard.error(cycle, $sformatf("reg_rdata of 0x%02h unknown: %h", addr, reg_rdata));
    drop_request();
    raised = reg_cycle;
    waited = 0;
    forever begin
      @(reg_cycle_done);
      if (core_reset_window || reg_reset_pending())
        quiet = 0;
      if (reg_in_reset())
        break;
      if (reg_ack === 1'b0)
        break;
      if (!write && reg_rdata !== rdata)
        scoreboard.error(cycle, $sformatf("reg_rdata of 0x%02h changes from %h to %h while reg_ack is high", addr,
                                          rdata, reg_rdata));
      waited++;
      if (waited > 24) begin
        scoreboard.error(cycle, $sformatf("register 0x%02h: reg_ack stays high after the request fell", addr));
        return;
      end
    end
    if (quiet && !reg_in_reset() && reg_cycle - raised != 4)
      scoreboard.error(cycle, $sformatf("reg_ack falls %0d clk_reg cycles after reg_req, expected 4",
                                        reg_cycle - raised));
    completed = 1;
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit completed;
    reg_access(1'b0, addr, 32'h0, data, completed);
    if (!completed)
      scoreboard.error(cycle, $sformatf("register read of 0x%02h did not complete", addr));
  endtask

  task automatic reg_write_value(input bit [7:0] addr, input bit [31:0] data);
    bit completed;
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused, completed);
    if (!completed)
      scoreboard.error(cycle, $sformatf("register write of 0x%02h did not complete", addr));
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      scoreboard.error(cycle, $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data,
                                        expected));
  endtask

  // waiting
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      @(cycle_done);
  endtask

  // the first cycle whose inputs the core takes after the current reset, plus extra cycles
  task automatic wait_core_accept(int extra);
    while (core_accept >= 1000000000 || cycle < core_accept + extra)
      @(cycle_done);
  endtask

  function automatic bit plans_pending();
    foreach (agu_plan[key])
      if (key >= cycle * 8)
        return 1;
    foreach (dispatch_plan[key])
      if (key >= cycle * 8)
        return 1;
    foreach (invalidate_plan[key])
      if (key >= cycle * 8)
        return 1;
    return 0;
  endfunction

  // stop new traffic and wait until every load has completed and every probe is answered
  task automatic drain();
    int waited;
    profile = PROFILE_IDLE;
    cache.hold_words.delete();
    cache.release_all(cycle + 1);
    waited = 0;
    while ((plans_pending() || !cache.idle(cycle) || !scoreboard.tags_idle()) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(12);
    for (int t = 0; t < TAGS; t++)
      if (scoreboard.tags[t].outstanding)
        scoreboard.error(cycle, $sformatf("tag %0d, probed in cycle %0d at %h, has no fill after the drain", t,
                                          scoreboard.tags[t].probe_cycle, scoreboard.tags[t].probe_addr));
  endtask

  // start-up after the first resets
  task automatic start_up();
    bit [31:0] data;
    wait_until(core_reset_start + core_reset_length + RESET_SYNC_EDGES + 1);
    reg_read(REG_CONFIG, data);
    if (data[7:0] < 24 || data[7:0] > 96 || data[1:0] != 0 || data[31:8] != 0)
      scoreboard.error(cycle, $sformatf("CONFIG reads 0x%08h, not a legal entry count", data));
    else
      entries = int'(data[7:0]);
    scoreboard.entries = entries;
    wait_for_sweep();
  endtask

  task automatic wait_for_sweep();
    bit [31:0] data;
    int reads;
    reads = 0;
    data = 1;
    while (data[0] && reads < 40) begin
      reg_read(REG_STATUS, data);
      reads++;
    end
    if (data[0])
      scoreboard.error(cycle, "STATUS shows the sweep in progress long after the reset");
    if (cycle < core_accept + SWEEP_CYCLES)
      scoreboard.error(cycle, $sformatf("STATUS shows the sweep done %0d cycles after the reset, before %0d",
                                        cycle - core_accept, SWEEP_CYCLES));
  endtask

  // counters against the loads, probes, fills and invalidates seen at the pins
  task automatic check_counters(string when);
    bit [31:0] value [16];
    for (int i = 0; i <= 10; i++)
      reg_read(8'(REG_LOOKUPS + i), value[i]);
    expect_count(when, "LOOKUPS", value[0], scoreboard.counts.lookups);
    expect_count(when, "PROBES", value[5], scoreboard.counts.probes);
    expect_count(when, "FILLS", value[6], scoreboard.counts.fills);
    expect_count(when, "HITS", value[7], scoreboard.counts.hits);
    expect_count(when, "REPLAYS", value[8], scoreboard.counts.replays);
    expect_count(when, "INVALIDATES", value[9], scoreboard.counts.invalidates);
    if (value[2] != value[3] + value[4])
      scoreboard.error(cycle, $sformatf("%s: PREDICTIONS %0d is not ALLOCATIONS %0d + DROPS %0d", when, value[2],
                                        value[3], value[4]));
    if (value[3] < value[5])
      scoreboard.error(cycle, $sformatf("%s: ALLOCATIONS %0d below PROBES %0d", when, value[3], value[5]));
    if (value[2] > value[0] || value[1] > value[0])
      scoreboard.error(cycle, $sformatf("%s: PREDICTIONS %0d or CONFLICTS %0d above LOOKUPS %0d", when, value[2],
                                        value[1], value[0]));
    $display("counters %s: lookups %0d conflicts %0d predictions %0d allocations %0d drops %0d", when, value[0],
             value[1], value[2], value[3], value[4]);
    $display("counters %s: probes %0d fills %0d hits %0d replays %0d invalidates %0d train_drops %0d", when,
             value[5], value[6], value[7], value[8], value[9], value[10]);
  endtask

  task automatic expect_count(string when, string name, bit [31:0] value, longint model);
    if (value != 32'(model))
      scoreboard.error(cycle, $sformatf("%s: %s reads %0d, the pins show %0d", when, name, value, model));
  endtask

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_test();
    wait_cycles(4);
    check_lq_gates();
    check_lq_rows();
    $display("summary: %0d errors, %0d failed requirements, %0d cycles", scoreboard.errors, failures, cycle);
    if (scoreboard.errors == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "collisions": test_collisions();
      "one_lane": test_one_lane();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "registers": test_registers();
      "sizes": test_sizes();
      "strides": test_strides();
      "context": test_context();
      "entries": test_entries();
      default: begin
        $display("ERROR unknown test %s", test_name);
        failures++;
      end
    endcase
    finish_test();
  endtask

  // directed helpers
  task automatic serial_load(input longint unsigned pc, input longint unsigned addr, input int distance,
                             input int expect_outcome, output longint agu_cycle);
    agu_cycle = plan_load(cycle + 1, 0, pc, addr, 2'd3, 1'b0, distance, 0, CLASS_OTHER, expect_outcome, 0);
    if (agu_cycle == 0)
      require(0, "no load-queue ID free for a serial load");
    else
      wait_until(agu_cycle + 4);
  endtask

  task automatic train(longint unsigned pc, longint unsigned base, longint stride, int count);
    longint y;
    for (int i = 0; i < count; i++)
      serial_load(pc, base + longint'(stride * i), 12, EXPECT_ANY, y);
  endtask

  // dispatch with a given ID and wait for the probe of the word, which the cache holds
  task automatic dispatch_and_probe(input longint unsigned pc, input longint unsigned addr, input bit [6:0] id,
                                    input int lane, output bit found, output bit [6:0] tag,
                                    output longint probe_cycle);
    int index;
    longint dispatched;
    cache.hold_words.push_back(addr);
    dispatched = cycle + 1;
    last_dispatch = dispatched;
    plan_dispatch(dispatched, lane, pc, id);
    found = 0;
    tag = 0;
    probe_cycle = 0;
    for (int w = 0; w < 40 && !found; w++) begin
      wait_cycles(1);
      index = cache.find_held(addr);
      if (index >= 0 && cache.held[index].probe_cycle <= dispatched) begin
        require(0, $sformatf("a probe of %h in cycle %0d comes before the load's dispatch", addr,
                             cache.held[index].probe_cycle));
        release_fill(cache.held[index].tag, cycle + 1, 0);
        index = -1;
      end
      if (index >= 0) begin
        found = 1;
        tag = cache.held[index].tag;
        probe_cycle = cache.held[index].probe_cycle;
      end
    end
    if (!found)
      require(0, $sformatf("no probe of %h within 40 cycles of its dispatch", addr));
  endtask

  function automatic void release_fill(bit [6:0] tag, longint when, bit fail);
    if (when <= cycle)
      scoreboard.error(cycle, $sformatf("bench releases the fill of tag %0d for past cycle %0d", tag, when));
    if (!cache.release_held(tag, when, fail))
      scoreboard.error(cycle, $sformatf("bench releases the fill of tag %0d, which is not held", tag));
  endfunction

  task automatic unhold(longint unsigned addr);
    foreach (cache.hold_words[i]) begin
      if ((cache.hold_words[i] >> 3) == (addr >> 3)) begin
        cache.hold_words.delete(i);
        return;
      end
    end
  endtask

  // Entries of wrong-path loads stay live until their ID is dispatched again, so every free ID is dispatched
  // once.
  task automatic kill_stale_entries(longint unsigned idle_pc);
    bit [6:0] by_low_bits [4][$];
    bit [6:0] id;
    while (take_id(id))
      by_low_bits[id[1:0]].push_back(id);
    for (int round = 0; round < 32; round++) begin
      for (int lane = 0; lane < DISPATCH_LANES; lane++) begin
        if (by_low_bits[lane].size() == 0)
          continue;
        id = by_low_bits[lane].pop_front();
        plan_dispatch(cycle + 1, lane, idle_pc + 64'(4 * lane), id);
        give_back_id(id, cycle + 2);
      end
      wait_cycles(1);
    end
    wait_cycles(8);
  endtask

  // every entry can be allocated, shown with wrong-path loads of a trained PC that are then killed by ID
  task automatic capacity_check(longint unsigned pc, longint unsigned idle_pc, string when);
    bit [31:0] alloc_before;
    bit [31:0] drop_before;
    bit [31:0] alloc_after;
    bit [31:0] drop_after;
    bit [6:0] ids [$];
    bit [6:0] id;
    int saved_mode;
    saved_mode = free_mode;
    kill_stale_entries(idle_pc);
    free_mode = FREE_NONE;
    wait_cycles(8);
    reg_read(REG_ALLOCATIONS, alloc_before);
    reg_read(REG_DROPS, drop_before);
    for (int i = 0; i < entries + 4; i++) begin
      if (!take_dispatch_id(cycle + 1, 4'b0000, id)) begin
        require(0, "capacity check: no load-queue ID free");
        break;
      end
      plan_dispatch(cycle + 1, 0, pc, id);
      ids.push_back(id);
      wait_cycles(1);
    end
    wait_cycles(10);
    reg_read(REG_ALLOCATIONS, alloc_after);
    reg_read(REG_DROPS, drop_after);
    require(alloc_after - alloc_before == 32'(entries) && drop_after - drop_before == 32'd4,
            $sformatf("%s: %0d wrong-path predictions allocate %0d entries and drop %0d, expected %0d and 4",
                      when, entries + 4, alloc_after - alloc_before, drop_after - drop_before, entries));
    foreach (ids[i]) begin
      plan_dispatch(cycle + 1, 0, idle_pc, ids[i]);
      give_back_id(ids[i], cycle + 2);
      wait_cycles(1);
    end
    wait_cycles(10);
    free_mode = saved_mode;
    wait_cycles(4);
  endtask

  task automatic test_workload();
    bit [31:0] train_drops;
    bit [31:0] agus_counted;
    real lookups_rate;
    real probes_rate;
    real completions_rate;
    real loop_hit_percent;
    longint window_start;
    start_up();
    add_loop(workload_pc(0, 0), 64'h0000_1000_0000, 8, 10, 0, 2'd3, 1'b0, 0, CLASS_LOOP);
    add_loop(workload_pc(1, 0), 64'h0000_1100_0000, 64, 16, 1, 2'd3, 1'b0, 0, CLASS_LOOP);
    add_loop(workload_pc(2, 0), 64'h0000_1200_8000, -16, 16, 1, 2'd3, 1'b0, 0, CLASS_LOOP);
    add_loop(workload_pc(3, 0), 64'h0000_1300_0000, 24, 12, 2, 2'd3, 1'b0, 0, CLASS_LOOP);
    free_mode = FREE_ALL;
    cache.min_latency = 3;
    cache.max_latency = 3;
    cache.fail_percent = 0;
    generator_step = 0;
    profile = PROFILE_WORKLOAD;

    // warm-up, then the steady-state window
    wait_cycles(600);
    window_start = cycle;
    scoreboard.clear_stats();
    window_cycles = 0;
    window_lookups = 0;
    window_probes = 0;
    window_completions = 0;
    window_on = 1;
    wait_cycles(2000);
    window_on = 0;
    lookups_rate = real'(window_lookups) / real'(window_cycles);
    probes_rate = real'(window_probes) / real'(window_cycles);
    completions_rate = real'(window_completions) / real'(window_cycles);
    loop_hit_percent = 100.0 * real'(scoreboard.class_stats[CLASS_LOOP].hits) /
                       real'(scoreboard.class_stats[CLASS_LOOP].agus + 1);
    $display("steady-state window: cycles %0d to %0d", window_start + 1, window_start + window_cycles);
    $display("FIGURE lookups_per_cycle %0.6f", lookups_rate);
    $display("FIGURE probes_per_cycle %0.6f", probes_rate);
    $display("FIGURE completions_per_cycle %0.6f", completions_rate);
    $display("FIGURE loop_hit_percent %0.3f", loop_hit_percent);
    $display("loop loads %0d, hits %0d; other loads %0d, hits %0d", scoreboard.class_stats[CLASS_LOOP].agus,
             scoreboard.class_stats[CLASS_LOOP].hits, scoreboard.class_stats[CLASS_OTHER].agus,
             scoreboard.class_stats[CLASS_OTHER].hits);
    for (int k = 0; k < loops.size(); k++)
      if (scoreboard.loop_agus.exists(k + 1))
        $display("loop %0d (pc %h, stride %0d, distance %0d): %0d loads, %0d hits", k, loops[k].pc, loops[k].stride,
                 loops[k].distance, scoreboard.loop_agus[k + 1], scoreboard.loop_hits[k + 1]);
    require(loop_hit_percent >= 90.0,
            $sformatf("steady loops hit %0.1f%% of their loads in the window, below 90%%", loop_hit_percent));

    drain();
    check_counters("workload");
    reg_read(REG_TRAIN_DROPS, train_drops);
    agus_counted = 32'(scoreboard.counts.hits + scoreboard.counts.replays);
    $display("FIGURE train_drops %0d", train_drops);
    $display("FIGURE train_drop_percent %0.3f", 50.0 * real'(train_drops) / real'(agus_counted));
    require(longint'(train_drops) <= 2 * longint'(agus_counted),
            $sformatf("training drops %0d exceed the %0d training requests of %0d AGU addresses", train_drops,
                      2 * agus_counted, agus_counted));
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_one_lane();
    bit [31:0] predictions;
    bit [31:0] allocations;
    bit [31:0] drops;
    real loop_hit_percent;
    longint strides [6] = '{8, 16, 8, -8, 32, 64};
    int distances [6] = '{14, 18, 22, 16, 20, 24};
    start_up();
    for (int k = 0; k < 6; k++)
      add_loop(64'h0005_0000 + 64'(4 * k), 64'h0000_0400_0000 + 64'(k) * 64'h10_0000, strides[k], distances[k], -1,
               2'd3, 1'b0, 0, CLASS_LOOP);
    free_mode = FREE_ALL;
    cache.min_latency = 3;
    cache.max_latency = 3;
    generator_step = 0;
    profile = PROFILE_ONE_LANE;
    wait_cycles(300);
    scoreboard.clear_stats();
    wait_cycles(1500);
    loop_hit_percent = 100.0 * real'(scoreboard.class_stats[CLASS_LOOP].hits) /
                       real'(scoreboard.class_stats[CLASS_LOOP].agus + 1);
    $display("one lane: loop loads %0d, hits %0d; probes by entry group %0d %0d %0d %0d, by lane %0d %0d",
             scoreboard.class_stats[CLASS_LOOP].agus, scoreboard.class_stats[CLASS_LOOP].hits,
             scoreboard.group_probes[0], scoreboard.group_probes[1], scoreboard.group_probes[2],
             scoreboard.group_probes[3], scoreboard.stat_probes_lane[0], scoreboard.stat_probes_lane[1]);
    drain();
    check_counters("one lane");
    reg_read(REG_PREDICTIONS, predictions);
    reg_read(REG_ALLOCATIONS, allocations);
    reg_read(REG_DROPS, drops);
    require(drops == 0, $sformatf("all dispatch in lane 0 drops %0d predictions with entries free", drops));
    require(predictions == allocations, $sformatf("predictions %0d, allocations %0d", predictions, allocations));
    for (int g = 0; g < 4; g++)
      require(scoreboard.group_probes[g] > 0, $sformatf("no entry of group %0d was probed", g));
    require(loop_hit_percent >= 90.0,
            $sformatf("loops in one lane hit %0.1f%% of their loads, below 90%%", loop_hit_percent));

    // Six loops in six stride banks never meet on a bank or a training queue, so after the warm-up every load hits.
    require(scoreboard.class_stats[CLASS_LOOP].agus > 0 &&
            scoreboard.class_stats[CLASS_LOOP].hits == scoreboard.class_stats[CLASS_LOOP].agus,
            $sformatf("loops in one lane: %0d of %0d loads hit after the warm-up, expected all",
                      scoreboard.class_stats[CLASS_LOOP].hits, scoreboard.class_stats[CLASS_LOOP].agus));
  endtask

  task automatic test_sizes();
    int hits_missing;
    longint agus;
    longint hits;
    real hit_percent;
    start_up();
    for (int k = 0; k < 64; k++) begin
      bit [1:0] size;
      int offset;
      size = 2'(k / 16);
      offset = (k / 2) % 8;
      add_loop(64'h0006_0000 + 64'(4 * k), 64'h0000_2000_0000 + 64'(k) * 64'h1000, 8, 12, -1, size, k[0],
               offset, CLASS_LOOP);
    end
    free_mode = FREE_ALL;
    cache.min_latency = 2;
    cache.max_latency = 4;
    generator_step = 0;
    profile = PROFILE_SIZES;
    wait_cycles(32 * 6);
    scoreboard.clear_stats();
    wait_cycles(32 * 40);
    drain();
    hits_missing = 0;
    agus = 0;
    hits = 0;
    for (int k = 0; k < 64; k++) begin
      if (crosses_word(loops[k].offset, loops[k].size))
        continue;
      if (!scoreboard.loop_agus.exists(k + 1) || scoreboard.loop_hits[k + 1] == 0) begin
        hits_missing++;
        $display("ERROR size %0d offset %0d signed %0d never hits", size_bytes(loops[k].size), loops[k].offset,
                 loops[k].is_signed);
      end
      else begin
        agus += scoreboard.loop_agus[k + 1];
        hits += scoreboard.loop_hits[k + 1];
      end
    end
    hit_percent = 100.0 * real'(hits) / real'(agus + 1);
    $display("sizes: %0d loads inside their word, %0d hits; %0d crossing loads", agus, hits,
             scoreboard.stat_crossing);
    require(hits_missing == 0, $sformatf("%0d size and offset cases never hit", hits_missing));
    require(hit_percent >= 90.0, $sformatf("loads inside their word hit %0.1f%%, below 90%%", hit_percent));
    require(scoreboard.expected_replays > 0, "no crossing load was checked");
    check_counters("sizes");
  endtask

  task automatic setup_random_loops();
    longint strides [12] = '{8, 16, -8, 0, 64, 24, 8, 4104, -64, 8, 128, 40};
    for (int k = 0; k < 12; k++)
      add_loop(64'h0007_0000 + 64'(4 * k), 64'h0000_3000_0000 + 64'(k) * 64'h2000 + 64'h800, strides[k],
               random.range(8, 40), -1, 2'd3, 1'b0, k % 8, CLASS_LOOP);
  endtask

  // register writes that change predictions while traffic runs
  task automatic poke_registers(int count);
    bit [31:0] data;
    for (int i = 0; i < count; i++) begin
      case (random.below(4))
        0: reg_write_value(REG_THRESH, {22'h0, 2'(random.below(4)), 6'h0, 2'(random.below(4))});
        1: reg_write_value(REG_CTRL, random.chance(80) ? CTRL_RESET : 32'(random.below(8)));
        2: reg_read(8'(REG_LOOKUPS + random.below(11)), data);
        default: reg_read(REG_STATUS, data);
      endcase
      wait_cycles(random.range(20, 200));
    end
    reg_write_value(REG_CTRL, CTRL_RESET);
    reg_write_value(REG_THRESH, THRESH_RESET);
  endtask

  task automatic test_random();
    start_up();
    setup_random_loops();
    free_mode = FREE_RANDOM;
    free_percent = 75;
    cache.min_latency = 1;
    cache.max_latency = 10;
    cache.fail_percent = 10;
    store_percent = 10;
    snoop_percent = 8;
    remap_interval = 700;
    profile = PROFILE_RANDOM;
    poke_registers(18);
    wait_cycles(200);
    drain();
    $display("random: %0d hits, %0d replays, %0d stores", scoreboard.counts.hits, scoreboard.counts.replays,
             memory.stores);
    require(scoreboard.counts.hits >= 20, $sformatf("only %0d hits: the hit checks hardly ran",
                                                    scoreboard.counts.hits));
    check_counters("random");
    train(64'h0007_1000, 64'h0000_3800_0000, 8, 6);
    capacity_check(64'h0007_1000, 64'h0007_1F00, "after random traffic");
  endtask

  // collisions on one entry, one LQ ID and one line
  task automatic test_collisions();
    bit [6:0] id;
    bit found;
    bit [6:0] tag;
    longint s;
    longint x;
    longint y;
    longint z;
    longint unsigned addr;
    longint unsigned pc;
    longint unsigned other_pc [4];
    longint other_iteration [4];
    longint iteration;
    longint unsigned base;
    int probe_distance;

    start_up();
    reg_write_value(REG_CTRL, 32'h3);
    free_mode = FREE_ALL;
    cache.min_latency = 2;
    cache.max_latency = 2;
    pc = 64'h0009_0000;
    base = 64'h0000_5000_0000;
    train(pc, base, 8, 6);
    iteration = 6;
    for (int k = 0; k < 4; k++) begin
      other_pc[k] = 64'h0009_0004 + 64'(4 * k);
      train(other_pc[k], base + 64'h10_0000 * (k + 1), 8, 6);
      other_iteration[k] = 6;
    end
    id = 7'd77;
    if (!claim_id(id))
      require(0, "LQ ID 77 not free");

    // fill at offsets -2..+2 from the AGU address, with and without data
    for (int round = 0; round < 2; round++) begin
      for (int off = -2; off <= 2; off++) begin
        addr = base + 8 * iteration;
        iteration++;
        dispatch_and_probe(pc, addr, id, 0, found, tag, s);
        if (!found)
          continue;
        probe_distance = int'(s - last_dispatch);
        y = s + 6;
        x = y + off;
        release_fill(tag, x, round == 1);
        plan_agu(y, off + 2 > 2 ? 0 : off + 2, id, addr, 2'd3, 1'b0,
                 (round == 0 && off <= 1) ? EXPECT_HIT : EXPECT_REPLAY, CLASS_OTHER);
        wait_until((x > y ? x : y) + 6);
        unhold(addr);
      end
    end

    // invalidate at offsets -2..+2 from the AGU address, as a snoop, a store through the alias and inv_all
    for (int kind = 0; kind < 3; kind++) begin
      for (int off = -2; off <= 2; off++) begin
        addr = base + 8 * iteration;
        iteration++;
        dispatch_and_probe(pc, addr, id, 0, found, tag, s);
        if (!found)
          continue;
        x = s + 1;
        y = s + 8;
        z = y + off;
        release_fill(tag, x, 0);
        case (kind)
          0: plan_snoop(z, (off + 2) % 3, addr);
          1: plan_store(z, (off + 2) % 3, addr ^ (ALIAS_PAGE_BIT << 12), random.next(), 64'hFF, 3);
          default: plan_remap(z);
        endcase
        plan_agu(y, 1, id, addr, 2'd3, 1'b0, off <= 0 ? EXPECT_REPLAY : EXPECT_HIT, CLASS_OTHER);
        wait_until(y + 8);
        unhold(addr);
      end
    end

    // inv_all with a remap against the fill bypass, on each load pipe
    for (int pipe = 0; pipe < LOAD_PIPES; pipe++) begin
      for (int fill_offset = 0; fill_offset <= 1; fill_offset++) begin
        for (int all_offset = 0; all_offset <= 2; all_offset++) begin
          addr = base + 8 * iteration;
          iteration++;
          dispatch_and_probe(pc, addr, id, 0, found, tag, s);
          if (!found)
            continue;
          y = s + 6;
          x = y + fill_offset;
          z = y + all_offset;
          release_fill(tag, x, 0);
          plan_remap(z);
          // A fill one cycle after the AGU address that meets inv_all carries the new translation's word, so the
          // load must replay although its fill is in time.
          plan_agu(y, pipe, id, addr, 2'd3, 1'b0,
                   (all_offset == 0 || (fill_offset == 1 && all_offset == 1)) ? EXPECT_REPLAY : EXPECT_HIT,
                   CLASS_OTHER);
          wait_until(y + 8);
          unhold(addr);
        end
      end
    end

    // invalidate against the fill, at offsets -2..+2 from it, repeated past the entries of one group
    for (int round = 0; round < 5; round++) begin
      for (int off = -2; off <= 2; off++) begin
        addr = base + 8 * iteration;
        iteration++;
        dispatch_and_probe(pc, addr, id, 0, found, tag, s);
        if (!found)
          continue;
        x = s + 3;
        z = x + off;
        y = x + 6;
        release_fill(tag, x, 0);
        if (round == 4)
          plan_store(z, round % 3, addr, random.next(), 64'hFF, 2);
        else
          plan_snoop(z, round % 3, addr);
        plan_agu(y, 2, id, addr, 2'd3, 1'b0, EXPECT_REPLAY, CLASS_OTHER);
        wait_until(y + 8);
        unhold(addr);
      end
    end

    // the late fill after a replay and a reallocation
    for (int round = 0; round < 6; round++) begin
      addr = base + 8 * iteration;
      iteration++;
      dispatch_and_probe(pc, addr, id, 0, found, tag, s);
      if (!found)
        continue;
      y = s + 4;
      plan_agu(y, 0, id, addr, 2'd3, 1'b0, EXPECT_REPLAY, CLASS_OTHER);
      wait_until(y + 1);
      for (int burst = 0; burst < 6; burst++) begin
        for (int lane = 0; lane < 2; lane++) begin
          int k;
          k = (2 * burst + lane) % 4;
          void'(plan_load(cycle + 1, lane + 1, other_pc[k], base + 64'h10_0000 * (k + 1) + 8 * other_iteration[k],
                          2'd3, 1'b0, 14, lane + 1, CLASS_OTHER, EXPECT_ANY, 0));
          other_iteration[k]++;
        end
        wait_cycles(1);
      end
      release_fill(tag, cycle + 10, 0);
      wait_cycles(30);
      unhold(addr);
    end

    // two entries on one line: fills in one cycle, then an invalidate of the line
    for (int off = -1; off <= 1; off++) begin
      longint unsigned addr2;
      bit [6:0] id2;
      bit [6:0] tag2;
      bit found2;
      longint s2;
      addr = base + 8 * iteration;
      iteration++;
      addr2 = base + 64'h10_0000 + 8 * other_iteration[0];
      other_iteration[0]++;
      if (!take_dispatch_id(cycle + 1, 4'b0001 << id[1:0], id2)) begin
        require(0, "no ID free");
        break;
      end
      cache.hold_words.push_back(addr2);
      plan_dispatch(cycle + 1, 1, other_pc[0], id2);
      dispatch_and_probe(pc, addr, id, 0, found, tag, s);
      wait_cycles(2);
      s2 = 0;
      found2 = cache.find_held(addr2) >= 0;
      if (found2) begin
        tag2 = cache.held[cache.find_held(addr2)].tag;
        s2 = cache.held[cache.find_held(addr2)].probe_cycle;
      end
      if (!found || !found2) begin
        require(0, "one-line case: both loads should be probed");
        continue;
      end
      x = cycle + 2;
      y = x + 3;
      release_fill(tag, x, 0);
      release_fill(tag2, x, 0);
      plan_snoop(y + off, 0, addr);
      plan_snoop(y + off, 1, addr2);
      plan_agu(y, 0, id, addr, 2'd3, 1'b0, off <= 0 ? EXPECT_REPLAY : EXPECT_HIT, CLASS_OTHER);
      plan_agu(y, 1, id2, addr2, 2'd3, 1'b0, off <= 0 ? EXPECT_REPLAY : EXPECT_HIT, CLASS_OTHER);
      give_back_id(id2, y + 2);
      wait_until(y + 8);
      unhold(addr);
      unhold(addr2);
    end

    // A new dispatch of the LQ ID kills the live entry of a flushed load, and the new load's AGU address finds
    // no entry. It trains the new load's PC, so the next prediction repeats the address.
    for (int off = 4; off <= 8; off++) begin
      addr = base + 8 * iteration;
      dispatch_and_probe(pc, addr, id, 0, found, tag, s);
      if (!found)
        continue;
      release_fill(tag, s + 1, 0);
      wait_until(s + 3);
      plan_dispatch(cycle + 1, 2, 64'h0009_0F00 + 64'(32 * off), id);
      plan_agu(cycle + 1 + off, 0, id, addr, 2'd3, 1'b0, EXPECT_REPLAY, CLASS_OTHER);
      wait_cycles(off + 8);
      unhold(addr);
    end

    // invalidate against the probe issue: I1 at offsets -2..+2 from S1, placed from the dispatch by the
    // dispatch-to-probe distance of the trials above
    for (int off = -2; off <= 2; off++) begin
      longint dispatched;
      int index;
      addr = base + 8 * iteration;
      iteration++;
      cache.hold_words.push_back(addr);
      dispatched = cycle + 1;
      plan_dispatch(dispatched, 0, pc, id);
      plan_snoop(dispatched + probe_distance - 2 + off, 1, addr);
      if (verbose)
        note($sformatf("dispatch in cycle %0d, invalidate in cycle %0d, probe expected in cycle %0d", dispatched,
                       dispatched + probe_distance - 2 + off, dispatched + probe_distance));
      wait_until(dispatched + probe_distance + 3);
      index = cache.find_held(addr);
      if (index >= 0)
        release_fill(cache.held[index].tag, cycle + 1, 0);
      plan_agu(cycle + 4, 2, id, addr, 2'd3, 1'b0, EXPECT_REPLAY, CLASS_OTHER);
      wait_cycles(10);
      unhold(addr);
    end

    // LQ-ID kill in D4 against the fill in F1, at offsets -2..+2
    for (int off = -2; off <= 2; off++) begin
      addr = base + 8 * iteration;
      dispatch_and_probe(pc, addr, id, 0, found, tag, s);
      if (!found)
        continue;
      x = s + 6;
      release_fill(tag, x, 0);
      plan_dispatch(x - 3 + off, 3, 64'h0009_0E00 + 64'(32 * (off + 2)), id);
      plan_agu(x - 3 + off + 6, 0, id, addr, 2'd3, 1'b0, EXPECT_REPLAY, CLASS_OTHER);
      wait_until(x + 12);
      unhold(addr);
    end

    drain();
    $display("collisions: %0d outcomes expected to hit, %0d to replay", scoreboard.expected_hits,
             scoreboard.expected_replays);
    require(scoreboard.expected_hits == 21 && scoreboard.expected_replays == 74,
            "not every collision case ran (21 hits and 74 replays planned)");
    check_counters("collisions");
    give_back_id(id, cycle + 1);
    reg_write_value(REG_CTRL, CTRL_RESET);
    capacity_check(other_pc[1], 64'h0009_0F00, "after the collisions");
  endtask

  // resets
  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] data2;
    bit completed;
    start_up();
    setup_random_loops();
    free_mode = FREE_RANDOM;
    free_percent = 80;
    cache.min_latency = 1;
    cache.max_latency = 6;
    cache.fail_percent = 5;
    store_percent = 5;
    snoop_percent = 5;

    // core reset alone in mid-traffic, with a register read waiting on it
    note("core reset alone");
    reg_write_value(REG_THRESH, 32'h0000_0101);
    reg_write_value(REG_CTRL, 32'h0000_0003);
    profile = PROFILE_RANDOM;
    wait_cycles(400 + int'(random.below(50)));
    core_reset(CORE_RESET_MIN);
    wait_cycles(2);
    fork
      begin
        bit [31:0] value;
        reg_read(REG_CONFIG, value);
        if (value != 32'(entries))
          scoreboard.error(cycle, $sformatf("CONFIG read across the core reset gives 0x%08h", value));
      end
    join_none
    first_cycle_access();
    wait fork;
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the core reset");
    reg_expect(REG_THRESH, THRESH_RESET, "THRESH after the core reset");
    wait_for_sweep();
    wait_cycles(300);
    drain();
    check_counters("after the core reset");

    // register-port reset alone in mid-traffic and mid-transfer
    note("register-port reset alone");
    reg_write_value(REG_THRESH, 32'h0000_0201);
    profile = PROFILE_RANDOM;
    wait_cycles(200);
    fork
      begin
        bit [31:0] value;
        for (int i = 0; i < 6; i++)
          reg_access(1'b0, REG_THRESH, 32'h0, value, completed);
      end
      begin
        repeat (7) @(reg_cycle_done);
        reg_reset(REG_RESET_MIN);
      end
    join
    reg_read(REG_THRESH, data);
    if (data != 32'h0000_0201)
      scoreboard.error(cycle, $sformatf("THRESH reads 0x%08h after the register-port reset, expected 0x201", data));
    reg_expect(REG_CONFIG, 32'(entries), "CONFIG after the register-port reset");
    wait_cycles(200);
    drain();
    check_counters("after the register-port reset");

    // both resets together in mid-traffic
    note("both resets");
    profile = PROFILE_RANDOM;
    wait_cycles(300);
    core_reset(CORE_RESET_MIN);
    reg_reset(REG_RESET_MIN);
    first_cycle_access();
    reg_read(REG_CTRL, data);
    reg_read(REG_THRESH, data2);
    if (data != CTRL_RESET || data2 != THRESH_RESET)
      scoreboard.error(cycle, $sformatf("after both resets CTRL 0x%08h THRESH 0x%08h", data, data2));
    wait_for_sweep();
    profile = PROFILE_RANDOM;
    wait_cycles(300);
    drain();
    check_counters("after both resets");

    // a longer core reset, then traffic that must predict again
    note("longer core reset");
    core_reset(CORE_RESET_MIN + 5);
    wait_core_accept(0);
    wait_for_sweep();
    free_mode = FREE_ALL;
    train(64'h0007_2000, 64'h0000_3900_0000, 8, 6);
    scoreboard.clear_stats();
    for (int i = 0; i < 4; i++) begin
      longint y;
      serial_load(64'h0007_2000, 64'h0000_3900_0000 + 8 * (6 + i), 16, EXPECT_HIT, y);
    end
    check_counters("after a longer core reset");
  endtask

  // one dispatch and one AGU address on each lane in the first cycle that the core takes after its reset
  task automatic first_cycle_access();
    while (core_accept >= 1000000000)
      @(cycle_done);
    for (int p = 0; p < LOAD_PIPES; p++) begin
      bit [6:0] id;
      if (!agu_free(core_accept, p) || !take_id(id))
        continue;
      plan_agu(core_accept, p, id, 64'h0000_3000_0000 + 64'(8 * p), 2'd3, 1'b0, EXPECT_REPLAY, CLASS_OTHER);
      give_back_id(id, core_accept + 3);
    end
    for (int lane = 0; lane < DISPATCH_LANES; lane++) begin
      bit [6:0] id;
      if (!take_dispatch_id(core_accept, 4'b0000, id))
        continue;
      plan_dispatch(core_accept, lane, 64'h0007_0000 + 64'(4 * lane), id);
      give_back_id(id, core_accept + 20);
    end
    wait_cycles(8);
  endtask

  // each reset alone in each cycle of a register-port transfer
  task automatic test_reset_transfer();
    longint started;
    longint length;
    bit [31:0] data;
    bit completed;
    start_up();
    profile = PROFILE_IDLE;

    // length of one transfer in core cycles
    reg_write_value(REG_THRESH, 32'h0000_0102);
    fork
      reg_access(1'b0, REG_THRESH, 32'h0, data, completed);
      begin
        @(reg_request_raised);
        started = cycle;
      end
    join
    length = cycle - started;
    note($sformatf("one register transfer takes %0d core cycles", length));

    // the core reset: from before the request (offset -1) to after the acknowledge has fallen
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -1; offset <= length + 2; offset++) begin
        bit [31:0] value;
        bit [31:0] lookups;
        bit done;
        bit [7:0] addr;
        longint acted;
        longint raised;
        longint acked;
        longint released;
        reg_write_value(REG_THRESH, 32'h0000_0102);
        reg_read(REG_LOOKUPS, lookups);
        addr = (kind == 1) ? REG_LOOKUPS : REG_THRESH;
        if (offset < 0) begin
          core_reset(CORE_RESET_MIN);
          wait_cycles(RESET_SYNC_EDGES + 2);
          reg_access(kind == 2, addr, 32'h0000_0201, value, done);
        end
        else begin
          fork
            reg_access(kind == 2, addr, 32'h0000_0201, value, done);
            begin
              @(reg_request_raised);
              wait_cycles(offset);
              core_reset(CORE_RESET_MIN);
            end
          join
        end
        acted = core_reset_start + RESET_SYNC_EDGES;
        released = core_reset_start + core_reset_length;
        raised = reg_raise_cycle;
        acked = reg_ack_cycle;
        if (!done)
          scoreboard.error(cycle, $sformatf("transfer with a core reset at %0d cycles did not complete", offset));
        case (kind)
          0: if ((acted <= raised && value != THRESH_RESET) ||
                 (value != 32'h0000_0102 && value != THRESH_RESET))
               scoreboard.error(cycle, $sformatf("THRESH read with a core reset at %0d gives 0x%08h", offset, value));
          1: if ((acted <= raised && value != 0) || (value != lookups && value != 32'h0))
               scoreboard.error(cycle, $sformatf("LOOKUPS read with a core reset at %0d gives 0x%08h, not %0d or 0",
                                                 offset, value, lookups));
          default: ;
        endcase
        wait_core_accept(2);
        reg_read(REG_THRESH, value);
        // A write is carried out after the reset when the core still sees the request level as rst falls, and
        // is lost when the level fell well before.
        if (kind == 2) begin
          if (((acted <= raised || acked >= released + RESET_SYNC_EDGES) && value != 32'h0000_0201) ||
              (acted > raised && acked + 8 <= released + RESET_SYNC_EDGES - 1 && value != THRESH_RESET) ||
              (value != 32'h0000_0201 && value != THRESH_RESET))
            scoreboard.error(cycle, $sformatf("THRESH write raised %0d, acknowledged %0d, rst_n low %0d: 0x%08h",
                                              raised, acked, core_reset_start, value));
        end
        else if (value != THRESH_RESET)
          scoreboard.error(cycle, $sformatf("THRESH after a core reset at %0d reads 0x%08h", offset, value));
        reg_expect(REG_CONFIG, 32'(entries), "CONFIG after a core reset in a transfer");
        dispatch_a_few(3);
      end
    end

    // The register-port reset comes in each clk_reg cycle of a transfer. In kind 2 the requester holds reg_req
    // through the reset.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 10; offset++) begin
        bit [31:0] value;
        bit done;
        reg_write_value(REG_THRESH, 32'h0000_0102);
        reg_master_holds = (kind == 2);
        fork
          reg_access(kind == 1, REG_THRESH, 32'h0000_0201, value, done);
          begin
            @(reg_request_raised);
            repeat (offset) @(reg_cycle_done);
            reg_reset(REG_RESET_MIN);
          end
        join
        reg_master_holds = 0;
        if (kind == 2 && !done)
          scoreboard.error(cycle, $sformatf("request held through a register-port reset at +%0d not carried out",
                                            offset));
        if (kind != 1 && done && value != 32'h0000_0102)
          scoreboard.error(cycle, $sformatf("THRESH read with a register-port reset at +%0d gives 0x%08h", offset,
                                            value));
        reg_read(REG_THRESH, value);
        if ((kind != 1 && value != 32'h0000_0102) ||
            (kind == 1 && value != 32'h0000_0102 && value != 32'h0000_0201))
          scoreboard.error(cycle, $sformatf("THRESH after a register-port reset at +%0d reads 0x%08h", offset,
                                            value));
        reg_expect(REG_CONFIG, 32'(entries), "CONFIG after a register-port reset in a transfer");
      end
    end
    drain();
    check_counters("after the transfers");
  endtask

  task automatic dispatch_a_few(int count);
    for (int i = 0; i < count; i++) begin
      void'(plan_load(cycle + 1, i % 4, 64'h000A_0000 + 64'(4 * i), 64'h0000_3A00_0000 + 64'(8 * i), 2'd3, 1'b0,
                      8, i % 3, CLASS_OTHER, EXPECT_ANY, 0));
      wait_cycles(1);
    end
    wait_cycles(14);
  endtask

  // the register port
  task automatic first_probe_index(input longint unsigned pc, input longint unsigned base, input int loads,
                                   output int first);
    longint probes_before;
    longint y;
    first = 0;
    for (int i = 1; i <= loads; i++) begin
      probes_before = scoreboard.counts.probes;
      serial_load(pc, base + 8 * (i - 1), 14, EXPECT_ANY, y);
      if (first == 0 && scoreboard.counts.probes > probes_before)
        first = i;
    end
  endtask

  task automatic context_first_pass(input longint unsigned pc, input longint unsigned base, input int passes,
                                    output int first);
    longint probes_before;
    longint y;
    first = 0;
    for (int pass = 1; pass <= passes; pass++) begin
      probes_before = scoreboard.counts.probes;
      for (int j = 0; j < 8; j++) begin
        if (verbose)
          note($sformatf("context pass %0d position %0d", pass, j));
        serial_load(pc, base + 64'(((j * 5) % 8) * 136), 14, EXPECT_ANY, y);
      end
      if (first == 0 && scoreboard.counts.probes > probes_before)
        first = pass;
    end
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int first;
    bit [7:0] unmapped [10] = '{8'h04, 8'h07, 8'h0F, 8'h1B, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hFF};

    // sweep flag and reset values
    wait_until(core_reset_start + core_reset_length + RESET_SYNC_EDGES + 1);
    reg_read(REG_STATUS, data);
    if (data !== 32'h1)
      scoreboard.error(cycle, $sformatf("STATUS reads 0x%08h early in the sweep, expected 0x1", data));
    start_up();
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(REG_THRESH, THRESH_RESET, "THRESH reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the sweep");
    for (int i = 0; i <= 10; i++)
      reg_expect(8'(REG_LOOKUPS + i), 32'h0, "counter reset value");
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped address");
      reg_write_value(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end

    // fields of the RW registers, and writes to the RO ones
    reg_write_value(REG_CTRL, 32'hFFFF_FFF8);
    reg_expect(REG_CTRL, 32'h0, "CTRL with only unused bits written");
    reg_write_value(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h7, "CTRL with all bits written");
    reg_write_value(REG_CTRL, 32'h5);
    reg_expect(REG_CTRL, 32'h5, "CTRL 5");
    reg_write_value(REG_THRESH, 32'hFFFF_FFFF);
    reg_expect(REG_THRESH, 32'h0303, "THRESH with all bits written");
    begin
      bit [31:0] old_value;
      bit completed;
      reg_access(1'b1, REG_THRESH, 32'h0000_0201, old_value, completed);
      if (old_value != 32'h0303)
        scoreboard.error(cycle, $sformatf("reg_rdata of a THRESH write is 0x%08h, not the old value 0x303",
                                          old_value));
    end
    reg_expect(REG_THRESH, 32'h0201, "THRESH 0x201");
    reg_write_value(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_write_value(REG_CONFIG, 32'h0);
    reg_expect(REG_CONFIG, 32'(entries), "CONFIG after a write");
    reg_write_value(REG_CTRL, CTRL_RESET);
    reg_write_value(REG_THRESH, THRESH_RESET);

    // counters load what is written and wrap
    for (int i = 0; i <= 10; i++) begin
      reg_write_value(8'(REG_LOOKUPS + i), 32'h1234_5670 + 32'(i));
      reg_expect(8'(REG_LOOKUPS + i), 32'h1234_5670 + 32'(i), "counter after a write");
    end
    reg_write_value(REG_LOOKUPS, 32'hFFFF_FFFE);
    reg_write_value(REG_INVALIDATES, 32'hFFFF_FFFF);
    begin
      bit [6:0] id;
      for (int lane = 0; lane < 3; lane++) begin
        void'(take_dispatch_id(cycle + 1, 4'b0000, id));
        plan_dispatch(cycle + 1, lane, 64'h000B_0F00 + 64'(32 * lane), id);
        give_back_id(id, cycle + 2);
      end
      plan_snoop(cycle + 1, 0, 64'h0000_3000_0000);
      plan_snoop(cycle + 1, 2, 64'h0000_3000_0040);
      wait_cycles(12);
    end
    reg_expect(REG_LOOKUPS, 32'h1, "LOOKUPS wrapping after 3 lookups");
    reg_expect(REG_INVALIDATES, 32'h1, "INVALIDATES wrapping after 2 invalidates");
    for (int i = 0; i <= 10; i++)
      reg_write_value(8'(REG_LOOKUPS + i), 32'h0);
    scoreboard.clear_counts();

    // a bank conflict: four lanes in stride bank 0
    reg_read(REG_CONFLICTS, count_before);
    begin
      bit [6:0] id;
      for (int lane = 0; lane < 4; lane++) begin
        void'(take_dispatch_id(cycle + 1, 4'b0000, id));
        plan_dispatch(cycle + 1, lane, 64'h000B_1000 + 64'(32 * lane), id);
        give_back_id(id, cycle + 2);
      end
      wait_cycles(12);
    end
    reg_read(REG_CONFLICTS, count_after);
    if (count_after - count_before != 3)
      scoreboard.error(cycle, $sformatf("four lookups in one stride bank count %0d conflicts, expected 3",
                                        count_after - count_before));

    // stride thresholds 0 to 3, first predicted after 1, 3, 4 and 5 trainings
    reg_write_value(REG_CTRL, 32'h3);
    for (int t = 0; t < 4; t++) begin
      int expected_first [4] = '{2, 4, 5, 6};
      reg_write_value(REG_THRESH, 32'h0300 | 32'(t));
      first_probe_index(64'h000B_2000 + 64'(4096 * t), 64'h0000_4000_0000 + 64'(t) * 64'h10_0000, 8, first);
      if (first != expected_first[t])
        scoreboard.error(cycle, $sformatf("stride threshold %0d: first probe for load %0d, expected %0d", t, first,
                                          expected_first[t]));
    end

    // enables
    reg_write_value(REG_THRESH, THRESH_RESET);
    reg_write_value(REG_CTRL, 32'h2);
    first_probe_index(64'h000B_6000, 64'h0000_4400_0000, 8, first);
    if (first != 0)
      scoreboard.error(cycle, $sformatf("prefetch disabled, yet load %0d is probed", first));
    reg_write_value(REG_CTRL, 32'h1);
    first_probe_index(64'h000B_7000, 64'h0000_4500_0000, 8, first);
    if (first != 0)
      scoreboard.error(cycle, $sformatf("both predictors disabled, yet load %0d is probed", first));
    reg_write_value(REG_CTRL, 32'h3);
    first_probe_index(64'h000B_7000, 64'h0000_4500_0000 + 64, 3, first);
    if (first != 1)
      scoreboard.error(cycle, $sformatf("stride enabled again: first probe for load %0d, expected 1", first));

    // context thresholds, by the first probed pass of a repeating address pattern
    for (int t = 1; t <= 3; t += 2) begin
      reg_write_value(REG_CTRL, 32'h5);
      reg_write_value(REG_THRESH, {22'h0, 2'(t), 8'h02});
      context_first_pass(64'h000C_0000 + 64'(t) * 64'h100, 64'h0000_4800_0400 + 64'(t) * 64'h10_0000, 6, first);
      if (first != 2 + t)
        scoreboard.error(cycle, $sformatf("context threshold %0d: first probe in pass %0d, expected %0d", t, first,
                                          2 + t));
    end
    reg_write_value(REG_CTRL, CTRL_RESET);
    reg_write_value(REG_THRESH, THRESH_RESET);

    // training drops from a stride bank that lookups keep busy
    begin
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      reg_read(REG_TRAIN_DROPS, drops_before);
      reg_read(REG_CONFLICTS, count_before);
      for (int i = 0; i < 60; i++) begin
        bit [6:0] id;
        void'(plan_flushed(cycle + 1, 0, 64'h000D_0000, 2));
        for (int lane = 1; lane < 4; lane++)
          void'(plan_load(cycle + 1, lane, 64'h000D_0000 + 64'(32 * (3 * i + lane)), 64'h0000_4C00_0000 + 64'(8 * i),
                          2'd3, 1'b0, 10, lane - 1, CLASS_OTHER, EXPECT_ANY, 0));
        wait_cycles(1);
      end
      wait_cycles(40);
      reg_read(REG_TRAIN_DROPS, drops_after);
      reg_read(REG_CONFLICTS, count_after);
      if (drops_after == drops_before)
        scoreboard.error(cycle, "180 trainings into one busy stride bank drop none");
      if (count_after - count_before < 180)
        scoreboard.error(cycle, $sformatf("%0d conflicts counted for 180 lookups that lost their bank",
                                          count_after - count_before));
    end

    drain();
    check_counters("registers");
    train(64'h000E_0000, 64'h0000_4E00_0000, 8, 6);
    capacity_check(64'h000E_0000, 64'h000E_0F00, "registers");
  endtask

  // A PC on the row of a trained PC whose stride tag differs in one bit has no prediction of its own.
  task automatic tag_bit_check(int bit_index);
    longint unsigned pc;
    longint unsigned other_pc;
    longint unsigned base;
    longint probes_before;
    longint y;
    pc = 64'h0004_0000 | (64'h1F << 12) | (64'(8 + bit_index) << 5) | (64'(bit_index) << 2);
    other_pc = pc ^ (64'd1 << (12 + bit_index));
    base = 64'h0000_5800_0000 + 64'(bit_index) * 64'h1_0000;
    train(pc, base, 8, 6);
    probes_before = scoreboard.counts.probes;
    serial_load(pc, base + 48, 12, EXPECT_HIT, y);
    require(scoreboard.counts.probes == probes_before + 1,
            $sformatf("trained pc %h: %0d probes for one load, expected 1", pc,
                      scoreboard.counts.probes - probes_before));
    probes_before = scoreboard.counts.probes;
    serial_load(other_pc, base + 56, 12, EXPECT_REPLAY, y);
    require(scoreboard.counts.probes == probes_before,
            $sformatf("pc %h, whose tag differs from that of pc %h in bit %0d, is probed", other_pc, pc, bit_index));
  endtask

  // Ten steady loops, one in each stride bank and a second row in banks 6 and 7, two loads a cycle. Each load moves
  // through the lanes and load pipes, and each phase uses another dispatch-to-AGU distance, so the fill reaches the
  // load by every path of the bypass.
  task automatic test_strides();
    longint strides [10] = '{8, -16, 24, 64, -128, 136, 248, -256, 40, -8};
    int banks [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 7, 6};
    int distances [6] = '{12, 9, 10, 11, 13, 14};
    bit [31:0] counts_start [11];
    bit [31:0] counts_end [11];
    longint planned;
    start_up();
    reg_write_value(REG_CTRL, 32'h3);
    free_mode = FREE_ALL;
    cache.min_latency = 3;
    cache.max_latency = 3;
    cache.fail_percent = 0;

    // stride tag bits
    for (int i = 0; i < 5; i++)
      tag_bit_check(i);

    // steady loops
    for (int k = 0; k < 10; k++) begin
      bit [6:0] row;
      bit [4:0] tag;
      row = (k < 8) ? 7'h35 : 7'h4A;
      tag = (k < 8) ? 5'h0A : 5'h15;
      add_loop(64'h0060_0000 | (64'(tag) << 12) | (64'(row) << 5) | (64'(banks[k]) << 2),
               64'h0000_6000_8000 + 64'(k) * 64'h100_0000, strides[k], 12, 0, 2'd3, 1'b0, 0, CLASS_LOOP);
    end
    for (int i = 0; i <= 10; i++)
      reg_read(8'(REG_LOOKUPS + i), counts_start[i]);
    scoreboard.clear_stats();
    planned = 0;
    for (int phase = 0; phase < 6; phase++) begin
      for (int c = 0; c < (phase == 0 ? 110 : 64); c++) begin
        for (int j = 0; j < 2; j++) begin
          int k;
          bit judged;
          k = (2 * c + j) % 10;
          judged = phase > 0 || c >= 50;
          loops[k].distance = distances[phase];
          loops[k].pipe = (2 * c + j) % 3;
          if (plan_loop_load(cycle + 1, (c + 2 * j) % 4, k, judged ? EXPECT_HIT : EXPECT_ANY) != 0 && judged)
            planned++;
        end
        wait_cycles(1);
      end
      wait_cycles(distances[phase] + 8);
    end
    wait_cycles(10);
    for (int i = 0; i <= 10; i++)
      reg_read(8'(REG_LOOKUPS + i), counts_end[i]);
    for (int k = 0; k < loops.size(); k++)
      if (scoreboard.loop_agus.exists(k + 1))
        $display("loop %0d (pc %h, stride %0d): %0d loads, %0d hits", k, loops[k].pc, loops[k].stride,
                 scoreboard.loop_agus[k + 1], scoreboard.loop_hits[k + 1]);
    $display("strides: %0d loads judged, %0d planned; predictions %0d, drops %0d, training drops %0d",
             scoreboard.expected_hits, planned, counts_end[2] - counts_start[2], counts_end[4] - counts_start[4], counts_end[10] - counts_start[10]);
    require(planned > 0 && scoreboard.expected_hits == planned,
            $sformatf("%0d of %0d judged loop loads completed", scoreboard.expected_hits, planned));
    require(counts_end[4] == counts_start[4], $sformatf("steady loops drop %0d predictions", counts_end[4] - counts_start[4]));
    require(counts_end[1] == counts_start[1], $sformatf("steady loops count %0d conflicts", counts_end[1] - counts_start[1]));
    drain();
    check_counters("strides");
  endtask

  // One pattern of eight loads repeats with a 12-bit address history. Each load's PC is chosen from the history
  // that precedes it, so that the eight contexts take every context bank, rows and tags of all ones and all zeros.
  // The lane and load pipe move on with each pass.
  task automatic test_context();
    longint unsigned addr [8];
    longint unsigned pc [8];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    longint planned;
    start_up();
    reg_write_value(REG_CTRL, 32'h5);
    reg_write_value(REG_THRESH, 32'h0000_0202);
    free_mode = FREE_ALL;
    cache.min_latency = 3;
    cache.max_latency = 3;
    cache.fail_percent = 0;
    for (int j = 0; j < 8; j++)
      addr[j] = 64'h0000_5100_0040 + 64'(j) * 64'h1C8;
    for (int j = 0; j < 8; j++) begin
      bit [11:0] history;
      bit [8:0] index;
      bit [7:0] tag;
      history = 0;
      for (int m = 4; m >= 1; m--)
        history = {history[8:0], 3'b000} ^ 12'(addr[(j + 8 - m) % 8] >> 3);
      index = {(j < 4) ? 7'h7F : 7'h00, 2'(j % 4)};
      tag = (j < 4) ? 8'hFF : 8'h00;
      pc[j] = 64'h0040_0000 | (64'(tag ^ {history[11:9], 5'b00000}) << 11) | (64'(index ^ history[8:0]) << 2);
    end

    // The first pass fills the history. Contexts 4 to 7 are trained from it and reach confidence 2 in the fourth
    // pass, contexts 0 to 3 in the fifth. Seventeen passes of eight loads then take every LQ ID.
    reg_read(REG_TRAIN_DROPS, drops_before);
    scoreboard.clear_stats();
    planned = 0;
    for (int pass = 0; pass < 21; pass++) begin
      for (int j = 0; j < 8; j++) begin
        longint y;
        y = plan_load(cycle + 1, (j + pass) % 4, pc[j], addr[j], 2'd3, 1'b0, 12, (j + pass) % 3, CLASS_LOOP,
                      pass >= 4 ? EXPECT_HIT : EXPECT_ANY, 0);
        if (y == 0) begin
          require(0, "context pattern: no load-queue ID free");
          continue;
        end
        if (pass >= 4)
          planned++;
        wait_until(y + 1);
      end
    end
    wait_cycles(12);
    reg_read(REG_TRAIN_DROPS, drops_after);
    $display("context: %0d loads judged, %0d planned, %0d training drops", scoreboard.expected_hits, planned,
             drops_after - drops_before);
    require(planned > 0 && scoreboard.expected_hits == planned,
            $sformatf("%0d of %0d judged context loads completed", scoreboard.expected_hits, planned));
    require(drops_after == drops_before,
            $sformatf("one load at a time drops %0d training requests", drops_after - drops_before));
    drain();
    check_counters("context");
  endtask

  // invalidates whose line differs from the page-offset line bits in one bit, every bit on every lane
  task automatic near_miss_invalidates(longint unsigned offset_line);
    for (int b = 0; b < 6; b++) begin
      for (int lane = 0; lane < INVALIDATE_LANES; lane++)
        plan_invalidate(cycle + 1, lane, (random.next() & ~64'h3F) |
                        ((offset_line ^ (64'd1 << ((b + 2 * lane) % 6))) & 64'h3F));
      wait_cycles(1);
    end
  endtask

  longint unsigned entry_pc [96];
  longint unsigned entry_base [96];

  // One load of each trained PC, four a cycle, fills every entry. With starve set the probes wait for sparse free
  // slots, and each bank must probe its entries in ascending order. Every probe must carry a predicted address.
  task automatic entry_batch(int round, bit starve, bit kill, longint unsigned offset_line);
    bit [6:0] ids [96];
    longint unsigned expected [96];
    bit probed [96];
    bit tag_seen [128];
    bit [6:0] held_tags [$];
    int count;
    int waited;
    count = entries;
    for (int k = 0; k < count; k++) begin
      expected[k] = (entry_base[k] + 64'(8 * round)) & ADDR_MASK;
      probed[k] = 0;
      cache.hold_words.push_back(expected[k]);
    end
    for (int t = 0; t < 128; t++)
      tag_seen[t] = 0;
    free_mode = starve ? FREE_NONE : FREE_ALL;
    wait_cycles(3);
    probe_log.delete();
    probe_log_on = 1;
    for (int c = 0; c < count / 4; c++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int k;
        bit [6:0] id;
        k = 4 * c + lane;
        if (!take_dispatch_id(cycle + 1, 4'b0000, id)) begin
          require(0, "entry batch: no load-queue ID free");
          continue;
        end
        ids[k] = id;
        plan_dispatch(cycle + 1, lane, entry_pc[k], id);
      end
      wait_cycles(1);
    end
    wait_cycles(8);
    if (!kill)
      near_miss_invalidates(offset_line);
    if (starve)
      free_mode = FREE_PATTERN;
    waited = 0;
    while (probe_log.size() < count && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(3);
    probe_log_on = 0;
    free_mode = FREE_ALL;

    // every entry probed once, at a predicted address
    require(probe_log.size() == count,
            $sformatf("entry batch %0d: %0d probes for %0d loads", round, probe_log.size(), count));
    foreach (probe_log[i]) begin
      int match;
      match = -1;
      for (int k = 0; k < count; k++)
        if (expected[k] == probe_log[i].addr)
          match = k;
      if (match < 0)
        require(0, $sformatf("entry batch %0d: tag %0d probes %h, which no load of the batch predicts", round,
                             probe_log[i].tag, probe_log[i].addr));
      else if (probed[match])
        require(0, $sformatf("entry batch %0d: %h probed twice", round, probe_log[i].addr));
      else
        probed[match] = 1;
      if (tag_seen[probe_log[i].tag])
        require(0, $sformatf("entry batch %0d: tag %0d probed twice", round, probe_log[i].tag));
      tag_seen[probe_log[i].tag] = 1;
    end
    if (starve) begin
      for (int b = 0; b < 2; b++) begin
        int next;
        next = b;
        foreach (probe_log[i]) begin
          if (probe_log[i].tag[0] != b[0])
            continue;
          if (int'(probe_log[i].tag) != next)
            require(0, $sformatf("entry batch %0d: bank %0d probes tag %0d in cycle %0d, expected tag %0d", round, b,
                                 probe_log[i].tag, probe_log[i].cycle, next));
          next = int'(probe_log[i].tag) + 2;
        end
      end
    end

    // invalidate the probed entries, or miss them by one bit of the line
    if (kill)
      plan_invalidate(cycle + 1, round % 3, (random.next() & ~64'h3F) | (offset_line & 64'h3F));
    else
      near_miss_invalidates(offset_line);
    wait_cycles(4);

    // fills, then every load
    foreach (cache.held[i])
      held_tags.push_back(cache.held[i].tag);
    foreach (held_tags[i])
      release_fill(held_tags[i], cycle + 1, 0);
    wait_cycles(count / 2 + 6);
    for (int k = 0; k < count; k++) begin
      plan_agu(cycle + 1 + k / 3, k % 3, ids[k], expected[k], 2'd3, 1'b0, kill ? EXPECT_REPLAY : EXPECT_HIT,
               CLASS_OTHER);
      give_back_id(ids[k], cycle + 2 + k / 3);
    end
    wait_cycles(count / 3 + 8);
    for (int k = 0; k < count; k++)
      unhold(expected[k]);
  endtask

  // the fill at offsets -2 to +2 from the AGU address, on every load pipe for entries of both banks
  task automatic fill_offsets(longint unsigned pc, longint unsigned first);
    int covered [3][2][5];
    longint unsigned addr;
    bit [6:0] id;
    bit found;
    bit [6:0] tag;
    longint s;
    longint x;
    longint y;
    addr = first;
    if (!take_id(id)) begin
      require(0, "fill offsets: no load-queue ID free");
      return;
    end
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 2; b++)
        for (int o = 0; o < 5; o++)
          covered[p][b][o] = 0;
    for (int pipe = 0; pipe < LOAD_PIPES; pipe++) begin
      for (int off = -2; off <= 2; off++) begin
        for (int trial = 0; trial < 2; trial++) begin
          dispatch_and_probe(pc, addr, id, 0, found, tag, s);
          if (found) begin
            y = s + 6;
            x = y + off;
            release_fill(tag, x, 0);
            plan_agu(y, pipe, id, addr, 2'd3, 1'b0, off <= 1 ? EXPECT_HIT : EXPECT_REPLAY, CLASS_OTHER);
            covered[pipe][tag[0]][off + 2]++;
            wait_until((x > y ? x : y) + 6);
          end
          unhold(addr);
          addr = addr + 8;
        end
      end
    end
    give_back_id(id, cycle + 1);
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 2; b++)
        for (int o = 0; o < 5; o++)
          if (covered[p][b][o] == 0)
            require(0, $sformatf("fill offsets: no load on pipe %0d with a bank %0d entry and the fill at %0d", p,
                                 b, o - 2));
  endtask

  task automatic test_entries();
    start_up();
    reg_write_value(REG_CTRL, 32'h3);
    free_mode = FREE_ALL;
    cache.min_latency = 3;
    cache.max_latency = 3;
    cache.fail_percent = 0;

    // One PC for each entry, four stride banks a cycle. The bases sit at line 0x3F of random pages, so that the
    // seventh and eighth loads share the page-offset line bits and the ninth starts the next page at line 0.
    for (int k = 0; k < entries; k++) begin
      entry_pc[k] = 64'h0010_0000 | (64'h13 << 12) | (64'(7'h40 + k / 8) << 5) | (64'(k % 8) << 2);
      entry_base[k] = (random.next() & 64'h0000_FFFF_FFFF_F000) | 64'hFC0;
    end
    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < entries / 4; c++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int k;
          k = 4 * c + lane;
          void'(plan_load(cycle + 1, lane, entry_pc[k], entry_base[k] + 64'(8 * r), 2'd3, 1'b0, 8, -1, CLASS_OTHER,
                          EXPECT_ANY, 0));
        end
        wait_cycles(1);
      end
      wait_cycles(entries / 3 + 16);
    end
    wait_cycles(20);

    scoreboard.clear_stats();
    entry_batch(6, 1, 0, 64'h3F);
    entry_batch(7, 0, 1, 64'h3F);
    entry_batch(8, 1, 0, 64'h00);
    $display("entries: %0d loads expected to hit, %0d to replay", scoreboard.expected_hits,
             scoreboard.expected_replays);
    require(scoreboard.expected_hits == 2 * entries && scoreboard.expected_replays == entries,
            $sformatf("entry batches: %0d hits and %0d replays judged, expected %0d and %0d",
                      scoreboard.expected_hits, scoreboard.expected_replays, 2 * entries, entries));

    fill_offsets(entry_pc[0], entry_base[0] + 64'h48);
    drain();
    check_counters("entries");
  endtask

endmodule
