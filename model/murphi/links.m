const
  SLICES: 2;
  PORTS: 2;
  TAGS: 4;
  QUEUE_DEPTH: 2;
  REQUEST_ROOM: QUEUE_DEPTH + 4;
  RESPONSE_ROOM: QUEUE_DEPTH + 4;
  ROOM: QUEUE_DEPTH + 4;
  LANES: 2;
  MERGE_WIDTH: 4;

type
  slice_t: 0..SLICES-1;
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  held_t: 0..ROOM+1;
  kind_t: enum { PROBE, INSERT, TABLE_CLEAR };
  step_t: enum { FILTER, PASSED, WALK, WRITE, CLEARING, DONE };
  test_t: enum { IDLE, PENDING, RUNNING, RESTORE };

  message_t: record
    tag: tag_t;
    kind: kind_t;
  end;

  register_t: record
    valid: boolean;
    data: message_t;
  end;

  queue_t: record
    count: 0..ROOM;
    entry: array [0..ROOM-1] of message_t;
  end;

  response_entry_t: record
    step: step_t;
    data: message_t;
  end;

  response_queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of response_entry_t;
  end;

  slice_port_t: record
    request_in: register_t;
    requests: queue_t;
    ready: boolean;
    responses: response_queue_t;
    response_out: register_t;
    sampled_ready: boolean;
  end;

  top_port_t: record
    request_out: register_t;
    sampled_ready: boolean;
    response_in: register_t;
    responses: queue_t;
    ready: boolean;
  end;

  rob_entry_t: record
    valid: boolean;
    slice: slice_t;
    port: port_t;
    kind: kind_t;
    answered: boolean;
  end;

  lane_t: record
    valid: boolean;
    slice: slice_t;
  end;

  system_t: record
    slice: array [slice_t] of array [port_t] of slice_port_t;
    top: array [slice_t] of array [port_t] of top_port_t;
    rob: array [tag_t] of rob_entry_t;
    count: count_t;
    beat_kind: kind_t;
    lane: array [0..LANES-1] of lane_t;
    test: test_t;
    choice: array [slice_t] of array [port_t] of 0..3;
    next_choice: 0..SLICES*PORTS;
    edge_done: boolean;
    accept: boolean;
    ring_ok: boolean;
  end;

  plan_t: record
    issued: 0..LANES;
    port: array [0..LANES-1] of port_t;
  end;

var
  slice: array [slice_t] of array [port_t] of slice_port_t;
  top: array [slice_t] of array [port_t] of top_port_t;
  rob: array [tag_t] of rob_entry_t;
  count: count_t;
  beat_kind: kind_t;
  lane: array [0..LANES-1] of lane_t;
  test: test_t;
  choice: array [slice_t] of array [port_t] of 0..3;
  next_choice: 0..SLICES*PORTS;
  edge_done: boolean;
  accept: boolean;
  ring_ok: boolean;

-- queues

procedure Push(var q: queue_t; m: message_t; request: boolean);
begin
  if request & q.count = REQUEST_ROOM then
    error "request queue overflow in a slice";
  endif;
  if !request & q.count = RESPONSE_ROOM then
    error "response entries overflow in the top";
  endif;
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: queue_t);
begin
  for i := 0 to ROOM-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i+1];
    endif;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure Invalidate(var r: register_t);
begin
  undefine r;
  r.valid := false;
end;

-- slice port state

function HasStep(s: slice_t; p: port_t; step: step_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < slice[s][p].responses.count & slice[s][p].responses.entry[i].step = step then
      return true;
    endif;
  end;
  return false;
end;

function HasKind(s: slice_t; p: port_t; kind: kind_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < slice[s][p].responses.count & slice[s][p].responses.entry[i].data.kind = kind then
      return true;
    endif;
  end;
  return false;
end;

function HasFilterProbe(s: slice_t; p: port_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < slice[s][p].responses.count
       & slice[s][p].responses.entry[i].step = FILTER
       & slice[s][p].responses.entry[i].data.kind = PROBE then
      return true;
    endif;
  end;
  return false;
end;

function InsertBusy(s: slice_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < slice[s][0].responses.count
       & slice[s][0].responses.entry[i].data.kind = INSERT
       & (slice[s][0].responses.entry[i].step = FILTER
          | slice[s][0].responses.entry[i].step = WRITE) then
      return true;
    endif;
  end;
  return false;
end;

function PortIdle(s: slice_t; p: port_t): boolean;
begin
  return slice[s][p].responses.count = 0 & !slice[s][p].response_out.valid;
end;

-- port choices, made one port at a time before the edge: bit 0 passes the probe in the filter,
-- bit 1 ends the walk or the clear

function Options(s: slice_t; p: port_t): 0..3;
var
  a: 0..3;
begin
  a := 0;
  if HasFilterProbe(s, p) then
    a := 1;
  endif;
  if HasStep(s, p, WALK) | HasStep(s, p, CLEARING) then
    a := a + 2;
  endif;
  return a;
end;

function Undecided(): 0..SLICES*PORTS;
begin
  for s: slice_t do
    for p: port_t do
      if isundefined(choice[s][p]) & Options(s, p) != 0 then
        return s * PORTS + p;
      endif;
    end;
  end;
  return SLICES * PORTS;
end;

function Pass(s: slice_t; p: port_t): boolean;
begin
  return !isundefined(choice[s][p]) & choice[s][p] % 2 = 1;
end;

function Finish(s: slice_t; p: port_t): boolean;
begin
  return !isundefined(choice[s][p]) & choice[s][p] >= 2;
end;

-- top state

function FlightKind(): kind_t;
begin
  return rob[0].kind;
end;

function Outstanding(s: slice_t; p: port_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for t: tag_t do
    if rob[t].valid & rob[t].slice = s & rob[t].port = p then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- dispatch takes lanes in order and stops at the first that cannot go
function Plan(): plan_t;
var
  plan: plan_t;
  used: array [slice_t] of array [port_t] of boolean;
  go: boolean;
  s: slice_t;
  p: port_t;
begin
  undefine plan;
  plan.issued := 0;
  for i: slice_t do
    for j: port_t do
      used[i][j] := false;
    end;
  end;
  go := test != RUNNING;

  for l := 0 to LANES-1 do
    if go & lane[l].valid then
      s := lane[l].slice;
      p := 0;
      if count > 0 & FlightKind() != beat_kind then
        go := false;
      elsif count + plan.issued >= TAGS then
        go := false;
      elsif beat_kind = PROBE then
        if used[s][0] & used[s][1] then
          go := false;
        elsif used[s][0] then
          p := 1;
        elsif used[s][1] then
          p := 0;
        elsif Outstanding(s, 1) < Outstanding(s, 0) then
          p := 1;
        endif;
      elsif used[s][0] then
        go := false;
      endif;

      if go & !top[s][p].sampled_ready then
        go := false;
      endif;

      if go then
        used[s][p] := true;
        plan.port[l] := p;
        plan.issued := plan.issued + 1;
      endif;
    else
      go := false;
    endif;
  end;
  return plan;
end;

function CanRetire(): boolean;
begin
  return count > 0 & top[rob[0].slice][rob[0].port].responses.count > 0;
end;

function NetworkEmpty(): boolean;
begin
  for s: slice_t do
    for p: port_t do
      if top[s][p].request_out.valid
         | slice[s][p].request_in.valid
         | slice[s][p].requests.count > 0
         | slice[s][p].responses.count > 0
         | slice[s][p].response_out.valid
         | top[s][p].response_in.valid
         | top[s][p].responses.count > 0 then
        return false;
      endif;
    end;
  end;
  return true;
end;

-- a clear beat becomes one clear for each slice
procedure LoadBeat(kind: kind_t; first: slice_t; second: 0..SLICES);
begin
  beat_kind := kind;
  for l := 0 to LANES-1 do
    undefine lane[l];
    lane[l].valid := false;
  end;
  if kind = TABLE_CLEAR then
    for s: slice_t do
      lane[s].valid := true;
      lane[s].slice := s;
    end;
  else
    lane[0].valid := true;
    lane[0].slice := first;
    if second < SLICES then
      lane[1].valid := true;
      lane[1].slice := second;
    endif;
  endif;
end;

-- tags are renumbered after each edge so that the oldest entry is always tag 0

procedure Renumber(var m: message_t; amount: count_t);
begin
  m.tag := (m.tag + TAGS - amount) % TAGS;
end;

procedure Rotate(var n: system_t; amount: count_t);
var
  old: array [tag_t] of rob_entry_t;
begin
  if amount = 0 then
    return;
  endif;
  for s: slice_t do
    for p: port_t do
      if n.top[s][p].request_out.valid then
        Renumber(n.top[s][p].request_out.data, amount);
      endif;
      if n.slice[s][p].request_in.valid then
        Renumber(n.slice[s][p].request_in.data, amount);
      endif;
      for i := 0 to ROOM-1 do
        if i < n.slice[s][p].requests.count then
          Renumber(n.slice[s][p].requests.entry[i], amount);
        endif;
        if i < n.top[s][p].responses.count then
          Renumber(n.top[s][p].responses.entry[i], amount);
        endif;
      end;
      for i := 0 to QUEUE_DEPTH-1 do
        if i < n.slice[s][p].responses.count then
          Renumber(n.slice[s][p].responses.entry[i].data, amount);
        endif;
      end;
      if n.slice[s][p].response_out.valid then
        Renumber(n.slice[s][p].response_out.data, amount);
      endif;
      if n.top[s][p].response_in.valid then
        Renumber(n.top[s][p].response_in.data, amount);
      endif;
    end;
  end;
  old := n.rob;
  for t: tag_t do
    n.rob[t] := old[(t + amount) % TAGS];
  end;
end;

-- the state as one record, for the clock edge

procedure Save(var n: system_t);
begin
  n.slice := slice;
  n.top := top;
  n.rob := rob;
  n.count := count;
  if isundefined(beat_kind) then
    undefine n.beat_kind;
  else
    n.beat_kind := beat_kind;
  endif;
  n.lane := lane;
  n.test := test;
  n.choice := choice;
  n.next_choice := next_choice;
  n.edge_done := edge_done;
  if isundefined(accept) then
    undefine n.accept;
  else
    n.accept := accept;
  endif;
  if isundefined(ring_ok) then
    undefine n.ring_ok;
  else
    n.ring_ok := ring_ok;
  endif;
end;

procedure Restore(n: system_t);
begin
  slice := n.slice;
  top := n.top;
  rob := n.rob;
  count := n.count;
  if isundefined(n.beat_kind) then
    undefine beat_kind;
  else
    beat_kind := n.beat_kind;
  endif;
  lane := n.lane;
  test := n.test;
  choice := n.choice;
  next_choice := n.next_choice;
  edge_done := n.edge_done;
  if isundefined(n.accept) then
    undefine accept;
  else
    accept := n.accept;
  endif;
  if isundefined(n.ring_ok) then
    undefine ring_ok;
  else
    ring_ok := n.ring_ok;
  endif;
end;

-- cached function of the state, so that the guards stay cheap
procedure Refresh();
begin
  undefine choice;
  next_choice := Undecided();
end;

startstate
begin
  undefine slice;
  undefine top;
  undefine rob;
  undefine beat_kind;
  undefine lane;
  undefine choice;
  undefine accept;
  undefine ring_ok;
  for s: slice_t do
    for p: port_t do
      Invalidate(slice[s][p].request_in);
      slice[s][p].requests.count := 0;
      slice[s][p].ready := true;
      slice[s][p].responses.count := 0;
      Invalidate(slice[s][p].response_out);
      slice[s][p].sampled_ready := true;
      Invalidate(top[s][p].request_out);
      top[s][p].sampled_ready := true;
      Invalidate(top[s][p].response_in);
      top[s][p].responses.count := 0;
      top[s][p].ready := true;
    end;
  end;
  for t: tag_t do
    rob[t].valid := false;
  end;
  count := 0;
  for l := 0 to LANES-1 do
    lane[l].valid := false;
  end;
  test := IDLE;
  edge_done := false;
  Refresh();
end;

ruleset value: 0..3 do
  rule "decide"
    next_choice < SLICES * PORTS
    & (value % 2 = 0 | Options(next_choice / PORTS, next_choice % PORTS) % 2 = 1)
    & (value < 2 | Options(next_choice / PORTS, next_choice % PORTS) >= 2)
  ==>
  begin
    choice[next_choice / PORTS][next_choice % PORTS] := value;
    next_choice := Undecided();
  end;
end;

ruleset stall: boolean do
  rule "clock"
    !edge_done
    & next_choice = SLICES * PORTS
    & (!stall | CanRetire())
  ==>
  var
    n: system_t;
    plan: plan_t;
    go: boolean;
    retired: count_t;
    t: tag_t;
    e: rob_entry_t;
    m: message_t;
    used: array [slice_t] of array [port_t] of boolean;
    walking: boolean;
    started: boolean;
    entry: response_entry_t;
    list: response_queue_t;
    held: held_t;
    admit: boolean;
    s: slice_t;
    p: port_t;
    k: 0..2*LANES;
  begin
    Save(n);

    -- merge
    for i: slice_t do
      for j: port_t do
        used[i][j] := false;
      end;
    end;
    retired := 0;
    t := 0;
    go := !stall;
    while go & retired < MERGE_WIDTH & retired < count do
      e := rob[t];
      if used[e.slice][e.port] | n.top[e.slice][e.port].responses.count = 0 then
        go := false;
      else
        m := n.top[e.slice][e.port].responses.entry[0];
        if m.tag != t then
          error "response tag differs from the retiring entry";
        endif;
        Pop(n.top[e.slice][e.port].responses);
        undefine n.rob[t];
        n.rob[t].valid := false;
        used[e.slice][e.port] := true;
        retired := retired + 1;
        t := (t + 1) % TAGS;
      endif;
    end;

    -- top response receivers
    for i: slice_t do
      for j: port_t do
        if top[i][j].response_in.valid then
          Push(n.top[i][j].responses, top[i][j].response_in.data, false);
        endif;
        n.top[i][j].response_in := slice[i][j].response_out;
        if slice[i][j].response_out.valid then
          m := slice[i][j].response_out.data;
          e := rob[m.tag];
          if !e.valid then
            error "response with no outstanding request";
          elsif e.slice != i | e.port != j | e.answered then
            error "response with no outstanding request";
          endif;
          n.rob[m.tag].answered := true;
        endif;
        held := top[i][j].responses.count;
        if top[i][j].response_in.valid then
          held := held + 1;
        endif;
        n.top[i][j].ready := held <= QUEUE_DEPTH;
        n.slice[i][j].sampled_ready := top[i][j].ready;
      end;
    end;

    -- slice ports
    for i: slice_t do
      for j: port_t do
        n.top[i][j].sampled_ready := slice[i][j].ready;
        held := slice[i][j].requests.count;
        if slice[i][j].request_in.valid then
          held := held + 1;
        endif;
        n.slice[i][j].ready := held <= QUEUE_DEPTH;

        -- response entries
        walking := HasStep(i, j, WALK);
        started := false;
        list := slice[i][j].responses;
        for x := 0 to QUEUE_DEPTH-1 do
          if x < list.count then
            entry := list.entry[x];
            switch entry.step
              case FILTER:
                if entry.data.kind = INSERT then
                  entry.step := WRITE;
                elsif !Pass(i, j) then
                  entry.step := DONE;
                elsif !walking & !started then
                  entry.step := WALK;
                  started := true;
                else
                  entry.step := PASSED;
                endif;
              case PASSED:
                if !walking & !started then
                  entry.step := WALK;
                  started := true;
                endif;
              case WALK, CLEARING:
                if Finish(i, j) then
                  entry.step := DONE;
                endif;
              case WRITE:
                entry.step := DONE;
              case DONE:
            endswitch;
            list.entry[x] := entry;
          endif;
        end;

        -- oldest finished entry to the response link
        Invalidate(n.slice[i][j].response_out);
        if slice[i][j].sampled_ready & list.count > 0 then
          if slice[i][j].responses.entry[0].step = DONE then
            n.slice[i][j].response_out.valid := true;
            n.slice[i][j].response_out.data := list.entry[0].data;
            for x := 0 to QUEUE_DEPTH-1 do
              if x + 1 < list.count then
                list.entry[x] := list.entry[x+1];
              endif;
            end;
            list.count := list.count - 1;
            undefine list.entry[list.count];
          endif;
        endif;

        -- next request takes an entry that was free at the start of the cycle
        if slice[i][j].requests.count > 0 & slice[i][j].responses.count < QUEUE_DEPTH then
          m := slice[i][j].requests.entry[0];
          admit := !HasStep(i, 0, CLEARING);
          if m.kind = TABLE_CLEAR then
            admit := admit & PortIdle(i, 0) & PortIdle(i, 1)
                     & slice[i][1].requests.count = 0 & !slice[i][1].request_in.valid;
          elsif m.kind = INSERT then
            admit := admit & !InsertBusy(i);
          endif;

          if admit then
            if m.kind = PROBE & (HasKind(i, 0, INSERT) | HasKind(i, 0, TABLE_CLEAR)) then
              error "probe and insert in flight together in one slice";
            endif;
            if m.kind = INSERT & (HasKind(i, 0, PROBE) | HasKind(i, 1, PROBE)) then
              error "probe and insert in flight together in one slice";
            endif;
            Pop(n.slice[i][j].requests);
            entry.data := m;
            if m.kind = TABLE_CLEAR then
              entry.step := CLEARING;
            else
              entry.step := FILTER;
            endif;
            list.entry[list.count] := entry;
            list.count := list.count + 1;
          endif;
        endif;
        n.slice[i][j].responses := list;

        -- slice request receiver
        if slice[i][j].request_in.valid then
          Push(n.slice[i][j].requests, slice[i][j].request_in.data, true);
        endif;
        n.slice[i][j].request_in := top[i][j].request_out;
        if top[i][j].request_out.valid & j != 0 then
          if top[i][j].request_out.data.kind != PROBE then
            error "insert or clear on port 1";
          endif;
        endif;
      end;
    end;

    -- dispatch
    for i: slice_t do
      for j: port_t do
        Invalidate(n.top[i][j].request_out);
      end;
    end;
    plan := Plan();
    for l := 0 to LANES-1 do
      if l < plan.issued then
        s := lane[l].slice;
        p := plan.port[l];
        t := count + l;
        n.rob[t].valid := true;
        n.rob[t].slice := s;
        n.rob[t].port := p;
        n.rob[t].kind := beat_kind;
        n.rob[t].answered := false;
        n.top[s][p].request_out.valid := true;
        n.top[s][p].request_out.data.tag := t;
        n.top[s][p].request_out.data.kind := beat_kind;
      endif;
    end;
    n.count := count - retired + plan.issued;
    for l := 0 to LANES-1 do
      k := l + plan.issued;
      if k < LANES then
        n.lane[l] := lane[k];
      else
        undefine n.lane[l];
        n.lane[l].valid := false;
      endif;
    end;
    if !n.lane[0].valid then
      undefine n.beat_kind;
    endif;

    -- memory test control
    switch test
      case IDLE, RUNNING:
      case PENDING:
        if !lane[0].valid & count = 0 then
          if !NetworkEmpty() then
            error "test granted with requests in flight";
          endif;
          n.test := RUNNING;
        endif;
      case RESTORE:
        if !lane[0].valid & count = 0 then
          n.test := IDLE;
        endif;
    endswitch;

    -- ingress and the ring are chosen in a second rule, so that this one runs once per edge
    n.accept := test = IDLE & !n.lane[0].valid;
    n.ring_ok := test = IDLE | test = RUNNING;
    n.edge_done := true;
    undefine n.choice;
    Rotate(n, retired);
    Restore(n);

    -- with no choice left for the ingress, the edge ends here, so that a stuck state repeats itself
    if !accept & !ring_ok then
      edge_done := false;
      undefine accept;
      undefine ring_ok;
      Refresh();
    endif;
  end;
end;

-- kind 0 is no beat, then probe, insert and clear beats of one or two lanes
ruleset kind: 0..3; first: slice_t; second: 0..SLICES; ring: boolean do
  rule "ingress"
    edge_done
    & ((kind = 0 | kind = 3) -> (first = 0 & second = SLICES))
    & (kind = 0 | accept)
    & (second = SLICES | second >= first)
    & (!ring | ring_ok)
  ==>
  begin
    switch kind
      case 1:
        LoadBeat(PROBE, first, second);
      case 2:
        LoadBeat(INSERT, first, second);
      case 3:
        LoadBeat(TABLE_CLEAR, 0, SLICES);
    endswitch;

    if ring then
      if test = IDLE then
        test := PENDING;
      else
        test := RESTORE;
        LoadBeat(TABLE_CLEAR, 0, SLICES);
      endif;
    endif;

    edge_done := false;
    undefine accept;
    undefine ring_ok;
    Refresh();
  end;
end;
