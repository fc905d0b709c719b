--- a/tb/rfp_ref_model.sv
+++ b/tb/rfp_ref_model.sv
@@ -32,6 +32,7 @@
   localparam bit [7:0] REG_INVALIDATES = 8'h19;
   localparam bit [7:0] REG_TRAIN_DROPS = 8'h1A;
   localparam bit [31:0] CTRL_RESET = 32'h0000_0007;
+  localparam bit [31:0] CTRL_SINGLE_PROBE = 32'h0000_0008;
   localparam bit [31:0] THRESH_RESET = 32'h0000_0302;
 
   // expected outcome of a directed load
@@ -440,6 +441,13 @@
     longint hits;
   } class_stats_t;
 
+  // single-probe mode changes
+  typedef struct {
+    longint first_cycle;
+    bit known;
+    bit value;
+  } single_change_t;
+
   class rfp_scoreboard;
     rfp_memory memory;
     int entries;
@@ -469,6 +477,17 @@
     longint expected_hits;
     longint expected_replays;
 
+    // S1 probe rule
+    single_change_t single_changes [$];
+    bit single_probe;
+    bit single_known;
+    bit turn;
+    bit turn_known;
+    bit candidates_known;
+    int waiting [PROBE_LANES];
+    longint single_cycles;
+    longint contests_judged;
+
     function new(rfp_memory memory);
       this.memory = memory;
       entries = 128;
@@ -479,6 +498,15 @@
       reset_fall = -1000;
       reset_accept = 1000000000;
       quiet_until = 0;
+      single_probe = 0;
+      single_known = 0;
+      turn = 0;
+      turn_known = 0;
+      candidates_known = 0;
+      waiting[0] = 0;
+      waiting[1] = 0;
+      single_cycles = 0;
+      contests_judged = 0;
       clear_tags();
       clear_counts();
       clear_stats();
@@ -535,6 +563,37 @@
       reset_fall = fall_cycle;
       reset_accept = 1000000000;
       core_in_reset = 1;
+      single_changes.delete();
+      single_probe_from(fall_cycle + 4, 1, 0);
+    endfunction
+
+    function void single_probe_from(longint first_cycle, bit known, bit value);
+      single_change_t change;
+      change.first_cycle = first_cycle;
+      change.known = known;
+      change.value = value;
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
+    endfunction
+
+    function void apply_single_changes(longint cycle);
+      while (single_changes.size() > 0 && single_changes[0].first_cycle <= cycle) begin
+        single_known = single_changes[0].known;
+        single_probe = single_changes[0].value;
+        void'(single_changes.pop_front());
+      end
     endfunction
 
     // inputs count again from accept_cycle
@@ -679,7 +738,11 @@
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
@@ -691,6 +754,7 @@
         core_in_reset = 0;
 
       check_probes(cycle, probe_valid, probe_slot, probe_addr, probe_tag, new_probe, new_tag, new_addr);
+      check_probe_rule(cycle, probe_valid);
       check_completions(cycle, cmpl_valid, cmpl_hit, cmpl_lqid, cmpl_data);
     endfunction
 
@@ -776,6 +840,66 @@
       end
     endfunction
 
+    // Which banks probe and how the turn bit moves. With the candidates known, S1 is predicted in full; otherwise the
+    // turn bit is followed only through cycles that cannot have been contests.
+    function void check_probe_rule(longint cycle, logic [1:0] probe_valid);
+      bit [2:0] offered;
+      int free_count;
+      int probes;
+      bit single;
+      bit contest;
+      bit [1:0] expected;
+      if ($isunknown(probe_valid))
+        return;
+      offered = free_log.exists(cycle - 2) ? free_log[cycle - 2] : 3'b000;
+      if (!input_accepted(cycle - 2))
+        offered = 3'b000;
+      free_count = int'(offered[0]) + int'(offered[1]) + int'(offered[2]);
+      probes = int'(probe_valid[0]) + int'(probe_valid[1]);
+      single = single_known && single_probe;
+      if (single) begin
+        single_cycles++;
+        if (probes > 1)
+          error(cycle, $sformatf("two probes in single-probe mode (free %b in cycle %0d)", offered, cycle - 2));
+      end
+
+      if (candidates_known) begin
+        if (!single_known)
+          error(cycle, "bench error: candidates placed while CTRL bit 3 is not known");
+        contest = waiting[0] > 0 && waiting[1] > 0 && free_count > 0 && (free_count == 1 || single);
+        expected = 2'b00;
+        if (free_count > 0) begin
+          if (contest) begin
+            if (!turn_known) begin
+              turn = probe_valid[1];
+              turn_known = 1;
+            end
+            expected[turn] = 1'b1;
+          end
+          else begin
+            expected[0] = waiting[0] > 0;
+            expected[1] = waiting[1] > 0;
+          end
+        end
+        if (probe_valid != expected)
+          error(cycle, $sformatf("probe_valid %b, expected %b: WAIT entries %0d and %0d, free %b, single-probe %0d, turn %0d",
+                                 probe_valid, expected, waiting[0], waiting[1], offered, single, turn));
+        if (contest) begin
+          turn = ~turn;
+          contests_judged++;
+        end
+        for (int lane = 0; lane < PROBE_LANES; lane++)
+          if (probe_valid[lane] && waiting[lane] > 0)
+            waiting[lane]--;
+        return;
+      end
+
+      // possible contest
+      if (probes == 1 && free_count > 0 && (free_count == 1 || single || !single_known))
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
@@ -221,6 +222,24 @@
   // last dispatch of each LQ ID at the pins
   longint lqid_dispatch_cycle [128];
 
+  // directed free slots
+  bit [2:0] slot_plan [longint];
+
+  // CTRL write timing
+  realtime clk_rise_time;
+  realtime ctrl_take_time;
+  bit reg_req_taken;
+  bit ctrl_take_pending;
+  bit ctrl_take_coincident;
+  bit ctrl_after_reset;
+  bit ctrl_request_open;
+  bit ctrl_uncertain;
+  bit ctrl_value;
+  longint ctrl_take_cycle;
+  longint ctrl_access_cycle;
+  bit ctrl_access_exact;
+  event ctrl_access_known;
+
   // rate window
   bit window_on;
   longint window_cycles;
@@ -285,6 +304,18 @@
     remap_interval = 0;
     generator_step = 0;
     window_on = 0;
+    clk_rise_time = -1.0;
+    ctrl_take_time = -1.0;
+    reg_req_taken = 0;
+    ctrl_take_pending = 0;
+    ctrl_take_coincident = 0;
+    ctrl_after_reset = 0;
+    ctrl_request_open = 0;
+    ctrl_uncertain = 0;
+    ctrl_value = 0;
+    ctrl_take_cycle = 0;
+    ctrl_access_cycle = 0;
+    ctrl_access_exact = 0;
     random_start = (test_name == "resets");
     stale_fills = (test_name == "resets");
     for (int i = 0; i < 128; i++) begin
@@ -405,6 +436,8 @@
       core_reset_window = 1;
       scoreboard.core_reset_start(cycle);
       cache.clear();
+      if (ctrl_request_open || ctrl_take_pending)
+        ctrl_uncertain = 1;
     end
     if (cycle == core_reset_start + RESET_SYNC_EDGES) begin
       core_rst_active = 1;
@@ -424,6 +457,9 @@
       core_reset_window = 0;
       core_rst_active = 0;
       cache.clear();
+      if (ctrl_uncertain)
+        scoreboard.single_probe_from(cycle, 0, 0);
+      ctrl_uncertain = 0;
       if (stale_fills)
         for (int t = 0; t < TAGS; t++)
           if (scoreboard.tags[t].outstanding)
@@ -589,6 +625,10 @@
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
@@ -1084,6 +1124,76 @@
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
+          ctrl_take_pending = 1;
+          ctrl_take_time = $realtime;
+          ctrl_take_coincident = ($realtime == clk_rise_time);
+          ctrl_take_cycle = cycle;
+        end
+      end
+    end
+  end
+
+  // The access edge is the third clk edge after the take. A take at the time of a clk edge leaves open whether that
+  // edge sampled it, so the bit is not judged in the one cycle that depends on it.
+  always @(posedge clk) begin : ctrl_access
+    if (ctrl_take_pending) begin
+      longint first;
+      first = cycle;
+      if (ctrl_take_coincident)
+        first = ctrl_take_cycle;
+      else if ($realtime == ctrl_take_time)
+        ctrl_take_coincident = 1;
+      ctrl_take_pending = 0;
+      if (core_rst_active) begin
+        ctrl_after_reset = 1;
+        ctrl_access_cycle = first + 2;
+      end
+      else if (ctrl_take_coincident) begin
+        scoreboard.single_probe_from(first + 4, 0, 0);
+        scoreboard.single_probe_from(first + 5, 1, ctrl_value);
+        ctrl_access_cycle = first + 3;
+        ctrl_access_exact = 0;
+        -> ctrl_access_known;
+      end
+      else begin
+        scoreboard.single_probe_from(first + 4, 1, ctrl_value);
+        ctrl_access_cycle = first + 2;
+        ctrl_access_exact = 1;
+        -> ctrl_access_known;
+      end
+    end
+
+    // A request taken while rst is high is carried out at the edge that ends the first cycle with rst low.
+    if (ctrl_after_reset && !core_rst_active && cycle >= core_accept) begin
+      ctrl_after_reset = 0;
+      if (ctrl_access_cycle < core_accept)
+        ctrl_access_cycle = core_accept;
+      scoreboard.single_probe_from(ctrl_access_cycle + 2, 1, ctrl_value);
+      ctrl_access_exact = 1;
+      -> ctrl_access_known;
+    end
+    clk_rise_time = $realtime;
+  end
+
   // register port, driven on the falling edge of clk_reg
   always @(negedge clk_reg) begin : reg_cycle_block
     reg_cycle = reg_cycle + 1;
@@ -1629,6 +1739,57 @@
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
@@ -1692,7 +1853,7 @@
     for (int i = 0; i < count; i++) begin
       case (random.below(4))
         0: reg_write_value(REG_THRESH, {22'h0, 2'(random.below(4)), 6'h0, 2'(random.below(4))});
-        1: reg_write_value(REG_CTRL, random.chance(80) ? CTRL_RESET : 32'(random.below(8)));
+        1: reg_write_value(REG_CTRL, random.chance(80) ? CTRL_RESET : 32'(random.below(16)));
         2: reg_read(8'(REG_LOOKUPS + random.below(11)), data);
         default: reg_read(REG_STATUS, data);
       endcase
@@ -1999,7 +2160,7 @@
     // core reset alone in mid-traffic, with a register read waiting on it
     note("core reset alone");
     reg_write_value(REG_THRESH, 32'h0000_0101);
-    reg_write_value(REG_CTRL, 32'h0000_0003);
+    reg_write_value(REG_CTRL, 32'h0000_000B);
     profile = PROFILE_RANDOM;
     wait_cycles(400 + int'(random.below(50)));
     core_reset(CORE_RESET_MIN);
@@ -2024,6 +2185,7 @@
     // register-port reset alone in mid-traffic and mid-transfer
     note("register-port reset alone");
     reg_write_value(REG_THRESH, 32'h0000_0201);
+    reg_write_value(REG_CTRL, 32'h0000_000F);
     profile = PROFILE_RANDOM;
     wait_cycles(200);
     fork
@@ -2040,6 +2202,7 @@
     reg_read(REG_THRESH, data);
     if (data != 32'h0000_0201)
       scoreboard.error(cycle, $sformatf("THRESH reads 0x%08h after the register-port reset, expected 0x201", data));
+    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after the register-port reset");
     reg_expect(REG_CONFIG, 32'(entries), "CONFIG after the register-port reset");
     wait_cycles(200);
     drain();
@@ -2047,6 +2210,7 @@
 
     // both resets together in mid-traffic
     note("both resets");
+    reg_write_value(REG_CTRL, 32'h0000_000F);
     profile = PROFILE_RANDOM;
     wait_cycles(300);
     core_reset(CORE_RESET_MIN);
@@ -2281,12 +2445,26 @@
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
@@ -2411,6 +2589,292 @@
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
+  function automatic int expected_probes(bit single, bit [2:0] free, int bank0, int bank1);
+    int free_count;
+    free_count = int'(free[0]) + int'(free[1]) + int'(free[2]);
+    if (free_count == 0 || (bank0 == 0 && bank1 == 0))
+      return 0;
+    if (bank0 == 0 || bank1 == 0 || single || free_count == 1)
+      return 1;
+    return 2;
+  endfunction
+
+  // The write's access edge ends cycle t. The S1 of cycle t still reads the old value with the free slots of cycle
+  // t - 1, and the S1 of cycle t + 1 the new one with those of cycle t.
+  task automatic single_probe_write(bit single, bit [2:0] free_before, bit [2:0] free_at, bit [2:0] free_after,
+                                    string what);
+    longint t;
+    int bank0;
+    int bank1;
+    bit turn_before;
+    bit [1:0] lanes;
+    int count;
+    bank0 = scoreboard.waiting[0];
+    bank1 = scoreboard.waiting[1];
+    probe_log.delete();
+    probe_log_on = 1;
+    fork
+      reg_write_value(REG_CTRL, single ? CTRL_SINGLE_PROBE | 32'h3 : 32'h3);
+      begin
+        @(ctrl_access_known);
+        t = ctrl_access_cycle;
+        if (!ctrl_access_exact)
+          require(0, $sformatf("%s: the access edge of the CTRL write is not known", what));
+        slot_plan[t - 1] = free_before;
+        slot_plan[t] = free_at;
+        slot_plan[t + 1] = free_after;
+      end
+    join
+    wait_until(t + 1);
+    turn_before = scoreboard.turn;
+    wait_until(t + 6);
+    probe_log_on = 0;
+
+    // probes around the change
+    count = probes_at(t + 1, lanes);
+    require(count == expected_probes(!single, free_before, bank0, bank1),
+            $sformatf("%s: %0d probes in cycle %0d, the last S1 before the write acts", what, count, t + 1));
+    if (count == 2) begin
+      bank0--;
+      bank1--;
+    end
+    else if (count == 1) begin
+      if (lanes[0])
+        bank0--;
+      else
+        bank1--;
+    end
+    count = probes_at(t + 2, lanes);
+    require(count == expected_probes(single, free_at, bank0, bank1),
+            $sformatf("%s: %0d probes in cycle %0d, the first S1 under the new value", what, count, t + 2));
+    if (single && count == 1 && bank0 > 0 && bank1 > 0)
+      require(lanes[turn_before], $sformatf("%s: bank %0d probes first in single-probe mode, the turn bit names %0d",
+                                            what, lanes[1], turn_before));
+    if (count == 2) begin
+      bank0--;
+      bank1--;
+    end
+    else if (count == 1) begin
+      if (lanes[0])
+        bank0--;
+      else
+        bank1--;
+    end
+    count = probes_at(t + 3, lanes);
+    require(count == expected_probes(single, free_after, bank0, bank1),
+            $sformatf("%s: %0d probes in cycle %0d under the new value", what, count, t + 3));
+  endtask
+
+  task automatic single_probe_rule();
+    bit [31:0] data;
+    bit [2:0] slots [$];
+    longint contests;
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
+        single_probe_write(single[0], 3'b111, situation_free[situation], 3'b111, what);
+        release_held(what);
+      end
+    end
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
