const
  LANES : 2;
  ROWS : 3;
  BLOCKS : 2;
  BEATS : 2;             -- data beats after the header, all written to the bank
  FAULT : 0;             -- 0 none, 1 map set on the last beat, 2 no watch during a check, 3 fetch overtakes the bank write, 4 hint ignores the block
  ONE_AHEAD : false;     -- dispatch loads no row two blocks ahead of the map

type
  lane_t : 0..LANES-1;
  row_t : 0..ROWS-1;
  row_x : 0..ROWS;
  block_t : 0..BLOCKS-1;
  block_x : 0..BLOCKS;
  word_t : 0..BEATS;
  parity_t : 0..1;
  buffer_t : 0..1;
  credit_t : 0..2;
  lane_x : 0..LANES;
  pair_t : 0..3;         -- one choice bit for each lane

  beat_t : record
    valid : boolean;
    row : row_t;
    blk : block_t;       -- reference only, the header carries no block
    word : word_t;
  end;

  check_t : record
    valid : boolean;
    row : row_t;
  end;

  answer_t : record
    valid : boolean;
    done : boolean;
  end;

  fetch_t : record
    valid : boolean;
    row : row_t;
    blk : block_t;       -- reference only
    lane : lane_t;
  end;

  word_msg_t : record
    valid : boolean;
    row : row_t;
    blk : block_t;
    word : word_t;
    lane : lane_t;
  end;

  load_t : record
    valid : boolean;
    row : row_t;
    blk : block_t;
    hint : array [row_t] of boolean;
  end;

  state_t : enum { Empty, Loaded, Sched, Recip, Waiting, Sending };
  pivot_t : enum { PIdle, PCheck, PWatch, PFetch, PCapture };

  working_t : record
    st : state_t;
    row : row_t;
    blk : block_t;
    hint : array [row_t] of boolean;
    word : word_t;       -- next broadcast beat
  end;

  lane_rec : record
    parity : parity_t;
    buf : array [buffer_t] of working_t;
    head : buffer_t;     -- older buffer

    -- SCHEDULER
    pst : pivot_t;
    pk : row_t;
    pnext : row_x;
    pword : word_t;
    chk_pend : boolean;

    -- PORT REGISTERS
    row_in : load_t;
    clear_in : boolean;
    chk_out : check_t;
    chk_rsp_in : answer_t;
    fetch_out : fetch_t;
    fetch_rsp_in : word_msg_t;
    fin_out : beat_t;
    row_done : boolean;
    bank_req_in : fetch_t;
    bank_rsp_out : word_msg_t;

    -- BANK PORT
    serve : fetch_t;
    sword : word_t;
  end;

  dispatch_rec : record
    ld_blk : block_x;
    ld_row : row_t;
    credit : array [lane_t] of credit_t;
    map : array [row_t] of boolean;
    map_blk : block_x;
    map_pend : check_t;
    last_count : row_x;
    chk_in : array [lane_t] of check_t;
    chk_rsp : array [lane_t] of answer_t;
    clear_out : boolean;
    bcast_in : beat_t;   -- the same input register content in every partition
  end;

  hub_rec : record
    grant : lane_x;      -- LANES when no grant is open
    grant_pulse : lane_x;
    rr : lane_t;
    bcast : beat_t;
    req : array [lane_t] of fetch_t;
    busy : array [lane_t] of boolean;
    rr_fetch : array [lane_t] of lane_t;
    rsp : array [lane_t] of word_msg_t;
  end;

  sys_t : record
    lane : array [lane_t] of lane_rec;
    d : dispatch_rec;
    h : hub_rec;
    deps : array [block_t] of array [row_t] of array [row_t] of boolean;
    dir_blk : array [row_t] of block_t;
    bank_blk : array [row_t] of block_t;
    bank_words : array [row_t] of word_t;
    passed : array [row_t] of boolean;   -- reference only, header of the row has reached the lanes
    finished : boolean;
  end;

var
  s : sys_t;

-- FUNCTIONS

function block_rows(b : block_t) : row_x;
begin
  if b = 0 then
    return 3;
  elsif b = 1 then
    return 2;
  else
    return 1;
  end;
end;

function bit(x : pair_t; l : lane_t) : boolean;
begin
  return (x / (l + 1)) % 2 = 1;
end;

procedure idle_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure idle_check(var c : check_t);
begin
  undefine c;
  c.valid := false;
end;

procedure idle_answer(var a : answer_t);
begin
  undefine a;
  a.valid := false;
end;

procedure idle_fetch(var f : fetch_t);
begin
  undefine f;
  f.valid := false;
end;

procedure idle_word(var w : word_msg_t);
begin
  undefine w;
  w.valid := false;
end;

procedure idle_load(var r : load_t);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_working(var w : working_t);
begin
  undefine w;
  w.st := Empty;
end;

procedure idle_pivot(var L : lane_rec);
begin
  L.pst := PIdle;
  undefine L.pk;
  undefine L.pword;
end;

procedure issue_fetch(var L : lane_rec; k : row_t; b : block_t; l : lane_t);
begin
  L.fetch_out.valid := true;
  L.fetch_out.row := k;
  L.fetch_out.blk := b;
  L.fetch_out.lane := l;
  L.pst := PFetch;
  L.pword := 0;
end;

-- CHOICES THAT MATTER

-- A choice bit that cannot change the next state must be false, so that no rule repeats another.

function can_load() : boolean;
begin
  if s.d.ld_blk = BLOCKS then
    return false;
  end;
  if ONE_AHEAD & s.d.ld_blk > s.d.map_blk + 1 then
    return false;
  end;
  return s.d.credit[s.d.ld_row % LANES] > 0;
end;

function can_send() : boolean;
begin
  if s.h.grant = LANES then
    return false;
  end;
  return s.lane[s.h.grant].buf[0].st = Sending | s.lane[s.h.grant].buf[1].st = Sending;
end;

function sees_pivot(l : lane_t) : boolean;
begin
  if s.lane[l].pst != PCheck & s.lane[l].pst != PWatch then
    return false;
  end;
  if !s.d.bcast_in.valid then
    return false;
  end;
  return s.d.bcast_in.word = 0 & s.d.bcast_in.row = s.lane[l].pk;
end;

function can_issue(l : lane_t) : boolean;
begin
  if s.lane[l].pst != PIdle then
    return false;
  end;
  return s.lane[l].buf[0].st = Sched | s.lane[l].buf[1].st = Sched;
end;

function in_recip(l : lane_t) : boolean;
begin
  return s.lane[l].buf[0].st = Recip | s.lane[l].buf[1].st = Recip;
end;

function choices_used(ld : boolean; cr : boolean; fit : pair_t; go : pair_t; rc : pair_t) : boolean;
begin
  if ld & !can_load() then
    return false;
  end;
  if cr & !can_send() then
    return false;
  end;
  for l : lane_t do
    if bit(fit, l) & !sees_pivot(l) then
      return false;
    end;
    if bit(go, l) & !can_issue(l) then
      return false;
    end;
    if bit(rc, l) & !in_recip(l) then
      return false;
    end;
  end;
  return true;
end;

-- START

ruleset a10 : boolean; a20 : boolean; a21 : boolean; b10 : boolean do
startstate "reset"
begin
  undefine s;
  for b : block_t do
    for r : row_t do
      for k : row_t do
        s.deps[b][r][k] := false;
      end;
    end;
  end;
  s.deps[0][1][0] := a10;
  s.deps[0][2][0] := a20;
  s.deps[0][2][1] := a21;
  s.deps[1][1][0] := b10;

  for r : row_t do
    s.bank_words[r] := 0;
    s.passed[r] := false;
  end;
  s.finished := false;

  for l : lane_t do
    s.lane[l].parity := 0;
    for b : buffer_t do
      idle_working(s.lane[l].buf[b]);
    end;
    s.lane[l].head := 0;
    idle_pivot(s.lane[l]);
    s.lane[l].pnext := 0;
    s.lane[l].chk_pend := false;
    idle_load(s.lane[l].row_in);
    s.lane[l].clear_in := false;
    idle_check(s.lane[l].chk_out);
    idle_answer(s.lane[l].chk_rsp_in);
    idle_fetch(s.lane[l].fetch_out);
    idle_word(s.lane[l].fetch_rsp_in);
    idle_beat(s.lane[l].fin_out);
    s.lane[l].row_done := false;
    idle_fetch(s.lane[l].bank_req_in);
    idle_word(s.lane[l].bank_rsp_out);
    idle_fetch(s.lane[l].serve);

    s.d.credit[l] := 2;
    idle_check(s.d.chk_in[l]);
    idle_answer(s.d.chk_rsp[l]);

    idle_fetch(s.h.req[l]);
    s.h.busy[l] := false;
    s.h.rr_fetch[l] := 0;
    idle_word(s.h.rsp[l]);
  end;

  s.d.ld_blk := 0;
  s.d.ld_row := 0;
  for r : row_t do
    s.d.map[r] := false;
  end;
  s.d.map_blk := 0;
  idle_check(s.d.map_pend);
  s.d.last_count := 0;
  s.d.clear_out := false;
  idle_beat(s.d.bcast_in);

  s.h.grant := LANES;
  s.h.grant_pulse := LANES;
  s.h.rr := 0;
  idle_beat(s.h.bcast);
end;
end;

-- CORE CYCLE

ruleset ld : boolean; cr : boolean; fit : pair_t; go : pair_t; rc : pair_t do
rule "cycle"
  s.d.map_blk < BLOCKS & choices_used(ld, cr, fit, go, rc)
==>
var
  o : sys_t;
  l : lane_t;
  w : lane_t;
  c : buffer_t;
  found : boolean;
  k : row_x;
  n : word_t;
  blocked : boolean;
  write_now : boolean;
  hdr : boolean;
  pivot_done : boolean;
begin
  o := s;

  -- DISPATCH ROW LOAD
  for i : lane_t do
    idle_load(s.lane[i].row_in);
  end;
  if ld & o.d.ld_blk < BLOCKS then
    l := o.d.ld_row % LANES;
    if o.d.credit[l] > 0 & (!ONE_AHEAD | o.d.ld_blk <= o.d.map_blk + 1) then
      s.lane[l].row_in.valid := true;
      s.lane[l].row_in.row := o.d.ld_row;
      s.lane[l].row_in.blk := o.d.ld_blk;
      for j : row_t do
        s.lane[l].row_in.hint[j] := j < o.d.ld_row
                                    & o.deps[o.d.ld_blk][o.d.ld_row][j]
                                    & o.d.map[j]
                                    & (FAULT = 4 | o.d.ld_blk = o.d.map_blk);
      end;
      s.d.credit[l] := o.d.credit[l] - 1;
      if o.d.ld_row + 1 = block_rows(o.d.ld_blk) then
        s.d.ld_blk := o.d.ld_blk + 1;
        s.d.ld_row := 0;
      else
        s.d.ld_row := o.d.ld_row + 1;
      end;
    end;
  end;
  for i : lane_t do
    if o.lane[i].row_done then
      s.d.credit[i] := s.d.credit[i] + 1;
    end;
  end;

  -- DISPATCH CHECK
  for i : lane_t do
    s.d.chk_in[i] := o.lane[i].chk_out;
    if o.d.chk_in[i].valid then
      s.d.chk_rsp[i].valid := true;
      s.d.chk_rsp[i].done := o.d.map[o.d.chk_in[i].row];
    else
      idle_answer(s.d.chk_rsp[i]);
    end;
    s.lane[i].chk_rsp_in := o.d.chk_rsp[i];
  end;

  -- DISPATCH MAP AND CLEAR
  idle_check(s.d.map_pend);
  s.d.clear_out := false;
  if o.d.map_pend.valid then
    assert !o.d.map[o.d.map_pend.row] "map bit set twice";
    s.d.map[o.d.map_pend.row] := true;
  end;
  if o.d.bcast_in.valid then
    if o.d.bcast_in.word = 0 then
      s.passed[o.d.bcast_in.row] := true;
    end;
    assert o.d.bcast_in.blk = o.d.map_blk "broadcast of a row outside the block that the map holds";
    if (FAULT != 1 & o.d.bcast_in.word = 0) | (FAULT = 1 & o.d.bcast_in.word = BEATS) then
      s.d.map_pend.valid := true;
      s.d.map_pend.row := o.d.bcast_in.row;
    end;
    if o.d.bcast_in.word = BEATS then
      if o.d.last_count + 1 = block_rows(o.d.map_blk) then
        for r : row_t do
          s.d.map[r] := false;
          s.passed[r] := false;
        end;
        idle_check(s.d.map_pend);
        s.d.map_blk := o.d.map_blk + 1;
        s.d.last_count := 0;
        s.d.clear_out := true;
      else
        s.d.last_count := o.d.last_count + 1;
      end;
    end;
  end;
  for i : lane_t do
    s.lane[i].clear_in := o.d.clear_out;
  end;
  s.d.bcast_in := o.h.bcast;

  -- HUB BROADCAST
  idle_beat(s.h.bcast);
  for i : lane_t do
    if o.lane[i].fin_out.valid then
      assert !s.h.bcast.valid "two lanes broadcasting";
      assert o.h.grant = i "beat from a lane without a grant";
      s.h.bcast := o.lane[i].fin_out;
      if o.lane[i].fin_out.word = BEATS then
        s.h.grant := LANES;
      end;
    end;
  end;
  s.h.grant_pulse := LANES;
  if o.h.grant = LANES then
    found := false;
    for step : lane_t do
      l := (o.h.rr + step) % LANES;
      if !found & (o.lane[l].buf[0].st = Waiting | o.lane[l].buf[1].st = Waiting) then
        found := true;
        s.h.grant := l;
        s.h.grant_pulse := l;
        s.h.rr := (l + 1) % LANES;
      end;
    end;
  end;

  -- HUB FETCH
  for i : lane_t do
    if o.lane[i].fetch_out.valid then
      assert !o.h.req[i].valid "second fetch from one lane";
      s.h.req[i] := o.lane[i].fetch_out;
    end;
  end;
  for v : lane_t do
    idle_fetch(s.lane[v].bank_req_in);
    if !o.h.busy[v] then
      found := false;
      for step : lane_t do
        l := (o.h.rr_fetch[v] + step) % LANES;
        if !found & o.h.req[l].valid then
          if o.h.req[l].row % LANES = v then
            found := true;
            s.lane[v].bank_req_in := o.h.req[l];
            idle_fetch(s.h.req[l]);
            s.h.busy[v] := true;
            s.h.rr_fetch[v] := (l + 1) % LANES;
          end;
        end;
      end;
    end;
    s.h.rsp[v] := o.lane[v].bank_rsp_out;
    if o.lane[v].bank_rsp_out.valid then
      if o.lane[v].bank_rsp_out.word = BEATS then
        s.h.busy[v] := false;
      end;
    end;
  end;
  for i : lane_t do
    idle_word(s.lane[i].fetch_rsp_in);
  end;
  for v : lane_t do
    if o.h.rsp[v].valid then
      assert !s.lane[o.h.rsp[v].lane].fetch_rsp_in.valid "two fetch words for one lane";
      s.lane[o.h.rsp[v].lane].fetch_rsp_in := o.h.rsp[v];
    end;
  end;

  -- LANES
  for i : lane_t do
    idle_check(s.lane[i].chk_out);
    idle_fetch(s.lane[i].fetch_out);
    idle_beat(s.lane[i].fin_out);
    idle_word(s.lane[i].bank_rsp_out);
    s.lane[i].row_done := false;

    -- load
    if o.lane[i].row_in.valid then
      if o.lane[i].buf[0].st = Empty then
        c := 0;
      elsif o.lane[i].buf[1].st = Empty then
        c := 1;
      else
        error "row load with no free working-row buffer";
      end;
      assert o.lane[i].row_in.row % LANES = i "row loaded into a lane that does not own it";
      s.lane[i].buf[c].st := Loaded;
      s.lane[i].buf[c].row := o.lane[i].row_in.row;
      s.lane[i].buf[c].blk := o.lane[i].row_in.blk;
      s.lane[i].buf[c].hint := o.lane[i].row_in.hint;
      if o.lane[i].buf[1 - c].st = Empty then
        s.lane[i].head := c;
      end;
    end;

    -- block clear
    if o.lane[i].clear_in then
      s.lane[i].parity := 1 - o.lane[i].parity;
      for b : buffer_t do
        if o.lane[i].buf[b].st != Empty then
          assert o.lane[i].buf[b].blk >= o.d.map_blk "row_clear while a row of the ended block is in a lane";
        end;
      end;
    end;

    -- broadcast and bank write
    if o.h.grant_pulse = i then
      if o.lane[i].buf[o.lane[i].head].st = Waiting then
        c := o.lane[i].head;
      elsif o.lane[i].buf[1 - o.lane[i].head].st = Waiting then
        c := 1 - o.lane[i].head;
      else
        error "fin_gnt with no fin_req";
      end;
      s.lane[i].buf[c].st := Sending;
      s.lane[i].buf[c].word := 0;
    end;
    write_now := false;
    if cr & o.h.grant = i then
      for b : buffer_t do
        if o.lane[i].buf[b].st = Sending then
          n := o.lane[i].buf[b].word;
          s.lane[i].fin_out.valid := true;
          s.lane[i].fin_out.row := o.lane[i].buf[b].row;
          s.lane[i].fin_out.blk := o.lane[i].buf[b].blk;
          s.lane[i].fin_out.word := n;
          if n >= 1 then
            write_now := true;
            assert o.lane[i].buf[b].row % LANES = i "bank write by a lane that does not own the row";
            s.bank_blk[o.lane[i].buf[b].row] := o.lane[i].buf[b].blk;
            s.bank_words[o.lane[i].buf[b].row] := n;
          end;
          if n = BEATS then
            idle_working(s.lane[i].buf[b]);
            s.lane[i].head := 1 - b;
            s.lane[i].row_done := true;
          else
            s.lane[i].buf[b].word := n + 1;
          end;
        end;
      end;
    end;

    -- bank port, own writes first
    if o.lane[i].serve.valid then
      k := o.lane[i].serve.row;
      blocked := write_now;
      if FAULT != 3 then
        for b : buffer_t do
          if o.lane[i].buf[b].st != Empty then
            if o.lane[i].buf[b].row = k & (o.lane[i].buf[b].st = Waiting | o.lane[i].buf[b].st = Sending) then
              blocked := true;
            end;
          end;
        end;
      end;
      if !blocked then
        n := o.lane[i].sword;
        if n = 0 then
          assert !isundefined(o.dir_blk[k]) "fetch read a directory entry never written";
          assert o.dir_blk[k] = o.lane[i].serve.blk "fetch read a directory entry of another block";
        else
          assert o.bank_words[k] >= n "fetch read a bank entry not yet written";
          assert o.bank_blk[k] = o.lane[i].serve.blk "fetch read a bank entry of another block";
        end;
        s.lane[i].bank_rsp_out.valid := true;
        s.lane[i].bank_rsp_out.row := k;
        s.lane[i].bank_rsp_out.blk := o.lane[i].serve.blk;
        s.lane[i].bank_rsp_out.word := n;
        s.lane[i].bank_rsp_out.lane := o.lane[i].serve.lane;
        if n = BEATS then
          idle_fetch(s.lane[i].serve);
          undefine s.lane[i].sword;
        else
          s.lane[i].sword := n + 1;
        end;
      end;
    end;
    if o.lane[i].bank_req_in.valid then
      assert !o.lane[i].serve.valid "bank request while a fetch is served";
      s.lane[i].serve := o.lane[i].bank_req_in;
      s.lane[i].sword := 0;
    end;

    -- check answer
    if o.lane[i].chk_rsp_in.valid then
      assert o.lane[i].chk_pend "check answer with no check outstanding";
      s.lane[i].chk_pend := false;
    end;

    -- fetch words with nothing to receive them
    if o.lane[i].fetch_rsp_in.valid then
      assert o.lane[i].pst = PFetch "fetch word with no fetch outstanding";
    end;

    -- reciprocal return and directory write, oldest row first
    if bit(rc, i) then
      if o.lane[i].buf[o.lane[i].head].st = Recip then
        c := o.lane[i].head;
      else
        c := 1 - o.lane[i].head;
      end;
      s.lane[i].buf[c].st := Waiting;
      s.dir_blk[o.lane[i].buf[c].row] := o.lane[i].buf[c].blk;
    end;

    -- scheduler
    found := false;
    for b : buffer_t do
      if o.lane[i].buf[b].st = Sched then
        found := true;
        c := b;
      end;
    end;
    if !found then
      for step : buffer_t do
        if !found then
          c := (o.lane[i].head + step) % 2;
          if o.lane[i].buf[c].st = Loaded then
            if o.lane[i].buf[c].blk % 2 = o.lane[i].parity then
              found := true;
              assert o.lane[i].buf[c].blk = o.d.map_blk "row factored before the block ahead of it ended";
              s.lane[i].buf[c].st := Sched;
              s.lane[i].pnext := 0;
            end;
          end;
        end;
      end;
    elsif o.lane[i].pst = PIdle then
      k := o.lane[i].pnext;
      while k < o.lane[i].buf[c].row & !o.deps[o.lane[i].buf[c].blk][o.lane[i].buf[c].row][k] do
        k := k + 1;
      end;
      if k >= o.lane[i].buf[c].row then
        s.lane[i].buf[c].st := Recip;
        s.lane[i].pnext := 0;
      elsif bit(go, i) then
        s.lane[i].pk := k;
        if o.lane[i].buf[c].hint[k] then
          issue_fetch(s.lane[i], k, o.lane[i].buf[c].blk, i);
        elsif !o.lane[i].chk_pend then
          s.lane[i].chk_out.valid := true;
          s.lane[i].chk_out.row := k;
          s.lane[i].chk_pend := true;
          s.lane[i].pst := PCheck;
        else
          undefine s.lane[i].pk;
        end;
      end;
    else
      hdr := o.d.bcast_in.valid;
      if hdr then
        hdr := o.d.bcast_in.word = 0 & o.d.bcast_in.row = o.lane[i].pk;
      end;
      pivot_done := false;
      switch o.lane[i].pst
      case PCheck:
        if hdr & FAULT != 2 then
          if bit(fit, i) then
            s.lane[i].pst := PCapture;
            s.lane[i].pword := 1;
          else
            issue_fetch(s.lane[i], o.lane[i].pk, o.lane[i].buf[c].blk, i);
          end;
        elsif o.lane[i].chk_rsp_in.valid then
          if o.lane[i].chk_rsp_in.done then
            issue_fetch(s.lane[i], o.lane[i].pk, o.lane[i].buf[c].blk, i);
          else
            s.lane[i].pst := PWatch;
          end;
        end;
      case PWatch:
        if hdr then
          if bit(fit, i) then
            s.lane[i].pst := PCapture;
            s.lane[i].pword := 1;
          else
            issue_fetch(s.lane[i], o.lane[i].pk, o.lane[i].buf[c].blk, i);
          end;
        end;
      case PCapture:
        if o.d.bcast_in.valid then
          assert o.d.bcast_in.row = o.lane[i].pk & o.d.bcast_in.word = o.lane[i].pword "broadcast beat out of order";
          assert o.d.bcast_in.blk = o.lane[i].buf[c].blk "captured a row of another block";
          if o.lane[i].pword = BEATS then
            pivot_done := true;
          else
            s.lane[i].pword := o.lane[i].pword + 1;
          end;
        end;
      case PFetch:
        if o.lane[i].fetch_rsp_in.valid then
          assert o.lane[i].fetch_rsp_in.row = o.lane[i].pk & o.lane[i].fetch_rsp_in.word = o.lane[i].pword "fetch word out of order";
          assert o.lane[i].fetch_rsp_in.blk = o.lane[i].buf[c].blk "fetch returned a row of another block";
          if o.lane[i].pword = BEATS then
            pivot_done := true;
          else
            s.lane[i].pword := o.lane[i].pword + 1;
          end;
        end;
      end;
      if pivot_done then
        s.lane[i].pnext := o.lane[i].pk + 1;
        idle_pivot(s.lane[i]);
      end;
    end;
  end;
end;
end;

-- END OF RUN

-- Toggle a flag after the last block so that the end state is not taken for a deadlock.
rule "after the last block"
  s.d.map_blk = BLOCKS
==>
begin
  s.finished := !s.finished;
end;

-- PROPERTIES

invariant "at most one row scheduled in a lane"
  forall l : lane_t do
    !(s.lane[l].buf[0].st = Sched & s.lane[l].buf[1].st = Sched)
  end;

invariant "no lane watches for a header that has passed"
  forall l : lane_t do
    s.lane[l].pst = PWatch -> !s.passed[s.lane[l].pk]
  end;

cover "every block ends"
  s.d.map_blk = BLOCKS;
