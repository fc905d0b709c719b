`timescale 1ns/1ps

package rfp_ref_pkg;

  localparam int DISPATCH_LANES = 4;
  localparam int LOAD_PIPES = 3;
  localparam int PROBE_LANES = 2;
  localparam int INVALIDATE_LANES = 3;
  localparam int TAGS = 128;

  localparam longint unsigned ADDR_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint unsigned LINE_MASK = 64'h0000_03FF_FFFF_FFFF;
  localparam longint unsigned PAGE_MASK = 64'h0000_000F_FFFF_FFFF;

  // virtual pages with this bit set alias the page without it
  localparam longint unsigned ALIAS_PAGE_BIT = 64'h0000_0000_0010_0000;

  // register map
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_THRESH = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_CONFIG = 8'h03;
  localparam bit [7:0] REG_LOOKUPS = 8'h10;
  localparam bit [7:0] REG_CONFLICTS = 8'h11;
  localparam bit [7:0] REG_PREDICTIONS = 8'h12;
  localparam bit [7:0] REG_ALLOCATIONS = 8'h13;
  localparam bit [7:0] REG_DROPS = 8'h14;
  localparam bit [7:0] REG_PROBES = 8'h15;
  localparam bit [7:0] REG_FILLS = 8'h16;
  localparam bit [7:0] REG_HITS = 8'h17;
  localparam bit [7:0] REG_REPLAYS = 8'h18;
  localparam bit [7:0] REG_INVALIDATES = 8'h19;
  localparam bit [7:0] REG_TRAIN_DROPS = 8'h1A;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0007;
  localparam bit [31:0] THRESH_RESET = 32'h0000_0302;

  // expected outcome of a directed load
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_REPLAY = 2;

  // load classes for the rate figures
  localparam int CLASS_OTHER = 0;
  localparam int CLASS_LOOP = 1;

  function automatic longint unsigned mix64(longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int size_bytes(bit [1:0] size);
    return 1 << size;
  endfunction

  function automatic bit crosses_word(longint unsigned addr, bit [1:0] size);
    return (int'(addr[2:0]) + size_bytes(size)) > 8;
  endfunction

  // register value of a load from its aligned word
  function automatic longint unsigned load_value(longint unsigned word, longint unsigned addr, bit [1:0] size,
                                                 bit is_signed);
    longint unsigned value;
    int bits;
    value = word >> (8 * int'(addr[2:0]));
    bits = 8 * size_bytes(size);
    if (bits < 64) begin
      value = value & ((64'd1 << bits) - 1);
      if (is_signed && value[bits-1])
        value = value | ~((64'd1 << bits) - 1);
    end
    return value;
  endfunction

  // clock gates of the LQ record, one for each group of eight rows, with the expected enables and what the monitors saw
  localparam int LQ_GROUPS = 16;
  localparam string LQ_GATE_PATH = "u_dispatch.g_group[";
  int lq_gate_cells = 0;
  int lq_gate_found [LQ_GROUPS] = '{default: 0};
  longint lq_gate_checked [LQ_GROUPS] = '{default: 0};
  longint lq_gate_opened [LQ_GROUPS] = '{default: 0};
  int lq_gate_errors = 0;
  bit lq_gate_judging = 0;
  bit [LQ_GROUPS-1:0] lq_gate_expected = '0;
  longint lq_gate_cycle = 0;

  // LQ-record rows between their D1 and D4 writes, whose context low bits and confidence must read as zero, with what
  // the record monitor saw
  localparam int LQ_ROWS = 128;
  int lq_row_monitors = 0;
  int lq_row_monitor_rows = 0;
  longint lq_row_checked = 0;
  int lq_row_errors = 0;
  bit [LQ_ROWS-1:0] lq_row_cleared = '0;

  // group of an LQ-record gate from the path of its cell, -1 for every other gate
  function automatic int lq_gate_group(string path);
    int start;
    int group;
    int i;
    start = -1;
    for (i = 0; i + LQ_GATE_PATH.len() <= path.len(); i++)
      if (path.substr(i, i + LQ_GATE_PATH.len() - 1) == LQ_GATE_PATH)
        start = i + LQ_GATE_PATH.len();
    if (start < 0)
      return -1;
    group = 0;
    for (i = start; i < path.len() && path[i] inside {["0":"9"]}; i++)
      group = 10 * group + int'(path[i]) - int'("0");
    if (i == start || group >= LQ_GROUPS || path.substr(i, i + 13) != "].u_gate.u_icg")
      return -1;
    return group;
  endfunction

  class rfp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5EED_0F_2FB0_0001);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return int'(next() % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // memory model with a page map, aliases, word history and a store queue
  typedef struct {
    longint cycle;
    longint unsigned value;
  } word_change_t;

  typedef struct {
    longint unsigned line;
    longint invalidate_cycle;
    longint write_cycle;
  } pending_store_t;

  class rfp_memory;
    word_change_t history [longint unsigned][$];
    pending_store_t pending [$];
    longint generation_start [$];
    int stores;

    function new();
      generation_start.push_back(-1000000);
      stores = 0;
    endfunction

    function int generation_at(longint cycle);
      int g;
      g = 0;
      foreach (generation_start[i])
        if (generation_start[i] <= cycle)
          g = i;
      return g;
    endfunction

    // a translation change takes effect for loads ordered at or after the cycle
    function void remap(longint cycle);
      generation_start.push_back(cycle);
    endfunction

    function longint unsigned physical_page(longint unsigned virtual_page, int generation);
      longint unsigned key;
      key = (generation == 0) ? 64'd0 : (mix64(longint'(generation) * 977) & PAGE_MASK & ~ALIAS_PAGE_BIT);
      return ((virtual_page & PAGE_MASK & ~ALIAS_PAGE_BIT) ^ key ^ 64'h0000_0000_0003_0000) & PAGE_MASK;
    endfunction

    function longint unsigned physical_address(longint unsigned virtual_address, longint cycle);
      longint unsigned page;
      page = physical_page((virtual_address & ADDR_MASK) >> 12, generation_at(cycle));
      return (page << 12) | (virtual_address & 64'hFFF);
    endfunction

    function longint unsigned physical_line(longint unsigned virtual_address, longint cycle);
      return (physical_address(virtual_address, cycle) >> 6) & LINE_MASK;
    endfunction

    function longint unsigned initial_word(longint unsigned physical_word);
      return mix64(physical_word ^ 64'hC0FF_EE00_D47A_0000);
    endfunction

    function longint unsigned word_at(longint unsigned physical_word, longint cycle);
      longint unsigned value;
      word_change_t changes [$];
      value = initial_word(physical_word);
      if (history.exists(physical_word))
        changes = history[physical_word];
      foreach (changes[i])
        if (changes[i].cycle <= cycle)
          value = changes[i].value;
      return value;
    endfunction

    // the word at a virtual address for a load ordered in the cycle
    function longint unsigned load_word(longint unsigned virtual_address, longint cycle);
      return word_at(physical_address(virtual_address, cycle) >> 3, cycle);
    endfunction

    // a store is ordered when its invalidate reaches the pins and is written to the cache later
    function longint unsigned store(longint unsigned virtual_address, longint unsigned data,
                                    longint unsigned byte_mask, longint invalidate_cycle, int write_delay);
      longint unsigned word;
      longint unsigned old_value;
      longint unsigned bit_mask;
      word_change_t change;
      pending_store_t entry;
      word = physical_address(virtual_address, invalidate_cycle) >> 3;
      old_value = word_at(word, invalidate_cycle);
      bit_mask = 0;
      for (int b = 0; b < 8; b++)
        if (byte_mask[b])
          bit_mask = bit_mask | (64'hFF << (8 * b));
      change.cycle = invalidate_cycle;
      change.value = (old_value & ~bit_mask) | (data & bit_mask);
      history[word].push_back(change);
      entry.line = (word >> 3) & LINE_MASK;
      entry.invalidate_cycle = invalidate_cycle;
      entry.write_cycle = invalidate_cycle + write_delay;
      pending.push_back(entry);
      stores++;
      return entry.line;
    endfunction

    function bit store_pending(longint unsigned line, longint cycle);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].write_cycle < cycle - 64)
          pending.delete(i);
      end
      foreach (pending[i])
        if (pending[i].line == line && pending[i].invalidate_cycle <= cycle && cycle < pending[i].write_cycle)
          return 1;
      return 0;
    endfunction
  endclass

  // cache model, one fill for each probe on the probe's lane
  typedef struct {
    bit valid;
    bit [6:0] tag;
    longint unsigned addr;
    bit force_fail;
    bit stale;
  } fill_t;

  typedef struct {
    longint probe_cycle;
    int lane;
    bit [6:0] tag;
    longint unsigned addr;
  } held_probe_t;

  class rfp_cache;
    rfp_memory memory;
    rfp_random random;
    fill_t schedule [PROBE_LANES][longint];
    held_probe_t held [$];
    longint unsigned hold_words [$];
    int min_latency;
    int max_latency;
    int fail_percent;

    function new(rfp_memory memory, rfp_random random);
      this.memory = memory;
      this.random = random;
      min_latency = 3;
      max_latency = 3;
      fail_percent = 0;
    endfunction

    function void clear();
      for (int lane = 0; lane < PROBE_LANES; lane++)
        schedule[lane].delete();
      held.delete();
      hold_words.delete();
    endfunction

    function int find_held(longint unsigned addr);
      foreach (held[i])
        if ((held[i].addr >> 3) == ((addr & ADDR_MASK) >> 3))
          return i;
      return -1;
    endfunction

    function longint place(int lane, bit [6:0] tag, longint unsigned addr, longint cycle, bit force_fail);
      fill_t fill;
      while (schedule[lane].exists(cycle))
        cycle++;
      fill.valid = 1;
      fill.tag = tag;
      fill.addr = addr;
      fill.force_fail = force_fail;
      fill.stale = 0;
      schedule[lane][cycle] = fill;
      return cycle;
    endfunction

    function bit holds(longint unsigned addr);
      foreach (hold_words[i])
        if ((hold_words[i] >> 3) == ((addr & ADDR_MASK) >> 3))
          return 1;
      return 0;
    endfunction

    function void on_probe(longint cycle, int lane, bit [6:0] tag, longint unsigned addr);
      held_probe_t probe;
      if (holds(addr)) begin
        probe.probe_cycle = cycle;
        probe.lane = lane;
        probe.tag = tag;
        probe.addr = addr;
        held.push_back(probe);
      end
      else begin
        void'(place(lane, tag, addr, cycle + random.range(min_latency, max_latency),
                    random.chance(fail_percent)));
      end
    endfunction

    // a held probe, answered at a cycle the test chooses
    function bit release_held(bit [6:0] tag, longint cycle, bit force_fail);
      foreach (held[i]) begin
        if (held[i].tag == tag) begin
          void'(place(held[i].lane, tag, held[i].addr, cycle, force_fail));
          held.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void release_all(longint cycle);
      while (held.size() > 0) begin
        void'(place(held[0].lane, held[0].tag, held[0].addr, cycle + random.range(min_latency, max_latency), 0));
        held.delete(0);
      end
    endfunction

    // fills of probes sent before a core reset, sent after it while the entries are still FREE
    function void send_stale(int lane, bit [6:0] tag, longint unsigned addr, longint cycle);
      fill_t fill;
      while (schedule[lane].exists(cycle))
        cycle++;
      fill.valid = 1;
      fill.tag = tag;
      fill.addr = addr;
      fill.force_fail = random.chance(50);
      fill.stale = 1;
      schedule[lane][cycle] = fill;
    endfunction

    function bit idle(longint cycle);
      if (held.size() > 0)
        return 0;
      for (int lane = 0; lane < PROBE_LANES; lane++)
        if (schedule[lane].num() > 0)
          return 0;
      return 1;
    endfunction

    // The fill carries the word as the memory holds it in that cycle, and no data while a store to the line
    // waits.
    function void fill_for(longint cycle, int lane, output bit valid, output bit ok, output bit [6:0] tag,
                           output longint unsigned data, output longint unsigned line, output bit stale);
      fill_t fill;
      stale = 0;
      valid = 0;
      ok = 0;
      tag = 0;
      data = 0;
      line = 0;
      if (!schedule[lane].exists(cycle))
        return;
      fill = schedule[lane][cycle];
      schedule[lane].delete(cycle);
      valid = 1;
      stale = fill.stale;
      tag = fill.tag;
      line = memory.physical_line(fill.addr, cycle);
      ok = !fill.force_fail && !memory.store_pending(line, cycle);
      if (ok)
        data = memory.load_word(fill.addr, cycle);
      else
        data = random.next();
    endfunction
  endclass

  // loads at the AGU port and what the bench knows of them
  typedef struct {
    bit valid;
    bit [6:0] lqid;
    longint unsigned addr;
    bit [1:0] size;
    bit is_signed;
    int expect_outcome;
    int load_class;
    int loop_id;
  } agu_t;

  typedef struct {
    bit outstanding;
    bit filled;
    bit fill_ok;
    int lane;
    longint probe_cycle;
    longint unsigned probe_addr;
    longint fill_cycle;
    longint unsigned fill_line;
  } tag_state_t;

  typedef struct {
    longint lookups;
    longint probes;
    longint fills;
    longint hits;
    longint replays;
    longint invalidates;
  } counts_t;

  typedef struct {
    longint agus;
    longint hits;
  } class_stats_t;

  class rfp_scoreboard;
    rfp_memory memory;
    int entries;
    int errors;
    int error_limit;

    agu_t agu_log [longint][LOAD_PIPES];
    bit [2:0] free_log [longint];
    longint invalidate_log [longint unsigned][$];
    longint invalidate_all_log [$];
    tag_state_t tags [TAGS];

    // core reset at the pins, from the first cycle with rst_n low to the first cycle whose inputs are taken again
    longint reset_fall;
    longint reset_accept;
    bit core_in_reset;
    bit judging;
    longint quiet_until;

    counts_t counts;
    class_stats_t class_stats [2];
    longint loop_agus [int];
    longint loop_hits [int];
    longint stat_probes_lane [PROBE_LANES];
    int group_probes [4];
    longint stat_crossing;
    longint expected_hits;
    longint expected_replays;

    function new(rfp_memory memory);
      this.memory = memory;
      entries = 128;
      errors = 0;
      error_limit = 40;
      judging = 0;
      core_in_reset = 1;
      reset_fall = -1000;
      reset_accept = 1000000000;
      quiet_until = 0;
      clear_tags();
      clear_counts();
      clear_stats();
    endfunction

    function void error(longint cycle, string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
      if (errors == error_limit)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void clear_tags();
      for (int t = 0; t < TAGS; t++) begin
        tags[t].outstanding = 0;
        tags[t].filled = 0;
        tags[t].fill_ok = 0;
        tags[t].lane = 0;
        tags[t].probe_cycle = 0;
        tags[t].probe_addr = 0;
        tags[t].fill_cycle = 0;
        tags[t].fill_line = 0;
      end
    endfunction

    function void clear_counts();
      counts.lookups = 0;
      counts.probes = 0;
      counts.fills = 0;
      counts.hits = 0;
      counts.replays = 0;
      counts.invalidates = 0;
    endfunction

    function void clear_stats();
      foreach (class_stats[i]) begin
        class_stats[i].agus = 0;
        class_stats[i].hits = 0;
      end
      loop_agus.delete();
      loop_hits.delete();
      stat_probes_lane[0] = 0;
      stat_probes_lane[1] = 0;
      foreach (group_probes[g])
        group_probes[g] = 0;
      stat_crossing = 0;
      expected_hits = 0;
      expected_replays = 0;
    endfunction

    // inputs up to fall_cycle are taken, and outputs rest from fall_cycle + 4
    function void core_reset_start(longint fall_cycle);
      reset_fall = fall_cycle;
      reset_accept = 1000000000;
      core_in_reset = 1;
    endfunction

    // inputs count again from accept_cycle
    function void core_reset_end(longint accept_cycle);
      reset_accept = accept_cycle;
      quiet_until = accept_cycle + 127;
    endfunction

    function bit input_accepted(longint cycle);
      if (cycle <= reset_fall)
        return 1;
      return cycle >= reset_accept;
    endfunction

    function void note_dispatch(longint cycle, bit [3:0] valid);
      if (!input_accepted(cycle))
        return;
      for (int lane = 0; lane < DISPATCH_LANES; lane++)
        if (valid[lane])
          counts.lookups++;
    endfunction

    function void note_agu(longint cycle, agu_t agu [LOAD_PIPES]);
      if (!input_accepted(cycle))
        return;
      for (int p = 0; p < LOAD_PIPES; p++)
        agu_log[cycle][p] = agu[p];
      if (agu_log.exists(cycle - 64))
        agu_log.delete(cycle - 64);
    endfunction

    function void note_free(longint cycle, bit [2:0] slots);
      free_log[cycle] = slots;
      if (free_log.exists(cycle - 64))
        free_log.delete(cycle - 64);
    endfunction

    function void note_invalidate(longint cycle, bit [2:0] valid, longint unsigned lines [INVALIDATE_LANES],
                                  bit all);
      if (!input_accepted(cycle))
        return;
      for (int lane = 0; lane < INVALIDATE_LANES; lane++) begin
        if (valid[lane]) begin
          invalidate_log[lines[lane] & LINE_MASK].push_back(cycle);
          counts.invalidates++;
        end
      end
      if (all) begin
        invalidate_all_log.push_back(cycle);
        counts.invalidates++;
      end
    endfunction

    function void note_fill(longint cycle, int lane, bit ok, bit [6:0] tag, longint unsigned line, bit stale);
      if (!input_accepted(cycle))
        return;
      counts.fills++;
      if (stale)
        return;
      if (!tags[tag].outstanding) begin
        error(cycle, $sformatf("bench sends a fill for tag %0d with no probe outstanding", tag));
        return;
      end
      tags[tag].outstanding = 0;
      tags[tag].filled = 1;
      tags[tag].fill_ok = ok;
      tags[tag].fill_cycle = cycle;
      tags[tag].fill_line = line;
    endfunction

    function bit invalidated_between(longint unsigned line, longint first, longint last);
      longint cycles [$];
      foreach (invalidate_all_log[i])
        if (invalidate_all_log[i] >= first && invalidate_all_log[i] <= last)
          return 1;
      if (invalidate_log.exists(line))
        cycles = invalidate_log[line];
      foreach (cycles[i])
        if (cycles[i] >= first && cycles[i] <= last)
          return 1;
      return 0;
    endfunction

    function bit invalidated_all_at(longint cycle);
      foreach (invalidate_all_log[i])
        if (invalidate_all_log[i] == cycle)
          return 1;
      return 0;
    endfunction

    // a hit needs a probe of its word whose fill came with data by A0 + 1 and no invalidate of the line since
    function bit hit_has_source(longint agu_cycle, longint unsigned addr, output string why);
      bit word_seen;
      word_seen = 0;
      why = "no probe of the word";
      for (int t = 0; t < TAGS; t++) begin
        if (((tags[t].probe_addr ^ addr) & ADDR_MASK & ~64'h7) != 0)
          continue;
        if (!tags[t].filled && !tags[t].outstanding)
          continue;
        word_seen = 1;
        if (!tags[t].filled) begin
          why = $sformatf("tag %0d probed in cycle %0d has no fill yet", t, tags[t].probe_cycle);
          continue;
        end
        if (!tags[t].fill_ok) begin
          why = $sformatf("tag %0d was filled without data in cycle %0d", t, tags[t].fill_cycle);
          continue;
        end
        if (tags[t].fill_cycle > agu_cycle + 1) begin
          why = $sformatf("tag %0d was filled in cycle %0d, after AGU cycle + 1", t, tags[t].fill_cycle);
          continue;
        end
        if (tags[t].fill_cycle == agu_cycle + 1 && invalidated_all_at(tags[t].fill_cycle)) begin
          why = $sformatf("tag %0d was filled in cycle %0d, with inv_all in the same cycle", t, tags[t].fill_cycle);
          continue;
        end
        if (invalidated_between(tags[t].fill_line, tags[t].fill_cycle, agu_cycle)) begin
          why = $sformatf("line %h of tag %0d was invalidated between its fill (cycle %0d) and the AGU",
                          tags[t].fill_line, t, tags[t].fill_cycle);
          continue;
        end
        return 1;
      end
      return 0;
    endfunction

    // outputs at the pins in one cycle
    function void check_outputs(longint cycle,
                                logic [1:0] probe_valid, logic [3:0] probe_slot, logic [95:0] probe_addr,
                                logic [13:0] probe_tag,
                                logic [2:0] cmpl_valid, logic [2:0] cmpl_hit, logic [20:0] cmpl_lqid,
                                logic [191:0] cmpl_data,
                                output bit [1:0] new_probe, output bit [6:0] new_tag [PROBE_LANES],
                                output longint unsigned new_addr [PROBE_LANES]);
      new_probe = 0;
      new_tag[0] = 0;
      new_tag[1] = 0;
      new_addr[0] = 0;
      new_addr[1] = 0;
      if (!judging)
        return;

      // outputs rest from the cycle after the reset has acted until the pipelines restart
      if (core_in_reset && cycle >= reset_fall + 4) begin
        if (probe_valid !== 2'b00 || cmpl_valid !== 3'b000)
          error(cycle, $sformatf("output valid during core reset: probe_valid %b cmpl_valid %b",
                                 probe_valid, cmpl_valid));
        if (cycle >= reset_accept)
          core_in_reset = 0;
        return;
      end
      if (core_in_reset && cycle >= reset_accept)
        core_in_reset = 0;

      check_probes(cycle, probe_valid, probe_slot, probe_addr, probe_tag, new_probe, new_tag, new_addr);
      check_completions(cycle, cmpl_valid, cmpl_hit, cmpl_lqid, cmpl_data);
    endfunction

    function void check_probes(longint cycle, logic [1:0] probe_valid, logic [3:0] probe_slot,
                               logic [95:0] probe_addr, logic [13:0] probe_tag,
                               output bit [1:0] new_probe, output bit [6:0] new_tag [PROBE_LANES],
                               output longint unsigned new_addr [PROBE_LANES]);
      bit [2:0] offered;
      new_probe = 0;
      new_tag[0] = 0;
      new_tag[1] = 0;
      new_addr[0] = 0;
      new_addr[1] = 0;
      if ($isunknown(probe_valid)) begin
        error(cycle, $sformatf("probe_valid unknown: %b", probe_valid));
        return;
      end
      if (cycle <= quiet_until && probe_valid != 2'b00)
        error(cycle, $sformatf("probe_valid %b during the sweep, which ends in cycle %0d", probe_valid,
                               quiet_until));
      offered = free_log.exists(cycle - 2) ? free_log[cycle - 2] : 3'b000;
      if (!input_accepted(cycle - 2))
        offered = 3'b000;
      if (probe_valid == 2'b11 && probe_slot[1:0] === probe_slot[3:2])
        error(cycle, $sformatf("both probe lanes use slot %0d", probe_slot[1:0]));

      // the probing lanes take the lowest free slots, lane 0 first
      if (probe_valid != 2'b00) begin
        int free_slots [$];
        int next;
        for (int slot = 0; slot < 3; slot++)
          if (offered[slot])
            free_slots.push_back(slot);
        next = 0;
        for (int lane = 0; lane < PROBE_LANES; lane++) begin
          if (!probe_valid[lane])
            continue;
          if (next < free_slots.size() && probe_slot[2*lane +: 2] !== 2'(free_slots[next]))
            error(cycle, $sformatf("probe lane %0d uses slot %0d, the lowest free one left is %0d (free %b)", lane,
                                   probe_slot[2*lane +: 2], free_slots[next], offered));
          next++;
        end
      end
      for (int lane = 0; lane < PROBE_LANES; lane++) begin
        logic [1:0] slot;
        logic [6:0] tag;
        logic [47:0] addr;
        if (!probe_valid[lane])
          continue;
        slot = probe_slot[2*lane +: 2];
        tag = probe_tag[7*lane +: 7];
        addr = probe_addr[48*lane +: 48];
        if ($isunknown(slot) || $isunknown(tag) || $isunknown(addr)) begin
          error(cycle, $sformatf("probe lane %0d has unknown bits: slot %b tag %b addr %h", lane, slot, tag, addr));
          continue;
        end
        if (slot > 2) begin
          error(cycle, $sformatf("probe lane %0d uses slot %0d", lane, slot));
          continue;
        end
        if (!offered[slot])
          error(cycle, $sformatf("probe lane %0d uses slot %0d, not offered free in cycle %0d (free %b)",
                                 lane, slot, cycle - 2, offered));
        if (tag[0] != lane[0])
          error(cycle, $sformatf("probe lane %0d carries tag %0d of the other bank", lane, tag));
        if (int'(tag) >= entries)
          error(cycle, $sformatf("probe lane %0d carries tag %0d, beyond %0d entries", lane, tag, entries));
        if (tags[tag].outstanding)
          error(cycle, $sformatf("tag %0d probed again in lane %0d while its probe of cycle %0d is unanswered",
                                 tag, lane, tags[tag].probe_cycle));
        tags[tag].outstanding = 1;
        tags[tag].filled = 0;
        tags[tag].fill_ok = 0;
        tags[tag].lane = lane;
        tags[tag].probe_cycle = cycle;
        tags[tag].probe_addr = addr;
        counts.probes++;
        stat_probes_lane[lane]++;
        group_probes[tag[1:0]]++;
        new_probe[lane] = 1;
        new_tag[lane] = tag;
        new_addr[lane] = addr;
      end
    endfunction

    function void check_completions(longint cycle, logic [2:0] cmpl_valid, logic [2:0] cmpl_hit,
                                    logic [20:0] cmpl_lqid, logic [191:0] cmpl_data);
      for (int p = 0; p < LOAD_PIPES; p++) begin
        agu_t agu;
        logic [6:0] lqid;
        logic [63:0] data;
        longint agu_cycle;
        agu_cycle = cycle - 3;
        agu.valid = 0;
        agu.lqid = 0;
        agu.addr = 0;
        agu.size = 0;
        agu.is_signed = 0;
        agu.expect_outcome = EXPECT_ANY;
        agu.load_class = CLASS_OTHER;
        agu.loop_id = 0;
        if (agu_log.exists(agu_cycle))
          agu = agu_log[agu_cycle][p];
        lqid = cmpl_lqid[7*p +: 7];
        data = cmpl_data[64*p +: 64];
        if ($isunknown(cmpl_valid[p])) begin
          error(cycle, $sformatf("cmpl_valid[%0d] unknown", p));
          continue;
        end
        if (cmpl_hit[p] !== 1'b1 && data !== 64'd0)
          error(cycle, $sformatf("pipe %0d: cmpl_data %h with cmpl_hit %b (valid %b), not 0", p, data, cmpl_hit[p],
                                 cmpl_valid[p]));
        if (!agu.valid) begin
          if (cmpl_valid[p])
            error(cycle, $sformatf("pipe %0d completes LQ ID %0d with no AGU address in cycle %0d", p, lqid,
                                   agu_cycle));
          continue;
        end
        if (!cmpl_valid[p]) begin
          error(cycle, $sformatf("pipe %0d: AGU address of LQ ID %0d in cycle %0d has no completion", p,
                                 agu.lqid, agu_cycle));
          continue;
        end
        if (lqid !== agu.lqid)
          error(cycle, $sformatf("pipe %0d completes LQ ID %0d, expected %0d", p, lqid, agu.lqid));
        if ($isunknown(cmpl_hit[p])) begin
          error(cycle, $sformatf("cmpl_hit[%0d] unknown", p));
          continue;
        end
        if (crosses_word(agu.addr, agu.size))
          stat_crossing++;
        if (cmpl_hit[p]) begin
          counts.hits++;
          check_hit(cycle, p, agu, data);
        end
        else begin
          counts.replays++;
          if (agu.expect_outcome == EXPECT_HIT)
            error(cycle, $sformatf("pipe %0d: LQ ID %0d at %h (AGU cycle %0d) replays, expected a hit", p,
                                   agu.lqid, agu.addr, agu_cycle));
        end
        if (agu.expect_outcome == EXPECT_HIT)
          expected_hits++;
        if (agu.expect_outcome == EXPECT_REPLAY)
          expected_replays++;
        class_stats[agu.load_class].agus++;
        if (!loop_agus.exists(agu.loop_id)) begin
          loop_agus[agu.loop_id] = 0;
          loop_hits[agu.loop_id] = 0;
        end
        loop_agus[agu.loop_id]++;
        if (cmpl_hit[p]) begin
          class_stats[agu.load_class].hits++;
          loop_hits[agu.loop_id]++;
        end
      end
    endfunction

    function void check_hit(longint cycle, int p, agu_t agu, logic [63:0] data);
      longint agu_cycle;
      longint unsigned word;
      longint unsigned expected;
      string why;
      agu_cycle = cycle - 3;
      if (agu.expect_outcome == EXPECT_REPLAY)
        error(cycle, $sformatf("pipe %0d: LQ ID %0d at %h (AGU cycle %0d) hits, expected a replay", p, agu.lqid,
                               agu.addr, agu_cycle));
      if (crosses_word(agu.addr, agu.size)) begin
        error(cycle, $sformatf("pipe %0d: LQ ID %0d at %h size %0d crosses its word and hits", p, agu.lqid,
                               agu.addr, size_bytes(agu.size)));
        return;
      end
      if (!hit_has_source(agu_cycle, agu.addr, why))
        error(cycle, $sformatf("pipe %0d: LQ ID %0d at %h (AGU cycle %0d) hits, but %s", p, agu.lqid, agu.addr,
                               agu_cycle, why));
      word = memory.load_word(agu.addr, agu_cycle);
      expected = load_value(word, agu.addr, agu.size, agu.is_signed);
      if (data !== expected)
        error(cycle, $sformatf("pipe %0d: LQ ID %0d at %h size %0d signed %0d hits with %h, memory gives %h (word %h)",
                               p, agu.lqid, agu.addr, size_bytes(agu.size), agu.is_signed, data, expected, word));
    endfunction

    function bit tags_idle();
      for (int t = 0; t < TAGS; t++)
        if (tags[t].outstanding)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
