const
  PIVOTS : 3;            -- pivot rows of the working row in lane 0
  LIMIT : 3;             -- pivot-buffer words that the requester may grant
  OTHER : 0;             -- fetches of lane 1, which competes for the owners
  MAX_SIZE : 2;          -- largest pivot row, in words after the header
  HUB_RULE : 0;          -- 0 as built, 1 credit pulses go to the older fetch's owner, 2 no wait for the older fetch
  EARLY_SECOND : false;  -- second request once the header is in, before its words are covered
  CAPTURE_DRAINING : false;  -- capture a broadcast while the older fetch is still arriving

type
  pivot_t : 0..PIVOTS-1;
  pivot_x : 0..PIVOTS;
  row_t : 0..PIVOTS;     -- PIVOTS is the row that lane 1 fetches
  size_t : 0..2;         -- words after the header
  word_t : 0..2;
  owner_t : 0..1;
  lane_t : 0..1;
  fill_t : 0..LIMIT;
  count_t : 0..7;
  other_t : 0..OTHER;

  state_t : enum { Next, Watch, Capture, Fetch, Fetching, Over };
  port_t : enum { Idle, Pending, Header, Data };

  tag_t : record
    p : pivot_t;
    w : word_t;
  end;

  req_t : record
    valid : boolean;
    row : row_t;
    owner : owner_t;
    credit : count_t;
    lane : lane_t;
    id : pivot_t;        -- reference only, the fetch the request belongs to
  end;

  crd_t : record
    valid : boolean;
    lane : lane_t;
    id : pivot_t;        -- reference only, the newest fetch when the pulse left
  end;

  word_msg_t : record
    valid : boolean;
    row : row_t;
    word : word_t;
    last : boolean;
    lane : lane_t;
    id : pivot_t;
  end;

  beat_t : record
    valid : boolean;
    row : pivot_t;
    word : word_t;
  end;

  owner_rec : record
    st : port_t;
    req : req_t;
    credits : count_t;
    sword : word_t;
    in_req : req_t;
    in_crd : crd_t;
    rsp_out : word_msg_t;
  end;

  sys_t : record
    size : array [pivot_t] of size_t;
    own : array [pivot_t] of owner_t;
    late : array [pivot_t] of boolean;   -- broadcast during the run, otherwise finished at reset

    -- REQUESTER, LANE 0
    st : state_t;
    slot : pivot_x;
    in_flight : count_t;
    draining : boolean;
    header_in : boolean;
    fetch_left : word_t;
    beats_left : word_t;
    fifo : array [0..LIMIT] of tag_t;
    occ : 0..LIMIT+1;
    started : pivot_x;   -- pivot headers the merge has taken
    merged_p : pivot_x;
    merged_w : word_t;
    req_out : req_t;
    crd_out : crd_t;
    rsp_in : word_msg_t;
    bcast_in : beat_t;
    newest : pivot_t;
    outstanding : 0..3;  -- reference only, fetches from request to last word
    order : array [0..1] of pivot_t;
    expect : word_t;

    -- LANE 1
    other_req : req_t;
    other_busy : boolean;
    other_count : other_t;
    other_expect : word_t;

    -- HUB
    waiting : array [lane_t] of req_t;
    lane_busy : array [lane_t] of boolean;
    lane_owner : array [lane_t] of owner_t;
    busy : array [owner_t] of boolean;
    serving : array [owner_t] of lane_t;
    rr : array [owner_t] of lane_t;
    bank_req : array [owner_t] of req_t;
    bank_crd : array [owner_t] of crd_t;
    rsp : array [lane_t] of word_msg_t;
    hub_bcast : beat_t;

    -- OWNERS AND THE BROADCAST BUS
    owner : array [owner_t] of owner_rec;
    bus_run : boolean;
    bus_row : pivot_t;
    bus_word : word_t;
    bus_out : beat_t;
    sent : array [pivot_t] of boolean;   -- broadcast has started
    ended : array [pivot_t] of boolean;  -- broadcast has ended
    written : array [pivot_t] of word_t;
    passed : array [pivot_t] of boolean; -- reference only, header has reached lane 0
    finished : boolean;
  end;

var
  s : sys_t;

-- FUNCTIONS

procedure idle_req(var r : req_t);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_crd(var c : crd_t);
begin
  undefine c;
  c.valid := false;
end;

procedure idle_word(var w : word_msg_t);
begin
  undefine w;
  w.valid := false;
end;

procedure idle_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

function row_size(r : row_t) : size_t;
begin
  if r = PIVOTS then
    return 1;
  end;
  return s.size[r];
end;

function header_seen() : boolean;
begin
  if s.st != Watch | !s.bcast_in.valid then
    return false;
  end;
  return s.bcast_in.word = 0 & s.bcast_in.row = s.slot;
end;

function can_send(v : owner_t) : boolean;
begin
  if s.owner[v].st != Data then
    return false;
  end;
  return s.owner[v].credits > 0 | s.owner[v].in_crd.valid;
end;

function choices_used(pop : boolean; bc : 0..PIVOTS; ans : boolean; oreq : 0..2; hold : 0..3) : boolean;
begin
  for v : owner_t do
    if (hold / (v + 1)) % 2 = 1 & !can_send(v) then
      return false;
    end;
  end;
  if pop & s.occ = 0 then
    return false;
  end;
  if ans then
    if s.st != Watch then
      return false;
    end;
    if !s.passed[s.slot] | header_seen() then
      return false;
    end;
  end;
  if oreq > 0 & (s.other_busy | s.other_req.valid | s.other_count = OTHER) then
    return false;
  end;
  if s.bus_run then
    return bc <= 1;
  end;
  if bc > 0 then
    return s.late[bc - 1] & !s.sent[bc - 1];
  end;
  return true;
end;

-- START

ruleset size0 : 0..MAX_SIZE; size1 : 0..MAX_SIZE; size2 : 0..MAX_SIZE; own12 : 0..3; late12 : 0..3 do
startstate "reset"
begin
  undefine s;
  s.size[0] := size0;
  s.size[1] := size1;
  s.size[2] := size2;
  s.own[0] := 0;
  s.own[1] := own12 % 2;
  s.own[2] := own12 / 2;
  s.late[0] := false;
  s.late[1] := late12 % 2 = 1;
  s.late[2] := late12 / 2 = 1;
  for p : pivot_t do
    s.sent[p] := !s.late[p];
    s.ended[p] := !s.late[p];
    s.passed[p] := !s.late[p];
    if s.late[p] then
      s.written[p] := 0;
    else
      s.written[p] := s.size[p];
    end;
  end;

  s.st := Next;
  s.slot := 0;
  s.in_flight := 0;
  s.draining := false;
  s.header_in := false;
  s.fetch_left := 0;
  s.beats_left := 0;
  s.occ := 0;
  s.started := 0;
  s.merged_p := 0;
  s.merged_w := 0;
  idle_req(s.req_out);
  idle_crd(s.crd_out);
  idle_word(s.rsp_in);
  idle_beat(s.bcast_in);
  s.newest := 0;
  s.outstanding := 0;
  s.expect := 0;

  idle_req(s.other_req);
  s.other_busy := false;
  s.other_count := 0;
  s.other_expect := 0;

  for l : lane_t do
    idle_req(s.waiting[l]);
    s.lane_busy[l] := false;
    idle_word(s.rsp[l]);
  end;
  for o : owner_t do
    s.busy[o] := false;
    s.rr[o] := 0;
    idle_req(s.bank_req[o]);
    idle_crd(s.bank_crd[o]);
    s.owner[o].st := Idle;
    idle_req(s.owner[o].req);
    s.owner[o].credits := 0;
    idle_req(s.owner[o].in_req);
    idle_crd(s.owner[o].in_crd);
    idle_word(s.owner[o].rsp_out);
  end;
  idle_beat(s.hub_bcast);
  s.bus_run := false;
  idle_beat(s.bus_out);
  s.finished := false;
end;
end;

-- CORE CYCLE

ruleset pop : boolean; bc : 0..PIVOTS; ans : boolean; oreq : 0..2; hold : 0..3 do
rule "cycle"
  s.merged_p < PIVOTS & choices_used(pop, bc, ans, oreq, hold)
==>
var
  o : sys_t;
  cand : array [lane_t] of req_t;
  open : array [lane_t] of boolean;
  ending : array [owner_t] of boolean;
  grant : array [owner_t] of boolean;
  glane : array [owner_t] of lane_t;
  taken : array [lane_t] of boolean;
  any : boolean;
  l : lane_t;
  own_write : array [owner_t] of boolean;
  counted : boolean;
  credit_in : count_t;
  n : word_t;
  free : 0..LIMIT+1;
  request_now : boolean;
  current_word : boolean;
  current_last : boolean;
  credit_now : boolean;
  covered : boolean;
  due : count_t;
  follow : word_t;
  fits : boolean;
  seen : boolean;
  slot_done : boolean;
  q : pivot_t;
  r : row_t;
begin
  o := s;

  -- BROADCAST BUS AND BANK WRITES
  for v : owner_t do
    own_write[v] := false;
  end;
  idle_beat(s.bus_out);
  if !o.bus_run & bc > 0 then
    q := bc - 1;
    s.bus_run := true;
    s.bus_row := q;
    s.bus_word := 0;
    s.sent[q] := true;
  elsif o.bus_run & bc = 1 then
    q := o.bus_row;
    n := o.bus_word;
    s.bus_out.valid := true;
    s.bus_out.row := q;
    s.bus_out.word := n;
    if n >= 1 then
      own_write[o.own[q]] := true;
      s.written[q] := n;
    end;
    if n = o.size[q] then
      s.bus_run := false;
      undefine s.bus_row;
      undefine s.bus_word;
      s.ended[q] := true;
    else
      s.bus_word := n + 1;
    end;
  end;
  s.hub_bcast := o.bus_out;
  s.bcast_in := o.hub_bcast;
  if o.bcast_in.valid then
    if o.bcast_in.word = 0 then
      s.passed[o.bcast_in.row] := true;
    end;
  end;

  -- HUB CANDIDATES
  for i : lane_t do
    if o.waiting[i].valid then
      cand[i] := o.waiting[i];
    elsif i = 0 then
      cand[i] := o.req_out;
    else
      cand[i] := o.other_req;
    end;
    if i = 0 & o.crd_out.valid then
      if cand[i].valid & (HUB_RULE != 1 | !o.lane_busy[0]) then
        assert o.crd_out.id = cand[i].id "credit added to another fetch's request";
        cand[i].credit := cand[i].credit + 1;
      end;
    end;
  end;
  for i : lane_t do
    open[i] := o.lane_busy[i];
    if open[i] then
      if o.owner[o.lane_owner[i]].rsp_out.valid then
        if o.owner[o.lane_owner[i]].rsp_out.last then
          open[i] := false;
        end;
      end;
    end;
    if HUB_RULE = 2 then
      open[i] := false;
    end;
    taken[i] := false;
  end;

  -- HUB OWNER ARBITRATION
  for v : owner_t do
    ending[v] := false;
    if o.busy[v] & o.owner[v].rsp_out.valid then
      ending[v] := o.owner[v].rsp_out.last;
    end;
    grant[v] := false;
    any := false;
    for step : lane_t do
      l := (o.rr[v] + step) % 2;
      if !any & cand[l].valid & !open[l] then
        if cand[l].owner = v then
          any := true;
          grant[v] := !o.busy[v] | ending[v];
          glane[v] := l;
        end;
      end;
    end;
    if grant[v] then
      taken[glane[v]] := true;
    end;
  end;
  for i : lane_t do
    if cand[i].valid & !taken[i] then
      s.waiting[i] := cand[i];
    else
      idle_req(s.waiting[i]);
    end;
  end;
  for v : owner_t do
    if ending[v] then
      s.lane_busy[o.serving[v]] := false;
    end;
  end;
  for v : owner_t do
    idle_req(s.bank_req[v]);
    if grant[v] then
      s.lane_busy[glane[v]] := true;
      s.lane_owner[glane[v]] := v;
      s.bank_req[v] := cand[glane[v]];
      s.busy[v] := true;
      s.serving[v] := glane[v];
      s.rr[v] := (glane[v] + 1) % 2;
    elsif o.owner[v].rsp_out.valid then
      if o.owner[v].rsp_out.last then
        s.busy[v] := false;
      end;
    end;
  end;

  -- HUB RESPONSES AND CREDITS
  for i : lane_t do
    idle_word(s.rsp[i]);
  end;
  for v : owner_t do
    if o.busy[v] & o.owner[v].rsp_out.valid then
      assert !s.rsp[o.serving[v]].valid "two fetch words for one lane";
      s.rsp[o.serving[v]] := o.owner[v].rsp_out;
    end;
    idle_crd(s.bank_crd[v]);
    if o.busy[v] & o.serving[v] = 0 & o.crd_out.valid then
      if HUB_RULE = 1 | !cand[0].valid then
        s.bank_crd[v] := o.crd_out;
      end;
    end;
  end;

  -- OWNER BANK PORTS
  for v : owner_t do
    s.owner[v].in_req := o.bank_req[v];
    s.owner[v].in_crd := o.bank_crd[v];
    idle_word(s.owner[v].rsp_out);
    counted := false;
    if o.owner[v].in_crd.valid & !o.owner[v].in_req.valid & o.owner[v].st != Idle then
      counted := true;
      assert o.owner[v].in_crd.lane = o.owner[v].req.lane & o.owner[v].in_crd.id = o.owner[v].req.id "credit counted by another fetch";
    end;
    credit_in := o.owner[v].credits;
    if counted then
      credit_in := credit_in + 1;
    end;
    if o.owner[v].in_req.valid then
      assert o.owner[v].st = Idle "bank request while a fetch is served";
      s.owner[v].req := o.owner[v].in_req;
      s.owner[v].credits := o.owner[v].in_req.credit;
      r := o.owner[v].in_req.row;
      if r = PIVOTS then
        s.owner[v].st := Header;
      elsif o.ended[r] then
        s.owner[v].st := Header;
      else
        assert o.sent[r] "fetch of a row whose broadcast has not begun";
        s.owner[v].st := Pending;
      end;
    else
      s.owner[v].credits := credit_in;
    end;
    switch o.owner[v].st
    case Pending:
      if o.ended[o.owner[v].req.row] then
        s.owner[v].st := Header;
      end;
    case Header:
      assert credit_in >= 1 "owner sent a word without a credit";
      s.owner[v].credits := credit_in - 1;
      s.owner[v].rsp_out.valid := true;
      s.owner[v].rsp_out.row := o.owner[v].req.row;
      s.owner[v].rsp_out.word := 0;
      s.owner[v].rsp_out.last := row_size(o.owner[v].req.row) = 0;
      s.owner[v].rsp_out.lane := o.owner[v].req.lane;
      s.owner[v].rsp_out.id := o.owner[v].req.id;
      if row_size(o.owner[v].req.row) = 0 then
        s.owner[v].st := Idle;
        idle_req(s.owner[v].req);
      else
        s.owner[v].st := Data;
        s.owner[v].sword := 1;
      end;
    case Data:
      -- a free stall stands for the owner's own bank writes of a long broadcast
      if credit_in > 0 & !own_write[v] & (hold / (v + 1)) % 2 = 0 then
        n := o.owner[v].sword;
        r := o.owner[v].req.row;
        if r != PIVOTS then
          assert o.written[r] >= n "fetch read a bank entry not yet written";
        end;
        s.owner[v].credits := credit_in - 1;
        s.owner[v].rsp_out.valid := true;
        s.owner[v].rsp_out.row := r;
        s.owner[v].rsp_out.word := n;
        s.owner[v].rsp_out.last := n = row_size(r);
        s.owner[v].rsp_out.lane := o.owner[v].req.lane;
        s.owner[v].rsp_out.id := o.owner[v].req.id;
        if n = row_size(r) then
          s.owner[v].st := Idle;
          idle_req(s.owner[v].req);
          undefine s.owner[v].sword;
        else
          s.owner[v].sword := n + 1;
        end;
      end;
    end;
    if s.owner[v].st = Idle then
      s.owner[v].credits := 0;
    end;
  end;

  -- LANE 1
  idle_req(s.other_req);
  if o.rsp[1].valid then
    assert o.other_busy & o.rsp[1].lane = 1 "fetch word at a lane with no fetch outstanding";
    assert o.rsp[1].word = o.other_expect "fetch word out of order";
    if o.rsp[1].last then
      s.other_busy := false;
      s.other_expect := 0;
    else
      s.other_expect := o.other_expect + 1;
    end;
  end;
  if oreq > 0 then
    s.other_req.valid := true;
    s.other_req.row := PIVOTS;
    s.other_req.owner := oreq - 1;
    s.other_req.credit := 2;
    s.other_req.lane := 1;
    s.other_req.id := 0;
    s.other_busy := true;
    s.other_count := o.other_count + 1;
  end;

  -- LANE 0 FETCH WORDS
  s.rsp_in := o.rsp[0];
  if o.rsp_in.valid then
    assert o.outstanding > 0 & o.rsp_in.lane = 0 "fetch word at a lane with no fetch outstanding";
    assert o.rsp_in.id = o.order[0] "fetch words of two fetches interleaved";
    assert o.rsp_in.word = o.expect "fetch word out of order";
    if o.rsp_in.last then
      s.outstanding := o.outstanding - 1;
      if o.outstanding = 2 then
        s.order[0] := o.order[1];
      else
        undefine s.order[0];
      end;
      undefine s.order[1];
      s.expect := 0;
    else
      s.expect := o.expect + 1;
    end;
  end;

  -- MERGE
  if pop then
    assert o.fifo[0].p = o.merged_p & o.fifo[0].w = o.merged_w "pivot words merged out of order";
    for j : 0..LIMIT-1 do
      s.fifo[j] := o.fifo[j + 1];
    end;
    undefine s.fifo[LIMIT];
    s.occ := o.occ - 1;
    if o.merged_w = 0 then
      s.started := o.started + 1;
    end;
    if o.merged_w = o.size[o.merged_p] then
      s.merged_p := o.merged_p + 1;
      s.merged_w := 0;
    else
      s.merged_w := o.merged_w + 1;
    end;
  end;

  -- SCHEDULER CREDITS
  free := LIMIT - o.occ - o.in_flight;
  if pop then
    free := free + 1;
  end;
  request_now := false;
  if free > 0 & o.slot < PIVOTS then
    if o.st = Fetch then
      request_now := true;
    elsif o.st = Next & !o.late[o.slot] & o.slot <= o.started + 1 then
      request_now := true;
    end;
  end;
  current_word := o.st = Fetching & o.rsp_in.valid & !o.draining;
  current_last := current_word & o.rsp_in.last;
  credit_now := o.st = Fetching & !o.req_out.valid & free > 0;
  if credit_now & o.header_in then
    credit_now := o.in_flight < o.fetch_left;
  end;
  covered := o.st = Fetching & o.header_in & !current_last;
  if covered & !EARLY_SECOND then
    covered := o.in_flight = o.fetch_left;
  end;

  if request_now then
    s.in_flight := o.in_flight + free;
    if o.rsp_in.valid then
      s.in_flight := s.in_flight - 1;
    end;
  elsif current_word & o.rsp_in.word = 0 then
    follow := o.size[o.slot];
    due := o.in_flight - 1;
    if credit_now then
      due := due + 1;
    end;
    if follow < due then
      s.in_flight := follow;
    else
      s.in_flight := due;
    end;
  elsif current_last then
    s.in_flight := 0;
  else
    s.in_flight := o.in_flight;
    if o.rsp_in.valid then
      s.in_flight := s.in_flight - 1;
    end;
    if credit_now then
      s.in_flight := s.in_flight + 1;
    end;
  end;
  if covered then
    s.draining := true;
  elsif o.rsp_in.valid then
    if o.rsp_in.last then
      s.draining := false;
    end;
  end;
  if request_now then
    s.header_in := false;
  elsif current_word & o.rsp_in.word = 0 then
    s.header_in := true;
    s.fetch_left := o.size[o.slot];
  elsif current_word then
    s.fetch_left := o.fetch_left - 1;
  end;

  idle_crd(s.crd_out);
  if credit_now then
    s.crd_out.valid := true;
    s.crd_out.lane := 0;
    s.crd_out.id := o.newest;
  end;
  idle_req(s.req_out);
  if request_now then
    assert s.outstanding < 2 "third fetch outstanding";
    s.req_out.valid := true;
    s.req_out.row := o.slot;
    s.req_out.owner := o.own[o.slot];
    s.req_out.credit := free;
    s.req_out.lane := 0;
    s.req_out.id := o.slot;
    s.newest := o.slot;
    s.order[s.outstanding] := o.slot;
    s.outstanding := s.outstanding + 1;
  end;

  -- SCHEDULER STATE
  seen := false;
  if o.st = Watch & o.bcast_in.valid then
    seen := o.bcast_in.word = 0 & o.bcast_in.row = o.slot;
  end;
  fits := false;
  if seen then
    fits := (1 + o.size[o.slot] <= free) & (!o.draining | CAPTURE_DRAINING);
  end;
  slot_done := current_last | covered;
  switch o.st
  case Next:
    if o.slot = PIVOTS then
      s.st := Over;
    elsif o.slot <= o.started + 1 then
      if request_now then
        s.st := Fetching;
      elsif !o.late[o.slot] then
        s.st := Fetch;
      else
        s.st := Watch;
      end;
    end;
  case Watch:
    if seen then
      if !fits then
        s.st := Fetch;
      elsif o.size[o.slot] = 0 then
        s.st := Next;
        slot_done := true;
      else
        s.st := Capture;
        s.beats_left := o.size[o.slot];
      end;
    elsif ans then
      s.st := Fetch;
    end;
  case Capture:
    if o.bcast_in.valid then
      assert o.bcast_in.row = o.slot & o.bcast_in.word = o.size[o.slot] - o.beats_left + 1 "broadcast beat out of order";
      if o.beats_left = 1 then
        s.st := Next;
        slot_done := true;
      else
        s.beats_left := o.beats_left - 1;
      end;
    end;
  case Fetch:
    if request_now then
      s.st := Fetching;
    end;
  case Fetching:
    if current_last | covered then
      s.st := Next;
    end;
  end;
  if slot_done then
    s.slot := o.slot + 1;
  end;

  -- VALUES THAT NO LATER CYCLE READS
  if s.st != Fetching then
    s.header_in := false;
    s.fetch_left := 0;
  end;
  if s.st != Capture then
    s.beats_left := 0;
  end;
  for i : lane_t do
    if !s.lane_busy[i] then
      undefine s.lane_owner[i];
    end;
  end;
  for v : owner_t do
    if !s.busy[v] then
      undefine s.serving[v];
    end;
  end;

  -- PIVOT BUFFER WRITES
  if o.rsp_in.valid then
    assert s.occ < LIMIT "pivot buffer overflow";
    s.fifo[s.occ].p := o.rsp_in.row;
    s.fifo[s.occ].w := o.rsp_in.word;
    s.occ := s.occ + 1;
  elsif seen & fits then
    assert s.occ < LIMIT "pivot buffer overflow";
    s.fifo[s.occ].p := o.slot;
    s.fifo[s.occ].w := 0;
    s.occ := s.occ + 1;
  elsif o.st = Capture & o.bcast_in.valid then
    assert s.occ < LIMIT "pivot buffer overflow";
    s.fifo[s.occ].p := o.slot;
    s.fifo[s.occ].w := o.bcast_in.word;
    s.occ := s.occ + 1;
  end;
end;
end;

-- END OF RUN

-- Toggle a flag after the last pivot word is merged so that the end state is not taken for a deadlock.
rule "after the row"
  s.merged_p = PIVOTS
==>
begin
  s.finished := !s.finished;
end;

-- PROPERTIES

cover "the row ends with two fetches outstanding on the way"
  s.merged_p = PIVOTS & s.other_count = OTHER;

cover "two fetches outstanding"
  s.outstanding = 2;

cover "a broadcast captured"
  s.st = Capture;
