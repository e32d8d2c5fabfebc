-- Reload against cull, cycle by cycle

const
  BANKS: 2;
  TILES: 3;          -- tiles 0 and 2 in bank 0 (words 0 and 1), tile 1 in bank 1
  TRACK: 2;          -- announce tracker entries
  WORDS: 2;          -- state words per bank swept by the pass
  GAP: 8;            -- the pass takes two cycles in GAP while the walker is busy
  PROGRESS: 0;       -- 0 leaves out the progress check
  STALE_MARK: 1;     -- 1: reloads of epoch e+2 are marked stale at EPOCH e and at announce
  FAULT: 0;          -- 0: none, see the README for the others

type
  tile_t: 0..TILES-1;
  bank_t: 0..BANKS-1;
  rel_t: 0..7;                   -- epoch minus the current epoch, mod 8
  word_index_t: 0..WORDS-1;
  gap_t: 0..GAP-1;
  track_count_t: 0..TRACK;
  track_index_t: 0..TRACK-1;
  kind_t: enum { K_PRIM, K_EPOCH };
  phase_t: enum { IDLE, HOLD, READ, WRITE };   -- booked at B: HOLD at B+1, READ at B+2

  byte_t: record
    valid: boolean;
    epoch: rel_t;
  end;

  window_t: record
    full: boolean;
    kind: kind_t;
    window: 0..1;
    epoch: rel_t;
    test: array [tile_t] of boolean;
    pending: array [tile_t] of boolean;   -- ghost, the writer's write of the tile is still to come
  end;

  entry_t: record
    tile: tile_t;
    epoch: rel_t;
    done: boolean;
    stale: boolean;
  end;

var
  -- walker input and lane pipeline
  prim_in: record full: boolean; kind: kind_t; window: 0..1; end;
  stage1: window_t;              -- issued last cycle
  stage2: window_t;              -- reads the macros this cycle

  -- reload side
  tracker: array [track_index_t] of entry_t;
  track_count: track_count_t;
  writer: record phase: phase_t; tile: tile_t; epoch: rel_t; stale: boolean; end;
  pass: record active: boolean; phase: phase_t; word: word_index_t; epoch: rel_t; gap: gap_t; end;

  -- state macros, tile bytes only
  state: array [tile_t] of byte_t;

  left: rel_t;                   -- last EPOCH that left the unit

-- HELPERS

function same_hw(a: rel_t; b: rel_t): boolean;
begin
  return (a + 8 - b) % 4 = 0;
end;

function older(e: rel_t): rel_t;
begin
  return (e + 7) % 8;
end;

function bank(t: tile_t): bank_t;
begin
  return t % 2;
end;

function word(t: tile_t): word_index_t;
begin
  return t / 2;
end;

-- window w covers tiles 2w and 1
function covers(w: 0..1; t: tile_t): boolean;
begin
  return t = 1 | t = 2 * w;
end;

function tracker_hit(t: tile_t): boolean;
begin
  for i: track_index_t do
    if i < track_count then
      if tracker[i].tile = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure pop_tracker();
begin
  for i: track_index_t do
    if i + 1 < track_count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  track_count := track_count - 1;
  undefine tracker[track_count];
end;

procedure clear_window(var w: window_t);
begin
  undefine w;
  w.full := false;
end;

procedure age_window(var w: window_t);
begin
  if w.full then
    w.epoch := older(w.epoch);
  end;
end;

-- Every stored epoch is kept relative to the current one, so applying an
-- EPOCH moves all of them back by one.
procedure next_epoch();
begin
  for i: track_index_t do
    if i < track_count then
      tracker[i].epoch := older(tracker[i].epoch);
    end;
  end;
  if writer.phase != IDLE then
    writer.epoch := older(writer.epoch);
  end;
  for t: tile_t do
    if state[t].valid then
      state[t].epoch := older(state[t].epoch);
    end;
  end;
  age_window(stage1);
  age_window(stage2);
  left := older(left);
end;

function advance(p: phase_t): phase_t;
begin
  switch p
    case HOLD: return READ;
    case READ: return WRITE;
  else
    return IDLE;
  end;
end;

-- Offers that the walker cannot take this cycle repeat the empty offer, so
-- they are left out. This only saves checking time.
function may_take(): boolean;
begin
  if !prim_in.full then
    return true;
  elsif prim_in.kind = K_EPOCH then
    return !pass.active & left = 0;
  else
    return writer.phase != HOLD & pass.phase != HOLD
           & (FAULT = 1 | writer.phase = IDLE | !covers(prim_in.window, writer.tile));
  end;
end;

-- ONE CLOCK CYCLE
-- offer: 0 nothing, 1 or 2 primitive of window 0 or 1, 3 EPOCH, taken when
-- the input register is free at the end of the cycle
-- reload: 0 nothing, 1 last beat of the oldest reload awaiting data, else
-- an announce of tile (reload-2)/2 with epoch left+(reload-2)%2

ruleset offer: 0..3; reload: 0..2*TILES+1 do
  rule "cycle"
    (offer = 0 | may_take())
    & (reload < 2 | track_count < TRACK)
    & (reload != 1 | exists i: track_index_t do i < track_count & !tracker[i].done endexists)
  ==>
  var
    state_use: array [bank_t] of 0..3;
    summary_use: array [bank_t] of 0..3;
    b: byte_t;
    usable: boolean;
    writer_books: boolean;
    pass_books: boolean;
    busy: boolean;
    blocked: boolean;
    issue: window_t;
    leaving: window_t;
    t_new: tile_t;
    found: boolean;
  begin
    -- MACRO ACCESSES THIS CYCLE
    for k: bank_t do
      state_use[k] := 0;
      summary_use[k] := 0;
    end;
    if stage2.full & stage2.kind = K_PRIM then
      for k: bank_t do
        state_use[k] := state_use[k] + 1;
        summary_use[k] := summary_use[k] + 1;
      end;
    end;
    if writer.phase = READ | writer.phase = WRITE then
      state_use[bank(writer.tile)] := state_use[bank(writer.tile)] + 1;
    end;
    if writer.phase = WRITE then
      summary_use[bank(writer.tile)] := summary_use[bank(writer.tile)] + 1;
    end;
    if pass.phase = READ | pass.phase = WRITE then
      for k: bank_t do
        state_use[k] := state_use[k] + 1;
      end;
    end;
    for k: bank_t do
      assert state_use[k] <= 1 "state macro used twice in a cycle";
      assert summary_use[k] <= 1 "summary macro used twice in a cycle";
    end;
    assert !((writer.phase = READ | writer.phase = WRITE) & (pass.phase = READ | pass.phase = WRITE))
      "writer and pass read-modify-write overlap";

    -- LANE READ, window issued two cycles ago
    if stage2.full & stage2.kind = K_PRIM then
      for t: tile_t do
        if covers(stage2.window, t) & stage2.test[t] then
          b := state[t];
          usable := b.valid;
          if usable then
            if FAULT = 4 then
              usable := same_hw(b.epoch, 0);
            else
              usable := same_hw(b.epoch, stage2.epoch);
            end;
          end;
          assert !stage2.pending[t] "read misses the write of the writer's tile";
          if usable then
            assert b.epoch = stage2.epoch "summary from an earlier round of the epoch counter";
          end;
        end;
      end;
    end;

    -- WRITER AND PASS WRITES
    if writer.phase = WRITE then
      if !writer.stale & !same_hw(writer.epoch, 2) then
        state[writer.tile].valid := true;
        state[writer.tile].epoch := writer.epoch;
      end;
      if stage1.full & stage1.kind = K_PRIM then
        if covers(stage1.window, writer.tile) then
          if stage1.test[writer.tile] then
            stage1.pending[writer.tile] := false;
          end;
        end;
      end;
      if stage2.full & stage2.kind = K_PRIM then
        if covers(stage2.window, writer.tile) then
          if stage2.test[writer.tile] then
            stage2.pending[writer.tile] := false;
          end;
        end;
      end;
    end;
    if pass.phase = WRITE then
      for t: tile_t do
        if word(t) = pass.word & state[t].valid then
          if same_hw(state[t].epoch, pass.epoch + 2) then
            undefine state[t];
            state[t].valid := false;
          end;
        end;
      end;
    end;

    -- BOOKINGS, two cycles ahead, writer first
    writer_books := writer.phase = IDLE & track_count > 0;
    if writer_books then
      writer_books := tracker[0].done & (pass.phase != HOLD | FAULT = 3);
    end;
    busy := prim_in.full & prim_in.kind = K_PRIM;
    pass_books := pass.active & pass.phase = IDLE & !writer_books & writer.phase != HOLD
                  & (!busy | pass.gap = 0);

    -- WALKER AND INTERLOCK
    clear_window(issue);
    if prim_in.full then
      if prim_in.kind = K_EPOCH then
        if !pass.active & left = 0 then
          issue.full := true;
          issue.kind := K_EPOCH;
          issue.epoch := 1;
        end;
      else
        -- writer's tile stalls, bookings hold, every window covers both banks
        blocked := false;
        if FAULT != 1 & writer.phase != IDLE then
          blocked := covers(prim_in.window, writer.tile);
        end;
        if writer.phase = HOLD | pass.phase = HOLD then
          blocked := true;
        end;
        if (writer_books & FAULT != 2) | pass_books then
          blocked := true;
        end;
        if !blocked then
          issue.full := true;
          issue.kind := K_PRIM;
          issue.epoch := 0;
          issue.window := prim_in.window;
          for t: tile_t do
            if covers(prim_in.window, t) then
              issue.test[t] := !tracker_hit(t);
              issue.pending[t] := issue.test[t] & (writer.phase = HOLD | writer.phase = READ)
                                  & writer.tile = t;
            end;
          end;
        end;
      end;
    end;

    -- CLOCK EDGE
    if writer_books then
      writer.phase := HOLD;
      writer.tile := tracker[0].tile;
      writer.epoch := tracker[0].epoch;
      writer.stale := tracker[0].stale;
      pop_tracker();
    else
      writer.phase := advance(writer.phase);
      if writer.phase = IDLE then
        undefine writer;
        writer.phase := IDLE;
      end;
    end;

    if pass.active then
      if pass.gap > 0 then
        pass.gap := pass.gap - 1;
      end;
      if pass_books then
        pass.phase := HOLD;
        pass.gap := GAP - 1;
      elsif pass.phase = WRITE then
        pass.phase := IDLE;
        if pass.word = WORDS - 1 then
          undefine pass;
          pass.active := false;
          pass.phase := IDLE;
        else
          pass.word := pass.word + 1;
        end;
      else
        pass.phase := advance(pass.phase);
      end;
    end;

    leaving := stage2;
    stage2 := stage1;
    stage1 := issue;
    if leaving.full & leaving.kind = K_EPOCH then
      assert leaving.epoch = (left + 1) % 8 "EPOCH left out of order";
      left := leaving.epoch;
    end;

    if issue.full then
      undefine prim_in;
      prim_in.full := false;
      if issue.kind = K_EPOCH then
        next_epoch();
        stage1.epoch := 0;
        pass.active := true;
        pass.phase := IDLE;
        pass.word := 0;
        pass.epoch := 0;
        pass.gap := 0;
        if STALE_MARK = 1 then
          for i: track_index_t do
            if i < track_count then
              if same_hw(tracker[i].epoch, 2) then
                tracker[i].stale := true;
              end;
            end;
          end;
          if writer.phase != IDLE then
            if same_hw(writer.epoch, 2) then
              writer.stale := true;
            end;
          end;
        end;
      end;
    end;

    -- INPUTS
    if reload = 1 then
      found := false;
      for i: track_index_t do
        if !found & i < track_count then
          if !tracker[i].done then
            tracker[i].done := true;
            found := true;
          end;
        end;
      end;
    end;
    if reload >= 2 then
      t_new := (reload - 2) / 2;
      tracker[track_count].tile := t_new;
      tracker[track_count].epoch := (left + (reload - 2) % 2) % 8;
      tracker[track_count].done := false;
      tracker[track_count].stale := STALE_MARK = 1 & same_hw(tracker[track_count].epoch, 2);
      track_count := track_count + 1;
    end;
    if (offer = 1 | offer = 2) & !prim_in.full then
      prim_in.full := true;
      prim_in.kind := K_PRIM;
      prim_in.window := offer - 1;
    elsif offer = 3 & !prim_in.full then
      prim_in.full := true;
      prim_in.kind := K_EPOCH;
      undefine prim_in.window;
    end;
  end;
end;

-- AFTER RESET AND SCRUB

startstate
begin
  undefine prim_in;
  prim_in.full := false;
  clear_window(stage1);
  clear_window(stage2);
  undefine tracker;
  track_count := 0;
  undefine writer;
  writer.phase := IDLE;
  undefine pass;
  pass.active := false;
  pass.phase := IDLE;
  for t: tile_t do
    undefine state[t];
    state[t].valid := false;
  end;
  left := 0;
end;

-- PROPERTIES

liveness "reloads and records drain"
  PROGRESS = 0
  | track_count = 0 & writer.phase = IDLE
  & !prim_in.full & !stage1.full & !stage2.full & !pass.active;
