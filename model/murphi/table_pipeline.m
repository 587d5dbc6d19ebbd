const
  LANES: 2;
  CONNS: 2;
  BANKS: 2;
  RING: 3;
  CAPACITY: 5;
  OVERHEAD: 1;
  SLOTS: 2;
  MAXCOUNT: 3;
  -- connection 1 mostly loads the banks
  MAXCOUNT1: 1;
  MAXWORDS: 2;
  EXPECT_DEPTH: 2;

  -- word and slot-row upsets in one run
  UPSETS: 0;
  -- 1: an upset slot row fails parity, 2: it also names another row of the bank
  ROW_UPSETS: 0;
  -- first ring word of connection 1
  START1: 0;
  -- 0: each lane opens its own connection once and never closes it
  TAKEOVERS: 1;
  RESIZES: 1;

  -- 0 is the design, every other value breaks one rule
  VARIANT: 0;

type
  lane_t: 0..LANES-1;
  conn_t: 0..CONNS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..RING-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..MAXCOUNT-1;
  count_t: 0..MAXCOUNT;
  off_t: 0..MAXWORDS-1;
  words_t: 0..MAXWORDS;
  size_t: 0..CAPACITY;
  -- 0 never written, else 1 + id * MAXWORDS + offset of the word's origin
  data_t: 0..MAXCOUNT*MAXWORDS;

  action_t: enum { IDLE, LOOKUP0, INSERT1, CLOSE, OPEN0, OPEN1, LOOKUP1, INSERT2, COPY0, COPY1, RESIZE };
  op_kind_t: enum { LK, INSW, COMMIT, SIZE };

  op_t: record
    kind: op_kind_t;
    entry: id_t;
    data: data_t;
    offset: off_t;
    words: words_t;
    written: boolean;
  end;

  gen_t: record
    write: boolean;
    start: word_t;
    words: words_t;
    offset: off_t;
    data: data_t;
  end;

  request_t: record
    write: boolean;
    conn: conn_t;
    word: word_t;
    data: data_t;
  end;

  bank_reg_t: record
    lane: lane_t;
    write: boolean;
    conn: conn_t;
    word: word_t;
    data: data_t;
  end;

  return_t: record
    lane: lane_t;
    data: data_t;
  end;

  -- the row is kept only for a faulty word
  read_t: record
    lane: lane_t;
    data: data_t;
    fault: boolean;
    conn: conn_t;
    word: word_t;
  end;

var
  -- reference table per connection, updated in program order by the lane that owns it
  ref_oldest: array[conn_t] of count_t;
  ref_count: array[conn_t] of count_t;
  ref_size: array[conn_t] of size_t;
  ref_max: array[conn_t] of size_t;
  ref_words: array[conn_t] of array[id_t] of words_t;
  ref_data: array[conn_t] of array[id_t] of array[off_t] of data_t;

  -- pointer file
  pf_oldest: array[conn_t] of count_t;
  pf_count: array[conn_t] of count_t;
  pf_size: array[conn_t] of size_t;
  pf_max: array[conn_t] of size_t;
  pf_wp: array[conn_t] of word_t;

  -- descriptors (all connections share one macro) and data banks
  desc_entry: array[conn_t] of array[slot_t] of id_t;
  desc_start: array[conn_t] of array[slot_t] of word_t;
  desc_words: array[conn_t] of array[slot_t] of words_t;
  ring: array[conn_t] of array[word_t] of data_t;
  ring_error: array[conn_t] of array[word_t] of boolean;
  upsets: 0..UPSETS;

  -- lanes
  owner: array[conn_t] of boolean;
  lane_open: array[lane_t] of boolean;
  lane_conn: array[lane_t] of conn_t;
  expect: array[lane_t] of array[0..EXPECT_DEPTH-1] of data_t;
  expect_n: array[lane_t] of 0..EXPECT_DEPTH;
  insert_left: array[lane_t] of words_t;
  insert_words: array[lane_t] of words_t;
  insert_entry: array[lane_t] of id_t;
  insert_copy: array[lane_t] of boolean;
  copy_source: array[lane_t] of id_t;
  copy_buffer: array[lane_t] of array[off_t] of data_t;
  copy_n: array[lane_t] of words_t;

  -- table manager state of each lane's connection, in flops
  tm_oldest: array[lane_t] of count_t;
  tm_count: array[lane_t] of count_t;
  tm_size: array[lane_t] of size_t;
  tm_max: array[lane_t] of size_t;
  tm_wp: array[lane_t] of word_t;
  tm_start: array[lane_t] of word_t;
  pending: array[conn_t] of 0..2;

  -- pipeline: edge 1 translation, edge 2 descriptor read, edge 3 request port
  stage1_valid: array[lane_t] of boolean;
  stage1: array[lane_t] of op_t;
  stage2_valid: array[lane_t] of boolean;
  stage2: array[lane_t] of gen_t;
  port_valid: array[lane_t] of array[0..1] of boolean;
  port: array[lane_t] of array[0..1] of request_t;

  -- edge 4 bank port, edge 5 data read, edge 6 return register, edge 7 lane return register
  bank_valid: array[bank_t] of boolean;
  bank_reg: array[bank_t] of bank_reg_t;
  read_valid: array[bank_t] of boolean;
  read_reg: array[bank_t] of read_t;
  return_valid: array[bank_t] of boolean;
  return_reg: array[bank_t] of return_t;
  lane_return_valid: array[lane_t] of boolean;
  lane_return: array[lane_t] of data_t;

  -- write-back slot of each bank
  writeback_valid: array[bank_t] of boolean;
  writeback_conn: array[bank_t] of conn_t;
  writeback_word: array[bank_t] of word_t;
  writeback_data: array[bank_t] of data_t;
  writeback_bad: array[bank_t] of boolean;

  -- round robin
  bank_priority: array[bank_t] of lane_t;
  desc_priority: lane_t;

function bank_of(c: conn_t; w: word_t): bank_t;
begin
  return (w + c) % BANKS;
end;

function slot_of(e: id_t): slot_t;
begin
  return e % SLOTS;
end;

function data_of(e: id_t; k: off_t): data_t;
begin
  return 1 + e * MAXWORDS + k;
end;

function lane_idle(l: lane_t): boolean;
begin
  return !stage1_valid[l] & !stage2_valid[l] & !port_valid[l][0] & !port_valid[l][1]
         & expect_n[l] = 0 & insert_left[l] = 0 & !lane_return_valid[l]
         & !(exists b: bank_t do
               (bank_valid[b] & bank_reg[b].lane = l)
               | (read_valid[b] & read_reg[b].lane = l)
               | (return_valid[b] & return_reg[b].lane = l)
             endexists);
end;

function limit(c: conn_t): count_t;
begin
  if c = 0 then
    return MAXCOUNT;
  endif;
  return MAXCOUNT1;
end;

-- actions a lane may take this cycle
function allowed(l: lane_t; a: action_t): boolean;
var c: conn_t;
begin
  if a = IDLE then
    return true;
  endif;
  if a = OPEN0 | a = OPEN1 then
    if a = OPEN0 then
      c := 0;
    else
      c := 1;
    endif;
    return !lane_open[l] & !owner[c];
  endif;
  if !lane_open[l] | insert_left[l] > 0 then
    return false;
  endif;
  c := lane_conn[l];
  switch a
  case CLOSE:
    return lane_idle(l) & pending[c] = 0;
  case LOOKUP0:
    return ref_count[c] > ref_oldest[c]
           & expect_n[l] + ref_words[c][ref_count[c] - 1] <= EXPECT_DEPTH;
  case LOOKUP1:
    return ref_count[c] >= ref_oldest[c] + 2
           & expect_n[l] + ref_words[c][ref_count[c] - 2] <= EXPECT_DEPTH;
  case COPY0:
    return ref_count[c] > ref_oldest[c] & ref_count[c] < limit(c) & expect_n[l] = 0
           & ref_words[c][ref_count[c] - 1] + OVERHEAD <= ref_max[c];
  case COPY1:
    return ref_count[c] >= ref_oldest[c] + 2 & ref_count[c] < limit(c) & expect_n[l] = 0
           & ref_words[c][ref_count[c] - 2] + OVERHEAD <= ref_max[c];
  case INSERT1:
    return ref_count[c] < limit(c) & 1 + OVERHEAD <= ref_max[c];
  case INSERT2:
    return ref_count[c] < limit(c) & 2 + OVERHEAD <= ref_max[c];
  case RESIZE:
    return true;
  else
    return false;
  endswitch;
end;

-- reference table

procedure ref_evict(c: conn_t; room: size_t);
begin
  while ref_size[c] + room > ref_max[c] do
    ref_size[c] := ref_size[c] - ref_words[c][ref_oldest[c]] - OVERHEAD;
    ref_oldest[c] := ref_oldest[c] + 1;
  end;
end;

procedure ref_insert(c: conn_t; l: lane_t);
var e: id_t;
begin
  e := ref_count[c];
  ref_evict(c, insert_words[l] + OVERHEAD);
  ref_words[c][e] := insert_words[l];
  for k: off_t do
    if k < insert_words[l] then
      if insert_copy[l] then
        ref_data[c][e][k] := ref_data[c][copy_source[l]][k];
      else
        ref_data[c][e][k] := data_of(e, k);
      endif;
    endif;
  endfor;
  ref_count[c] := e + 1;
  ref_size[c] := ref_size[c] + insert_words[l] + OVERHEAD;
end;

procedure expect_push(l: lane_t; d: data_t);
begin
  expect[l][expect_n[l]] := d;
  expect_n[l] := expect_n[l] + 1;
end;

procedure expect_pop(l: lane_t);
begin
  for i := 0 to EXPECT_DEPTH-2 do
    if i + 1 < expect_n[l] then
      expect[l][i] := expect[l][i+1];
    endif;
  endfor;
  undefine expect[l][expect_n[l] - 1];
  expect_n[l] := expect_n[l] - 1;
end;

procedure stage1_load(l: lane_t; kind: op_kind_t);
begin
  undefine stage1[l];
  stage1[l].kind := kind;
  stage1_valid[l] := true;
end;

-- edge 1: a lane's next operation, translated from the state in flops
procedure issue(l: lane_t; a: action_t);
var c: conn_t; e: id_t; r: 0..1;
begin
  if a = OPEN0 | a = OPEN1 then
    if a = OPEN0 then
      c := 0;
    else
      c := 1;
    endif;
    owner[c] := true;
    lane_open[l] := true;
    lane_conn[l] := c;
    tm_oldest[l] := pf_oldest[c];
    tm_count[l] := pf_count[c];
    tm_size[l] := pf_size[c];
    tm_max[l] := pf_max[c];
    tm_wp[l] := pf_wp[c];
    tm_start[l] := pf_wp[c];
    return;
  endif;
  c := lane_conn[l];
  if a = CLOSE then
    pf_oldest[c] := tm_oldest[l];
    pf_count[c] := tm_count[l];
    pf_size[c] := tm_size[l];
    pf_max[c] := tm_max[l];
    pf_wp[c] := tm_wp[l];
    owner[c] := false;
    lane_open[l] := false;
    undefine lane_conn[l];
    undefine tm_oldest[l];
    undefine tm_count[l];
    undefine tm_size[l];
    undefine tm_max[l];
    undefine tm_wp[l];
    undefine tm_start[l];
    return;
  endif;
  if a = RESIZE then
    if ref_max[c] = CAPACITY then
      ref_max[c] := CAPACITY - 2;
    else
      ref_max[c] := CAPACITY;
    endif;
    ref_evict(c, 0);
    stage1_load(l, SIZE);
    tm_max[l] := ref_max[c];
    return;
  endif;
  if a = INSERT1 | a = INSERT2 then
    insert_copy[l] := false;
    insert_entry[l] := ref_count[c];
    if a = INSERT1 then
      insert_words[l] := 1;
    else
      insert_words[l] := 2;
    endif;
    insert_left[l] := insert_words[l];
    return;
  endif;

  -- lookup, alone or as the source of a copy
  if a = LOOKUP0 | a = COPY0 then
    r := 0;
  else
    r := 1;
  endif;
  e := ref_count[c] - 1 - r;
  for k: off_t do
    if k < ref_words[c][e] then
      expect_push(l, ref_data[c][e][k]);
    endif;
  endfor;
  stage1_load(l, LK);
  assert tm_count[l] >= 1 + r & tm_count[l] - 1 - r >= tm_oldest[l] "translation outside the table";
  stage1[l].entry := tm_count[l] - 1 - r;
  if a = COPY0 | a = COPY1 then
    insert_copy[l] := true;
    copy_source[l] := e;
    insert_entry[l] := ref_count[c];
    insert_words[l] := ref_words[c][e];
    insert_left[l] := insert_words[l];
    copy_n[l] := 0;
  endif;
end;

-- insert words follow the literal or the returned source words, then the commit
procedure insert_step(l: lane_t);
var c: conn_t; k: off_t;
begin
  c := lane_conn[l];
  if insert_left[l] = 0 | stage1_valid[l] then
    return;
  endif;
  k := insert_words[l] - insert_left[l];
  if insert_copy[l] & copy_n[l] <= k then
    return;
  endif;
  stage1_load(l, INSW);
  stage1[l].offset := k;
  if insert_copy[l] then
    stage1[l].data := copy_buffer[l][k];
  else
    stage1[l].data := data_of(insert_entry[l], k);
  endif;
  insert_left[l] := insert_left[l] - 1;
  if insert_left[l] = 0 then
    ref_insert(c, l);
    undefine copy_buffer[l];
    copy_n[l] := 0;
  endif;
end;

procedure commit_step(l: lane_t);
begin
  stage1_load(l, COMMIT);
  stage1[l].entry := insert_entry[l];
  stage1[l].words := insert_words[l];
  stage1[l].written := false;
end;

-- stage 1 ops that need the descriptor macro this cycle
function wants_desc(l: lane_t): boolean;
begin
  if !stage1_valid[l] then
    return false;
  endif;
  switch stage1[l].kind
  case LK:
    return !stage2_valid[l];
  case COMMIT:
    return true;
  case SIZE:
    return tm_size[l] > tm_max[l];
  else
    return false;
  endswitch;
end;

-- one eviction: read the oldest descriptor for its size
procedure evict_one(l: lane_t);
var c: conn_t; s: slot_t;
begin
  c := lane_conn[l];
  s := slot_of(tm_oldest[l]);
  assert desc_entry[c][s] = tm_oldest[l] "eviction read the descriptor of another entry";
  tm_size[l] := tm_size[l] - desc_words[c][s] - OVERHEAD;
  tm_oldest[l] := tm_oldest[l] + 1;
end;

ruleset a0: action_t; a1: action_t do
  rule "core cycle"
    -- lane 1 only loads the banks and takes connections over
    (a1 = IDLE | a1 = LOOKUP0 | a1 = INSERT1 | a1 = CLOSE | a1 = OPEN0 | a1 = OPEN1)
    & allowed(0, a0) & allowed(1, a1) & !(a0 = a1 & (a0 = OPEN0 | a0 = OPEN1))
    & (TAKEOVERS = 1 | (a0 != CLOSE & a0 != OPEN1 & a1 != CLOSE & a1 != OPEN0))
    & (RESIZES = 1 | a0 != RESIZE)
  ==>
  var
    winner: lane_t;
    found: boolean;
    c: conn_t;
    s: slot_t;
    hits: 0..BANKS;
    desc_winner: lane_t;
    desc_found: boolean;
    pick: 0..1;
    need: size_t;
    full: boolean;
    bad: boolean;
    drain: boolean;
    supersede: boolean;
    clocked: boolean;
    correction: boolean;
    write_row: boolean;
    held: boolean;
    load: boolean;
    lost: boolean;
    pulse: boolean;
    holds: boolean;
    row_conn: conn_t;
    row_word: word_t;
    value: data_t;
    faulty: array[conn_t] of array[word_t] of boolean;
    touched: array[conn_t] of array[word_t] of boolean;
  begin
    -- lane consumes its return register
    for l: lane_t do
      if lane_return_valid[l] then
        assert expect_n[l] > 0 "return word with no lookup waiting";
        assert lane_return[l] = expect[l][0] "lookup returned a stale or wrong word";
        if insert_copy[l] & copy_n[l] < insert_words[l] then
          copy_buffer[l][copy_n[l]] := lane_return[l];
          copy_n[l] := copy_n[l] + 1;
        endif;
        expect_pop(l);
        lane_return_valid[l] := false;
        undefine lane_return[l];
      endif;
    endfor;

    -- edge 7: return registers to lane return registers
    for l: lane_t do
      hits := 0;
      for bb: bank_t do
        if return_valid[bb] & return_reg[bb].lane = l then
          hits := hits + 1;
          lane_return[l] := return_reg[bb].data;
        endif;
      endfor;
      assert hits <= 1 "two words into one lane return register in one cycle";
      lane_return_valid[l] := hits = 1;
    endfor;

    -- edge 6: decode into the return register
    for bb: bank_t do
      return_valid[bb] := read_valid[bb];
      if read_valid[bb] then
        return_reg[bb].lane := read_reg[bb].lane;
        return_reg[bb].data := read_reg[bb].data;
      else
        undefine return_reg[bb];
      endif;
    endfor;

    -- write-back slots, from each bank's state at the start of the cycle
    -- a run without upsets never fills a slot, so it skips them and keeps the speed of the release 1.1 model
    if UPSETS > 0 then
      for cc: conn_t do
        for ww: word_t do
          faulty[cc][ww] := ring_error[cc][ww];
          touched[cc][ww] := false;
        endfor;
      endfor;

      for bb: bank_t do
        full := writeback_valid[bb];
        bad := writeback_bad[bb];
        drain := full & !bank_valid[bb];
        supersede := false;
        if full & bank_valid[bb] then
          if bank_reg[bb].write & bank_reg[bb].conn = writeback_conn[bb] & bank_reg[bb].word = writeback_word[bb] then
            supersede := VARIANT != 4;
          endif;
        endif;

        -- corrected word of the read in the previous cycle
        correction := false;
        write_row := false;
        held := false;
        load := false;
        lost := false;
        if read_valid[bb] then
          correction := read_reg[bb].fault;
        endif;
        if correction then
          row_conn := read_reg[bb].conn;
          row_word := read_reg[bb].word;
          value := read_reg[bb].data;
          if bank_valid[bb] then
            write_row := bank_reg[bb].write & bank_reg[bb].conn = row_conn & bank_reg[bb].word = row_word;
          endif;
          if full then
            held := writeback_conn[bb] = row_conn & writeback_word[bb] = row_word;
          endif;
          if !((write_row & VARIANT != 5) | held) then
            if !full | drain then
              load := true;
            else
              lost := true;
            endif;
          endif;
        endif;

        -- drain
        pulse := lost;
        if drain then
          if !bad | VARIANT = 7 then
            assert ring[writeback_conn[bb]][writeback_word[bb]] = writeback_data[bb] "write-back wrote over a newer word";
            ring[writeback_conn[bb]][writeback_word[bb]] := writeback_data[bb];
            ring_error[writeback_conn[bb]][writeback_word[bb]] := false;
            touched[writeback_conn[bb]][writeback_word[bb]] := true;
          else
            pulse := true;
          endif;
        endif;

        -- a supersede of a slot whose row fails parity is counted, since the upset row can hide the word that needs it
        if supersede & bad then
          pulse := VARIANT != 8;
        endif;

        -- slot flops, on the macro's gated clock in variant 6
        clocked := VARIANT != 6 | bank_valid[bb] | full;
        if clocked then
          if load then
            writeback_valid[bb] := true;
            writeback_conn[bb] := row_conn;
            writeback_word[bb] := row_word;
            writeback_data[bb] := value;
            writeback_bad[bb] := false;
          elsif drain | supersede then
            writeback_valid[bb] := false;
            undefine writeback_conn[bb];
            undefine writeback_word[bb];
            undefine writeback_data[bb];
            writeback_bad[bb] := false;
          endif;
        endif;

        -- port rule of the dropped count
        holds := false;
        if correction & writeback_valid[bb] then
          holds := writeback_conn[bb] = row_conn & writeback_word[bb] = row_word;
        endif;
        assert pulse = ((correction & !write_row & !held & full & !drain) | ((drain | supersede) & bad))
          "dropped write-back count against the port rule";
        if correction & !write_row & !held & (!full | drain) then
          assert holds & writeback_data[bb] = value "correction not loaded into a free slot";
        endif;
        if correction & write_row & !held then
          assert !holds "correction loaded over a granted write to its row";
        endif;
      endfor;
    endif;

    -- edge 5: the macro reads or writes
    for bb: bank_t do
      read_valid[bb] := false;
      undefine read_reg[bb];
      if bank_valid[bb] then
        if bank_reg[bb].write then
          ring[bank_reg[bb].conn][bank_reg[bb].word] := bank_reg[bb].data;
          ring_error[bank_reg[bb].conn][bank_reg[bb].word] := false;
          touched[bank_reg[bb].conn][bank_reg[bb].word] := true;
        else
          read_valid[bb] := true;
          read_reg[bb].lane := bank_reg[bb].lane;
          read_reg[bb].data := ring[bank_reg[bb].conn][bank_reg[bb].word];
          read_reg[bb].fault := ring_error[bank_reg[bb].conn][bank_reg[bb].word];
          if read_reg[bb].fault then
            read_reg[bb].conn := bank_reg[bb].conn;
            read_reg[bb].word := bank_reg[bb].word;
          endif;
        endif;
      endif;
      bank_valid[bb] := false;
      undefine bank_reg[bb];
    endfor;

    if UPSETS > 0 then
      for cc: conn_t do
        for ww: word_t do
          assert !faulty[cc][ww] | ring_error[cc][ww] | touched[cc][ww] "error flag cleared without a write";
        endfor;
      endfor;
    endif;

    -- edge 4: round robin per bank among the lanes' port registers
    for bb: bank_t do
      found := false;
      for i := 0 to LANES-1 do
        if !found then
          winner := (bank_priority[bb] + i) % LANES;
          for p := 0 to 1 do
            if !found & port_valid[winner][p] & (p = 0 | VARIANT = 2) then
              if bank_of(port[winner][p].conn, port[winner][p].word) = bb then
                found := true;
                pick := p;
              endif;
            endif;
          endfor;
        endif;
      endfor;
      if found then
        bank_valid[bb] := true;
        bank_reg[bb].lane := winner;
        bank_reg[bb].write := port[winner][pick].write;
        bank_reg[bb].conn := port[winner][pick].conn;
        bank_reg[bb].word := port[winner][pick].word;
        if port[winner][pick].write then
          bank_reg[bb].data := port[winner][pick].data;
          pending[port[winner][pick].conn] := pending[port[winner][pick].conn] - 1;
        endif;
        if pick = 0 & port_valid[winner][1] then
          port[winner][0] := port[winner][1];
          port_valid[winner][1] := false;
          undefine port[winner][1];
        else
          port_valid[winner][pick] := false;
          undefine port[winner][pick];
        endif;
        bank_priority[bb] := (winner + 1) % LANES;
      endif;
    endfor;

    -- edge 3: word requests into the lane's port register, which holds until granted
    for l: lane_t do
      if VARIANT = 1 & stage1_valid[l] & !port_valid[l][0] & stage2_valid[l] then
        if stage1[l].kind = INSW & !stage2[l].write then
          -- variant: the insert word passes the lookup words still in stage 2
          c := lane_conn[l];
          port_valid[l][0] := true;
          port[l][0].write := true;
          port[l][0].conn := c;
          port[l][0].word := (tm_start[l] + stage1[l].offset) % RING;
          port[l][0].data := stage1[l].data;
          pending[c] := pending[c] + 1;
          stage1_valid[l] := false;
          undefine stage1[l];
        endif;
      endif;
      if stage2_valid[l] & (!port_valid[l][0] | (VARIANT = 2 & !port_valid[l][1])) then
        if !port_valid[l][0] then
          pick := 0;
        else
          pick := 1;
        endif;
        c := lane_conn[l];
        port_valid[l][pick] := true;
        port[l][pick].write := stage2[l].write;
        port[l][pick].conn := c;
        port[l][pick].word := (stage2[l].start + stage2[l].offset) % RING;
        if stage2[l].write then
          port[l][pick].data := stage2[l].data;
          pending[c] := pending[c] + 1;
          stage2_valid[l] := false;
          undefine stage2[l];
        else
          undefine port[l][pick].data;
          if stage2[l].offset + 1 = stage2[l].words then
            stage2_valid[l] := false;
            undefine stage2[l];
          else
            stage2[l].offset := stage2[l].offset + 1;
          endif;
        endif;
      endif;
    endfor;

    -- edge 2: descriptor macro, round robin among lanes
    desc_found := false;
    for i := 0 to LANES-1 do
      if !desc_found & wants_desc((desc_priority + i) % LANES) then
        desc_found := true;
        desc_winner := (desc_priority + i) % LANES;
      endif;
    endfor;
    if desc_found then
      desc_priority := (desc_winner + 1) % LANES;
    endif;

    for l: lane_t do
      if stage1_valid[l] then
        c := lane_conn[l];
        switch stage1[l].kind
        case LK:
          if desc_found & desc_winner = l then
            s := slot_of(stage1[l].entry);
            assert desc_entry[c][s] = stage1[l].entry "lookup read the descriptor of another entry";
            stage2_valid[l] := true;
            stage2[l].write := false;
            stage2[l].start := desc_start[c][s];
            stage2[l].words := desc_words[c][s];
            stage2[l].offset := 0;
            undefine stage2[l].data;
            stage1_valid[l] := false;
            undefine stage1[l];
          endif;
        case INSW:
          if !stage2_valid[l] then
            stage2_valid[l] := true;
            stage2[l].write := true;
            stage2[l].start := tm_start[l];
            stage2[l].words := 1;
            stage2[l].offset := stage1[l].offset;
            stage2[l].data := stage1[l].data;
            stage1_valid[l] := false;
            undefine stage1[l];
          endif;
        case COMMIT:
          if desc_found & desc_winner = l then
            need := stage1[l].words + OVERHEAD;
            if tm_size[l] + need > tm_max[l] & (VARIANT != 3 | stage1[l].written) then
              evict_one(l);
            elsif !stage1[l].written then
              s := slot_of(stage1[l].entry);
              desc_entry[c][s] := stage1[l].entry;
              desc_start[c][s] := tm_start[l];
              desc_words[c][s] := stage1[l].words;
              stage1[l].written := true;
              if VARIANT != 3 then
                tm_count[l] := tm_count[l] + 1;
                tm_size[l] := tm_size[l] + need;
                tm_wp[l] := (tm_start[l] + stage1[l].words) % RING;
                tm_start[l] := tm_wp[l];
                stage1_valid[l] := false;
                undefine stage1[l];
              endif;
            else
              tm_count[l] := tm_count[l] + 1;
              tm_size[l] := tm_size[l] + need;
              tm_wp[l] := (tm_start[l] + stage1[l].words) % RING;
              tm_start[l] := tm_wp[l];
              stage1_valid[l] := false;
              undefine stage1[l];
            endif;
          endif;
        case SIZE:
          if tm_size[l] > tm_max[l] then
            if desc_found & desc_winner = l then
              evict_one(l);
            endif;
          else
            stage1_valid[l] := false;
            undefine stage1[l];
          endif;
        endswitch;
      endif;
    endfor;

    -- edge 1: the lane's next operation
    for l: lane_t do
      if lane_open[l] & insert_left[l] > 0 then
        insert_step(l);
      elsif lane_open[l] & !stage1_valid[l] & insert_words[l] > 0 then
        commit_step(l);
        insert_words[l] := 0;
        undefine insert_entry[l];
        insert_copy[l] := false;
        undefine copy_source[l];
      endif;
    endfor;
    if a0 != IDLE & (a0 = OPEN0 | a0 = OPEN1 | a0 = CLOSE | !stage1_valid[0]) & insert_words[0] = 0 then
      issue(0, a0);
    endif;
    if a1 != IDLE & (a1 = OPEN0 | a1 = OPEN1 | a1 = CLOSE | !stage1_valid[1]) & insert_words[1] = 0 then
      issue(1, a1);
    endif;
  end;
end;

startstate
begin
  for c: conn_t do
    ref_oldest[c] := 0;
    ref_count[c] := 0;
    ref_size[c] := 0;
    ref_max[c] := CAPACITY;
    undefine ref_words[c];
    undefine ref_data[c];
    pf_oldest[c] := 0;
    pf_count[c] := 0;
    pf_size[c] := 0;
    pf_max[c] := CAPACITY;
    if c = 1 then
      pf_wp[c] := START1;
    else
      pf_wp[c] := 0;
    endif;
    undefine desc_entry[c];
    undefine desc_start[c];
    undefine desc_words[c];
    for w: word_t do
      ring[c][w] := 0;
      ring_error[c][w] := false;
    endfor;
    owner[c] := false;
    pending[c] := 0;
  endfor;
  for l: lane_t do
    lane_open[l] := false;
    undefine lane_conn[l];
    undefine expect[l];
    expect_n[l] := 0;
    insert_left[l] := 0;
    insert_words[l] := 0;
    undefine insert_entry[l];
    insert_copy[l] := false;
    undefine copy_source[l];
    undefine copy_buffer[l];
    copy_n[l] := 0;
    undefine tm_oldest[l];
    undefine tm_count[l];
    undefine tm_size[l];
    undefine tm_max[l];
    undefine tm_wp[l];
    undefine tm_start[l];
    stage1_valid[l] := false;
    undefine stage1[l];
    stage2_valid[l] := false;
    undefine stage2[l];
    port_valid[l][0] := false;
    port_valid[l][1] := false;
    undefine port[l];
    lane_return_valid[l] := false;
    undefine lane_return[l];
  endfor;
  for bb: bank_t do
    bank_valid[bb] := false;
    undefine bank_reg[bb];
    read_valid[bb] := false;
    undefine read_reg[bb];
    return_valid[bb] := false;
    undefine return_reg[bb];
    bank_priority[bb] := 0;
    writeback_valid[bb] := false;
    undefine writeback_conn[bb];
    undefine writeback_word[bb];
    undefine writeback_data[bb];
    writeback_bad[bb] := false;
  endfor;
  desc_priority := 0;
  upsets := 0;
end;

-- upsets arrive between cycles, one word or slot row at a time
ruleset c: conn_t; w: word_t do
  rule "word upset"
    upsets < UPSETS & !ring_error[c][w] & ring[c][w] != 0
  ==>
  begin
    ring_error[c][w] := true;
    upsets := upsets + 1;
  end;
end;

ruleset bb: bank_t do
  rule "slot parity upset"
    ROW_UPSETS = 1 & upsets < UPSETS & writeback_valid[bb] & !writeback_bad[bb]
  ==>
  begin
    writeback_bad[bb] := true;
    upsets := upsets + 1;
  end;
end;

ruleset bb: bank_t; c: conn_t; w: word_t do
  rule "slot row upset"
    ROW_UPSETS = 2 & upsets < UPSETS & writeback_valid[bb] & !writeback_bad[bb]
    & bank_of(c, w) = bb & !(writeback_conn[bb] = c & writeback_word[bb] = w)
  ==>
  begin
    writeback_conn[bb] := c;
    writeback_word[bb] := w;
    writeback_bad[bb] := true;
    upsets := upsets + 1;
  end;
end;

invariant "a connection's table state has one owner"
  forall c: conn_t do
    owner[c] = (exists l: lane_t do lane_open[l] & lane_conn[l] = c endexists)
  endforall
  & !(lane_open[0] & lane_open[1] & lane_conn[0] = lane_conn[1]);

invariant "stored words fit the ring"
  forall c: conn_t do
    ref_size[c] <= ref_max[c]
  endforall;
