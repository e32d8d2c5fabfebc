-- Reload against cull, message level

const
  TILES: 1;          -- own tiles, one bank, one state word
  TRACK: 2;          -- announce tracker entries
  BEATS: 1;          -- data beats per tile
  STALE_MARK: 1;     -- 1: held reloads of epoch e+2 are marked stale at EPOCH e
  FAULT: 0;          -- 0: none, see the README for the others

type
  tile_t: 0..TILES-1;
  ann_tile_t: 0..TILES;          -- TILES stands for a tile of the other unit
  rel_t: 0..7;                   -- epoch minus the current epoch, mod 8
  beat_t: 0..BEATS-1;
  track_count_t: 0..TRACK;
  track_index_t: 0..TRACK-1;
  kind_t: enum { K_PRIM, K_EPOCH };
  msg_t: enum { M_NONE, M_BOOK, M_GRANT, M_READ, M_WORD, M_WRITE, M_RELEASE, M_DONE };
  writer_phase_t: enum { W_IDLE, W_BOOK, W_READ, W_WRITE };
  pass_phase_t: enum { P_IDLE, P_BOOK, P_READ, P_WRITE };

  byte_t: record
    valid: boolean;
    epoch: rel_t;
  end;

  word_t: array [tile_t] of byte_t;

  record_t: record
    kind: kind_t;
    tile: tile_t;
    epoch: rel_t;                -- ghost for a primitive, last EPOCH sent ahead of it
  end;

  window_t: record
    kind: kind_t;
    tile: tile_t;
    test: boolean;
    epoch: rel_t;
    pending: boolean;            -- ghost, the writer held a reload of the tile at issue
  end;

  entry_t: record
    tile: ann_tile_t;
    epoch: rel_t;
    done: boolean;
    beat: beat_t;
    stale: boolean;
  end;

  writer_t: record
    phase: writer_phase_t;
    tile: tile_t;
    epoch: rel_t;
    stale: boolean;
  end;

  pass_t: record
    phase: pass_phase_t;
    epoch: rel_t;
  end;

var
  -- primitive side
  prim_in: record full: boolean; data: record_t; end;
  lane_in: record full: boolean; data: window_t; end;
  out: record full: boolean; data: record_t; end;

  -- reload side
  tracker: array [track_index_t] of entry_t;
  track_count: track_count_t;
  writer: writer_t;
  pass: pass_t;
  error_flag: boolean;

  -- state and summary macros
  state: word_t;
  writer_owns: boolean;
  pass_owns: boolean;

  -- mailboxes
  to_bank_from_writer: msg_t;
  to_bank_from_pass: msg_t;
  to_writer: msg_t;
  to_pass: msg_t;

  -- environment
  sent: rel_t;                   -- last EPOCH sent by the tiler
  left: rel_t;                   -- last EPOCH that left the unit
  alloc_blocked: boolean;

-- HELPERS

function same_hw(a: rel_t; b: rel_t): boolean;
begin
  return (a + 8 - b) % 4 = 0;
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

function older(e: rel_t): rel_t;
begin
  return (e + 7) % 8;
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
  if writer.phase != W_IDLE then
    writer.epoch := older(writer.epoch);
  end;
  if pass.phase != P_IDLE then
    pass.epoch := older(pass.epoch);
  end;
  for t: tile_t do
    if state[t].valid then
      state[t].epoch := older(state[t].epoch);
    end;
  end;
  sent := older(sent);
  left := older(left);
  if out.full & out.data.kind = K_EPOCH then
    out.data.epoch := older(out.data.epoch);
  end;
end;

-- TILER

ruleset t: tile_t do
  rule "tiler sends primitive"
    !prim_in.full
  ==>
  begin
    prim_in.full := true;
    prim_in.data.kind := K_PRIM;
    prim_in.data.tile := t;
    prim_in.data.epoch := sent;
  end;
end;

rule "tiler sends EPOCH"
  !prim_in.full
==>
begin
  sent := (sent + 1) % 8;
  prim_in.full := true;
  prim_in.data.kind := K_EPOCH;
  prim_in.data.epoch := sent;
  undefine prim_in.data.tile;
end;

-- WALKER AND INTERLOCK

-- With epochs mod 4 a second EPOCH between the walker and the output would
-- let a legal announce alias epoch cur+2. The unit holds far fewer than the
-- thirteen that would do this at mod 16.
rule "walker applies EPOCH"
  prim_in.full & prim_in.data.kind = K_EPOCH & !lane_in.full & pass.phase = P_IDLE
  & left = 0
==>
begin
  assert prim_in.data.epoch = 1 "EPOCH out of order";
  prim_in.full := false;
  undefine prim_in.data;
  next_epoch();

  -- start the pass, which clears epoch 2
  pass.phase := P_BOOK;
  pass.epoch := 0;
  to_bank_from_pass := M_BOOK;

  -- mark held reloads fourteen epochs late
  if STALE_MARK = 1 then
    for i: track_index_t do
      if i < track_count then
        if same_hw(tracker[i].epoch, 2) then
          tracker[i].stale := true;
        end;
      end;
    end;
    if writer.phase != W_IDLE then
      if same_hw(writer.epoch, 2) then
        writer.stale := true;
      end;
    end;
  end;

  lane_in.full := true;
  lane_in.data.kind := K_EPOCH;
  lane_in.data.epoch := 0;
end;

rule "walker issues primitive"
  prim_in.full & prim_in.data.kind = K_PRIM & !lane_in.full
  & (FAULT = 1 | writer.phase = W_IDLE | writer.tile != prim_in.data.tile)
==>
var t: tile_t;
begin
  t := prim_in.data.tile;
  assert prim_in.data.epoch = 0 "primitive issued under another epoch";
  prim_in.full := false;
  undefine prim_in.data;

  lane_in.full := true;
  lane_in.data.kind := K_PRIM;
  lane_in.data.tile := t;
  lane_in.data.test := !tracker_hit(t);
  lane_in.data.epoch := 0;
  if lane_in.data.test then
    lane_in.data.pending := writer.phase != W_IDLE & writer.tile = t;
  end;
end;

-- LANE

rule "lane"
  lane_in.full & !out.full
==>
var w: window_t; b: byte_t; usable: boolean;
begin
  w := lane_in.data;
  lane_in.full := false;
  undefine lane_in.data;
  out.full := true;
  out.data.kind := w.kind;
  if w.kind = K_EPOCH then
    out.data.epoch := w.epoch;
  elsif w.test then
    assert !w.pending "read misses the write of the writer's tile";
    b := state[w.tile];
    usable := b.valid;
    if usable then
      usable := same_hw(b.epoch, w.epoch);
    end;
    if usable then
      assert b.epoch = w.epoch "summary from an earlier round of the epoch counter";
    end;
  end;
end;

-- OUTPUT

rule "allocator accepts"
  out.full & !alloc_blocked
==>
begin
  if out.data.kind = K_EPOCH then
    assert out.data.epoch = (left + 1) % 8 "EPOCH left out of order";
    left := out.data.epoch;
  end;
  out.full := false;
  undefine out.data;
end;

rule "allocator stops for good"
  !alloc_blocked
==>
begin
  alloc_blocked := true;
end;

-- DEPTH SOURCE AND TRACKER

ruleset t: ann_tile_t; ahead: 0..1 do
  rule "announce accepted"
    track_count < TRACK
  ==>
  begin
    -- a reload of epoch r only after EPOCH r-1 has left the unit
    tracker[track_count].tile := t;
    tracker[track_count].epoch := (left + ahead) % 8;
    tracker[track_count].done := false;
    tracker[track_count].beat := 0;
    tracker[track_count].stale := STALE_MARK = 1 & same_hw((left + ahead) % 8, 2);
    track_count := track_count + 1;
  end;
end;

rule "data beat accepted"
  exists i: track_index_t do i < track_count & !tracker[i].done endexists
==>
var found: boolean;
begin
  found := false;
  for i: track_index_t do
    if !found & i < track_count then
      if !tracker[i].done then
        found := true;
        if tracker[i].beat = BEATS - 1 then
          tracker[i].done := true;
          undefine tracker[i].beat;
        else
          tracker[i].beat := tracker[i].beat + 1;
        end;
      end;
    end;
  end;
end;

-- WRITER

rule "writer takes reload"
  writer.phase = W_IDLE & track_count > 0 & tracker[0].done
==>
var x: entry_t;
begin
  x := tracker[0];
  pop_tracker();
  if x.tile = TILES then
    error_flag := true;
  else
    writer.phase := W_BOOK;
    writer.tile := x.tile;
    writer.epoch := x.epoch;
    writer.stale := x.stale;
    if to_bank_from_writer != M_NONE then error "writer: mailbox busy"; end;
    to_bank_from_writer := M_BOOK;
  end;
end;

rule "writer receives"
  to_writer != M_NONE
==>
var m: msg_t; discard: boolean;
begin
  m := to_writer;
  to_writer := M_NONE;
  switch writer.phase
    case W_BOOK:
      if m != M_GRANT then error "writer: unexpected message while booking"; end;
      writer.phase := W_READ;
      to_bank_from_writer := M_READ;
    case W_READ:
      if m != M_WORD then error "writer: unexpected message while reading"; end;
      discard := writer.stale | same_hw(writer.epoch, 2);
      writer.phase := W_WRITE;
      if discard then
        to_bank_from_writer := M_RELEASE;
      else
        to_bank_from_writer := M_WRITE;
      end;
    case W_WRITE:
      if m != M_DONE then error "writer: unexpected message while writing"; end;
      undefine writer;
      writer.phase := W_IDLE;
  else
    error "writer: message while idle";
  end;
end;

-- PASS

rule "pass receives"
  to_pass != M_NONE
==>
var m: msg_t;
begin
  m := to_pass;
  to_pass := M_NONE;
  switch pass.phase
    case P_BOOK:
      if m != M_GRANT then error "pass: unexpected message while booking"; end;
      pass.phase := P_READ;
      to_bank_from_pass := M_READ;
    case P_READ:
      if m != M_WORD then error "pass: unexpected message while reading"; end;
      pass.phase := P_WRITE;
      to_bank_from_pass := M_WRITE;
    case P_WRITE:
      if m != M_DONE then error "pass: unexpected message while writing"; end;
      undefine pass;
      pass.phase := P_IDLE;
  else
    error "pass: message while idle";
  end;
end;

-- BANK

procedure write_done();
begin
  if lane_in.full & lane_in.data.kind = K_PRIM then
    if lane_in.data.test & lane_in.data.tile = writer.tile then
      lane_in.data.pending := false;
    end;
  end;
end;

rule "bank receives from writer"
  to_bank_from_writer != M_NONE & (to_bank_from_writer != M_BOOK | !pass_owns | FAULT = 2)
==>
var m: msg_t;
begin
  m := to_bank_from_writer;
  to_bank_from_writer := M_NONE;
  switch m
    case M_BOOK:
      if writer_owns then error "bank: writer books twice"; end;
      writer_owns := true;
      to_writer := M_GRANT;
    case M_READ:
      if !writer_owns then error "bank: read without booking"; end;
      to_writer := M_WORD;
    case M_WRITE:
      if !writer_owns then error "bank: write without booking"; end;
      write_done();
      state[writer.tile].valid := true;
      state[writer.tile].epoch := writer.epoch;
      writer_owns := false;
      to_writer := M_DONE;
    case M_RELEASE:
      if !writer_owns then error "bank: release without booking"; end;
      write_done();
      writer_owns := false;
      to_writer := M_DONE;
  else
    error "bank: unexpected message from writer";
  end;
end;

rule "bank receives from pass"
  to_bank_from_pass != M_NONE & (to_bank_from_pass != M_BOOK | !writer_owns | FAULT = 2)
==>
var m: msg_t;
begin
  m := to_bank_from_pass;
  to_bank_from_pass := M_NONE;
  switch m
    case M_BOOK:
      if pass_owns then error "bank: pass books twice"; end;
      pass_owns := true;
      to_pass := M_GRANT;
    case M_READ:
      if !pass_owns then error "bank: read without booking"; end;
      to_pass := M_WORD;
    case M_WRITE:
      if !pass_owns then error "bank: write without booking"; end;
      for t: tile_t do
        if state[t].valid then
          if same_hw(state[t].epoch, pass.epoch + 2) then
            undefine state[t];
            state[t].valid := false;
          end;
        end;
      end;
      pass_owns := false;
      to_pass := M_DONE;
  else
    error "bank: unexpected message from pass";
  end;
end;

-- AFTER RESET AND SCRUB

startstate
begin
  undefine prim_in.data;
  prim_in.full := false;
  undefine lane_in.data;
  lane_in.full := false;
  undefine out.data;
  out.full := false;
  undefine tracker;
  track_count := 0;
  undefine writer;
  writer.phase := W_IDLE;
  undefine pass;
  pass.phase := P_IDLE;
  error_flag := false;
  for t: tile_t do
    undefine state[t];
    state[t].valid := false;
  end;
  writer_owns := false;
  pass_owns := false;
  to_bank_from_writer := M_NONE;
  to_bank_from_pass := M_NONE;
  to_writer := M_NONE;
  to_pass := M_NONE;
  sent := 0;
  left := 0;
  alloc_blocked := false;
end;

-- PROPERTIES

invariant "one owner of the state word"
  !(writer_owns & pass_owns);

liveness "reloads drain without the allocator"
  track_count = 0 & writer.phase = W_IDLE;

liveness "records drain"
  alloc_blocked | (!prim_in.full & !lane_in.full & !out.full & pass.phase = P_IDLE);
