--- a/tb/rfp_ref_model.sv
+++ b/tb/rfp_ref_model.sv
@@ -32,6 +32,7 @@
   localparam bit [7:0] REG_INVALIDATES = 8'h19;
   localparam bit [7:0] REG_TRAIN_DROPS = 8'h1A;
   localparam bit [31:0] CTRL_RESET = 32'h0000_0007;
+  localparam bit [31:0] CTRL_SINGLE_PROBE = 32'h0000_0008;
   localparam bit [31:0] THRESH_RESET = 32'h0000_0302;
 
   // expected outcome of a directed load
@@ -440,6 +441,14 @@
     longint hits;
   } class_stats_t;
 
+  // single-probe mode changes
+  typedef struct {
+    longint first_cycle;
+    bit known;
+    bit value;
+    bit either;
+  } single_change_t;
+
   class rfp_scoreboard;
     rfp_memory memory;
     int entries;
@@ -469,6 +478,22 @@
     longint expected_hits;
     longint expected_replays;
 
+    // S1 probe rule
+    single_change_t single_changes [$];
+    bit single_probe;
+    bit single_known;
+    bit single_either;
+    bit single_prior;
+    bit single_prior_known;
+    bit turn;
+    bit turn_known;
+    bit candidates_known;
+    int waiting [PROBE_LANES];
+    longint stage_kill [PROBE_LANES];
+    longint stage_lost [PROBE_LANES];
+    longint single_cycles;
+    longint contests_judged;
+
     function new(rfp_memory memory);
       this.memory = memory;
       entries = 128;
@@ -479,6 +504,21 @@
       reset_fall = -1000;
       reset_accept = 1000000000;
       quiet_until = 0;
+      single_probe = 0;
+      single_known = 0;
+      single_either = 0;
+      single_prior = 0;
+      single_prior_known = 0;
+      turn = 0;
+      turn_known = 0;
+      candidates_known = 0;
+      foreach (waiting[b]) begin
+        waiting[b] = 0;
+        stage_kill[b] = -1;
+        stage_lost[b] = -1;
+      end
+      single_cycles = 0;
+      contests_judged = 0;
       clear_tags();
       clear_counts();
       clear_stats();
@@ -535,6 +575,53 @@
       reset_fall = fall_cycle;
       reset_accept = 1000000000;
       core_in_reset = 1;
+      single_changes.delete();
+      single_probe_from(fall_cycle + 4, 1, 0);
+    endfunction
+
+    // With either set, the probes at the pins in first_cycle alone may follow the old value or the new one.
+    function void single_probe_from(longint first_cycle, bit known, bit value, bit either = 0);
+      single_change_t change;
+      change.first_cycle = first_cycle;
+      change.known = known;
+      change.value = value;
+      change.either = either;
+      while (single_changes.size() > 0 && single_changes[$].first_cycle >= first_cycle)
+        void'(single_changes.pop_back());
+      single_changes.push_back(change);
+    endfunction
+
+    // entries held by the bench
+    function void expect_candidates(int bank0, int bank1);
+      candidates_known = 1;
+      waiting[0] = bank0;
+      waiting[1] = bank1;
+    endfunction
+
+    function void forget_candidates();
+      candidates_known = 0;
+      foreach (stage_kill[b]) begin
+        stage_kill[b] = -1;
+        stage_lost[b] = -1;
+      end
+    endfunction
+
+    // The staged candidate of a bank is killed at the edge that ends kill_cycle. Unless it issues in the S1 that
+    // ends there, its bank has no candidate in the next S1 and stages again at the end of it.
+    function void expect_stage_kill(int bank, longint kill_cycle);
+      stage_kill[bank] = kill_cycle;
+    endfunction
+
+    function void apply_single_changes(longint cycle);
+      single_either = 0;
+      while (single_changes.size() > 0 && single_changes[0].first_cycle <= cycle) begin
+        single_either = single_changes[0].either && single_changes[0].first_cycle == cycle;
+        single_prior = single_probe;
+        single_prior_known = single_known;
+        single_known = single_changes[0].known;
+        single_probe = single_changes[0].value;
+        void'(single_changes.pop_front());
+      end
     endfunction
 
     // inputs count again from accept_cycle
@@ -679,7 +766,11 @@
         return;
 
       // outputs rest from the cycle after the reset has acted until the pipelines restart
+      apply_single_changes(cycle);
       if (core_in_reset && cycle >= reset_fall + 4) begin
+        turn = 0;
+        turn_known = 1;
+        candidates_known = 0;
         if (probe_valid !== 2'b00 || cmpl_valid !== 3'b000)
           error(cycle, $sformatf("output valid during core reset: probe_valid %b cmpl_valid %b",
                                  probe_valid, cmpl_valid));
@@ -691,6 +782,7 @@
         core_in_reset = 0;
 
       check_probes(cycle, probe_valid, probe_slot, probe_addr, probe_tag, new_probe, new_tag, new_addr);
+      check_probe_rule(cycle, probe_valid);
       check_completions(cycle, cmpl_valid, cmpl_hit, cmpl_lqid, cmpl_data);
     endfunction
 
@@ -776,6 +868,100 @@
       end
     endfunction
 
+    // banks that issue, with the turn bit as it stands
+    function bit [1:0] rule_lanes(bit [1:0] valid, int free_count, bit single, output bit contest);
+      contest = valid == 2'b11 && free_count > 0 && (free_count == 1 || single);
+      if (free_count == 0)
+        return 2'b00;
+      if (contest)
+        return turn ? 2'b10 : 2'b01;
+      return valid;
+    endfunction
+
+    // Which banks probe and how the turn bit moves. With the candidates known, S1 is predicted in full; otherwise the
+    // turn bit is followed only through cycles that cannot have been contests. An S1 that may read CTRL bit 3 before
+    // or after a write is judged against both values, and the model follows the one that the probes show.
+    function void check_probe_rule(longint cycle, logic [1:0] probe_valid);
+      bit [2:0] offered;
+      int free_count;
+      int probes;
+      bit either;
+      bit known;
+      bit single;
+      bit single_old;
+      bit contest;
+      bit contest_old;
+      bit [1:0] valid;
+      bit [1:0] expected;
+      bit [1:0] expected_old;
+      bit old_holds;
+      bit new_holds;
+      if ($isunknown(probe_valid))
+        return;
+      offered = free_log.exists(cycle - 2) ? free_log[cycle - 2] : 3'b000;
+      if (!input_accepted(cycle - 2))
+        offered = 3'b000;
+      free_count = int'(offered[0]) + int'(offered[1]) + int'(offered[2]);
+      probes = int'(probe_valid[0]) + int'(probe_valid[1]);
+      either = single_either && single_known && single_prior_known;
+      known = single_known && (!single_either || single_prior_known);
+      single = single_known && single_probe;
+      single_old = either ? single_prior : single;
+      if (known && single && single_old) begin
+        single_cycles++;
+        if (probes > 1)
+          error(cycle, $sformatf("two probes in single-probe mode (free %b in cycle %0d)", offered, cycle - 2));
+      end
+
+      if (candidates_known) begin
+        if (!known)
+          error(cycle, "bench error: candidates placed while CTRL bit 3 is not known");
+        for (int lane = 0; lane < PROBE_LANES; lane++)
+          valid[lane] = waiting[lane] > 0 && stage_lost[lane] != cycle;
+        expected = rule_lanes(valid, free_count, single, contest);
+        expected_old = rule_lanes(valid, free_count, single_old, contest_old);
+        if ((contest || contest_old) && !turn_known) begin
+          turn = probe_valid[1];
+          turn_known = 1;
+          expected = rule_lanes(valid, free_count, single, contest);
+          expected_old = rule_lanes(valid, free_count, single_old, contest_old);
+        end
+        if (either) begin
+          old_holds = probe_valid == expected_old;
+          new_holds = probe_valid == expected;
+          if (!old_holds && !new_holds)
+            error(cycle, $sformatf("probe_valid %b, expected %b before the CTRL write or %b after it: candidates %b, WAIT entries %0d and %0d, free %b, turn %0d",
+                                   probe_valid, expected_old, expected, valid, waiting[0], waiting[1], offered, turn));
+          else if (!new_holds)
+            contest = contest_old;
+        end
+        else if (probe_valid != expected)
+          error(cycle, $sformatf("probe_valid %b, expected %b: candidates %b, WAIT entries %0d and %0d, free %b, single-probe %0d, turn %0d",
+                                 probe_valid, expected, valid, waiting[0], waiting[1], offered, single, turn));
+        if (contest) begin
+          turn = ~turn;
+          contests_judged++;
+        end
+        for (int lane = 0; lane < PROBE_LANES; lane++) begin
+          if (probe_valid[lane] && waiting[lane] > 0)
+            waiting[lane]--;
+          if (stage_kill[lane] == cycle - 1) begin
+            stage_kill[lane] = -1;
+            if (!probe_valid[lane] && waiting[lane] > 0) begin
+              waiting[lane]--;
+              stage_lost[lane] = cycle + 1;
+            end
+          end
+        end
+        return;
+      end
+
+      // possible contest
+      if (probes == 1 && free_count > 0 && (free_count == 1 || single || single_old || !known))
+        if (!turn_known || probe_valid[turn])
+          turn_known = 0;
+    endfunction
+
     function void check_completions(longint cycle, logic [2:0] cmpl_valid, logic [2:0] cmpl_hit,
                                     logic [20:0] cmpl_lqid, logic [191:0] cmpl_data);
       for (int p = 0; p < LOAD_PIPES; p++) begin
--- a/tb/rfp_tb.sv
+++ b/tb/rfp_tb.sv
@@ -110,6 +110,7 @@
   localparam int FREE_RANDOM = 1;
   localparam int FREE_NONE = 2;
   localparam int FREE_PATTERN = 3;
+  localparam int FREE_PLAN = 4;
 
   // sparse free slots with uneven gaps, one or two at a time
   localparam bit [2:0] FREE_SPARSE [13] = '{3'b000, 3'b001, 3'b000, 3'b000, 3'b100, 3'b000, 3'b010, 3'b011, 3'b000,
@@ -221,6 +222,25 @@
   // last dispatch of each LQ ID at the pins
   longint lqid_dispatch_cycle [128];
 
+  // directed free slots
+  bit [2:0] slot_plan [longint];
+
+  // CTRL write timing
+  localparam real TAKE_WINDOW_NS = 0.2;
+  realtime clk_rise_time;
+  realtime ctrl_take_time;
+  bit reg_req_taken;
+  bit ctrl_take_pending;
+  bit ctrl_after_reset;
+  bit ctrl_request_open;
+  bit ctrl_uncertain;
+  bit ctrl_value;
+  bit ctrl_take_soon;
+  longint ctrl_access_cycle;
+  bit ctrl_access_either;
+  bit ctrl_access_exact;
+  event ctrl_access_known;
+
   // rate window
   bit window_on;
   longint window_cycles;
@@ -285,6 +305,18 @@
     remap_interval = 0;
     generator_step = 0;
     window_on = 0;
+    clk_rise_time = -1.0;
+    ctrl_take_time = -1.0;
+    reg_req_taken = 0;
+    ctrl_take_pending = 0;
+    ctrl_after_reset = 0;
+    ctrl_request_open = 0;
+    ctrl_uncertain = 0;
+    ctrl_value = 0;
+    ctrl_take_soon = 0;
+    ctrl_access_cycle = 0;
+    ctrl_access_either = 0;
+    ctrl_access_exact = 0;
     random_start = (test_name == "resets");
     stale_fills = (test_name == "resets");
     for (int i = 0; i < 128; i++) begin
@@ -405,6 +437,8 @@
       core_reset_window = 1;
       scoreboard.core_reset_start(cycle);
       cache.clear();
+      if (ctrl_request_open || ctrl_take_pending)
+        ctrl_uncertain = 1;
     end
     if (cycle == core_reset_start + RESET_SYNC_EDGES) begin
       core_rst_active = 1;
@@ -424,6 +458,9 @@
       core_reset_window = 0;
       core_rst_active = 0;
       cache.clear();
+      if (ctrl_uncertain)
+        scoreboard.single_probe_from(cycle, 0, 0);
+      ctrl_uncertain = 0;
       if (stale_fills)
         for (int t = 0; t < TAGS; t++)
           if (scoreboard.tags[t].outstanding)
@@ -589,6 +626,10 @@
       FREE_ALL: slots = 3'b111;
       FREE_NONE: slots = 3'b000;
       FREE_PATTERN: slots = FREE_SPARSE[cycle % 13];
+      FREE_PLAN: begin
+        slots = slot_plan.exists(cycle) ? slot_plan[cycle] : 3'b000;
+        slot_plan.delete(cycle);
+      end
       default: begin
         for (int s = 0; s < 3; s++)
           slots[s] = random.chance(free_percent);
@@ -1084,6 +1125,76 @@
       plan_remap(when);
   endfunction
 
+  // CTRL write taken
+  always @(posedge clk_reg) begin : ctrl_take
+    if (reg_req !== 1'b1) begin
+      reg_req_taken = 0;
+      if (reg_ack !== 1'b1)
+        ctrl_request_open = 0;
+    end
+    else if (!reg_req_taken) begin
+      reg_req_taken = 1;
+      if (reg_write === 1'b1 && reg_addr === REG_CTRL) begin
+        ctrl_value = reg_wdata[3];
+        ctrl_request_open = 1;
+        if (reg_reset_pending() || (core_reset_window && !core_rst_active)) begin
+          ctrl_uncertain = 1;
+          scoreboard.single_probe_from(cycle + 1, 0, 0);
+          ctrl_access_exact = 0;
+          -> ctrl_access_known;
+        end
+        else begin
+          ctrl_take_time = $realtime;
+          if ($realtime == clk_rise_time)
+            ctrl_first_edge(cycle);
+          else
+            ctrl_take_pending = 1;
+        end
+      end
+    end
+  end
+
+  // The access edge is the third clk edge after the take, or the fourth when the first one comes too soon after the
+  // take to sample it. A first edge within TAKE_WINDOW_NS of the take, which covers the request flop's clock-to-output
+  // and the synchronizer's setup with margin, allows either, and the scoreboard judges the one S1 that depends on it
+  // against both values of the bit. Elsewhere the third edge is the only one allowed.
+  function automatic void ctrl_first_edge(longint first);
+    ctrl_take_pending = 0;
+    ctrl_take_soon = $realtime - ctrl_take_time <= TAKE_WINDOW_NS;
+    ctrl_access_cycle = first + 2;
+    if (core_rst_active)
+      ctrl_after_reset = 1;
+    else
+      ctrl_access_from(first + 2, ctrl_take_soon);
+  endfunction
+
+  function automatic void ctrl_access_from(longint early, bit either);
+    ctrl_access_cycle = early;
+    ctrl_access_either = either;
+    ctrl_access_exact = 1;
+    if (either)
+      scoreboard.single_probe_from(early + 2, 1, ctrl_value, 1);
+    scoreboard.single_probe_from(early + 2 + int'(either), 1, ctrl_value);
+    -> ctrl_access_known;
+  endfunction
+
+  always @(posedge clk) begin : ctrl_access
+    if (ctrl_take_pending)
+      ctrl_first_edge(cycle);
+
+    // A request taken while rst is high is carried out at the edge that ends the first cycle with rst low.
+    if (ctrl_after_reset && !core_rst_active && cycle >= core_accept) begin
+      longint early;
+      longint late;
+      ctrl_after_reset = 0;
+      early = ctrl_access_cycle < core_accept ? core_accept : ctrl_access_cycle;
+      late = ctrl_access_cycle + int'(ctrl_take_soon) < core_accept ? core_accept :
+             ctrl_access_cycle + int'(ctrl_take_soon);
+      ctrl_access_from(early, late != early);
+    end
+    clk_rise_time = $realtime;
+  end
+
   // register port, driven on the falling edge of clk_reg
   always @(negedge clk_reg) begin : reg_cycle_block
     reg_cycle = reg_cycle + 1;
@@ -1629,6 +1740,57 @@
             scoreboard.class_stats[CLASS_LOOP].hits == scoreboard.class_stats[CLASS_LOOP].agus,
             $sformatf("loops in one lane: %0d of %0d loads hit after the warm-up, expected all",
                       scoreboard.class_stats[CLASS_LOOP].hits, scoreboard.class_stats[CLASS_LOOP].agus));
+    single_probe_workload();
+  endtask
+
+  // workload in single-probe mode
+  task automatic single_probe_workload();
+    real probes_rate;
+    real lane_share;
+    real loop_hit_percent;
+    longint single_before;
+    loops.delete();
+    add_loop(workload_pc(0, 0), 64'h0000_1000_0000, 8, 10, 0, 2'd3, 1'b0, 0, CLASS_LOOP);
+    add_loop(workload_pc(1, 0), 64'h0000_1100_0000, 64, 16, 1, 2'd3, 1'b0, 0, CLASS_LOOP);
+    add_loop(workload_pc(2, 0), 64'h0000_1200_8000, -16, 16, 1, 2'd3, 1'b0, 0, CLASS_LOOP);
+    add_loop(workload_pc(3, 0), 64'h0000_1300_0000, 24, 12, 2, 2'd3, 1'b0, 0, CLASS_LOOP);
+    reg_write_value(REG_CTRL, CTRL_RESET | CTRL_SINGLE_PROBE);
+    free_mode = FREE_ALL;
+    cache.min_latency = 3;
+    cache.max_latency = 3;
+    cache.fail_percent = 0;
+    generator_step = 0;
+    profile = PROFILE_WORKLOAD;
+
+    wait_cycles(600);
+    scoreboard.clear_stats();
+    single_before = scoreboard.single_cycles;
+    window_cycles = 0;
+    window_lookups = 0;
+    window_probes = 0;
+    window_completions = 0;
+    window_on = 1;
+    wait_cycles(2000);
+    window_on = 0;
+    probes_rate = real'(window_probes) / real'(window_cycles);
+    lane_share = real'(scoreboard.stat_probes_lane[1]) / real'(window_probes + 1);
+    loop_hit_percent = 100.0 * real'(scoreboard.class_stats[CLASS_LOOP].hits) /
+                       real'(scoreboard.class_stats[CLASS_LOOP].agus + 1);
+    $display("FIGURE single_probe_probes_per_cycle %0.6f", probes_rate);
+    $display("single-probe workload: %0d probes in %0d cycles, lane 0 %0d, lane 1 %0d; loop loads hit %0.1f%%",
+             window_probes, window_cycles, scoreboard.stat_probes_lane[0], scoreboard.stat_probes_lane[1],
+             loop_hit_percent);
+    require(scoreboard.single_cycles - single_before == window_cycles,
+            $sformatf("%0d of %0d window cycles judged in single-probe mode", scoreboard.single_cycles - single_before,
+                      window_cycles));
+    require(probes_rate >= 0.95, $sformatf("single-probe workload issues %0.3f probes a cycle, below 0.95",
+                                           probes_rate));
+    require(lane_share >= 0.45 && lane_share <= 0.55,
+            $sformatf("single-probe workload: lane 1 has %0.1f%% of the probes, not an even share",
+                      100.0 * lane_share));
+    drain();
+    check_counters("single-probe workload");
+    reg_write_value(REG_CTRL, CTRL_RESET);
   endtask
 
   task automatic test_sizes();
@@ -1692,7 +1854,7 @@
     for (int i = 0; i < count; i++) begin
       case (random.below(4))
         0: reg_write_value(REG_THRESH, {22'h0, 2'(random.below(4)), 6'h0, 2'(random.below(4))});
-        1: reg_write_value(REG_CTRL, random.chance(80) ? CTRL_RESET : 32'(random.below(8)));
+        1: reg_write_value(REG_CTRL, random.chance(80) ? CTRL_RESET : 32'(random.below(16)));
         2: reg_read(8'(REG_LOOKUPS + random.below(11)), data);
         default: reg_read(REG_STATUS, data);
       endcase
@@ -1999,7 +2161,7 @@
     // core reset alone in mid-traffic, with a register read waiting on it
     note("core reset alone");
     reg_write_value(REG_THRESH, 32'h0000_0101);
-    reg_write_value(REG_CTRL, 32'h0000_0003);
+    reg_write_value(REG_CTRL, 32'h0000_000B);
     profile = PROFILE_RANDOM;
     wait_cycles(400 + int'(random.below(50)));
     core_reset(CORE_RESET_MIN);
@@ -2024,6 +2186,7 @@
     // register-port reset alone in mid-traffic and mid-transfer
     note("register-port reset alone");
     reg_write_value(REG_THRESH, 32'h0000_0201);
+    reg_write_value(REG_CTRL, 32'h0000_000F);
     profile = PROFILE_RANDOM;
     wait_cycles(200);
     fork
@@ -2040,6 +2203,7 @@
     reg_read(REG_THRESH, data);
     if (data != 32'h0000_0201)
       scoreboard.error(cycle, $sformatf("THRESH reads 0x%08h after the register-port reset, expected 0x201", data));
+    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after the register-port reset");
     reg_expect(REG_CONFIG, 32'(entries), "CONFIG after the register-port reset");
     wait_cycles(200);
     drain();
@@ -2047,6 +2211,7 @@
 
     // both resets together in mid-traffic
     note("both resets");
+    reg_write_value(REG_CTRL, 32'h0000_000F);
     profile = PROFILE_RANDOM;
     wait_cycles(300);
     core_reset(CORE_RESET_MIN);
@@ -2281,12 +2446,26 @@
     end
 
     // fields of the RW registers, and writes to the RO ones
-    reg_write_value(REG_CTRL, 32'hFFFF_FFF8);
+    reg_write_value(REG_CTRL, 32'hFFFF_FFF0);
     reg_expect(REG_CTRL, 32'h0, "CTRL with only unused bits written");
+    reg_write_value(REG_CTRL, 32'hFFFF_FFF8);
+    reg_expect(REG_CTRL, 32'h8, "CTRL with bit 3 and the unused bits written");
     reg_write_value(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'h7, "CTRL with all bits written");
+    reg_expect(REG_CTRL, 32'hF, "CTRL with all bits written");
     reg_write_value(REG_CTRL, 32'h5);
     reg_expect(REG_CTRL, 32'h5, "CTRL 5");
+    reg_write_value(REG_CTRL, 32'hF);
+    reg_expect(REG_CTRL, 32'hF, "CTRL 0xF");
+    reg_write_value(REG_CTRL, 32'hA);
+    reg_expect(REG_CTRL, 32'hA, "CTRL 0xA");
+    begin
+      bit [31:0] old_value;
+      bit completed;
+      reg_access(1'b1, REG_CTRL, 32'h7, old_value, completed);
+      if (old_value != 32'hA)
+        scoreboard.error(cycle, $sformatf("reg_rdata of a CTRL write is 0x%08h, not the old value 0xA", old_value));
+    end
+    reg_expect(REG_CTRL, 32'h7, "CTRL 7 after 0xA");
     reg_write_value(REG_THRESH, 32'hFFFF_FFFF);
     reg_expect(REG_THRESH, 32'h0303, "THRESH with all bits written");
     begin
@@ -2411,6 +2590,430 @@
     check_counters("registers");
     train(64'h000E_0000, 64'h0000_4E00_0000, 8, 6);
     capacity_check(64'h000E_0000, 64'h000E_0F00, "registers");
+    single_probe_rule();
+  endtask
+
+  // single-probe mode
+  localparam longint unsigned SINGLE_PC = 64'h000F_0000;
+  localparam longint unsigned SINGLE_IDLE_PC = 64'h000F_0F00;
+  bit [6:0] held_ids [$];
+  bit held_banks [$];
+  longint unsigned single_base;
+
+  // Wrong-path loads of a trained PC, one a cycle, allocate entries while no slot is free. Their entry groups follow
+  // the allocation pointer, which the core reset clears and each usable prediction advances, so PREDICTIONS modulo 4
+  // gives it while no counter has been written since the reset.
+  task automatic hold_entries(int count);
+    bit [31:0] predictions;
+    bit [31:0] allocations;
+    bit [31:0] predictions_after;
+    bit [31:0] allocations_after;
+    int added [2];
+    added[0] = 0;
+    added[1] = 0;
+    reg_read(REG_PREDICTIONS, predictions);
+    reg_read(REG_ALLOCATIONS, allocations);
+    for (int i = 0; i < count; i++) begin
+      bit [6:0] id;
+      bit bank;
+      if (!take_dispatch_id(cycle + 1, 4'b0000, id)) begin
+        require(0, "single-probe entries: no load-queue ID free");
+        break;
+      end
+      plan_dispatch(cycle + 1, 0, SINGLE_PC, id);
+      bank = predictions[0] ^ i[0];
+      held_ids.push_back(id);
+      held_banks.push_back(bank);
+      added[bank]++;
+      wait_cycles(1);
+    end
+    wait_cycles(10);
+    reg_read(REG_PREDICTIONS, predictions_after);
+    reg_read(REG_ALLOCATIONS, allocations_after);
+    require(predictions_after - predictions == 32'(count) && allocations_after - allocations == 32'(count),
+            $sformatf("%0d held loads give %0d predictions and %0d allocations", count,
+                      predictions_after - predictions, allocations_after - allocations));
+    scoreboard.expect_candidates(scoreboard.waiting[0] + added[0], scoreboard.waiting[1] + added[1]);
+  endtask
+
+  // kills of held entries
+  task automatic kill_held(int bank);
+    int killed;
+    killed = 0;
+    for (int i = held_ids.size() - 1; i >= 0; i--) begin
+      if (bank >= 0 && held_banks[i] != bank[0])
+        continue;
+      plan_dispatch(cycle + 1, 0, SINGLE_IDLE_PC, held_ids[i]);
+      give_back_id(held_ids[i], cycle + 2);
+      held_ids.delete(i);
+      held_banks.delete(i);
+      killed++;
+      wait_cycles(1);
+    end
+    wait_cycles(10);
+    if (bank >= 0)
+      scoreboard.waiting[bank] -= killed;
+  endtask
+
+  task automatic open_slots(bit [2:0] slots [$]);
+    foreach (slots[i])
+      slot_plan[cycle + 2 + i] = slots[i];
+    wait_cycles(slots.size() + 8);
+  endtask
+
+  // drain and free held entries
+  task automatic release_held(string what);
+    bit [2:0] all_free [$];
+    for (int i = 0; i < 24; i++)
+      all_free.push_back(3'b111);
+    if (scoreboard.waiting[0] > 0 || scoreboard.waiting[1] > 0)
+      open_slots(all_free);
+    require(scoreboard.waiting[0] == 0 && scoreboard.waiting[1] == 0,
+            $sformatf("%s: %0d and %0d held entries never probed", what, scoreboard.waiting[0],
+                      scoreboard.waiting[1]));
+    kill_held(-1);
+  endtask
+
+  // Training runs with the slots closed, so that no probe can leave the turn bit unknown.
+  task automatic train_single_pc();
+    scoreboard.forget_candidates();
+    free_mode = FREE_PLAN;
+    slot_plan.delete();
+    single_base += 64'h10_0000;
+    train(SINGLE_PC, single_base, 64, 6);
+    wait_cycles(20);
+    scoreboard.expect_candidates(0, 0);
+  endtask
+
+  task automatic core_reset_to_sweep_end();
+    core_reset(CORE_RESET_MIN);
+    wait_core_accept(0);
+    wait_for_sweep();
+  endtask
+
+  function automatic int probes_at(longint when, output bit [1:0] lanes);
+    int count;
+    count = 0;
+    lanes = 2'b00;
+    foreach (probe_log[i]) begin
+      if (probe_log[i].cycle != when)
+        continue;
+      count++;
+      lanes[probe_log[i].lane] = 1'b1;
+    end
+    return count;
+  endfunction
+
+  // The probes at the pins in cycles first to t + 3 by the probe rule, for a CTRL write whose access edge ends cycle
+  // t, from the banks' WAIT entries and the turn bit as they stood before the probes of cycle first. A bank whose
+  // staged candidate is killed at the edge ending kill_cycle has none in the next S1 unless it issued at that edge.
+  function automatic string write_mismatch(longint first, longint t, bit old, bit single, int waiting [2], bit turn,
+                                           int kill_bank, longint kill_cycle);
+    int count [2];
+    longint lost;
+    count = waiting;
+    lost = -1;
+    for (longint p = first; p <= t + 3; p++) begin
+      bit [2:0] free;
+      int free_count;
+      bit mode;
+      bit contest;
+      bit [1:0] valid;
+      bit [1:0] expected;
+      bit [1:0] seen;
+      free = scoreboard.free_log.exists(p - 2) ? scoreboard.free_log[p - 2] : 3'b000;
+      free_count = int'(free[0]) + int'(free[1]) + int'(free[2]);
+      mode = p - 1 > t ? single : old;
+      for (int b = 0; b < 2; b++)
+        valid[b] = count[b] > 0 && !(b == kill_bank && p == lost);
+      contest = valid == 2'b11 && free_count > 0 && (free_count == 1 || mode);
+      expected = free_count == 0 ? 2'b00 : contest ? 2'b01 << turn : valid;
+      void'(probes_at(p, seen));
+      if (seen != expected)
+        return $sformatf("probes %b in cycle %0d, expected %b with bit 3 %0d, free %b, candidates %b, turn %0d", seen,
+                         p, expected, mode, free, valid, turn);
+      if (contest)
+        turn = ~turn;
+      for (int b = 0; b < 2; b++)
+        if (expected[b])
+          count[b]--;
+      if (kill_bank >= 0 && p == kill_cycle + 1 && !expected[kill_bank]) begin
+        count[kill_bank]--;
+        lost = p + 1;
+      end
+    end
+    return "";
+  endfunction
+
+  // the next request raised in a clk_reg cycle of the given parity, as reg_access waits one cycle before raising it
+  task automatic align_request(int parity);
+    if (parity < 0)
+      return;
+    while (reg_cycle % 2 != 1 - parity)
+      @(reg_cycle_done);
+  endtask
+
+  // The write's access edge ends cycle t. The S1 of cycle t still reads the old value with the free slots of cycle
+  // t - 1, and the S1 of cycle t + 1 the new one with those of cycle t. With kill_bank 0 or 1, an invalidate at the
+  // pins in cycle t - 1 kills that bank's staged candidate, held_line, at the access edge. Where the take leaves the
+  // access edge at the end of t or t + 1, the slots of cycle t are repeated in cycle t + 1, so that the first S1 under
+  // the new value sees them with either edge, and the probes must follow one of the two. planned is set when the
+  // access edge is known to end cycle t, from the take or from the probes, and first_turn is the turn bit before the
+  // S1 of cycle t.
+  task automatic single_probe_write(input bit single, input bit [2:0] free_before, input bit [2:0] free_at,
+                                    input bit [2:0] free_after, input int kill_bank,
+                                    input longint unsigned held_line, input int parity, input string what,
+                                    output longint t, output bit planned, output bit first_turn);
+    bit old;
+    bit either;
+    int waiting [2];
+    string early_fault;
+    string late_fault;
+    require(scoreboard.candidates_known && scoreboard.single_known && scoreboard.turn_known && free_mode == FREE_PLAN,
+            $sformatf("%s: the bench does not know the candidates, the bit or the turn before the write", what));
+    old = scoreboard.single_probe;
+    t = 0;
+    planned = 0;
+    first_turn = 0;
+    probe_log.delete();
+    probe_log_on = 1;
+    align_request(parity);
+    fork
+      reg_write_value(REG_CTRL, single ? CTRL_SINGLE_PROBE | 32'h3 : 32'h3);
+      begin
+        @(ctrl_access_known);
+        t = ctrl_access_cycle;
+        either = ctrl_access_either;
+        if (!ctrl_access_exact)
+          require(0, $sformatf("%s: the access edge of the CTRL write is not known", what));
+        slot_plan[t - 1] = free_before;
+        slot_plan[t] = free_at;
+        slot_plan[t + 1] = either ? free_at : free_after;
+        if (either)
+          slot_plan[t + 2] = free_after;
+        if (kill_bank >= 0) begin
+          plan_invalidate(t - 1, 0, held_line);
+          scoreboard.expect_stage_kill(kill_bank, t);
+        end
+        wait_until(t);
+        waiting = scoreboard.waiting;
+        first_turn = scoreboard.turn;
+        wait_until(t + 5);
+        early_fault = write_mismatch(t + 1, t, old, single, waiting, first_turn, kill_bank, t);
+        late_fault = either ? write_mismatch(t + 1, t + 1, old, single, waiting, first_turn, kill_bank, t) : "";
+        planned = !either || (early_fault == "" && late_fault != "");
+        if (either)
+          note($sformatf("%s: first clk edge within %0.1f ns of the take, the probes show %s", what, TAKE_WINDOW_NS,
+                         early_fault == "" && late_fault == "" ? "either access edge" :
+                         early_fault == "" ? $sformatf("the third edge, ending cycle %0d", t) :
+                         $sformatf("the fourth edge, ending cycle %0d", t + 1)));
+        if (either && early_fault != "" && late_fault != "")
+          require(0, $sformatf("%s: with the access edge at the end of cycle %0d, %s; at the end of cycle %0d, %s",
+                               what, t, early_fault, t + 1, late_fault));
+        else if (!either)
+          require(early_fault == "", $sformatf("%s: %s", what, early_fault));
+      end
+    join
+    probe_log_on = 0;
+  endtask
+
+  // A one-slot contest in the cycle that the access edge ends flips the turn bit at that edge, so the first S1 in
+  // single-probe mode issues the bank that the flipped bit names.
+  task automatic turn_at_access_edge(int parity, output bit realized);
+    longint t;
+    bit first_turn;
+    bit [1:0] lanes;
+    string what;
+    what = $sformatf("bit 3 set after a one-slot contest, request in a clk_reg cycle of parity %0d", parity);
+    reg_write_value(REG_CTRL, 32'h3);
+    train_single_pc();
+    hold_entries(8);
+    single_probe_write(1'b1, 3'b010, 3'b111, 3'b111, -1, 0, parity, what, t, realized, first_turn);
+    if (realized) begin
+      void'(probes_at(t + 1, lanes));
+      require(lanes == 2'b01 << first_turn,
+              $sformatf("%s: probes %b in cycle %0d, the contest of the cycle that the access edge ends gives bank %0d",
+                        what, lanes, t + 1, first_turn));
+      void'(probes_at(t + 2, lanes));
+      require(lanes == 2'b01 << !first_turn,
+              $sformatf("%s: probes %b in cycle %0d, the first S1 in single-probe mode gives bank %0d, which the turn bit names after its flip at the access edge",
+                        what, lanes, t + 2, !first_turn));
+      void'(probes_at(t + 3, lanes));
+      require(lanes == 2'b01 << first_turn,
+              $sformatf("%s: probes %b in cycle %0d, expected bank %0d", what, lanes, t + 3, first_turn));
+    end
+    release_held(what);
+  endtask
+
+  // A staged entry killed by an invalidate at the access edge is no longer a candidate, so the other bank issues
+  // alone and the turn bit does not flip. After a fresh training the held loads predict single_base + 64 * (6 + i),
+  // and each bank stages its first held entry while no slot is free.
+  task automatic kill_at_access_edge(int parity, int bank, output bit realized);
+    longint t;
+    bit first_turn;
+    bit [1:0] lanes;
+    int first;
+    bit banks [6];
+    longint unsigned staged_addr;
+    longint unsigned line;
+    string what;
+    what = $sformatf("bit 3 set with bank %0d's staged entry killed at the access edge, request in a clk_reg cycle of parity %0d",
+                     bank, parity);
+    reg_write_value(REG_CTRL, 32'h3);
+    train_single_pc();
+    hold_entries(6);
+    foreach (banks[i])
+      banks[i] = held_banks[i];
+    first = 0;
+    while (banks[first] != bank[0])
+      first++;
+    staged_addr = single_base + 64 * (6 + first);
+    line = LINE_MASK & ~64'h3F | (staged_addr >> 6) & 64'h3F;
+    single_probe_write(1'b1, 3'b000, 3'b111, 3'b111, bank, line, parity, what, t, realized, first_turn);
+    if (realized) begin
+      void'(probes_at(t + 1, lanes));
+      require(lanes == 2'b00, $sformatf("%s: probes %b in cycle %0d with no free slot", what, lanes, t + 1));
+      void'(probes_at(t + 2, lanes));
+      require(lanes == 2'b01 << !bank,
+              $sformatf("%s: probes %b in cycle %0d, the first S1 under the new value has a candidate in bank %0d only",
+                        what, lanes, t + 2, !bank));
+      void'(probes_at(t + 3, lanes));
+      require(lanes == 2'b01 << first_turn,
+              $sformatf("%s: probes %b in cycle %0d, the contest takes bank %0d, as the turn bit did not flip",
+                        what, lanes, t + 3, first_turn));
+    end
+
+    // the killed entry never probes, the others probe their predicted addresses
+    probe_log_on = 1;
+    release_held(what);
+    probe_log_on = 0;
+    require(probe_log.size() == 5, $sformatf("%s: %0d probes of the 5 held entries left", what, probe_log.size()));
+    foreach (probe_log[i]) begin
+      longint offset;
+      offset = (longint'(probe_log[i].addr) - longint'(single_base)) / 64 - 6;
+      require(probe_log[i].addr != staged_addr && offset >= 0 && offset < 6 && banks[offset] == probe_log[i].lane,
+              $sformatf("%s: probe of %h in lane %0d, not one of the held entries left", what, probe_log[i].addr,
+                        probe_log[i].lane));
+    end
+  endtask
+
+  task automatic single_probe_rule();
+    bit [31:0] data;
+    bit [2:0] slots [$];
+    longint contests;
+    longint t;
+    bit planned;
+    bit first_turn;
+    int realized [2];
+    note("single-probe mode");
+    single_base = 64'h0000_5800_0000;
+    cache.min_latency = 3;
+    cache.max_latency = 3;
+    cache.fail_percent = 0;
+
+    // turn order from reset
+    core_reset_to_sweep_end();
+    reg_write_value(REG_CTRL, 32'h3);
+    train_single_pc();
+    contests = scoreboard.contests_judged;
+    hold_entries(4);
+    open_slots('{3'b001, 3'b010, 3'b100, 3'b001});
+    require(scoreboard.contests_judged - contests == 3,
+            $sformatf("%0d contests for one free slot, expected 3", scoreboard.contests_judged - contests));
+    release_held("turn order");
+    require(scoreboard.turn_known && scoreboard.turn == 1'b1, "the turn bit is not left at 1");
+
+    // read in the first cycle after reset
+    reg_write_value(REG_CTRL, 32'hB);
+    reg_expect(REG_CTRL, 32'hB, "CTRL 0xB");
+    core_reset(CORE_RESET_MIN);
+    wait_cycles(RESET_SYNC_EDGES + 2);
+    reg_read(REG_CTRL, data);
+    if (data != CTRL_RESET)
+      scoreboard.error(cycle, $sformatf("CTRL read in the first cycle after a core reset gives 0x%08h", data));
+    wait_core_accept(0);
+    wait_for_sweep();
+    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after a core reset with bit 3 set");
+    reg_write_value(REG_CTRL, 32'h3);
+    train_single_pc();
+    hold_entries(2);
+    open_slots('{3'b010, 3'b010});
+    release_held("turn after the core reset");
+
+    // write in the first cycle after reset
+    core_reset(CORE_RESET_MIN);
+    wait_cycles(RESET_SYNC_EDGES + 2);
+    reg_write_value(REG_CTRL, 32'hB);
+    wait_core_accept(0);
+    wait_for_sweep();
+    reg_expect(REG_CTRL, 32'hB, "CTRL written in the first cycle after a core reset");
+    train_single_pc();
+    hold_entries(8);
+    open_slots('{3'b111, 3'b011, 3'b101, 3'b110, 3'b111, 3'b111, 3'b111, 3'b111});
+    release_held("single-probe mode from the first cycle");
+
+    // register-port reset keeps bit 3
+    reg_reset(REG_RESET_MIN);
+    repeat (REG_RESET_MIN + RESET_SYNC_EDGES + 4) @(reg_cycle_done);
+    reg_expect(REG_CTRL, 32'hB, "CTRL after a register-port reset");
+    hold_entries(6);
+    open_slots('{3'b111, 3'b111, 3'b111, 3'b111, 3'b111, 3'b111});
+    release_held("single-probe mode after a register-port reset");
+
+    // both banks busy, random free slots
+    for (int mode = 1; mode >= 0; mode--) begin
+      reg_write_value(REG_CTRL, mode ? 32'hB : 32'h3);
+      hold_entries(16);
+      slots.delete();
+      for (int i = 0; i < 40; i++)
+        slots.push_back(3'(random.below(8)));
+      open_slots(slots);
+      release_held(mode ? "single-probe mode with both banks busy" : "both banks busy");
+    end
+
+    // bit 3 written in each S1 situation
+    for (int situation = 0; situation < 7; situation++) begin
+      bit [2:0] situation_free [7] = '{3'b000, 3'b010, 3'b101, 3'b111, 3'b111, 3'b110, 3'b111};
+      string names [7] = '{"both banks, no free slot", "both banks, one free slot", "both banks, two free slots",
+                           "both banks, three free slots", "bank 0 only", "bank 1 only", "no candidate"};
+      for (int single = 1; single >= 0; single--) begin
+        string what;
+        what = $sformatf("bit 3 %s with %s", single ? "set" : "cleared", names[situation]);
+        if (situation < 6)
+          hold_entries(12);
+        if (situation == 4)
+          kill_held(1);
+        if (situation == 5)
+          kill_held(0);
+        single_probe_write(single[0], 3'b111, situation_free[situation], 3'b111, -1, 0, -1, what, t, planned,
+                           first_turn);
+        release_held(what);
+      end
+    end
+
+    // The turn bit and the candidates at the access edge. Each case runs with the request in an even and in an odd
+    // clk_reg cycle. The clk_reg period is about 5.5 core periods, so the phases of the two takes to clk differ by
+    // about half a core period, and at least one of them is outside the window and shows the planned access edge.
+    note("turn bit and candidates at the access edge");
+    realized = '{0, 0};
+    for (int parity = 0; parity < 2; parity++) begin
+      turn_at_access_edge(parity, planned);
+      realized[0] += int'(planned);
+      kill_at_access_edge(parity, parity, planned);
+      realized[1] += int'(planned);
+    end
+    $display("access-edge cases: %0d of 2 writes judged at the planned edge for the turn bit, %0d of 2 for the killed candidate",
+             realized[0], realized[1]);
+    require(realized[0] > 0, "no CTRL write judged the turn bit at the access edge planned for it");
+    require(realized[1] > 0, "no CTRL write judged the killed candidate at the access edge planned for it");
+    $display("single-probe mode: %0d contests judged, %0d cycles judged in single-probe mode",
+             scoreboard.contests_judged, scoreboard.single_cycles);
+
+    scoreboard.forget_candidates();
+    reg_write_value(REG_CTRL, CTRL_RESET);
+    free_mode = FREE_ALL;
+    slot_plan.delete();
+    wait_cycles(20);
   endtask
 
   // A PC on the row of a trained PC whose stride tag differs in one bit has no prediction of its own.
