-- Rubab-EMT lookup pipeline and move model

const
  STAGES: 2;
  WORDS: 2;
  KEYS: 5;
  STAGE_CYCLES: 6;
  -- Each victim takes its own pair of stage and bank, and there are two pairs
  MAX_VICTIMS: 2;
  -- The drain follows the engine's timing, else the smallest safe drain, else the rule, plus the offset
  ENGINE_DRAIN: true;
  MINIMAL_DRAIN: false;
  DRAIN_OFFSET: 0;
  GAP_MAX: 24;

type
  stage_t: 0..STAGES-1;
  word_t: 0..WORDS-1;
  slot_t: 0..1;
  key_t: 1..KEYS;
  entry_t: 0..KEYS;
  count_t: 0..4;
  step_t: 0..MAX_VICTIMS;
  kind_t: 0..3;
  used_t: array[stage_t] of boolean;

  slot_rec: record
    key: entry_t;
    act: boolean;
  end;

  location_t: record
    stage: stage_t;
    word: word_t;
    slot: slot_t;
  end;

  step_rec: record
    dest: location_t;
    key: entry_t;
    act: boolean;
  end;

  command_t: enum { NONE, INSERT, UPDATE, DELETE };

  probe_rec: record
    hit: boolean;
    hit_loc: location_t;
    free: boolean;
    free_loc: location_t;
    kind: kind_t;
    loc: location_t;
  end;

var
  table: array[stage_t] of array[word_t] of array[slot_t] of slot_rec;
  present: array[key_t] of boolean;
  action: array[key_t] of boolean;
  pointer: stage_t;
  slot_bit: slot_t;

  command: command_t;
  subject: key_t;
  steps: array[step_t] of step_rec;
  step_count: 0..MAX_VICTIMS+1;
  next_step: step_t;
  wait: 0..GAP_MAX;

  tracked: record
    active: boolean;
    key: key_t;
    stage: stage_t;
    countdown: 0..STAGE_CYCLES-1;
    hit: boolean;
    act: boolean;
    must_hit: boolean;
    allowed: array[boolean] of boolean;
  end;

const
  KIND_NONE: 0;
  KIND_VICTIM: 1;
  KIND_FREE: 2;
  KIND_HIT: 3;

-- Keys 1 to 4 share both candidate words, and key 5 shares only the word of stage 0
function index(k: key_t; s: stage_t): word_t;
begin
  if k = KEYS & s = 1 then
    return 1;
  end;
  return 0;
end;

function copies(k: key_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: stage_t do
    for w: word_t do
      for l: slot_t do
        if table[s][w][l].key = k then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function copies_agree(k: key_t): boolean;
begin
  for s: stage_t do
    for w: word_t do
      for l: slot_t do
        if table[s][w][l].key = k & table[s][w][l].act != action[k] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Designate the next victim pair that the path does not use, and step the pointer
procedure designate(used: used_t; var found: boolean; var victim: location_t);
var
  p: stage_t;
begin
  found := false;
  undefine victim;
  for step: 0..STAGES-1 do
    p := (pointer + step) % STAGES;
    if !found & !used[p] then
      found := true;
      victim.stage := p;
      victim.slot := slot_bit;
      pointer := (p + 1) % STAGES;
      if pointer = 0 then
        slot_bit := 1 - slot_bit;
      end;
    end;
  end;
end;

-- Merge the findings of every stage, as the response chain does
procedure probe(k: key_t; flag: boolean; designated: boolean; victim: location_t; var r: probe_rec);
var
  e: slot_rec;
  kind: kind_t;
begin
  undefine r;
  r.hit := false;
  r.free := false;
  r.kind := KIND_NONE;
  for s: stage_t do
    for l: slot_t do
      e := table[s][index(k, s)][l];
      if e.key = k & !r.hit then
        r.hit := true;
        r.hit_loc.stage := s;
        r.hit_loc.word := index(k, s);
        r.hit_loc.slot := l;
      end;
      if e.key = 0 & !r.free then
        r.free := true;
        r.free_loc.stage := s;
        r.free_loc.word := index(k, s);
        r.free_loc.slot := l;
      end;
      kind := KIND_NONE;
      if e.key = k & !flag then
        kind := KIND_HIT;
      elsif e.key = 0 then
        kind := KIND_FREE;
      elsif e.key != k & designated then
        if victim.stage = s & victim.slot = l then
          kind := KIND_VICTIM;
        end;
      end;
      if kind > r.kind then
        r.kind := kind;
        r.loc.stage := s;
        r.loc.word := index(k, s);
        r.loc.slot := l;
      end;
    end;
  end;
end;

procedure set_step(n: step_t; dest: location_t; k: entry_t; a: boolean);
begin
  steps[n].dest := dest;
  steps[n].key := k;
  steps[n].act := a;
end;

procedure finish_command();
begin
  if command = INSERT | command = UPDATE then
    present[subject] := true;
    action[subject] := steps[step_count-1].act;
  elsif command = DELETE then
    present[subject] := false;
    action[subject] := false;
  end;
  command := NONE;
  undefine subject;
  undefine steps;
  undefine step_count;
  undefine next_step;
  undefine wait;
end;

-- Cycles between the new copy's bank edge at stage b and the old copy's at stage a
function drain_gap(a: stage_t; b: stage_t): 0..GAP_MAX;
var
  span: 0..STAGES;
  wait_cycles: -64..64;
begin
  if a > b then span := a - b; else span := b - a; end;
  if ENGINE_DRAIN then
    wait_cycles := STAGE_CYCLES * (span + 1) + 2 - (b + 2) - (a + 3);
    if wait_cycles < 0 then wait_cycles := 0; end;
    return (b + 2) + wait_cycles + (a + 3) + DRAIN_OFFSET;
  elsif MINIMAL_DRAIN then
    if a > b then
      return STAGE_CYCLES * span - 1 + DRAIN_OFFSET;
    end;
    return 1;
  end;
  return STAGE_CYCLES * (span + 1) + DRAIN_OFFSET;
end;

-- Write one step into the bank of an idle slot
procedure write_step();
var
  s: step_rec;
  old_stage: stage_t;
begin
  s := steps[next_step];
  if s.key != 0 & s.key != subject then
    assert s.act = action[s.key] "a move writes a wrong action";
  end;
  table[s.dest.stage][s.dest.word][s.dest.slot].key := s.key;
  table[s.dest.stage][s.dest.word][s.dest.slot].act := s.act & s.key != 0;

  -- Let the followed lookup accept the action that its own command writes
  if tracked.active & s.key = subject then
    if tracked.key = subject then
      tracked.allowed[s.act] := true;
    end;
  end;

  -- The next step overwrites the old copy of the entry just written
  if next_step + 1 = step_count then
    finish_command();
  else
    next_step := next_step + 1;
    old_stage := steps[next_step].dest.stage;
    wait := drain_gap(old_stage, s.dest.stage);
    cover "the drain of a move from a later stage to an earlier one" old_stage > s.dest.stage;
    if tracked.active then
      cover "a lookup of the moved entry is between its reads across the drain"
        tracked.key = s.key & tracked.stage > s.dest.stage;
    end;
  end;
end;

startstate "reset"
begin
  for s: stage_t do
    for w: word_t do
      for l: slot_t do
        table[s][w][l].key := 0;
        table[s][w][l].act := false;
      end;
    end;
  end;
  for k: key_t do
    present[k] := false;
    action[k] := false;
  end;
  pointer := 0;
  slot_bit := 0;
  command := NONE;
  undefine subject;
  undefine steps;
  undefine step_count;
  undefine next_step;
  undefine wait;
  undefine tracked;
  tracked.active := false;
end;

-- commands

ruleset k: key_t; a: boolean do
  rule "insert"
    command = NONE & (k = KEYS | !a)
  ==>
  var
    used: used_t;
    path: array[1..MAX_VICTIMS] of location_t;
    victims: 0..MAX_VICTIMS;
    designated: boolean;
    victim: location_t;
    r: probe_rec;
    v: entry_t;
    searching: boolean;
    done: boolean;
  begin
    for s: stage_t do used[s] := false; end;
    undefine path;
    victims := 0;
    subject := k;

    -- Probe the new key
    designate(used, designated, victim);
    probe(k, false, designated, victim, r);
    if r.hit then
      command := UPDATE;
      step_count := 1;
      set_step(0, r.hit_loc, k, a);
    elsif r.free then
      command := INSERT;
      step_count := 1;
      set_step(0, r.free_loc, k, a);
    else
      -- Walk the victims until a probe finds a free slot
      searching := true;
      done := false;
      while searching do
        if r.kind != KIND_VICTIM | victims = MAX_VICTIMS then
          searching := false;
        else
          victims := victims + 1;
          path[victims] := r.loc;
          for n: 1..MAX_VICTIMS do
            if n < victims then
              assert path[n].stage != r.loc.stage "the path returns to one of its own pairs";
            end;
          end;
          used[r.loc.stage] := true;
          v := table[r.loc.stage][r.loc.word][r.loc.slot].key;
          designate(used, designated, victim);
          probe(v, true, designated, victim, r);
          if r.free then
            searching := false;
            done := true;
          end;
        end;
      end;

      -- Move the entries back along the path, the last first
      if done then
        command := INSERT;
        step_count := victims + 1;
        for n: 1..MAX_VICTIMS do
          if n = victims then
            set_step(0, r.free_loc, table[path[n].stage][path[n].word][path[n].slot].key,
                     table[path[n].stage][path[n].word][path[n].slot].act);
          elsif n < victims then
            set_step(victims - n, path[n+1], table[path[n].stage][path[n].word][path[n].slot].key,
                     table[path[n].stage][path[n].word][path[n].slot].act);
          end;
        end;
        set_step(victims, path[1], k, a);
        cover "an insert with one move" victims = 1;
        cover "an insert with two moves" victims = 2;
      else
        cover "an insert that finds the table full" true;
        command := NONE;
        undefine subject;
        undefine step_count;
      end;
    end;
    if command != NONE then
      next_step := 0;
      wait := 0;
    end;
  end;
end;

ruleset k: key_t do
  rule "delete"
    command = NONE
  ==>
  var
    victim: location_t;
    r: probe_rec;
  begin
    victim.stage := 0;
    victim.word := 0;
    victim.slot := 0;
    probe(k, false, true, victim, r);
    if r.hit then
      command := DELETE;
      subject := k;
      step_count := 1;
      set_step(0, r.hit_loc, 0, false);
      next_step := 0;
      wait := 0;
      if tracked.active then
        if tracked.key = k then
          tracked.must_hit := false;
        end;
      end;
    end;
  end;
end;

-- one clock cycle: a lookup may start, and the slot at a stage may be idle for the pending write

ruleset start: entry_t; idle: boolean do
  rule "cycle"
    (start = 0 | !tracked.active)
    & (!idle | command != NONE & wait = 0)
  ==>
  var
    reads: boolean;
    e: slot_rec;
  begin
    -- Start to follow a lookup
    if start != 0 then
      tracked.active := true;
      tracked.key := start;
      tracked.stage := 0;
      tracked.countdown := 0;
      tracked.hit := false;
      tracked.act := false;
      tracked.must_hit := present[start] & !(command = DELETE & subject = start);
      tracked.allowed[false] := present[start] & !action[start];
      tracked.allowed[true] := present[start] & action[start];
    end;
    reads := tracked.active;
    if reads then
      reads := tracked.countdown = 0;
    end;

    -- Write in the idle slot, which cannot be the followed lookup's slot
    if idle then
      if reads then
        assume tracked.stage != steps[next_step].dest.stage;
      end;
      write_step();
    end;

    -- Read the followed lookup's candidate word and merge
    if reads then
      for l: slot_t do
        e := table[tracked.stage][index(tracked.key, tracked.stage)][l];
        if e.key = tracked.key & !tracked.hit then
          tracked.hit := true;
          tracked.act := e.act;
        end;
      end;
      if tracked.stage = STAGES-1 then
        if tracked.must_hit then
          assert tracked.hit "a present key misses";
        end;
        if tracked.hit then
          assert tracked.allowed[tracked.act] "a lookup sees a wrong action";
        end;
        undefine tracked;
        tracked.active := false;
      else
        tracked.stage := tracked.stage + 1;
        tracked.countdown := STAGE_CYCLES - 1;
      end;
    elsif tracked.active then
      tracked.countdown := tracked.countdown - 1;
    end;

    -- Count down the drain
    if command != NONE then
      if wait > 0 then
        wait := wait - 1;
      end;
    end;
  end;
end;

-- properties

invariant "no entry is lost"
  forall k: key_t do
    !present[k] | copies(k) >= 1 | (command = DELETE & subject = k)
  end;

invariant "no entry is doubled outside a move"
  forall k: key_t do
    copies(k) <= 1 | (command = INSERT & copies(k) = 2)
  end;

invariant "copies hold the same action"
  forall k: key_t do
    !present[k] | copies_agree(k) | (command = UPDATE & subject = k)
  end;

invariant "the table matches its contents after every command"
  command != NONE | forall k: key_t do copies(k) = (present[k] ? 1 : 0) end;

liveness "every command completes"
  command = NONE;
