-- Direction flags against depth writes

const
  PIPE: 2;           -- windows between walker and lane
  FAULT: 0;          -- 0: none, see the README for the others

type
  func_t: enum { F_LESS, F_GREATER, F_ALWAYS, F_EQUAL };   -- with LEQUAL, GEQUAL, NOTEQUAL, NEVER
  dir_t: enum { D_NONE, D_LESS, D_GREATER };
  kind_t: enum { K_PRIM, K_EPOCH };
  old_rule_t: enum { UNSET, LESS, GREATER, OFF };
  pipe_count_t: 0..PIPE;
  pipe_index_t: 0..PIPE-1;

  window_t: record
    kind: kind_t;
    func: func_t;
    depth_write: boolean;
    test: boolean;
    rise: boolean;
    fall: boolean;
  end;

var
  rise: boolean;
  fall: boolean;
  old_rule: old_rule_t;
  pipe: array [pipe_index_t] of window_t;
  pipe_count: pipe_count_t;

  -- the tile holds a valid summary of the current epoch
  tile_func: func_t;

  -- ghost, depth of the tile since the summary was taken
  rose: boolean;
  fell: boolean;

function direction(f: func_t): dir_t;
begin
  switch f
    case F_LESS: return D_LESS;
    case F_GREATER: return D_GREATER;
  else
    return D_NONE;
  end;
end;

-- WALKER

ruleset f: func_t; dw: boolean; nc: boolean do
  rule "walker issues primitive"
    pipe_count < PIPE
  ==>
  var w: window_t;
  begin
    w.kind := K_PRIM;
    w.func := f;
    w.depth_write := dw;
    w.test := !nc & direction(f) != D_NONE;

    if FAULT = 1 then
      -- first directional primitive sets the direction
      if old_rule = UNSET & direction(f) = D_LESS then
        old_rule := LESS;
      elsif old_rule = UNSET & direction(f) = D_GREATER then
        old_rule := GREATER;
      elsif old_rule = LESS & dw & (f = F_ALWAYS | f = F_GREATER) then
        old_rule := OFF;
      elsif old_rule = GREATER & dw & (f = F_ALWAYS | f = F_LESS) then
        old_rule := OFF;
      end;
      w.rise := old_rule != LESS;
      w.fall := old_rule != GREATER;
    else
      w.rise := rise;
      w.fall := fall;
      if dw then
        switch f
          case F_LESS: fall := true;
          case F_GREATER: rise := true;
          case F_ALWAYS: rise := true; fall := true;
        end;
      end;
    end;

    pipe[pipe_count] := w;
    pipe_count := pipe_count + 1;
  end;
end;

ruleset new_func: func_t do
  rule "walker applies EPOCH"
    pipe_count < PIPE & direction(new_func) != D_NONE
  ==>
  begin
    rise := false;
    fall := false;
    old_rule := UNSET;
    undefine pipe[pipe_count];
    pipe[pipe_count].kind := K_EPOCH;
    pipe[pipe_count].func := new_func;   -- compare function of the reload for the new epoch
    pipe_count := pipe_count + 1;
  end;
end;

-- LANE

rule "lane"
  pipe_count > 0
==>
var w: window_t; usable: boolean; rise_now: boolean; fall_now: boolean;
begin
  w := pipe[0];
  for i: pipe_index_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  if w.kind = K_EPOCH then
    tile_func := w.func;
    rose := false;
    fell := false;
  else
    if w.test then
      rise_now := w.rise;
      fall_now := w.fall;
      if FAULT = 2 then
        rise_now := rise;
        fall_now := fall;
      end;
      usable := direction(tile_func) = direction(w.func);
      if direction(w.func) = D_LESS then
        usable := usable & !rise_now;
      else
        usable := usable & !fall_now;
      end;
      if usable then
        assert direction(w.func) != D_LESS | !rose "less test after depth may have risen";
        assert direction(w.func) != D_GREATER | !fell "greater test after depth may have fallen";
      end;
    end;

    -- a primitive that may survive moves depth
    if w.depth_write then
      switch w.func
        case F_LESS: fell := true;
        case F_GREATER: rose := true;
        case F_ALWAYS: rose := true; fell := true;
      end;
    end;
  end;
end;

startstate
begin
  rise := false;
  fall := false;
  old_rule := UNSET;
  undefine pipe;
  pipe_count := 0;
  tile_func := F_LESS;
  rose := false;
  fell := false;
end;
