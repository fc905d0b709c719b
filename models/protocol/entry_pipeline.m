-- entry protocol cycle by cycle: D4 allocation, probe S1, fill F1/F2,
-- invalidate I1 and one load pipe A1/A2, with the data cache and store queue

type
  entry_t: 0..1;
  lqid_t: scalarset(2);
  page_t: scalarset(2);
  offset_t: 0..1;
  slots_t: 0..2;

  line_t: record
    page: page_t;
    offset: offset_t;
  end;

  state_t: enum { FREE, WAIT, PROBED, FILLED, DEAD };
  load_t: enum { IDLE, ISSUED };
  source_t: enum { NOSOURCE, MACRO, BYPASS_F2, PENDING };

  -- age counts the cycles since a store to the line was invalidated at the pin
  age_t: enum { FRESH, STALE0, STALE1, STALE2 };

  word_r: record
    line: line_t;
    age: age_t;
    owner: boolean;
  end;

  entry_r: record
    state: state_t;
    lqid: lqid_t;
    offset: offset_t;
    pline: line_t;
    owner: boolean;
  end;

  probe_r: record
    valid: boolean;
    offset: offset_t;
    owner: boolean;
  end;

  fill_r: record
    valid: boolean;
    ok: boolean;
    blocked: boolean;
    tag: entry_t;
    word: word_r;
  end;

  invalidate_r: record
    valid: boolean;
    all: boolean;
    line: line_t;
  end;

  agu_r: record
    valid: boolean;
    lqid: lqid_t;
    page: page_t;
    offset: offset_t;
  end;

  -- usable: the address equals the prediction and no invalidate killed the entry in A1
  match_r: record
    valid: boolean;
    lqid: lqid_t;
    page: page_t;
    offset: offset_t;
    matched: boolean;
    tag: entry_t;
    usable: boolean;
    source: source_t;
    owner: boolean;
    expect_hit: boolean;
    macro_word: word_r;
  end;

var
  entry: array [entry_t] of entry_r;
  macro: array [entry_t] of word_r;
  staged: array [entry_t] of boolean;
  slots_s1: slots_t;
  turn: entry_t;
  probe_s2: array [entry_t] of probe_r;
  cache: array [entry_t] of fill_r;
  fill_f1: fill_r;
  fill_f2: fill_r;
  inv_i1: invalidate_r;
  agu_a1: agu_r;
  match_a2: match_r;
  load: array [lqid_t] of load_t;
  store_valid: boolean;
  store_line: line_t;
  translation: page_t;

function live(e: entry_t): boolean;
begin
  return entry[e].state = WAIT | entry[e].state = PROBED | entry[e].state = FILLED;
end;

function waiting(): slots_t;
var
  count: slots_t;
begin
  count := 0;
  for e: entry_t do
    if entry[e].state = WAIT then
      count := count + 1;
    end;
  end;
  return count;
end;

function older(a: age_t): age_t;
begin
  switch a
  case FRESH: return FRESH;
  case STALE0: return STALE1;
  else return STALE2;
  end;
end;

procedure mark(var w: word_r; line: line_t);
begin
  if w.line = line & w.age = FRESH then
    w.age := STALE0;
  end;
end;

procedure advance(var w: word_r);
begin
  w.age := older(w.age);
end;

procedure clear_fill(var f: fill_r);
begin
  undefine f;
  f.valid := false;
end;

ruleset p: page_t do
startstate
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    undefine macro[e];
    staged[e] := false;
    undefine probe_s2[e];
    probe_s2[e].valid := false;
    clear_fill(cache[e]);
  end;
  slots_s1 := 0;
  turn := 0;
  clear_fill(fill_f1);
  clear_fill(fill_f2);
  undefine inv_i1;
  inv_i1.valid := false;
  undefine agu_a1;
  agu_a1.valid := false;
  undefine match_a2;
  match_a2.valid := false;
  for q: lqid_t do
    load[q] := IDLE;
  end;
  store_valid := false;
  undefine store_line;
  translation := p;
end;
end;

-- pin inputs of one cycle:
--   dispatch 0 none, 1 without allocation, 2 with allocation, of dispatch_lqid
--   agu 0 none, 1 address at the predicted offset, 2 at the other offset, of agu_lqid
--   store 0 none, 1 invalidate at the pins or, with a store pending, its cache write,
--     2 inv_all with a translation change
--   fill 0 none, 1..2 lane 0 with fill_ok set or clear, 3..4 lane 1
--   slots free probe slots, at most the number of WAIT entries
-- an idle dispatch or AGU takes the LQ ID of the other, so that no cycle is tried twice
ruleset dispatch: 0..2; dispatch_lqid: lqid_t; agu: 0..2; agu_lqid: lqid_t;
        store: 0..2; fill: 0..4; slots: slots_t do
rule "cycle"
  (dispatch != 0 | dispatch_lqid = agu_lqid)
  & (agu != 0 | agu_lqid = dispatch_lqid)
  & (dispatch = 0 | load[dispatch_lqid] = IDLE
     & !(agu_a1.valid & agu_a1.lqid = dispatch_lqid)
     & !(match_a2.valid & match_a2.lqid = dispatch_lqid))
  & (agu = 0 | load[agu_lqid] = ISSUED | dispatch != 0 & dispatch_lqid = agu_lqid)
  & (fill = 0 | cache[(fill - 1) / 2].valid & (fill % 2 = 0 | !cache[(fill - 1) / 2].blocked))
  & slots <= waiting()
==>
var
  allocate: array [entry_t] of boolean;
  issue: array [entry_t] of boolean;
  fill_ok: array [entry_t] of boolean;
  fill_not_ok: array [entry_t] of boolean;
  kill: array [entry_t] of boolean;
  inv_kill: array [entry_t] of boolean;
  next: array [entry_t] of entry_r;
  next_staged: array [entry_t] of boolean;
  candidate: array [entry_t] of boolean;
  next_probe: array [entry_t] of probe_r;
  next_cache: array [entry_t] of fill_r;
  fill_f0: fill_r;
  next_match: match_r;
  invalidate: boolean;
  inv_line: line_t;
  found: boolean;
  hit: boolean;
  word: word_r;
  matches: 0..2;
  next_translation: page_t;
begin
  for e: entry_t do
    allocate[e] := false;
    issue[e] := false;
    fill_ok[e] := false;
    fill_not_ok[e] := false;
    kill[e] := false;
    inv_kill[e] := false;
  end;

  -- cache: read the probe at the pins, or send a fill to the F0 pins
  clear_fill(fill_f0);
  for k: entry_t do
    next_cache[k] := cache[k];
    if probe_s2[k].valid then
      assert !cache[k].valid "second probe on a lane before its fill";
      next_cache[k].valid := true;
      next_cache[k].tag := k;
      next_cache[k].ok := true;
      next_cache[k].word.line.page := translation;
      next_cache[k].word.line.offset := probe_s2[k].offset;
      next_cache[k].word.owner := probe_s2[k].owner;
      next_cache[k].word.age := FRESH;
      next_cache[k].blocked := store_valid & store_line = next_cache[k].word.line;
    elsif fill != 0 & (fill - 1) / 2 = k then
      fill_f0 := cache[k];
      fill_f0.ok := fill % 2 = 1;
      undefine fill_f0.blocked;
      if !fill_f0.ok then
        undefine fill_f0.word.line;
        undefine fill_f0.word.age;
      end;
      clear_fill(next_cache[k]);
    end;
  end;

  -- A fill at the pins with inv_all or later may carry the word of the new translation. Every such fill is
  -- given the new word, because its entry was allocated before the change and its load expects the old one.
  next_translation := translation;
  if store = 2 then
    for p: page_t do
      if p != translation then
        next_translation := p;
      end;
    end;
    for k: entry_t do
      if next_cache[k].valid & next_cache[k].ok then
        next_cache[k].word.line.page := next_translation;
      end;
    end;
    if fill_f0.valid & fill_f0.ok then
      fill_f0.word.line.page := next_translation;
    end;
  end;

  -- store invalidate at the I0 pins marks every copy of the old word
  invalidate := store = 1 & !store_valid;
  if invalidate then
    inv_line.page := translation;
    inv_line.offset := 0;
    for e: entry_t do
      if entry[e].state = FILLED then
        mark(macro[e], inv_line);
      end;
      if next_cache[e].valid & next_cache[e].ok then
        mark(next_cache[e].word, inv_line);
      end;
    end;
    if fill_f0.valid & fill_f0.ok then
      mark(fill_f0.word, inv_line);
    end;
    if fill_f1.valid & fill_f1.ok then
      mark(fill_f1.word, inv_line);
    end;
    if fill_f2.valid & fill_f2.ok then
      mark(fill_f2.word, inv_line);
    end;
    if match_a2.valid & match_a2.matched & match_a2.usable & match_a2.source = MACRO
       & !isundefined(match_a2.macro_word.age) then
      mark(match_a2.macro_word, inv_line);
    end;
  end;

  -- D4: LQ-ID kill and allocation into an entry free at the start of the cycle
  if dispatch != 0 then
    for e: entry_t do
      if live(e) & entry[e].lqid = dispatch_lqid then
        kill[e] := true;
      end;
    end;
    if dispatch = 2 then
      found := false;
      for e: entry_t do
        if !found & entry[e].state = FREE then
          allocate[e] := true;
          found := true;
        end;
      end;
    end;
  end;

  -- S1: steer the staged candidates into free slots
  for b: entry_t do
    candidate[b] := staged[b] & entry[b].state = WAIT;
  end;
  if candidate[0] & candidate[1] then
    if slots_s1 >= 2 then
      issue[0] := true;
      issue[1] := true;
    elsif slots_s1 = 1 then
      issue[turn] := true;
      turn := 1 - turn;
    end;
  else
    for b: entry_t do
      if candidate[b] & slots_s1 >= 1 then
        issue[b] := true;
      end;
    end;
  end;
  for b: entry_t do
    next_staged[b] := staged[b];
    if !staged[b] | issue[b] | !candidate[b] then
      -- the only other entry of the bank is the staged one itself
      next_staged[b] := !staged[b] & entry[b].state = WAIT;
    end;
    next_probe[b].valid := issue[b];
    if issue[b] then
      next_probe[b].offset := entry[b].offset;
      next_probe[b].owner := entry[b].owner;
    else
      undefine next_probe[b].offset;
      undefine next_probe[b].owner;
    end;
  end;

  -- F1: entry update
  if fill_f1.valid then
    if fill_f1.ok then
      fill_ok[fill_f1.tag] := true;
    else
      fill_not_ok[fill_f1.tag] := true;
    end;
  end;

  -- I1: compare with every live entry
  if inv_i1.valid then
    for e: entry_t do
      if live(e) then
        if inv_i1.all then
          inv_kill[e] := true;
        elsif entry[e].state = FILLED then
          inv_kill[e] := entry[e].pline = inv_i1.line;
        else
          inv_kill[e] := entry[e].offset = inv_i1.line.offset;
        end;
      end;
      if inv_kill[e] then
        kill[e] := true;
      end;
    end;
  end;

  -- A1: LQ-ID match, source, kill bit and macro read
  undefine next_match;
  next_match.valid := agu_a1.valid;
  if agu_a1.valid then
    next_match.lqid := agu_a1.lqid;
    next_match.matched := false;
    next_match.expect_hit := false;
    matches := 0;
    for e: entry_t do
      if live(e) & entry[e].lqid = agu_a1.lqid then
        matches := matches + 1;
        next_match.matched := true;
        next_match.tag := e;
        next_match.usable := entry[e].offset = agu_a1.offset & !inv_kill[e];
        if next_match.usable then
          next_match.page := agu_a1.page;
          next_match.offset := agu_a1.offset;
          next_match.owner := entry[e].owner;
          if entry[e].state = FILLED & !(fill_f1.valid & fill_f1.tag = e) then
            next_match.source := MACRO;
            next_match.macro_word := macro[e];
          elsif entry[e].state = PROBED & fill_f1.valid & fill_f1.tag = e & fill_f1.ok then
            next_match.source := BYPASS_F2;
          elsif entry[e].state = PROBED & !(fill_f1.valid & fill_f1.tag = e) then
            next_match.source := PENDING;
          else
            next_match.source := NOSOURCE;
          end;
        end;

        -- reference outcome: an ok fill at the F0 pins up to one cycle after the AGU address hits,
        -- one cycle after only without inv_all
        next_match.expect_hit := entry[e].offset = agu_a1.offset & !inv_kill[e]
          & (entry[e].state = FILLED
             | fill_f1.valid & fill_f1.tag = e & fill_f1.ok
             | fill_f0.valid & fill_f0.tag = e & fill_f0.ok & store != 2);
      end;
    end;
    assert matches <= 1 "two live entries match one LQ ID";
  end;

  -- A2: hit, data check and free
  if match_a2.valid then
    hit := false;
    if match_a2.matched then
      if match_a2.usable then
        switch match_a2.source
        case MACRO:
          assert !isundefined(match_a2.macro_word.age) "macro word read while it is written";
          word := match_a2.macro_word;
          hit := true;
        case BYPASS_F2:
          assert fill_f2.valid & fill_f2.tag = match_a2.tag & fill_f2.ok "F2 bypass without its fill";
          word := fill_f2.word;
          hit := true;
        case PENDING:
          if fill_f1.valid & fill_f1.ok & fill_f1.tag = match_a2.tag & !(inv_i1.valid & inv_i1.all) then
            word := fill_f1.word;
            hit := true;
          end;
          cover "F1 word refused while inv_all is in I1"
            fill_f1.valid & fill_f1.ok & fill_f1.tag = match_a2.tag & inv_i1.valid & inv_i1.all;
        else
        end;
      end;
      kill[match_a2.tag] := true;
    end;
    if hit then
      assert word.owner = match_a2.owner "hit on a word filled for another owner";
      assert word.line.page = match_a2.page & word.line.offset = match_a2.offset "hit on a word of another line";
      assert word.age = FRESH | word.age = STALE0 | word.age = STALE1
        "hit on a word older than a store invalidated by the AGU cycle";
    end;
    assert hit = match_a2.expect_hit "completion differs from the stated fill and invalidate outcome";
  end;

  -- next state of each entry
  for e: entry_t do
    next[e] := entry[e];
    switch entry[e].state
    case FREE:
      assert !fill_ok[e] & !fill_not_ok[e] "fill to a free entry";
      if allocate[e] then
        next[e].state := WAIT;
        next[e].lqid := dispatch_lqid;
        next[e].offset := 0;
        next[e].owner := false;
        if probe_s2[e].valid then
          next[e].owner := !probe_s2[e].owner;
        elsif cache[e].valid then
          next[e].owner := !cache[e].word.owner;
        elsif fill_f1.valid & fill_f1.tag = e then
          next[e].owner := !fill_f1.word.owner;
        end;
      end;
    case WAIT:
      assert !fill_ok[e] & !fill_not_ok[e] "fill to a waiting entry";
      if issue[e] & kill[e] then
        next[e].state := DEAD;
      elsif issue[e] then
        next[e].state := PROBED;
      elsif kill[e] then
        next[e].state := FREE;
      end;
    case PROBED:
      assert !issue[e] "probe of a probed entry";
      if fill_ok[e] & fill_f1.word.owner != entry[e].owner then
        error "fill lands in an owner that did not probe it";
      end;
      if (fill_ok[e] | fill_not_ok[e]) & kill[e] then
        next[e].state := FREE;
      elsif fill_ok[e] then
        next[e].state := FILLED;
        next[e].pline := fill_f1.word.line;
      elsif fill_not_ok[e] then
        next[e].state := FREE;
      elsif kill[e] then
        next[e].state := DEAD;
      end;
    case FILLED:
      assert !fill_ok[e] & !fill_not_ok[e] "fill to a filled entry";
      if kill[e] then
        next[e].state := FREE;
      end;
    case DEAD:
      if fill_ok[e] | fill_not_ok[e] then
        next[e].state := FREE;
      end;
    end;

    -- an entry killed at the end of A1 can be allocated while A2 frees it
    if allocate[e] then
      assert next[e].state = WAIT & next[e].lqid = dispatch_lqid
        "allocation lost to a free of the entry in the same cycle";
      if match_a2.valid & match_a2.matched & match_a2.tag = e then
        cover "allocation in the cycle of an A2 free of the entry" true;
      end;
    end;
  end;

  -- macro write at the edge ending F1, idle rows undefined
  for e: entry_t do
    if next[e].state = FILLED & fill_ok[e] then
      macro[e] := fill_f1.word;
    end;
    if agu_a1.valid & next_match.matched & next_match.tag = e & fill_ok[e] then
      undefine next_match.macro_word;
    end;
    if next[e].state = FILLED then
      advance(macro[e]);
    else
      undefine macro[e];
    end;
    if next[e].state = FREE then
      undefine next[e];
      next[e].state := FREE;
    elsif next[e].state = DEAD then
      undefine next[e].lqid;
      undefine next[e].offset;
      undefine next[e].pline;
    end;
    entry[e] := next[e];
  end;

  -- register stages, with a staged candidate kept only while its entry waits
  for k: entry_t do
    staged[k] := next_staged[k] & entry[k].state = WAIT;
    probe_s2[k] := next_probe[k];
    if next_cache[k].valid & next_cache[k].ok then
      advance(next_cache[k].word);
    end;
    cache[k] := next_cache[k];
  end;

  -- free slots beyond the staged candidates change nothing
  slots_s1 := 0;
  for k: entry_t do
    if staged[k] & slots_s1 < slots then
      slots_s1 := slots_s1 + 1;
    end;
  end;

  -- F2 is read only by an A2 bypass
  if next_match.valid & next_match.matched & next_match.usable & next_match.source = BYPASS_F2 then
    fill_f2 := fill_f1;
    advance(fill_f2.word);
  else
    clear_fill(fill_f2);
  end;
  fill_f1 := fill_f0;
  if fill_f1.valid & fill_f1.ok then
    advance(fill_f1.word);
  end;

  undefine inv_i1;
  inv_i1.valid := invalidate | store = 2;
  if store = 2 then
    inv_i1.all := true;
  elsif invalidate then
    inv_i1.all := false;
    inv_i1.line := inv_line;
  end;

  if next_match.valid & next_match.matched & next_match.usable & next_match.source = MACRO
     & !isundefined(next_match.macro_word.age) then
    advance(next_match.macro_word);
  end;
  match_a2 := next_match;

  -- the AGU offset is kept only while the load has a live entry to match in A1
  undefine agu_a1;
  agu_a1.valid := agu != 0;
  if agu != 0 then
    agu_a1.lqid := agu_lqid;
    load[agu_lqid] := IDLE;
    for e: entry_t do
      if live(e) & entry[e].lqid = agu_lqid then
        agu_a1.page := translation;
        agu_a1.offset := agu - 1;
      end;
    end;
  end;
  if dispatch != 0 & !(agu != 0 & agu_lqid = dispatch_lqid) then
    load[dispatch_lqid] := ISSUED;
  end;

  translation := next_translation;

  if invalidate then
    store_valid := true;
    store_line := inv_line;
  elsif store = 1 then
    store_valid := false;
    undefine store_line;
  end;
end;
end;

ruleset q: lqid_t do
  rule "flush"
    load[q] = ISSUED
  ==>
  begin
    load[q] := IDLE;
  end;
end;

invariant "a probed or dead entry has its probe or fill in flight"
  forall e: entry_t do
    (entry[e].state = PROBED | entry[e].state = DEAD)
      = (probe_s2[e].valid | cache[e].valid | fill_f1.valid & fill_f1.tag = e)
  end;

ruleset e: entry_t do
  liveness "every entry can be freed"
    entry[e].state = FREE;
end;
