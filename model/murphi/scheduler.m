const
  CAP : 3;               -- pivot-buffer words
  CAPTURE_AFTER : true;  -- capture a pivot only once every earlier pivot is in the buffer
  WATCH_DELAY : 0;       -- cycles from driving chk_req_valid to the first header compare
  EARLY_CHECK : true;    -- check pivot 1 once pivot 0 has been checked, not only once it is fetched or captured

type
  pivot_t : 0..1;
  pivot_x : 0..2;
  word_t : 0..2;         -- 0 is the header
  size_t : 1..2;
  fill_t : 0..CAP;
  delay_t : 0..1;

  slot_st : enum { New, Checking, Watching, Finished, Fetching, Capturing, Full };
  owner_st : enum { Working, Waiting, Sending, Done };

  tag_t : record
    p : pivot_t;
    w : word_t;
  end;

  beat_t : record
    valid : boolean;
    row : pivot_t;
    word : word_t;
  end;

  req_t : record
    valid : boolean;
    row : pivot_t;
    credit : fill_t;
  end;

  owner_rec : record
    st : owner_st;
    word : word_t;       -- next broadcast beat
    written : word_t;    -- bank words written
    dir : boolean;
    serve : boolean;
    sword : word_t;
    scredit : fill_t;
    bank_req_in : req_t;
    bank_crd_in : boolean;
    bank_rsp_out : beat_t;
  end;

  slot_rec : record
    st : slot_st;
    hint : boolean;
    got : word_t;        -- words in the buffer or merged
    age : delay_t;       -- cycles since the check was driven
  end;

  sys_t : record
    size : array [pivot_t] of size_t;
    slot : array [pivot_t] of slot_rec;
    fifo : array [0..CAP-1] of tag_t;
    occ : fill_t;
    reserved : fill_t;
    merged_p : pivot_x;
    merged_w : word_t;
    chk_pend : boolean;
    fetch_pend : boolean;
    fetch_row : pivot_t;

    chk_out : req_t;
    chk_rsp_in : beat_t; -- word 1 for done
    fetch_out : req_t;
    fetch_crd_out : boolean;
    fetch_rsp_in : beat_t;

    owner : array [pivot_t] of owner_rec;

    grant : pivot_x;     -- 2 when no grant is open
    hub_bcast : beat_t;
    hub_req : req_t;
    hub_busy : boolean;
    hub_owner : pivot_t;
    other_busy : boolean;  -- a fetch of lane 1 holds the owner
    other_served : boolean;
    dropped : boolean;     -- reference only, the hub has dropped a fetch credit
    hub_crd : boolean;
    hub_rsp : beat_t;

    map : array [pivot_t] of boolean;
    map_pend : beat_t;
    chk_in : req_t;
    chk_rsp : beat_t;
    bcast_in : beat_t;
    passed : array [pivot_t] of boolean;   -- reference only
    finished : boolean;
  end;

var
  s : sys_t;

-- FUNCTIONS

procedure idle_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure idle_req(var r : req_t);
begin
  undefine r;
  r.valid := false;
end;

function free_words() : fill_t;
begin
  return CAP - s.occ - s.reserved;
end;

function earlier_full(p : pivot_t) : boolean;
begin
  return p = 0 | s.slot[0].st = Full;
end;

function bit(x : 0..3; i : pivot_t) : boolean;
begin
  return (x / (i + 1)) % 2 = 1;
end;

function can_send() : boolean;
begin
  if s.grant = 2 then
    return false;
  end;
  return s.owner[s.grant].st = Sending;
end;

function other_can_change() : boolean;
begin
  if s.other_busy then
    return true;
  end;
  return s.hub_req.valid & !s.hub_busy & !s.other_served;
end;

function choices_used(cr : boolean; rd : 0..3; pop : boolean; oth : boolean) : boolean;
begin
  if oth & !other_can_change() then
    return false;
  end;
  if cr & !can_send() then
    return false;
  end;
  for i : pivot_t do
    if bit(rd, i) & s.owner[i].st != Working then
      return false;
    end;
  end;
  if pop & s.occ = 0 then
    return false;
  end;
  return true;
end;

-- START

ruleset size0 : size_t; size1 : size_t; early : 0..2 do
startstate "reset"
begin
  undefine s;
  s.size[0] := size0;
  s.size[1] := size1;
  for p : pivot_t do
    s.slot[p].st := New;
    s.slot[p].hint := false;
    s.slot[p].got := 0;
    undefine s.slot[p].age;
    s.owner[p].st := Working;
    undefine s.owner[p].word;
    s.owner[p].written := 0;
    s.owner[p].dir := false;
    s.owner[p].serve := false;
    undefine s.owner[p].sword;
    undefine s.owner[p].scredit;
    idle_req(s.owner[p].bank_req_in);
    s.owner[p].bank_crd_in := false;
    idle_beat(s.owner[p].bank_rsp_out);
    s.map[p] := false;
    s.passed[p] := false;
  end;

  -- pivot 0 may have finished before the row was loaded, with a hint of 0 or 1
  if early > 0 then
    s.owner[0].st := Done;
    s.owner[0].written := s.size[0];
    s.owner[0].dir := true;
    s.map[0] := true;
    s.passed[0] := true;
    s.slot[0].hint := early = 2;
  end;

  s.finished := false;
  s.occ := 0;
  s.reserved := 0;
  s.merged_p := 0;
  s.merged_w := 0;
  s.chk_pend := false;
  s.fetch_pend := false;
  idle_req(s.chk_out);
  idle_beat(s.chk_rsp_in);
  idle_req(s.fetch_out);
  s.fetch_crd_out := false;
  idle_beat(s.fetch_rsp_in);
  s.grant := 2;
  idle_beat(s.hub_bcast);
  idle_req(s.hub_req);
  s.hub_busy := false;
  s.other_busy := false;
  s.other_served := false;
  s.dropped := false;
  s.hub_crd := false;
  idle_beat(s.hub_rsp);
  idle_beat(s.map_pend);
  idle_req(s.chk_in);
  idle_beat(s.chk_rsp);
  idle_beat(s.bcast_in);
end;
end;

-- CORE CYCLE

ruleset cr : boolean; rd : 0..3; pop : boolean; oth : boolean do
rule "cycle"
  s.merged_p < 2 & choices_used(cr, rd, pop, oth)
==>
var
  o : sys_t;
  n : word_t;
  blocked : boolean;
  write_now : boolean;
  issued : boolean;
  hdr : boolean;
  q : pivot_t;
begin
  o := s;

  -- DISPATCH
  s.chk_in := o.chk_out;
  if o.chk_in.valid then
    s.chk_rsp.valid := true;
    s.chk_rsp.row := o.chk_in.row;
    if o.map[o.chk_in.row] then
      s.chk_rsp.word := 1;
    else
      s.chk_rsp.word := 0;
    end;
  else
    idle_beat(s.chk_rsp);
  end;
  s.chk_rsp_in := o.chk_rsp;
  idle_beat(s.map_pend);
  if o.map_pend.valid then
    s.map[o.map_pend.row] := true;
  end;
  if o.bcast_in.valid then
    if o.bcast_in.word = 0 then
      s.map_pend := o.bcast_in;
      s.passed[o.bcast_in.row] := true;
    end;
  end;
  s.bcast_in := o.hub_bcast;

  -- OWNERS FINISH AND BROADCAST
  for i : pivot_t do
    if bit(rd, i) then
      s.owner[i].st := Waiting;
      s.owner[i].dir := true;
    end;
  end;
  idle_beat(s.hub_bcast);
  write_now := false;
  if o.grant = 2 then
    for step : pivot_t do
      if s.grant = 2 & o.owner[step].st = Waiting then
        s.grant := step;
        s.owner[step].st := Sending;
        s.owner[step].word := 0;
      end;
    end;
  elsif cr then
    q := o.grant;
    n := o.owner[q].word;
    s.hub_bcast.valid := true;
    s.hub_bcast.row := q;
    s.hub_bcast.word := n;
    if n >= 1 then
      write_now := true;
      s.owner[q].written := n;
    end;
    if n = o.size[q] then
      s.owner[q].st := Done;
      undefine s.owner[q].word;
      s.grant := 2;
    else
      s.owner[q].word := n + 1;
    end;
  end;

  -- HUB FETCH AND CREDITS
  if o.fetch_out.valid then
    assert !o.hub_req.valid "second fetch outstanding";
    s.hub_req := o.fetch_out;
  end;
  for i : pivot_t do
    idle_req(s.owner[i].bank_req_in);
    s.owner[i].bank_crd_in := false;
  end;
  -- lane 1 may win the owner once while lane 0 waits, and holds it for any time
  if oth then
    s.other_busy := !o.other_busy;
    s.other_served := true;
  end;
  if o.hub_req.valid & !o.hub_busy & !o.other_busy & !oth then
    s.other_served := false;
    s.owner[o.hub_req.row].bank_req_in := o.hub_req;
    s.hub_owner := o.hub_req.row;
    s.hub_busy := true;
    idle_req(s.hub_req);
  end;
  s.hub_crd := o.fetch_crd_out;
  if o.hub_crd & s.hub_busy then
    s.owner[s.hub_owner].bank_crd_in := true;
  elsif o.hub_crd then
    s.dropped := true;
  end;
  idle_beat(s.hub_rsp);
  for i : pivot_t do
    if o.owner[i].bank_rsp_out.valid then
      s.hub_rsp := o.owner[i].bank_rsp_out;
      if o.owner[i].bank_rsp_out.word = o.size[i] then
        s.hub_busy := false;
        undefine s.hub_owner;
      end;
    end;
  end;
  s.fetch_rsp_in := o.hub_rsp;

  -- OWNER BANK PORT
  for i : pivot_t do
    idle_beat(s.owner[i].bank_rsp_out);
    if o.owner[i].serve then
      if o.owner[i].bank_crd_in then
        s.owner[i].scredit := o.owner[i].scredit + 1;
      end;
      blocked := o.owner[i].st != Done;
      if write_now & o.grant = i then
        blocked := true;
      end;
      if !blocked & o.owner[i].scredit > 0 then
        n := o.owner[i].sword;
        if n = 0 then
          assert o.owner[i].dir "fetch read a directory entry not yet written";
        else
          assert o.owner[i].written >= n "fetch read a bank entry not yet written";
        end;
        s.owner[i].bank_rsp_out.valid := true;
        s.owner[i].bank_rsp_out.row := i;
        s.owner[i].bank_rsp_out.word := n;
        s.owner[i].scredit := s.owner[i].scredit - 1;
        if n = o.size[i] then
          s.owner[i].serve := false;
          undefine s.owner[i].sword;
          undefine s.owner[i].scredit;
        else
          s.owner[i].sword := n + 1;
        end;
      end;
    end;
    if o.owner[i].bank_req_in.valid then
      assert !o.owner[i].serve "bank request while a fetch is served";
      s.owner[i].serve := true;
      s.owner[i].sword := 0;
      s.owner[i].scredit := o.owner[i].bank_req_in.credit;
    end;
  end;

  -- MERGE
  if pop then
    assert o.fifo[0].p = o.merged_p & o.fifo[0].w = o.merged_w "pivot words merged out of order";
    for j : 0..CAP-2 do
      s.fifo[j] := o.fifo[j + 1];
    end;
    undefine s.fifo[CAP - 1];
    s.occ := o.occ - 1;
    if o.merged_w = o.size[o.merged_p] then
      s.merged_p := o.merged_p + 1;
      s.merged_w := 0;
    else
      s.merged_w := o.merged_w + 1;
    end;
  end;

  -- PIVOT BUFFER WRITES
  if o.fetch_rsp_in.valid then
    q := o.fetch_rsp_in.row;
    assert o.fetch_pend & o.fetch_row = q "fetch word with no fetch outstanding";
    assert s.occ < CAP "pivot buffer overflow";
    s.fifo[s.occ].p := q;
    s.fifo[s.occ].w := o.fetch_rsp_in.word;
    s.occ := s.occ + 1;
    s.reserved := s.reserved - 1;
    s.slot[q].got := o.fetch_rsp_in.word;
    if o.fetch_rsp_in.word = o.size[q] then
      s.slot[q].st := Full;
      s.fetch_pend := false;
      undefine s.fetch_row;
      s.reserved := 0;
    end;
  end;
  if o.bcast_in.valid then
    q := o.bcast_in.row;
    if o.slot[q].st = Capturing & o.bcast_in.word >= 1 then
      assert s.occ < CAP "pivot buffer overflow";
      s.fifo[s.occ].p := q;
      s.fifo[s.occ].w := o.bcast_in.word;
      s.occ := s.occ + 1;
      s.reserved := s.reserved - 1;
      s.slot[q].got := o.bcast_in.word;
      if o.bcast_in.word = o.size[q] then
        s.slot[q].st := Full;
      end;
    end;
  end;

  -- CHECK ANSWER AND WATCH
  if o.chk_rsp_in.valid then
    assert o.chk_pend "check answer with no check outstanding";
    s.chk_pend := false;
  end;
  for p : pivot_t do
    hdr := false;
    if o.bcast_in.valid then
      hdr := o.bcast_in.row = p & o.bcast_in.word = 0;
    end;
    if o.slot[p].st = Checking then
      if o.slot[p].age < WATCH_DELAY then
        s.slot[p].age := o.slot[p].age + 1;
        hdr := false;
      end;
    end;
    if (o.slot[p].st = Checking | o.slot[p].st = Watching) & hdr then
      undefine s.slot[p].age;
      if earlier_full(p) | !CAPTURE_AFTER then
        if o.size[p] + 1 <= CAP - s.occ - s.reserved then
          s.slot[p].st := Capturing;
          assert s.occ < CAP "pivot buffer overflow";
          s.fifo[s.occ].p := p;
          s.fifo[s.occ].w := 0;
          s.occ := s.occ + 1;
          s.reserved := s.reserved + o.size[p];
        else
          s.slot[p].st := Finished;
        end;
      else
        s.slot[p].st := Finished;
      end;
    elsif o.slot[p].st = Checking & o.chk_rsp_in.valid then
      if o.chk_rsp_in.row = p then
        undefine s.slot[p].age;
        if o.chk_rsp_in.word = 1 then
          s.slot[p].st := Finished;
        else
          s.slot[p].st := Watching;
        end;
      end;
    end;
  end;

  -- SCHEDULER ISSUE
  idle_req(s.chk_out);
  idle_req(s.fetch_out);
  s.fetch_crd_out := false;
  issued := false;
  for p : pivot_t do
    if !issued & o.slot[p].st = New & (p = 0 | (EARLY_CHECK & o.slot[0].st != New) | o.slot[0].st = Fetching | o.slot[0].st = Capturing | o.slot[0].st = Full) then
      issued := true;
      if o.slot[p].hint then
        s.slot[p].st := Finished;
      elsif !o.chk_pend then
        s.chk_out.valid := true;
        s.chk_out.row := p;
        s.chk_out.credit := 0;
        s.chk_pend := true;
        s.slot[p].st := Checking;
        s.slot[p].age := 0;
      end;
    end;
  end;
  for p : pivot_t do
    if o.slot[p].st = Finished & s.slot[p].st = Finished & earlier_full(p) & !o.fetch_pend & s.occ + s.reserved < CAP then
      s.fetch_out.valid := true;
      s.fetch_out.row := p;
      s.fetch_out.credit := CAP - s.occ - s.reserved;
      s.reserved := CAP - s.occ;
      s.fetch_pend := true;
      s.fetch_row := p;
      s.slot[p].st := Fetching;
    end;
  end;
  if o.fetch_pend & !o.fetch_out.valid & s.fetch_pend & s.occ + s.reserved < CAP then
    s.fetch_crd_out := true;
    s.reserved := s.reserved + 1;
  end;
end;
end;

-- END OF RUN

-- Toggle a flag after the last pivot word is merged so that the end state is not taken for a deadlock.
rule "after the row"
  s.merged_p = 2
==>
begin
  s.finished := !s.finished;
end;

-- PROPERTIES

invariant "no pivot watches for a header that has passed"
  forall p : pivot_t do
    s.slot[p].st = Watching -> !s.passed[p]
  end;

cover "the row ends"
  s.merged_p = 2;

cover "the row ends after a dropped fetch credit"
  s.merged_p = 2 & s.dropped;
