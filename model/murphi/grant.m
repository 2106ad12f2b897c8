const
  ROWS : 4;
  OUTPUT : 2;            -- words of dispatch's output buffer
  EARLY_REQUEST : true;  -- fin_req once the diagonal is sent, not once r is back and every update is written
  REQUEST_AT_START : false;  -- fin_req as soon as the row starts factoring

type
  row_t : 0..ROWS-1;
  row_x : 0..ROWS;
  lane_t : 0..1;
  lane_x : 0..2;
  pivot_t : 0..1;        -- pivot r-2 first, then r-1
  pivot_x : 0..2;
  out_t : 0..OUTPUT;

  mode_t : enum { Wait, Capturing, Fetching, Arrived };
  bus_t : enum { NotSent, Running, Ended };

  row_rec : record
    loaded : boolean;
    scheduling : boolean;  -- the scheduler works on this row
    next : pivot_x;        -- next pivot that the scheduler takes up
    mode : array [pivot_t] of mode_t;
    taken : pivot_x;       -- pivot headers the merge has taken
    factoring : boolean;
    diag_sent : boolean;
    recip_back : boolean;
    updates_done : boolean;
    factored : boolean;
    fin_req : boolean;
    sending : 0..2;        -- beats sent: header and one data beat
    done : boolean;
  end;

  sys_t : record
    dep : array [row_t] of array [pivot_t] of boolean;
    row : array [row_t] of row_rec;
    bus : array [row_t] of bus_t;
    loaded_next : row_x;
    grant : lane_x;        -- 2 when no grant is open
    rr : lane_t;
    output : out_t;
    recip_wait : array [lane_t] of boolean;
    finished : boolean;
  end;

var
  s : sys_t;

-- FUNCTIONS

function lane_of(r : row_t) : lane_t;
begin
  return r % 2;
end;

function pivot_row(r : row_t; p : pivot_t) : row_t;
begin
  if r + p < 2 then
    return 0;
  end;
  return r + p - 2;
end;

function needs(r : row_t; p : pivot_t) : boolean;
begin
  if r < 2 - p then
    return false;
  end;
  return s.dep[r][p];
end;

-- first row of the lane that is loaded and not done
function oldest(l : lane_t) : row_x;
begin
  for r : row_t do
    if lane_of(r) = l & s.row[r].loaded & !s.row[r].done then
      return r;
    end;
  end;
  return ROWS;
end;

function words_in(r : row_t) : boolean;
begin
  for p : pivot_t do
    if needs(r, p) & s.row[r].mode[p] != Arrived then
      return false;
    end;
  end;
  return true;
end;

function header_in(r : row_t; p : pivot_t) : boolean;
begin
  return s.row[r].mode[p] = Capturing | s.row[r].mode[p] = Arrived;
end;

function all_taken(r : row_t) : boolean;
begin
  return s.row[r].taken = 2;
end;

-- START

ruleset d20 : boolean; d21 : boolean; d30 : boolean; d31 : boolean do
startstate "reset"
begin
  undefine s;
  for r : row_t do
    for p : pivot_t do
      s.dep[r][p] := false;
    end;
    s.row[r].loaded := false;
    s.row[r].scheduling := false;
    s.row[r].next := 0;
    for p : pivot_t do
      s.row[r].mode[p] := Wait;
    end;
    s.row[r].taken := 0;
    s.row[r].factoring := false;
    s.row[r].diag_sent := false;
    s.row[r].recip_back := false;
    s.row[r].updates_done := false;
    s.row[r].factored := false;
    s.row[r].fin_req := false;
    s.row[r].sending := 0;
    s.row[r].done := false;
    s.bus[r] := NotSent;
  end;
  s.dep[1][1] := true;
  s.dep[2][0] := d20;
  s.dep[2][1] := d21;
  s.dep[3][0] := d30;
  s.dep[3][1] := d31;
  s.loaded_next := 0;
  s.grant := 2;
  s.rr := 0;
  s.output := 0;
  s.recip_wait[0] := false;
  s.recip_wait[1] := false;
  s.finished := false;
end;
end;

-- ROW LOAD, TWO WORKING-ROW BUFFERS A LANE

rule "load"
  s.loaded_next < ROWS
==>
var
  r : row_t;
  used : 0..ROWS;
begin
  r := s.loaded_next;
  used := 0;
  for k : row_t do
    if lane_of(k) = lane_of(r) & s.row[k].loaded & !s.row[k].done then
      used := used + 1;
    end;
  end;
  if used < 2 then
    s.row[r].loaded := true;
    s.loaded_next := s.loaded_next + 1;
  end;
end;

-- SCHEDULER

ruleset r : row_t do
rule "schedule the row"
  s.row[r].loaded & !s.row[r].scheduling & s.row[r].next = 0 & !s.row[r].done
==>
begin
  -- the lane's earlier row must have every pivot word in the pivot buffer
  for k : row_t do
    if k < r & lane_of(k) = lane_of(r) & s.row[k].loaded & !s.row[k].done then
      if s.row[k].next < 2 | !words_in(k) then
        return;
      end;
    end;
  end;
  s.row[r].scheduling := true;
end;
end;

ruleset r : row_t do
rule "skip a pivot the row does not use"
  s.row[r].scheduling & s.row[r].next < 2
==>
begin
  if !needs(r, s.row[r].next) then
    s.row[r].next := s.row[r].next + 1;
    if s.row[r].next = 2 then
      s.row[r].scheduling := false;
    end;
  end;
end;
end;

-- A fetch reaches the owner only once the header has passed, and the owner's arbiter holds it
-- until the broadcast, and with it the bank write, has ended.
ruleset r : row_t do
rule "fetch the pivot"
  s.row[r].scheduling & s.row[r].next < 2
==>
var
  p : pivot_t;
begin
  p := s.row[r].next;
  if needs(r, p) & s.row[r].mode[p] = Wait & s.bus[pivot_row(r, p)] = Ended then
    s.row[r].mode[p] := Fetching;
  end;
end;
end;

ruleset r : row_t do
rule "fetch words arrive"
  s.row[r].scheduling & s.row[r].next < 2
==>
var
  p : pivot_t;
begin
  p := s.row[r].next;
  if s.row[r].mode[p] = Fetching then
    s.row[r].mode[p] := Arrived;
    s.row[r].next := p + 1;
    if p = 1 then
      s.row[r].scheduling := false;
    end;
  end;
end;
end;

-- MERGE AND MULTIPLY-SUBTRACT

ruleset r : row_t do
rule "start factoring"
  s.row[r].loaded & !s.row[r].factoring & !s.row[r].factored & !s.row[r].done
==>
begin
  for k : row_t do
    if k < r & lane_of(k) = lane_of(r) & s.row[k].loaded & !s.row[k].done & !s.row[k].factored then
      return;
    end;
  end;
  s.row[r].factoring := true;
  if REQUEST_AT_START then
    s.row[r].fin_req := true;
  end;
end;
end;

ruleset r : row_t do
rule "merge takes a pivot header"
  s.row[r].factoring & s.row[r].taken < 2
==>
var
  p : pivot_t;
begin
  p := s.row[r].taken;
  if !needs(r, p) then
    s.row[r].taken := p + 1;
  elsif header_in(r, p) then
    if p = 0 | !needs(r, 0) | s.row[r].mode[0] = Arrived then
      s.row[r].taken := p + 1;
    end;
  end;
end;
end;

ruleset r : row_t do
rule "diagonal sent"
  s.row[r].factoring & !s.row[r].diag_sent & !s.recip_wait[lane_of(r)]
==>
begin
  if all_taken(r) then
    s.row[r].diag_sent := true;
    s.recip_wait[lane_of(r)] := true;
    if EARLY_REQUEST then
      s.row[r].fin_req := true;
    end;
  end;
end;
end;

ruleset r : row_t do
rule "reciprocal returns"
  s.row[r].diag_sent & !s.row[r].recip_back
==>
begin
  s.row[r].recip_back := true;
  s.recip_wait[lane_of(r)] := false;
  if !EARLY_REQUEST & s.row[r].updates_done then
    s.row[r].fin_req := true;
  end;
end;
end;

ruleset r : row_t do
rule "last update written"
  s.row[r].factoring & !s.row[r].updates_done
==>
begin
  if all_taken(r) & words_in(r) then
    s.row[r].updates_done := true;
    if !EARLY_REQUEST & s.row[r].recip_back then
      s.row[r].fin_req := true;
    end;
  end;
end;
end;

ruleset r : row_t do
rule "factoring ends"
  s.row[r].factoring & s.row[r].diag_sent & s.row[r].updates_done
==>
begin
  s.row[r].factoring := false;
  s.row[r].factored := true;
end;
end;

-- BROADCAST

rule "grant"
  s.grant = 2
==>
var
  l : lane_t;
  k : row_x;
  found : boolean;
begin
  found := false;
  for step : lane_t do
    l := (s.rr + step) % 2;
    k := oldest(l);
    if !found & k < ROWS then
      if s.row[k].fin_req then
        found := true;
        s.grant := l;
        s.rr := (l + 1) % 2;
        s.row[k].fin_req := false;
      end;
    end;
  end;
end;

-- The granted lane holds the bus until r is back and every update is written.
rule "broadcast beat"
  s.grant != 2 & s.output < OUTPUT
==>
var
  k : row_x;
begin
  k := oldest(s.grant);
  assert k < ROWS "grant with no row";
  if s.row[k].recip_back & s.row[k].updates_done & s.row[k].factored then
    s.output := s.output + 1;
    if s.row[k].sending = 0 then
      s.row[k].sending := 1;
      s.bus[k] := Running;
      -- lanes watching the row decide below whether to capture it
    else
      s.row[k].sending := 2;
      s.bus[k] := Ended;
      s.row[k].done := true;
      s.grant := 2;
      for r : row_t do
        for p : pivot_t do
          if needs(r, p) & pivot_row(r, p) = k & s.row[r].mode[p] = Capturing then
            s.row[r].mode[p] := Arrived;
            s.row[r].next := p + 1;
            if p = 1 then
              s.row[r].scheduling := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- A lane captures a broadcast of the pivot it waits for only while the header passes and no
-- fetch is arriving, which the scheduler order gives here.
ruleset r : row_t do
rule "capture the header"
  s.row[r].scheduling & s.row[r].next < 2
==>
var
  p : pivot_t;
begin
  p := s.row[r].next;
  if needs(r, p) & s.row[r].mode[p] = Wait & s.bus[pivot_row(r, p)] = Running then
    if s.row[pivot_row(r, p)].sending = 1 then
      s.row[r].mode[p] := Capturing;
    end;
  end;
end;
end;

rule "m_axis takes a beat"
  s.output > 0
==>
begin
  s.output := s.output - 1;
end;

-- END OF RUN

rule "after the last row"
  s.row[ROWS - 1].done & s.row[ROWS - 2].done
==>
begin
  s.finished := !s.finished;
end;

-- PROPERTIES

invariant "one grant at a time"
  forall l : lane_t do
    s.grant = l -> oldest(l) < ROWS
  end;

cover "every row ends"
  s.row[ROWS - 1].done & s.row[ROWS - 2].done;
