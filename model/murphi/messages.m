const
  CONNS: 2;
  STREAMS: 2;
  LANES: 2;
  SLOTS: 2;
  SECTIONS: 2;
  INSERTS: 2;
  INITS: 1;
  CANCELS: 1;
  ERRORS: 1;
  INGRESS_DEPTH: 2;

  -- 0 is the design, every other value breaks one rule
  VARIANT: 0;

type
  conn_t: scalarset(CONNS);
  stream_t: scalarset(STREAMS);
  lane_t: scalarset(LANES);
  sec_t: 0..SECTIONS-1;
  sec_or_none_t: -1..SECTIONS-1;
  count_t: 0..INSERTS;
  index_t: 0..INSERTS-1;
  gen_t: 0..INITS;
  word_t: 0..INITS+1;
  kind_t: enum { TABLE, SECTION, INIT, CANCEL, RESUME };
  where_t: enum { UNSENT, INGRESS, PARKED, LANE, RETURNED, DONE, CANCELLED, ABANDONED };
  phase_t: enum { START, WAIT, CLOSE };

  job_t: record
    kind: kind_t;
    conn: conn_t;
    stream: stream_t;
    sec: sec_t;
    seq: index_t;
  end;

  request_t: record
    write: boolean;
    conn: conn_t;
    index: index_t;
    gen: gen_t;
  end;

var
  -- host
  host_tables: array[conn_t] of count_t;
  host_count: array[conn_t] of count_t;
  host_gen: array[conn_t] of gen_t;
  host_sections: 0..SECTIONS;
  host_resubmit: array[conn_t] of boolean;
  host_first: array[conn_t] of sec_t;
  host_cancelled: array[conn_t] of array[stream_t] of boolean;
  inits_left: 0..INITS;
  cancels_left: 0..CANCELS;
  errors_left: 0..ERRORS;

  -- sections, as sent by the host
  sec_conn: array[sec_t] of conn_t;
  sec_stream: array[sec_t] of stream_t;
  sec_ric: array[sec_t] of count_t;
  sec_gen: array[sec_t] of gen_t;
  sec_where: array[sec_t] of where_t;
  sec_encoder_after: array[sec_t] of boolean;

  -- egress order
  last_out: array[conn_t] of array[stream_t] of sec_or_none_t;
  tables_out: array[conn_t] of count_t;

  -- ingress
  ingress: array[0..INGRESS_DEPTH-1] of job_t;
  ingress_n: 0..INGRESS_DEPTH;

  -- dispatcher and blocked store
  closed: array[conn_t] of boolean;
  resubmit: array[conn_t] of boolean;
  store: array[0..SLOTS-1] of sec_t;
  store_n: 0..SLOTS;

  -- lanes and their request ports
  lane_job: array[lane_t] of array[0..1] of job_t;
  lane_n: array[lane_t] of 0..2;
  lane_phase: array[lane_t] of phase_t;
  lane_count: array[lane_t] of count_t;
  port: array[lane_t] of request_t;
  port_n: array[lane_t] of 0..1;
  ret_valid: array[lane_t] of boolean;
  ret_word: array[lane_t] of word_t;

  -- table manager
  tm_count: array[conn_t] of count_t;
  tm_gen: array[conn_t] of gen_t;
  writer: array[conn_t] of boolean;
  readers: array[conn_t] of 0..LANES;
  pending: array[conn_t] of 0..INSERTS;

  -- data banks: 0 never written, else generation + 1
  bank_word: array[conn_t] of array[index_t] of word_t;

-- queries

function table_in_lanes(c: conn_t): boolean;
begin
  for l: lane_t do
    for k := 0 to 1 do
      if k < lane_n[l] then
        if lane_job[l][k].conn = c & lane_job[l][k].kind = TABLE then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function section_in_lanes(c: conn_t): boolean;
begin
  for l: lane_t do
    for k := 0 to 1 do
      if k < lane_n[l] then
        if lane_job[l][k].conn = c & lane_job[l][k].kind = SECTION then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function job_in_lanes(c: conn_t): boolean;
begin
  return table_in_lanes(c) | section_in_lanes(c);
end;

-- sent by the host and not answered yet
function open_section(k: sec_t): boolean;
begin
  return sec_where[k] = INGRESS | sec_where[k] = PARKED | sec_where[k] = LANE;
end;

-- a record carries only the connection and stream, so the host takes the oldest open section
function oldest_open(c: conn_t; s: stream_t): sec_or_none_t;
begin
  for k: sec_t do
    if open_section(k) then
      if sec_conn[k] = c & sec_stream[k] = s then
        return k;
      endif;
    endif;
  endfor;
  return -1;
end;

-- the lane that holds the connection's table job, or the stream's section
function holds_table(l: lane_t; c: conn_t): boolean;
begin
  for k := 0 to 1 do
    if k < lane_n[l] then
      if lane_job[l][k].conn = c & lane_job[l][k].kind = TABLE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function holds_section(l: lane_t; c: conn_t; s: stream_t): boolean;
begin
  for k := 0 to 1 do
    if k < lane_n[l] then
      if lane_job[l][k].conn = c & lane_job[l][k].kind = SECTION then
        if lane_job[l][k].stream = s then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- a successor goes behind its predecessor's lane, anything else to any lane with room
function table_fits(l: lane_t; c: conn_t): boolean;
begin
  if lane_n[l] = 2 then
    return false;
  endif;
  return VARIANT = 4 | !(exists m: lane_t do m != l & holds_table(m, c) endexists);
end;

function section_fits(l: lane_t; c: conn_t; s: stream_t): boolean;
begin
  if lane_n[l] = 2 then
    return false;
  endif;
  return VARIANT = 4 | !(exists m: lane_t do m != l & holds_section(m, c, s) endexists);
end;

function stream_in_lanes(c: conn_t; s: stream_t): boolean;
begin
  return exists l: lane_t do holds_section(l, c, s) endexists;
end;

function parked_of(c: conn_t): boolean;
begin
  for p := 0 to SLOTS-1 do
    if p < store_n then
      if sec_conn[store[p]] = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function parked_stream(c: conn_t; s: stream_t; before: 0..SLOTS): boolean;
begin
  for p := 0 to SLOTS-1 do
    if p < before then
      if sec_conn[store[p]] = c & sec_stream[store[p]] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the oldest parked section of the connection that its insert count releases
function first_released(c: conn_t): -1..SLOTS-1;
var k: sec_t;
begin
  if closed[c] then
    return -1;
  endif;
  for p := 0 to SLOTS-1 do
    if p < store_n then
      k := store[p];
      if sec_conn[k] = c & sec_ric[k] <= tm_count[c] & !parked_stream(c, sec_stream[k], p) then
        return p;
      endif;
    endif;
  endfor;
  return -1;
end;

function replay_waiting(c: conn_t): boolean;
begin
  if VARIANT = 3 then
    return false;
  endif;
  return first_released(c) != -1;
end;

-- the head section is one that the dispatcher returns
function head_returned(): boolean;
var c: conn_t; k: sec_t;
begin
  if ingress_n = 0 then
    return false;
  endif;
  if ingress[0].kind != SECTION then
    return false;
  endif;
  c := ingress[0].conn;
  k := ingress[0].sec;
  if closed[c] | replay_waiting(c) then
    return false;
  endif;
  return resubmit[c]
    | (!table_in_lanes(c) & store_n = SLOTS
       & (sec_ric[k] > tm_count[c] | parked_stream(c, ingress[0].stream, store_n)));
end;

-- queues

procedure ingress_pop();
begin
  for i := 0 to INGRESS_DEPTH-2 do
    if i + 1 < ingress_n then
      ingress[i] := ingress[i+1];
    endif;
  endfor;
  undefine ingress[ingress_n - 1];
  ingress_n := ingress_n - 1;
end;

procedure ingress_push(j: job_t);
begin
  ingress[ingress_n] := j;
  ingress_n := ingress_n + 1;
end;

procedure store_remove(p: 0..SLOTS-1);
begin
  for i := 0 to SLOTS-2 do
    if i >= p & i + 1 < store_n then
      store[i] := store[i+1];
    endif;
  endfor;
  undefine store[store_n - 1];
  store_n := store_n - 1;
end;

procedure lane_push(l: lane_t; j: job_t);
begin
  lane_job[l][lane_n[l]] := j;
  lane_n[l] := lane_n[l] + 1;
end;

procedure lane_pop(l: lane_t);
begin
  if lane_n[l] = 2 then
    lane_job[l][0] := lane_job[l][1];
  endif;
  undefine lane_job[l][lane_n[l] - 1];
  lane_n[l] := lane_n[l] - 1;
  lane_phase[l] := START;
  undefine lane_count[l];
end;

procedure port_push(l: lane_t; write: boolean; c: conn_t; index: index_t);
begin
  port[l].write := write;
  port[l].conn := c;
  port[l].index := index;
  port[l].gen := tm_gen[c];
  port_n[l] := 1;
end;

procedure port_pop(l: lane_t);
begin
  undefine port[l];
  port_n[l] := 0;
end;

-- egress, seen by the host

procedure section_final(k: sec_t);
var c: conn_t; s: stream_t;
begin
  c := sec_conn[k];
  s := sec_stream[k];
  assert k > last_out[c][s] & oldest_open(c, s) = k "sections of one stream left out of order";
  last_out[c][s] := k;
  sec_where[k] := DONE;
end;

procedure table_final(c: conn_t; seq: index_t);
begin
  assert seq = tables_out[c] "table jobs of one connection left out of order";
  tables_out[c] := tables_out[c] + 1;
end;

-- the first record starts the host's resubmit state, also for a cancelled stream
procedure section_returned(k: sec_t);
var c: conn_t;
begin
  c := sec_conn[k];
  assert oldest_open(c, sec_stream[k]) = k "resubmit record taken for another section of its stream";
  if sec_gen[k] != host_gen[c] then
    sec_where[k] := ABANDONED;
  else
    if host_cancelled[c][sec_stream[k]] then
      sec_where[k] := CANCELLED;
    else
      sec_where[k] := RETURNED;
    endif;
    if !host_resubmit[c] & (VARIANT != 7 | sec_where[k] = RETURNED) then
      host_resubmit[c] := true;
      host_first[c] := k;
    endif;
  endif;
end;

procedure answer_closed(j: job_t);
begin
  if j.kind = SECTION then
    section_final(j.sec);
  else
    table_final(j.conn, j.seq);
  endif;
end;

-- parked sections of the stream leave the store ahead of a returned section
procedure take_out(c: conn_t; s: stream_t);
var p: 0..SLOTS; taken: boolean;
begin
  p := 0;
  taken := false;
  while p < store_n do
    if sec_conn[store[p]] = c & sec_stream[store[p]] = s & !(VARIANT = 10 & taken) then
      section_returned(store[p]);
      store_remove(p);
      taken := true;
    else
      p := p + 1;
    endif;
  end;
end;

procedure return_section(j: job_t);
begin
  if VARIANT != 8 then
    take_out(j.conn, j.stream);
  endif;
  section_returned(j.sec);
end;

-- host

ruleset c: conn_t do
  rule "host sends table job"
    host_tables[c] < INSERTS & ingress_n < INGRESS_DEPTH
  ==>
  var j: job_t;
  begin
    undefine j;
    j.kind := TABLE;
    j.conn := c;
    j.seq := host_tables[c];
    ingress_push(j);
    host_tables[c] := host_tables[c] + 1;
    host_count[c] := host_count[c] + 1;
    -- data sent behind a section counts for its resume also before its record comes back
    for k: sec_t do
      if sec_where[k] = RETURNED | (VARIANT != 11 & open_section(k)) then
        if sec_conn[k] = c then
          sec_encoder_after[k] := true;
        endif;
      endif;
    endfor;
  end;
end;

ruleset c: conn_t; s: stream_t; ric: count_t do
  rule "host sends field section"
    host_sections < SECTIONS & ingress_n < INGRESS_DEPTH & !host_resubmit[c]
    & !host_cancelled[c][s]
    & ric <= host_count[c] + INSERTS - host_tables[c]
    & !(exists k: sec_t do sec_where[k] = RETURNED & sec_conn[k] = c endexists)
  ==>
  var j: job_t; k: sec_t;
  begin
    k := host_sections;
    host_sections := host_sections + 1;
    sec_conn[k] := c;
    sec_stream[k] := s;
    sec_ric[k] := ric;
    sec_gen[k] := host_gen[c];
    sec_where[k] := INGRESS;
    sec_encoder_after[k] := false;
    undefine j;
    j.kind := SECTION;
    j.conn := c;
    j.stream := s;
    j.sec := k;
    ingress_push(j);
  end;
end;

-- resume once encoder data has followed the first returned section and every
-- later section of the connection has come back or is on a cancelled stream
ruleset c: conn_t do
  rule "host resumes"
    host_resubmit[c] & ingress_n < INGRESS_DEPTH
    & (sec_encoder_after[host_first[c]] | sec_where[host_first[c]] = CANCELLED)
    & !(exists k: sec_t do
          open_section(k) & k > host_first[c] & sec_conn[k] = c
          & !host_cancelled[c][sec_stream[k]]
        endexists)
  ==>
  var j: job_t;
  begin
    undefine j;
    j.kind := RESUME;
    j.conn := c;
    ingress_push(j);
    host_resubmit[c] := false;
    undefine host_first[c];
  end;
end;

ruleset k: sec_t do
  rule "host resends returned section"
    sec_where[k] = RETURNED & ingress_n < INGRESS_DEPTH & !host_resubmit[sec_conn[k]]
    & !(exists m: sec_t do
          (VARIANT = 12 ? m > k : m < k) & sec_where[m] = RETURNED & sec_conn[m] = sec_conn[k]
        endexists)
  ==>
  var j: job_t;
  begin
    assert !(exists m: sec_t do
               open_section(m) & m > k & sec_conn[m] = sec_conn[k] & sec_stream[m] = sec_stream[k]
             endexists) "host resent a section behind a later one of its stream";
    undefine j;
    j.kind := SECTION;
    j.conn := sec_conn[k];
    j.stream := sec_stream[k];
    j.sec := k;
    ingress_push(j);
    sec_where[k] := INGRESS;
    sec_encoder_after[k] := false;
  end;
end;

ruleset c: conn_t do
  rule "host initializes connection"
    inits_left > 0 & ingress_n < INGRESS_DEPTH
  ==>
  var j: job_t;
  begin
    undefine j;
    j.kind := INIT;
    j.conn := c;
    ingress_push(j);
    inits_left := inits_left - 1;
    host_count[c] := 0;
    host_gen[c] := host_gen[c] + 1;
    host_resubmit[c] := false;
    undefine host_first[c];
    for k: sec_t do
      if sec_where[k] = RETURNED & sec_conn[k] = c then
        sec_where[k] := ABANDONED;
      endif;
    endfor;
  end;
end;

ruleset c: conn_t; s: stream_t do
  rule "host cancels stream"
    cancels_left > 0 & ingress_n < INGRESS_DEPTH
  ==>
  var j: job_t;
  begin
    undefine j;
    j.kind := CANCEL;
    j.conn := c;
    j.stream := s;
    ingress_push(j);
    cancels_left := cancels_left - 1;
    host_cancelled[c][s] := true;
    for k: sec_t do
      if sec_where[k] = RETURNED & sec_conn[k] = c & sec_stream[k] = s then
        sec_where[k] := CANCELLED;
      endif;
    endfor;
  end;
end;

-- dispatcher: ingress head

rule "dispatcher answers job of closed connection"
  ingress_n > 0
  & (ingress[0].kind = TABLE | ingress[0].kind = SECTION)
  & closed[ingress[0].conn]
  & (VARIANT = 6 | (!job_in_lanes(ingress[0].conn) & !parked_of(ingress[0].conn)))
==>
begin
  answer_closed(ingress[0]);
  ingress_pop();
end;

-- a returned section stays at the head while a section of its stream is in a lane
rule "dispatcher returns section in resubmit state"
  ingress_n > 0 & ingress[0].kind = SECTION
  & !closed[ingress[0].conn] & resubmit[ingress[0].conn]
  & !replay_waiting(ingress[0].conn)
  & (VARIANT = 9 | !stream_in_lanes(ingress[0].conn, ingress[0].stream))
==>
begin
  return_section(ingress[0]);
  ingress_pop();
end;

rule "dispatcher parks section"
  ingress_n > 0 & ingress[0].kind = SECTION
  & !closed[ingress[0].conn] & !resubmit[ingress[0].conn]
  & !table_in_lanes(ingress[0].conn) & !replay_waiting(ingress[0].conn)
  & (sec_ric[ingress[0].sec] > tm_count[ingress[0].conn]
     | parked_stream(ingress[0].conn, ingress[0].stream, store_n))
  & (store_n < SLOTS | VARIANT = 9 | !stream_in_lanes(ingress[0].conn, ingress[0].stream))
==>
var k: sec_t;
begin
  k := ingress[0].sec;
  assert sec_gen[k] = tm_gen[ingress[0].conn] "section of an earlier table reached the dispatcher";
  if store_n < SLOTS then
    store[store_n] := k;
    store_n := store_n + 1;
    sec_where[k] := PARKED;
  else
    if VARIANT != 2 then
      resubmit[ingress[0].conn] := true;
    endif;
    return_section(ingress[0]);
  endif;
  ingress_pop();
end;

ruleset l: lane_t do
  rule "dispatcher sends section to lane"
    ingress_n > 0 & ingress[0].kind = SECTION
    & !closed[ingress[0].conn] & !resubmit[ingress[0].conn]
    & !table_in_lanes(ingress[0].conn) & !replay_waiting(ingress[0].conn)
    & sec_ric[ingress[0].sec] <= tm_count[ingress[0].conn]
    & !parked_stream(ingress[0].conn, ingress[0].stream, store_n)
    & section_fits(l, ingress[0].conn, ingress[0].stream)
  ==>
  begin
    sec_where[ingress[0].sec] := LANE;
    lane_push(l, ingress[0]);
    ingress_pop();
  end;

  rule "dispatcher sends table job to lane"
    ingress_n > 0 & ingress[0].kind = TABLE
    & !closed[ingress[0].conn]
    & !section_in_lanes(ingress[0].conn) & !replay_waiting(ingress[0].conn)
    & table_fits(l, ingress[0].conn)
  ==>
  begin
    lane_push(l, ingress[0]);
    ingress_pop();
  end;
end;

rule "dispatcher initializes connection"
  ingress_n > 0 & ingress[0].kind = INIT
  & !job_in_lanes(ingress[0].conn) & !parked_of(ingress[0].conn)
==>
var c: conn_t;
begin
  c := ingress[0].conn;
  assert !writer[c] & readers[c] = 0 & pending[c] = 0 "initialize met table work";
  tm_count[c] := 0;
  tm_gen[c] := tm_gen[c] + 1;
  closed[c] := false;
  resubmit[c] := false;
  ingress_pop();
end;

rule "dispatcher cancels stream"
  ingress_n > 0 & ingress[0].kind = CANCEL
==>
var c: conn_t; s: stream_t; p: 0..SLOTS;
begin
  c := ingress[0].conn;
  s := ingress[0].stream;
  p := 0;
  while p < store_n do
    if sec_conn[store[p]] = c & sec_stream[store[p]] = s then
      sec_where[store[p]] := CANCELLED;
      store_remove(p);
    else
      p := p + 1;
    endif;
  end;
  ingress_pop();
end;

rule "dispatcher resumes connection"
  ingress_n > 0 & ingress[0].kind = RESUME
==>
begin
  resubmit[ingress[0].conn] := false;
  ingress_pop();
end;

-- dispatcher: blocked store

ruleset c: conn_t; l: lane_t do
  rule "dispatcher replays section"
    first_released(c) != -1 & !table_in_lanes(c)
    & section_fits(l, c, sec_stream[store[first_released(c)]])
  ==>
  var p: 0..SLOTS-1; k: sec_t; j: job_t;
  begin
    p := first_released(c);
    k := store[p];
    undefine j;
    j.kind := SECTION;
    j.conn := c;
    j.stream := sec_stream[k];
    j.sec := k;
    lane_push(l, j);
    sec_where[k] := LANE;
    store_remove(p);
  end;
end;

-- a purge starts once the lanes hold no job of the connection
ruleset c: conn_t do
  rule "dispatcher purges parked section"
    parked_of(c) & (VARIANT = 5 | !job_in_lanes(c))
    & (closed[c] | (ingress_n > 0 & ingress[0].kind = INIT & ingress[0].conn = c))
  ==>
  var p: 0..SLOTS;
  begin
    p := 0;
    while sec_conn[store[p]] != c do
      p := p + 1;
    end;
    section_final(store[p]);
    store_remove(p);
  end;
end;

-- lanes

ruleset l: lane_t do
  rule "lane starts job"
    lane_n[l] > 0 & lane_phase[l] = START & port_n[l] = 0
  ==>
  var c: conn_t; ric: count_t;
  begin
    c := lane_job[l][0].conn;
    if closed[c] then
      answer_closed(lane_job[l][0]);
      lane_pop(l);
    elsif lane_job[l][0].kind = TABLE then
      assert !writer[c] "two table jobs hold one connection";
      assert readers[c] = 0 "table job opened while a section reads";
      writer[c] := true;
      lane_count[l] := tm_count[c];
      if lane_count[l] > 0 then
        port_push(l, false, c, lane_count[l] - 1);
        lane_phase[l] := WAIT;
      else
        port_push(l, true, c, 0);
        pending[c] := pending[c] + 1;
        lane_count[l] := 1;
        lane_phase[l] := CLOSE;
      endif;
    else
      assert !writer[c] "section opened while a table job writes";
      assert sec_gen[lane_job[l][0].sec] = tm_gen[c] "section of an earlier table reached a lane";
      ric := sec_ric[lane_job[l][0].sec];
      assert ric <= tm_count[c] "section reads beyond the insert count";
      if ric > 0 then
        readers[c] := readers[c] + 1;
        port_push(l, false, c, ric - 1);
        lane_phase[l] := WAIT;
      else
        section_final(lane_job[l][0].sec);
        lane_pop(l);
      endif;
    endif;
  end;

  rule "lane receives word"
    ret_valid[l]
  ==>
  var c: conn_t;
  begin
    assert lane_phase[l] = WAIT "return word with no lookup waiting";
    c := lane_job[l][0].conn;
    assert ret_word[l] = tm_gen[c] + 1 "lookup returned a stale word";
    ret_valid[l] := false;
    undefine ret_word[l];
    if lane_job[l][0].kind = TABLE then
      port_push(l, true, c, lane_count[l]);
      pending[c] := pending[c] + 1;
      lane_count[l] := lane_count[l] + 1;
      lane_phase[l] := CLOSE;
    else
      readers[c] := readers[c] - 1;
      section_final(lane_job[l][0].sec);
      lane_pop(l);
    endif;
  end;

  -- an uncorrectable word ends the job with an error and closes the connection
  rule "lane receives uncorrectable word"
    ret_valid[l] & errors_left > 0
  ==>
  var c: conn_t;
  begin
    assert lane_phase[l] = WAIT "return word with no lookup waiting";
    c := lane_job[l][0].conn;
    errors_left := errors_left - 1;
    ret_valid[l] := false;
    undefine ret_word[l];
    if lane_job[l][0].kind = TABLE then
      writer[c] := false;
      table_final(c, lane_job[l][0].seq);
    else
      readers[c] := readers[c] - 1;
      section_final(lane_job[l][0].sec);
    endif;
    closed[c] := true;
    lane_pop(l);
  end;

  -- close waits for the insert writes still queued at a bank
  rule "lane closes table job"
    lane_phase[l] = CLOSE & (VARIANT = 1 | pending[lane_job[l][0].conn] = 0)
  ==>
  var c: conn_t;
  begin
    c := lane_job[l][0].conn;
    tm_count[c] := lane_count[l];
    writer[c] := false;
    table_final(c, lane_job[l][0].seq);
    lane_pop(l);
  end;

  -- a bank grants the head of a lane's request port, and lanes meet in any order
  rule "bank grants request"
    port_n[l] > 0
  ==>
  var r: request_t;
  begin
    r := port[l];
    if r.write then
      assert pending[r.conn] > 0 "insert write that the table manager did not count";
      bank_word[r.conn][r.index] := r.gen + 1;
      pending[r.conn] := pending[r.conn] - 1;
    else
      assert !ret_valid[l] "two words in one lane return register";
      ret_valid[l] := true;
      ret_word[l] := bank_word[r.conn][r.index];
    endif;
    port_pop(l);
  end;
end;

rule "everything answered"
  ingress_n = 0 & store_n = 0
  & (forall l: lane_t do lane_n[l] = 0 & port_n[l] = 0 & !ret_valid[l] endforall)
  & (forall k: sec_t do
       sec_where[k] = UNSENT | sec_where[k] = DONE
       | sec_where[k] = CANCELLED | sec_where[k] = ABANDONED
     endforall)
==>
begin
end;

startstate
begin
  for c: conn_t do
    host_tables[c] := 0;
    host_count[c] := 0;
    host_gen[c] := 0;
    host_resubmit[c] := false;
    undefine host_first[c];
    for s: stream_t do
      host_cancelled[c][s] := false;
      last_out[c][s] := -1;
    endfor;
    tables_out[c] := 0;
    closed[c] := false;
    resubmit[c] := false;
    tm_count[c] := 0;
    tm_gen[c] := 0;
    writer[c] := false;
    readers[c] := 0;
    pending[c] := 0;
    for i: index_t do
      bank_word[c][i] := 0;
    endfor;
  endfor;
  host_sections := 0;
  inits_left := INITS;
  cancels_left := CANCELS;
  errors_left := ERRORS;
  for k: sec_t do
    undefine sec_conn[k];
    undefine sec_stream[k];
    undefine sec_ric[k];
    undefine sec_gen[k];
    sec_where[k] := UNSENT;
    undefine sec_encoder_after[k];
  endfor;
  undefine ingress;
  ingress_n := 0;
  undefine store;
  store_n := 0;
  for l: lane_t do
    undefine lane_job[l];
    lane_n[l] := 0;
    lane_phase[l] := START;
    undefine lane_count[l];
      undefine port[l];
    port_n[l] := 0;
    ret_valid[l] := false;
    undefine ret_word[l];
  endfor;
end;

invariant "a table job excludes every other job of its connection"
  forall c: conn_t do
    writer[c] -> readers[c] = 0
  endforall;

invariant "no pending insert writes once a connection's table job has closed"
  forall c: conn_t do
    !table_in_lanes(c) -> pending[c] = 0 | VARIANT = 1
  endforall;

-- the collide size never fills the store, so these hold there at once
cover "parked sections taken out in the resubmit state"
  SECTIONS <= SLOTS
  | (head_returned() & resubmit[ingress[0].conn]
     & parked_stream(ingress[0].conn, ingress[0].stream, store_n)
     & !stream_in_lanes(ingress[0].conn, ingress[0].stream));

cover "parked sections taken out of a full store"
  SECTIONS <= SLOTS
  | (head_returned() & !resubmit[ingress[0].conn]
     & parked_stream(ingress[0].conn, ingress[0].stream, store_n)
     & !stream_in_lanes(ingress[0].conn, ingress[0].stream));

cover "record held behind a section of its stream"
  SECTIONS <= SLOTS
  | (head_returned() & stream_in_lanes(ingress[0].conn, ingress[0].stream));
