-- entry protocol as atomic messages between the entries, the load queue,
-- the store queue and the data cache

type
  entry_t: 0..1;
  lqid_t: 0..1;
  page_t: 0..1;
  offset_t: 0..1;

  line_t: record
    page: page_t;
    offset: offset_t;
  end;

  state_t: enum { FREE, WAIT, PROBED, FILLED, DEAD };
  load_t: enum { IDLE, ISSUED };
  phase_t: enum { NONE, PROBE, FILL };

  entry_r: record
    state: state_t;
    lqid: lqid_t;
    offset: offset_t;
    pline: line_t;
    fresh: boolean;
    owner: boolean;
  end;

  -- one probe or fill in flight per entry, since only its fill frees a probed entry
  channel_r: record
    phase: phase_t;
    offset: offset_t;
    ok: boolean;
    line: line_t;
    fresh: boolean;
    owner: boolean;
  end;

var
  entry: array [entry_t] of entry_r;
  channel: array [entry_t] of channel_r;
  load: array [lqid_t] of load_t;
  store_valid: boolean;
  store_line: line_t;
  translation: page_t;

function live(e: entry_t): boolean;
begin
  return entry[e].state = WAIT | entry[e].state = PROBED | entry[e].state = FILLED;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure close_channel(e: entry_t);
begin
  undefine channel[e];
  channel[e].phase := NONE;
end;

-- K event
procedure kill(e: entry_t);
begin
  switch entry[e].state
  case WAIT, FILLED:
    free_entry(e);
  case PROBED:
    undefine entry[e].fresh;
    undefine entry[e].pline;
    entry[e].state := DEAD;
  else
  end;
end;

startstate
begin
  for e: entry_t do
    free_entry(e);
    close_channel(e);
  end;
  for q: lqid_t do
    load[q] := IDLE;
  end;
  store_valid := false;
  undefine store_line;
  translation := 0;
end;

-- dispatch in D4, with LQ-ID kill and an optional allocation
ruleset q: lqid_t; a: offset_t do
  rule "dispatch without allocation"
    load[q] = IDLE
  ==>
  begin
    for e: entry_t do
      if live(e) & entry[e].lqid = q then
        kill(e);
      end;
    end;
    load[q] := ISSUED;
  end;

  ruleset n: entry_t do
    rule "dispatch with allocation"
      load[q] = IDLE & entry[n].state = FREE
    ==>
    var
      owner: boolean;
    begin
      for e: entry_t do
        if live(e) & entry[e].lqid = q then
          kill(e);
        end;
      end;
      owner := false;
      if channel[n].phase != NONE then
        owner := !channel[n].owner;
      end;
      entry[n].state := WAIT;
      entry[n].lqid := q;
      entry[n].offset := a;
      entry[n].owner := owner;
      load[q] := ISSUED;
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

-- probe issue
ruleset e: entry_t do
  rule "probe"
    entry[e].state = WAIT
  ==>
  begin
    assert channel[e].phase = NONE "probe while a probe of the entry is in flight";
    entry[e].state := PROBED;
    channel[e].phase := PROBE;
    channel[e].offset := entry[e].offset;
    channel[e].owner := entry[e].owner;
  end;
end;

-- cache read, then the fill in flight
ruleset e: entry_t; hit: boolean do
  rule "cache read"
    channel[e].phase = PROBE
  ==>
  var
    line: line_t;
  begin
    line.page := translation;
    line.offset := channel[e].offset;
    channel[e].phase := FILL;
    channel[e].line := line;
    channel[e].ok := hit & !(store_valid & store_line = line);
    if channel[e].ok then
      channel[e].fresh := true;
    end;
  end;
end;

ruleset e: entry_t do
  rule "fill"
    channel[e].phase = FILL
  ==>
  begin
    switch entry[e].state
    case PROBED:
      assert entry[e].owner = channel[e].owner "fill lands in an owner that did not probe it";
      if channel[e].ok then
        entry[e].state := FILLED;
        entry[e].pline := channel[e].line;
        entry[e].fresh := channel[e].fresh;
      else
        free_entry(e);
      end;
    case DEAD:
      free_entry(e);
    else
      error "fill to an entry that is not probed or dead";
    end;
    close_channel(e);
  end;
end;

-- store address generation sends the invalidate, the cache write comes later
ruleset p: page_t; o: offset_t do
  rule "store invalidate"
    !store_valid
  ==>
  var
    line: line_t;
  begin
    line.page := p;
    line.offset := o;
    for e: entry_t do
      if entry[e].state = FILLED & entry[e].pline = line then
        entry[e].fresh := false;
      end;
      if channel[e].phase = FILL & channel[e].ok & channel[e].line = line then
        channel[e].fresh := false;
      end;
      if entry[e].state = FILLED then
        if entry[e].pline = line then
          kill(e);
        end;
      elsif live(e) & entry[e].offset = o then
        kill(e);
      end;
    end;
    store_valid := true;
    store_line := line;
  end;
end;

rule "store write"
  store_valid
==>
begin
  store_valid := false;
  undefine store_line;
end;

-- inv_all, after which a fill in flight may carry the word of the new translation
ruleset renew: boolean do
  rule "translation change"
    true
  ==>
  begin
    translation := 1 - translation;
    for e: entry_t do
      if renew & channel[e].phase = FILL & channel[e].ok then
        channel[e].line.page := translation;
      end;
      if live(e) then
        kill(e);
      end;
    end;
  end;
end;

-- AGU match and completion
ruleset q: lqid_t; a: offset_t do
  rule "agu"
    load[q] = ISSUED
  ==>
  var
    matches: 0..2;
    hit: boolean;
    line: line_t;
  begin
    matches := 0;
    hit := false;
    line.page := translation;
    line.offset := a;
    for e: entry_t do
      if live(e) & entry[e].lqid = q then
        matches := matches + 1;
        if entry[e].state = FILLED & entry[e].offset = a then
          hit := true;
          assert entry[e].pline = line "hit on a word of another physical line";
          assert entry[e].fresh "hit on a word older than an invalidated store";
        end;
        kill(e);
      end;
    end;
    assert matches <= 1 "two live entries match one AGU";
    load[q] := IDLE;
  end;
end;

invariant "one live entry per LQ ID"
  forall q: lqid_t do
    !(live(0) & live(1) & entry[0].lqid = q & entry[1].lqid = q)
  end;

invariant "a probed or dead entry has its probe or fill in flight"
  forall e: entry_t do
    (entry[e].state = PROBED | entry[e].state = DEAD) = (channel[e].phase != NONE)
  end;

ruleset e: entry_t do
  liveness "every entry can be freed"
    entry[e].state = FREE;
end;
