const
  KEYS: 3;
  ROWS: 3;
  BITS: 4;
  QUEUE_DEPTH: 2;
  MISS: ROWS;
  IN_FLIGHT: 3;

type
  key_t: 0..KEYS-1;
  row_t: 0..ROWS-1;
  answer_t: 0..ROWS;
  bank_t: 0..0;
  lane_t: 0..1;
  bit_t: 0..BITS-1;
  port_t: 0..1;
  table_t: enum { FILTER_TABLE, HEAD_TABLE, CHAIN_TABLE };
  kind_t: enum { PROBE, INSERT, TABLE_CLEAR };
  step_t: enum { FILTER, FILTER_DATA, PASSED, HEAD, HEAD_DATA, CHAIN, CHAIN_DATA,
                 INSERT_READ, INSERT_WRITE, CLEARING, DONE };

  head_t: record
    valid: boolean;
    row: row_t;
  end;

  -- expect, build and drop are what the reference gives when the request is issued
  request_t: record
    kind: kind_t;
    key: key_t;
    expect: answer_t;
    build: answer_t;
    drop: boolean;
    after_clear: boolean;
  end;

  entry_t: record
    step: step_t;
    request: request_t;
    row: row_t;
    answer: answer_t;
    dropped: boolean;
    filter_word: array [bit_t] of boolean;
    head_word: array [lane_t] of head_t;
  end;

  slot_t: record
    valid: boolean;
    request: request_t;
  end;

  entries_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
  end;

  chain_t: record
    key: key_t;
    build: row_t;
    next: head_t;
  end;

  grant_t: record
    used: boolean;
    port: port_t;
  end;

var
  filter: array [bank_t] of array [bit_t] of boolean;
  head: array [bank_t] of array [lane_t] of head_t;
  chain: array [row_t] of chain_t;
  free: answer_t;
  overflow: boolean;

  slot: array [port_t] of slot_t;
  entries: array [port_t] of entries_t;
  turn: array [table_t] of port_t;
  clear_pending: boolean;

  -- reference and checks
  latest: array [key_t] of answer_t;
  built: answer_t;
  written: array [key_t] of boolean;
  open: array [table_t] of array [bank_t] of boolean;

  edge_done: boolean;
  room: array [port_t] of boolean;
  closed: boolean;

-- key set: all three share a filter word and a head word, 0 and 2 share a bucket,
-- and 2 passes the filter on the bits of 0 and 1

function FilterBank(k: key_t): bank_t;
begin
  return 0;
end;

function FilterBit(k: key_t; i: 0..1): bit_t;
begin
  switch k
    case 0:
      return i;
    case 1:
      return i + 1;
    else
      return i * 2;
  endswitch;
end;

function HeadBank(k: key_t): bank_t;
begin
  return 0;
end;

function HeadLane(k: key_t): lane_t;
begin
  if k = 1 then
    return 1;
  endif;
  return 0;
end;

function BitsSet(k: key_t): boolean;
begin
  return filter[FilterBank(k)][FilterBit(k, 0)] & filter[FilterBank(k)][FilterBit(k, 1)];
end;

-- pipeline state

function Walking(p: port_t): boolean;
var
  step: step_t;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < entries[p].count then
      step := entries[p].entry[i].step;
      if step = HEAD | step = HEAD_DATA | step = CHAIN | step = CHAIN_DATA then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function Holds(p: port_t; step: step_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < entries[p].count & entries[p].entry[i].step = step then
      return true;
    endif;
  end;
  return false;
end;

function InFlight(): 0..2*QUEUE_DEPTH+2;
var
  n: 0..2*QUEUE_DEPTH+2;
begin
  n := 0;
  for p: port_t do
    n := n + entries[p].count;
    if slot[p].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function KeyBusy(k: key_t; kind: kind_t): boolean;
begin
  for p: port_t do
    if slot[p].valid & slot[p].request.kind = kind & slot[p].request.key = k then
      return true;
    endif;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < entries[p].count
         & entries[p].entry[i].request.kind = kind
         & entries[p].entry[i].request.key = k then
        return true;
      endif;
    end;
  end;
  return false;
end;

-- single-port banks: a clear goes first, then an insert, and the two ports' probes take turns
procedure Claim(var grant: grant_t; var lost: boolean; var next_turn: port_t;
                wanted: array [port_t] of boolean; current_turn: port_t);
begin
  lost := false;
  if grant.used then
    lost := wanted[0] | wanted[1];
    return;
  endif;
  if wanted[0] & wanted[1] then
    grant.used := true;
    grant.port := current_turn;
    next_turn := 1 - current_turn;
  elsif wanted[0] | wanted[1] then
    grant.used := true;
    if wanted[0] then
      grant.port := 0;
    else
      grant.port := 1;
    endif;
  endif;
end;

procedure Answer(e: entry_t);
begin
  switch e.request.kind
    case PROBE:
      if e.answer != e.request.expect then
        error "probe did not return the most recent row of its key";
      endif;
    case INSERT:
      if e.dropped != e.request.drop then
        error "insert dropped when the slice was not full, or kept when it was";
      endif;
    case TABLE_CLEAR:
  endswitch;
end;

function TableEmpty(): boolean;
begin
  for b: bank_t do
    for i: bit_t do
      if filter[b][i] then
        return false;
      endif;
    end;
    for l: lane_t do
      if head[b][l].valid then
        return false;
      endif;
    end;
  end;
  return free = 0 & !overflow;
end;

startstate
begin
  undefine chain;
  for b: bank_t do
    for i: bit_t do
      filter[b][i] := false;
    end;
    for l: lane_t do
      undefine head[b][l];
      head[b][l].valid := false;
    end;
  end;
  free := 0;
  overflow := false;
  for p: port_t do
    undefine slot[p];
    slot[p].valid := false;
    undefine entries[p];
    entries[p].count := 0;
    room[p] := true;
  end;
  for t: table_t do
    turn[t] := 0;
    for b: bank_t do
      open[t][b] := false;
    end;
  end;
  clear_pending := false;
  for k: key_t do
    latest[k] := MISS;
    written[k] := false;
  end;
  built := 0;
  closed := false;
  edge_done := true;
end;

rule "clock"
  !edge_done
==>
var
  new_filter: array [bank_t] of array [bit_t] of boolean;
  new_head: array [bank_t] of array [lane_t] of head_t;
  new_chain: array [row_t] of chain_t;
  new_free: answer_t;
  new_overflow: boolean;
  new_open: array [table_t] of array [bank_t] of boolean;
  new_written: array [key_t] of boolean;
  list: array [port_t] of entries_t;
  e: entry_t;
  filter_grant: array [bank_t] of grant_t;
  head_grant: array [bank_t] of grant_t;
  chain_grant: array [row_t] of grant_t;
  wanted: array [port_t] of boolean;
  want_filter: array [port_t] of 0..QUEUE_DEPTH;
  want_walk: array [port_t] of 0..QUEUE_DEPTH;
  walk_table: array [port_t] of table_t;
  filter_won: array [port_t] of boolean;
  walk_won: array [port_t] of boolean;
  lost: boolean;
  next_turn: array [table_t] of port_t;
  reader: 0..QUEUE_DEPTH;
  writer: 0..QUEUE_DEPTH;
  clearer: boolean;
  insert_read: boolean;
  dropped_write: boolean;
  clear_done: boolean;
  k: key_t;
  started: boolean;
  found: boolean;
  admit: boolean;
  last: 0..QUEUE_DEPTH;
begin
  new_filter := filter;
  new_head := head;
  new_chain := chain;
  new_free := free;
  new_overflow := overflow;
  new_open := open;
  new_written := written;
  for p: port_t do
    list[p] := entries[p];
  end;
  for t: table_t do
    next_turn[t] := turn[t];
  end;
  for b: bank_t do
    filter_grant[b].used := false;
    undefine filter_grant[b].port;
    head_grant[b].used := false;
    undefine head_grant[b].port;
  end;
  for x: row_t do
    chain_grant[x].used := false;
    undefine chain_grant[x].port;
  end;

  -- who wants a bank in this cycle
  clearer := Holds(0, CLEARING);
  writer := QUEUE_DEPTH;
  reader := QUEUE_DEPTH;
  found := false;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < entries[0].count then
      if entries[0].entry[i].step = INSERT_WRITE then
        writer := i;
      endif;
      if entries[0].entry[i].step = INSERT_READ & !found then
        found := true;
        reader := i;
      endif;
    endif;
  end;
  -- the slice holds one insert at a time
  if writer != QUEUE_DEPTH then
    reader := QUEUE_DEPTH;
  endif;

  for p: port_t do
    want_filter[p] := QUEUE_DEPTH;
    want_walk[p] := QUEUE_DEPTH;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < entries[p].count then
        if entries[p].entry[i].step = FILTER & want_filter[p] = QUEUE_DEPTH then
          want_filter[p] := i;
        endif;
        if entries[p].entry[i].step = HEAD then
          want_walk[p] := i;
          walk_table[p] := HEAD_TABLE;
        endif;
        if entries[p].entry[i].step = CHAIN then
          want_walk[p] := i;
          walk_table[p] := CHAIN_TABLE;
        endif;
      endif;
    end;
  end;

  -- clear
  if clearer then
    for b: bank_t do
      filter_grant[b].used := true;
      head_grant[b].used := true;
    end;
  endif;

  -- insert write, then insert read
  dropped_write := false;
  if writer != QUEUE_DEPTH then
    k := entries[0].entry[writer].request.key;
    if filter_grant[FilterBank(k)].used | head_grant[HeadBank(k)].used then
      error "insert write blocked by a clear";
    endif;
    filter_grant[FilterBank(k)].used := true;
    head_grant[HeadBank(k)].used := true;
    if free = ROWS then
      dropped_write := true;
    else
      chain_grant[free].used := true;
    endif;
  endif;
  insert_read := false;
  if reader != QUEUE_DEPTH then
    k := entries[0].entry[reader].request.key;
    if !filter_grant[FilterBank(k)].used & !head_grant[HeadBank(k)].used then
      filter_grant[FilterBank(k)].used := true;
      head_grant[HeadBank(k)].used := true;
      insert_read := true;
    endif;
  endif;

  -- probes
  for p: port_t do
    filter_won[p] := false;
    walk_won[p] := false;
  end;
  for b: bank_t do
    for p: port_t do
      wanted[p] := want_filter[p] != QUEUE_DEPTH
                   & FilterBank(entries[p].entry[want_filter[p]].request.key) = b;
    end;
    Claim(filter_grant[b], lost, next_turn[FILTER_TABLE], wanted, turn[FILTER_TABLE]);
    for p: port_t do
      if wanted[p] & !lost & filter_grant[b].port = p then
        filter_won[p] := true;
      endif;
    end;
    for p: port_t do
      wanted[p] := want_walk[p] != QUEUE_DEPTH & walk_table[p] = HEAD_TABLE
                   & HeadBank(entries[p].entry[want_walk[p]].request.key) = b;
    end;
    Claim(head_grant[b], lost, next_turn[HEAD_TABLE], wanted, turn[HEAD_TABLE]);
    for p: port_t do
      if wanted[p] & !lost & head_grant[b].port = p then
        walk_won[p] := true;
      endif;
    end;
  end;
  for x: row_t do
    for p: port_t do
      wanted[p] := want_walk[p] != QUEUE_DEPTH & walk_table[p] = CHAIN_TABLE
                   & entries[p].entry[want_walk[p]].row = x;
    end;
    Claim(chain_grant[x], lost, next_turn[CHAIN_TABLE], wanted, turn[CHAIN_TABLE]);
    for p: port_t do
      if wanted[p] & !lost & chain_grant[x].port = p then
        walk_won[p] := true;
      endif;
    end;
  end;

  -- entries advance
  for p: port_t do
    started := Walking(p);
    for i := 0 to QUEUE_DEPTH-1 do
      if i < list[p].count then
        e := list[p].entry[i];
        if e.request.kind != TABLE_CLEAR then
          k := e.request.key;
        endif;
        switch e.step
          case FILTER:
            if filter_won[p] & want_filter[p] = i then
              e.step := FILTER_DATA;
            endif;
          case FILTER_DATA:
            if BitsSet(k) then
              e.step := PASSED;
            else
              e.step := DONE;
              e.answer := MISS;
            endif;
          case PASSED:
            if !started then
              e.step := HEAD;
              started := true;
            endif;
          case HEAD:
            if walk_won[p] then
              e.step := HEAD_DATA;
            endif;
          case HEAD_DATA:
            if head[HeadBank(k)][HeadLane(k)].valid then
              e.step := CHAIN;
              e.row := head[HeadBank(k)][HeadLane(k)].row;
            else
              e.step := DONE;
              e.answer := MISS;
            endif;
          case CHAIN:
            if walk_won[p] then
              e.step := CHAIN_DATA;
            endif;
          case CHAIN_DATA:
            if isundefined(chain[e.row].key) then
              error "walk reached a row that was never written";
            endif;
            if chain[e.row].key = k then
              e.step := DONE;
              e.answer := chain[e.row].build;
              undefine e.row;
            elsif chain[e.row].next.valid then
              e.step := CHAIN;
              e.row := chain[e.row].next.row;
            else
              e.step := DONE;
              e.answer := MISS;
              undefine e.row;
            endif;
          case INSERT_READ:
            if insert_read & reader = i then
              if open[FILTER_TABLE][FilterBank(k)] | open[HEAD_TABLE][HeadBank(k)] then
                error "two read-modify-writes of one word overlap";
              endif;
              new_open[FILTER_TABLE][FilterBank(k)] := true;
              new_open[HEAD_TABLE][HeadBank(k)] := true;
              e.filter_word := filter[FilterBank(k)];
              e.head_word := head[HeadBank(k)];
              e.step := INSERT_WRITE;
            endif;
          case INSERT_WRITE:
            new_open[FILTER_TABLE][FilterBank(k)] := false;
            new_open[HEAD_TABLE][HeadBank(k)] := false;
            if free = ROWS then
              new_overflow := true;
              e.dropped := true;
            else
              new_filter[FilterBank(k)] := e.filter_word;
              new_filter[FilterBank(k)][FilterBit(k, 0)] := true;
              new_filter[FilterBank(k)][FilterBit(k, 1)] := true;
              new_chain[free].key := k;
              new_chain[free].build := e.request.build;
              new_chain[free].next := e.head_word[HeadLane(k)];
              new_head[HeadBank(k)] := e.head_word;
              new_head[HeadBank(k)][HeadLane(k)].valid := true;
              new_head[HeadBank(k)][HeadLane(k)].row := free;
              new_free := free + 1;
              new_written[k] := true;
              e.dropped := false;
            endif;
            e.step := DONE;
            undefine e.filter_word;
            undefine e.head_word;
          case CLEARING:
            e.step := DONE;
          case DONE:
        endswitch;
        list[p].entry[i] := e;
      endif;
    end;
  end;

  -- clear writes
  clear_done := false;
  if clearer then
    for b: bank_t do
      for i: bit_t do
        new_filter[b][i] := false;
      end;
      for l: lane_t do
        undefine new_head[b][l];
        new_head[b][l].valid := false;
      end;
    end;
    new_free := 0;
    new_overflow := false;
    undefine new_chain;
    for x: key_t do
      new_written[x] := false;
    end;
    clear_done := true;
  endif;

  if dropped_write then
    if new_filter != filter | new_head != head | new_free != free then
      error "dropped insert changed the table";
    endif;
    for x: row_t do
      if isundefined(chain[x].key) != isundefined(new_chain[x].key) then
        error "dropped insert changed the table";
      endif;
      if !isundefined(chain[x].key) & new_chain[x] != chain[x] then
        error "dropped insert changed the table";
      endif;
    end;
    if !new_overflow then
      error "dropped insert left the overflow flag clear";
    endif;
  endif;

  -- oldest finished entry of each port is answered
  for p: port_t do
    if entries[p].count > 0 then
      if entries[p].entry[0].step = DONE then
        Answer(entries[p].entry[0]);
        for i := 0 to QUEUE_DEPTH-2 do
          if i + 1 < list[p].count then
            list[p].entry[i] := list[p].entry[i+1];
          endif;
        end;
        list[p].count := list[p].count - 1;
        undefine list[p].entry[list[p].count];
      endif;
    endif;
  end;

  -- next request takes an entry that was free at the start of the cycle
  for p: port_t do
    if slot[p].valid & entries[p].count < QUEUE_DEPTH then
      admit := !clearer;
      switch slot[p].request.kind
        case TABLE_CLEAR:
          admit := admit & entries[0].count = 0 & entries[1].count = 0
                   & (!slot[1].valid | slot[1].request.after_clear);
        case PROBE, INSERT:
          admit := admit & !(p = 1 & slot[p].request.after_clear);
      endswitch;
      if admit then
        undefine e;
        e.request := slot[p].request;
        switch e.request.kind
          case PROBE:
            e.step := FILTER;
          case INSERT:
            e.step := INSERT_READ;
          case TABLE_CLEAR:
            e.step := CLEARING;
        endswitch;
        last := list[p].count;
        list[p].entry[last] := e;
        list[p].count := last + 1;
        undefine slot[p];
        slot[p].valid := false;
      endif;
    endif;
  end;

  filter := new_filter;
  head := new_head;
  chain := new_chain;
  free := new_free;
  overflow := new_overflow;
  open := new_open;
  written := new_written;
  for p: port_t do
    entries[p] := list[p];
  end;
  for t: table_t do
    turn[t] := next_turn[t];
  end;

  if clear_done then
    if !TableEmpty() then
      error "table not empty after a clear";
    endif;
    clear_pending := false;
    if slot[1].valid then
      slot[1].request.after_clear := false;
    endif;
  endif;

  for p: port_t do
    room[p] := !slot[p].valid;
  end;

  -- the source may stop for good, so that a request that can never finish shows as a state that repeats itself
  if closed & InFlight() = 0 then
    closed := false;
  endif;
  if closed | (InFlight() >= IN_FLIGHT) | (!room[0] & !room[1]) then
    edge_done := false;
  else
    edge_done := true;
  endif;
end;

-- requests: 0 none, then an insert of each key, a probe of each key on each port, a clear, and the end of requests
ruleset c: 0..3*KEYS+2 do
  rule "request"
    edge_done
    & (c = 0 | c = 3*KEYS+2 | InFlight() < IN_FLIGHT)
    & (c = 0
       | (c <= KEYS & room[0] & !KeyBusy(c - 1, PROBE))
       | (c > KEYS & c <= 3*KEYS & room[(c - KEYS - 1) % 2] & !KeyBusy((c - KEYS - 1) / 2, INSERT))
       | (c = 3*KEYS+1 & room[0] & !clear_pending)
       | (c = 3*KEYS+2 & InFlight() > 0))
  ==>
  var
    request: request_t;
    p: port_t;
  begin
    undefine request;
    request.after_clear := false;
    p := 0;
    if c >= 1 & c <= KEYS then
      request.kind := INSERT;
      request.key := c - 1;
      if built = ROWS then
        request.drop := true;
        request.build := MISS;
      else
        request.drop := false;
        request.build := built;
        latest[c - 1] := built;
        built := built + 1;
      endif;
    elsif c > KEYS & c <= 3*KEYS then
      p := (c - KEYS - 1) % 2;
      request.kind := PROBE;
      request.key := (c - KEYS - 1) / 2;
      request.expect := latest[(c - KEYS - 1) / 2];
      request.after_clear := clear_pending;
    elsif c = 3*KEYS+2 then
      closed := true;
    elsif c = 3*KEYS+1 then
      request.kind := TABLE_CLEAR;
      for x: key_t do
        latest[x] := MISS;
      end;
      built := 0;
      clear_pending := true;
    endif;

    if c != 0 & c != 3*KEYS+2 then
      slot[p].valid := true;
      slot[p].request := request;
    endif;
    edge_done := false;
  end;
end;

invariant "no filter bit is lost"
  forall x: key_t do
    written[x] -> BitsSet(x)
  end;
