const
  -- row 0 is the checked connection, with psn[1] picking one of two words, each
  -- in its own bank; row 1 is a neighbour whose nacks claim bank 0 in s1 and a
  -- node from s0 to s2, where they are dropped, and whose bits are not kept
  PSNS : 8;
  BITS : 4;
  WORDS : 2;
  WINDOW : 2;
  QUEUES : 1;
  NODES : 3;
  FETCH_DEPTH : 2;
  CLEAR_DEPTH : 2;

  -- rule switches, all true for the rules as decided
  RESERVE_AT_S0 : true;
  CLEAR_WAIT_RULE : true;
  CLEAR_AFTER_SET : true;
  MASKED_FORWARDING : true;
  DEQUEUE_STATE_FORWARDING : true;

  NACK_CHOICES : 4;
  WUPD_CHOICES : 6;

type
  psn_t : 0..PSNS-1;
  distance_t : 0..PSNS;
  bit_t : 0..BITS-1;
  word_t : 0..WORDS-1;
  row_t : 0..1;
  node_id : 0..NODES-1;
  node_count : 0..NODES;
  queue_id : 0..QUEUES-1;
  kind_t : enum { NACK, OPEN, SENT, ACK, CLOSE };
  word_value : array [0..1] of boolean;
  owner_count_t : array [psn_t] of 0..16;

  state_t : record
    open : boolean;
    una : psn_t;
    nxt : psn_t;
  end;

  -- reopened and passed are checker fields (an open applied, or an ack passed
  -- the psn, since the nack was checked) and no part of the rules
  item_t : record
    valid : boolean;
    row : row_t;
    psn : psn_t;
    word : word_t;
    class : queue_id;
    stale : boolean;
    reopened : boolean;
    passed : boolean;
  end;

  op_t : record
    valid : boolean;
    kind : kind_t;
    value : psn_t;
    nack : item_t;
    waited : 0..2;
    state_read : state_t;
    bitmap_read : array [word_t] of word_value;
    enqueue : boolean;
  end;

  dequeue_t : record
    item : item_t;
    node : node_id;
    returned : boolean;
    waited : 0..1;
    state_read : state_t;
    early_write : boolean;
    early_state : state_t;
  end;

  clear_t : record
    item : item_t;
    waited : 0..1;
    read : word_value;
  end;

  -- the value of last cycle's write is the macro's word, so only its address is
  -- kept
  write_t : record
    valid : boolean;
    row : row_t;
    window_update : boolean;
  end;

  queue_t : record
    head : node_id;
    tail : node_id;
    count : node_count;
    order : array [0..NODES-1] of node_id;
  end;

var
  -- transmit engine of row 0
  sender_open : boolean;
  sender_una : psn_t;
  sender_nxt : psn_t;

  -- macros and flops of the slice
  state : state_t;
  state_write_valid : boolean;
  state_write : state_t;
  bitmap : array [bit_t] of boolean;
  last_write : array [word_t] of write_t;
  entry : array [node_id] of item_t;
  next : array [node_id] of node_id;
  free : array [node_id] of boolean;
  reserved : node_count;
  queue : array [queue_id] of queue_t;
  pointer : queue_id;

  -- nack and window pipeline
  nack_ready : boolean;
  s0_nack : op_t;
  s0_wupd : op_t;
  s1 : op_t;
  s2 : op_t;
  s3 : op_t;

  -- dequeue pipeline and clears
  d1 : dequeue_t;
  d1_valid : boolean;
  d2 : dequeue_t;
  d2_valid : boolean;
  d3 : dequeue_t;
  d3_valid : boolean;
  clear_fifo : array [0..CLEAR_DEPTH-1] of clear_t;
  clear_count : 0..CLEAR_DEPTH;
  clear_write_valid : boolean;
  clear_write : clear_t;
  fetch_count : 0..FETCH_DEPTH;

  -- checker flag: a node came back into the window after an ack passed it
  wrapped : boolean;

-- psn arithmetic

function distance(low : psn_t; high : psn_t) : distance_t;
begin
  return (high + PSNS - low) % PSNS;
end;

function in_window(view : state_t; psn : psn_t) : boolean;
begin
  return view.open & distance(view.una, psn) < distance(view.una, view.nxt);
end;

function word_of(psn : psn_t) : word_t;
begin
  return (psn % BITS) / 2;
end;

procedure count_owner(var count : owner_count_t; item : item_t);
begin
  if item.valid & item.row = 0 & !item.reopened & !item.passed then
    count[item.psn] := count[item.psn] + 1;
  end;
end;

function owners() : owner_count_t;
var
  count : owner_count_t;
begin
  for p : psn_t do
    count[p] := 0;
  end;
  for n : node_id do
    if !free[n] & !isundefined(entry[n].valid) then
      count_owner(count, entry[n]);
    end;
  end;
  if s3.valid & s3.kind = NACK & s3.enqueue then
    count_owner(count, s3.nack);
  end;
  if d1_valid then count_owner(count, d1.item); end;
  if d2_valid then count_owner(count, d2.item); end;
  if d3_valid then count_owner(count, d3.item); end;
  for i : 0..CLEAR_DEPTH-1 do
    if i < clear_count then
      count_owner(count, clear_fifo[i].item);
    end;
  end;
  if clear_write_valid then
    count_owner(count, clear_write.item);
  end;
  return count;
end;

function unwrapped(item : item_t) : boolean;
begin
  return !(item.valid & item.row = 0 & item.passed & in_window(state, item.psn));
end;

function wrap_free() : boolean;
begin
  for n : node_id do
    if !free[n] & !isundefined(entry[n].valid) then
      if !unwrapped(entry[n]) then return false; end;
    end;
  end;
  if s3.valid & s3.kind = NACK then
    if !unwrapped(s3.nack) then return false; end;
  end;
  if d1_valid then
    if !unwrapped(d1.item) then return false; end;
  end;
  if d2_valid then
    if !unwrapped(d2.item) then return false; end;
  end;
  if d3_valid then
    if !unwrapped(d3.item) then return false; end;
  end;
  for i : 0..CLEAR_DEPTH-1 do
    if i < clear_count then
      if !unwrapped(clear_fifo[i].item) then return false; end;
    end;
  end;
  if clear_write_valid then
    if !unwrapped(clear_write.item) then return false; end;
  end;
  return true;
end;

function ownership_holds() : boolean;
var
  count : owner_count_t;
begin
  if !state.open then
    return true;
  end;
  count := owners();
  for p : psn_t do
    if in_window(state, p) then
      if count[p] != (bitmap[p % BITS] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function free_nodes() : node_count;
var
  total : node_count;
begin
  total := 0;
  for n : node_id do
    if free[n] then
      total := total + 1;
    end;
  end;
  return total;
end;

function lowest_free() : node_id;
begin
  for n : node_id do
    if free[n] then
      return n;
    end;
  end;
  error "no free node";
end;

function in_flight_dequeues() : 0..3;
begin
  return (d1_valid ? 1 : 0) + (d2_valid ? 1 : 0) + (d3_valid ? 1 : 0);
end;

-- open and ack marks

procedure mark_stale_item(var item : item_t);
begin
  if item.valid & item.row = 0 then
    item.stale := true;
    item.reopened := true;
    item.passed := false;
  end;
end;

procedure mark_passed_item(var item : item_t; from : psn_t; count : distance_t);
begin
  if item.valid & item.row = 0 & !item.reopened then
    if distance(from, item.psn) < count then
      item.passed := true;
    end;
  end;
end;

procedure mark_stale_all();
begin
  for n : node_id do
    if !free[n] & !isundefined(entry[n].valid) then
      mark_stale_item(entry[n]);
    end;
  end;
  if s3.valid & s3.kind = NACK then
    mark_stale_item(s3.nack);
  end;
  if d1_valid then mark_stale_item(d1.item); end;
  if d2_valid then mark_stale_item(d2.item); end;
  if d3_valid then mark_stale_item(d3.item); end;
  for i : 0..CLEAR_DEPTH-1 do
    if i < clear_count then
      mark_stale_item(clear_fifo[i].item);
    end;
  end;
  if clear_write_valid then
    mark_stale_item(clear_write.item);
  end;
end;

procedure mark_passed_all(from : psn_t; count : distance_t);
begin
  for n : node_id do
    if !free[n] & !isundefined(entry[n].valid) then
      mark_passed_item(entry[n], from, count);
    end;
  end;
  if s3.valid & s3.kind = NACK then
    mark_passed_item(s3.nack, from, count);
  end;
  if d1_valid then mark_passed_item(d1.item, from, count); end;
  if d2_valid then mark_passed_item(d2.item, from, count); end;
  if d3_valid then mark_passed_item(d3.item, from, count); end;
  for i : 0..CLEAR_DEPTH-1 do
    if i < clear_count then
      mark_passed_item(clear_fifo[i].item, from, count);
    end;
  end;
  if clear_write_valid then
    mark_passed_item(clear_write.item, from, count);
  end;
end;

-- banks that an op in s1 reads and writes one cycle later

function claims(op : op_t; word : word_t) : boolean;
begin
  if !op.valid then
    return false;
  end;
  switch op.kind
  case NACK:
    return op.nack.word = word;
  case OPEN, ACK:
    return true;
  else
    return false;
  end;
end;

function claims_same_word(op : op_t; word : word_t; row : row_t) : boolean;
begin
  if !op.valid then
    return false;
  end;
  switch op.kind
  case NACK:
    return op.nack.word = word & op.nack.row = row;
  case OPEN, ACK:
    return row = 0;
  else
    return false;
  end;
end;

function needs_state_read(op : op_t) : boolean;
begin
  return op.valid & (op.kind = NACK | op.kind = ACK);
end;

function read_word(word : word_t) : word_value;
var
  value : word_value;
begin
  for b : 0..1 do
    value[b] := bitmap[word * 2 + b];
  end;
  return value;
end;

-- bitmap word as an rmw in flight sees it: the read plus last cycle's write
function forward(read : word_value; word : word_t; row : row_t) : word_value;
begin
  if last_write[word].valid & last_write[word].row = row then
    if MASKED_FORWARDING | !last_write[word].window_update then
      return read_word(word);
    end;
  end;
  return read;
end;

procedure push_clear(item : item_t);
begin
  if clear_count = CLEAR_DEPTH then
    error "dequeue clear lost";
  end;
  clear_fifo[clear_count].item := item;
  clear_fifo[clear_count].waited := 0;
  undefine clear_fifo[clear_count].read;
  clear_count := clear_count + 1;
end;

procedure pop_clear();
begin
  for i : 0..CLEAR_DEPTH-1 do
    if i + 1 < CLEAR_DEPTH then
      clear_fifo[i] := clear_fifo[i + 1];
    end;
  end;
  undefine clear_fifo[CLEAR_DEPTH-1];
  clear_count := clear_count - 1;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

function same_state(a : state_t; b : state_t) : boolean;
begin
  if a.open != b.open then
    return false;
  end;
  return !a.open | (a.una = b.una & a.nxt = b.nxt);
end;

-- one clock cycle

procedure cycle(nack_choice : 0..NACK_CHOICES-1; wupd_choice : 0..WUPD_CHOICES-1; fetch_ready : boolean);
var
  view : state_t;
  d3_view : state_t;
  fetch : boolean;
  write_valid : array [word_t] of boolean;
  write_row : array [word_t] of row_t;
  write_value : array [word_t] of word_value;
  write_update : array [word_t] of boolean;
  base : word_value;
  bit : 0..1;
  word : word_t;
  passed : distance_t;
  s1_stall : boolean;
  s1_moves : boolean;
  d2_gets_port : boolean;
  clear_issue : boolean;
  clear_next : clear_t;
  clear_next_valid : boolean;
  new_s1 : op_t;
  new_s2 : op_t;
  new_s3 : op_t;
  new_d1 : dequeue_t;
  new_d1_valid : boolean;
  new_d2 : dequeue_t;
  new_d2_valid : boolean;
  new_d3 : dequeue_t;
  new_d3_valid : boolean;
  new_state_write_valid : boolean;
  new_state_write : state_t;
  free_before : node_count;
  reserved_before : node_count;
  progress : boolean;
  pending : boolean;
  node : node_id;
  q : queue_id;
  tail : node_id;
  picked : boolean;
  nack_in : op_t;
  wupd_in : op_t;
begin
  progress := false;
  pending := s0_nack.valid | s0_wupd.valid | s1.valid | s2.valid | s3.valid |
             d1_valid | d2_valid | d3_valid | clear_count > 0 | clear_write_valid |
             queue[0].count > 0;
  free_before := free_nodes();
  reserved_before := reserved;
  for w : word_t do
    write_valid[w] := false;
    undefine write_row[w];
    undefine write_value[w];
    write_update[w] := false;
  end;
  clear_op(new_s1);
  clear_op(new_s2);
  clear_op(new_s3);
  new_d1_valid := false;
  undefine new_d1;
  new_d2_valid := false;
  undefine new_d2;
  new_d3_valid := false;
  undefine new_d3;
  new_state_write_valid := false;
  undefine new_state_write;

  -- fetch port
  if fetch_ready & fetch_count > 0 then
    fetch_count := fetch_count - 1;
    progress := true;
  end;

  -- s2: window check with last cycle's state write forwarded; open, sent and
  -- close are masked writes with no read
  if s2.valid then
    progress := true;
    if needs_state_read(s2) then
      view := s2.state_read;
      if state_write_valid then
        view := state_write;
      end;
      if !same_state(view, state) then
        error "window check misses a state write";
      end;
    else
      view := state;
    end;

    new_s3 := s2;
    new_s3.enqueue := false;
    switch s2.kind
    case NACK:
      if s2.nack.row = 0 then
        word := s2.nack.word;
        base := forward(s2.bitmap_read[word], word, 0);
        bit := s2.nack.psn % 2;
        -- an in-window nack writes its word even as a duplicate, so that a clear
        -- of the same bit in this cycle merges with it
        if in_window(view, s2.nack.psn) then
          new_s3.enqueue := !base[bit];
          base[bit] := true;
          write_valid[word] := true;
          write_row[word] := 0;
          write_value[word] := base;
        end;
      end;
      if !new_s3.enqueue then
        if RESERVE_AT_S0 then
          reserved := reserved - 1;
        end;
        clear_op(new_s3);
      end;

    case OPEN:
      for w : word_t do
        write_valid[w] := true;
        write_row[w] := 0;
        write_value[w][0] := false;
        write_value[w][1] := false;
        write_update[w] := true;
      end;
      new_state_write.open := true;
      new_state_write.una := s2.value;
      new_state_write.nxt := s2.value;
      new_state_write_valid := true;
      clear_op(new_s3);

    case SENT:
      new_state_write := view;
      new_state_write.nxt := s2.value;
      new_state_write_valid := true;
      clear_op(new_s3);

    case ACK:
      passed := distance(view.una, s2.value);
      for w : word_t do
        base := forward(s2.bitmap_read[w], w, 0);
        for k : 0..PSNS-1 do
          if k < passed then
            if word_of((view.una + k) % PSNS) = w then
              base[(view.una + k) % 2] := false;
            end;
          end;
        end;
        write_valid[w] := true;
        write_row[w] := 0;
        write_value[w] := base;
        write_update[w] := true;
      end;
      new_state_write := view;
      new_state_write.una := s2.value;
      new_state_write_valid := true;
      clear_op(new_s3);

    case CLOSE:
      new_state_write.open := false;
      undefine new_state_write.una;
      undefine new_state_write.nxt;
      new_state_write_valid := true;
      clear_op(new_s3);
    end;
  end;

  -- clear in its write cycle, merged with the s2 write of the same word
  if clear_write_valid then
    progress := true;
    word := clear_write.item.word;
    if clear_write.item.row = 0 & clear_write.item.stale then
      -- dropped: its node became stale after the read
    elsif write_valid[word] & write_row[word] != clear_write.item.row then
      error "bank written twice in one cycle";
    elsif clear_write.item.row = 1 then
      write_valid[word] := true;
      write_row[word] := 1;
    else
      bit := clear_write.item.psn % 2;
      if write_valid[word] then
        if CLEAR_AFTER_SET then
          write_value[word][bit] := false;
        end;
      else
        base := forward(clear_write.read, word, 0);
        base[bit] := false;
        write_valid[word] := true;
        write_row[word] := 0;
        write_value[word] := base;
      end;
    end;
  end;

  -- stale and passed marks of the op in s2
  if s2.valid & s2.kind = OPEN then
    mark_stale_all();
  elsif s2.valid & s2.kind = ACK then
    mark_passed_all(view.una, distance(view.una, s2.value));
  end;

  -- clear read: a clear that waited one cycle takes its bank from s1
  clear_issue := false;
  clear_next_valid := false;
  undefine clear_next;
  if clear_count > 0 then
    if clear_fifo[0].item.row = 0 & clear_fifo[0].item.stale then
      pop_clear();
      progress := true;
    else
      word := clear_fifo[0].item.word;
      if !claims(s1, word) |
         claims_same_word(s1, word, clear_fifo[0].item.row) |
         (CLEAR_WAIT_RULE & clear_fifo[0].waited = 1) then
        clear_issue := true;
        clear_next := clear_fifo[0];
        if clear_next.item.row = 0 then
          clear_next.read := read_word(word);
        end;
        clear_next_valid := true;
        pop_clear();
        progress := true;
      else
        clear_fifo[0].waited := 1;
      end;
    end;
  end;

  -- s1 stalls on a clear that takes its bank or a dequeue that takes the port
  s1_stall := false;
  if s1.valid & clear_issue then
    if claims(s1, clear_next.item.word) &
       !claims_same_word(s1, clear_next.item.word, clear_next.item.row) then
      s1_stall := true;
    end;
  end;
  d2_gets_port := false;
  if d2_valid then
    if !needs_state_read(s1) | s1_stall | d2.waited = 1 then
      d2_gets_port := true;
    end;
  end;
  if d2_gets_port & needs_state_read(s1) then
    s1_stall := true;
  end;
  s1_moves := s1.valid & !s1_stall;

  -- d3: check the node against the state, fetch and clear or discard
  if d3_valid then
    progress := true;
    d3_view := d3.state_read;
    if DEQUEUE_STATE_FORWARDING then
      if d3.early_write then
        d3_view := d3.early_state;
      end;
      if new_state_write_valid then
        d3_view := new_state_write;
      end;
    end;
    if d3.item.row = 0 then
      fetch := !d3.item.stale & in_window(d3_view, d3.item.psn);
    else
      fetch := true;
    end;
    if fetch then
      if d3.item.row = 0 then
        if d3.item.reopened then
          error "fetch for a node of an earlier open";
        end;
        if new_state_write_valid then
          view := new_state_write;
        else
          view := state;
        end;
        if d3.item.passed & in_window(view, d3.item.psn) then
          wrapped := true;
        elsif d3.item.passed | !in_window(view, d3.item.psn) then
          error "fetch for a psn outside the window or acknowledged";
        end;
      end;
      if fetch_count = FETCH_DEPTH then
        error "fetch buffer overflow";
      end;
      fetch_count := fetch_count + 1;
      push_clear(d3.item);
    end;
  end;

  -- s1 to s2 with the state and bitmap reads
  if s1_moves then
    progress := true;
    new_s2 := s1;
    if needs_state_read(s1) then
      new_s2.state_read := state;
    end;
    if s1.kind = NACK then
      if s1.nack.row = 0 then
        new_s2.bitmap_read[s1.nack.word] := read_word(s1.nack.word);
      end;
    elsif s1.kind = ACK then
      for w : word_t do
        new_s2.bitmap_read[w] := read_word(w);
      end;
    end;
  elsif s1.valid then
    new_s1 := s1;
    if s1.waited < 2 then
      new_s1.waited := s1.waited + 1;
    else
      error "s1 waits three cycles";
    end;
  end;

  -- d2 to d3 with the state read
  if d2_valid then
    if d2_gets_port then
      progress := true;
      new_d3 := d2;
      new_d3_valid := true;
      new_d3.state_read := state;
      new_d3.early_write := new_state_write_valid;
      if new_state_write_valid then
        new_d3.early_state := new_state_write;
      else
        undefine new_d3.early_state;
      end;
    else
      new_d2 := d2;
      new_d2.waited := 1;
      new_d2_valid := true;
    end;
  end;

  -- d1: node back to the free list, then on to d2
  if d1_valid & !d1.returned then
    free[d1.node] := true;
    d1.returned := true;
    progress := true;
  end;
  if d1_valid then
    if !new_d2_valid then
      progress := true;
      new_d2 := d1;
      new_d2.waited := 0;
      new_d2_valid := true;
    else
      new_d1 := d1;
      new_d1_valid := true;
    end;
  end;

  -- d0: pick a queue when the fetch buffer has room for everything in flight
  picked := false;
  if !new_d1_valid & fetch_count + in_flight_dequeues() < FETCH_DEPTH then
    if queue[pointer].count > 0 then
      q := pointer;
      picked := true;
    elsif queue[(pointer + 1) % QUEUES].count > 0 then
      q := (pointer + 1) % QUEUES;
      picked := true;
    end;
    if picked then
      progress := true;
      node := queue[q].head;
      if queue[q].order[0] != node then
        error "queue order broken";
      end;
      for i : 0..NODES-2 do
        if i + 1 < queue[q].count then
          queue[q].order[i] := queue[q].order[i + 1];
        else
          undefine queue[q].order[i];
        end;
      end;
      undefine queue[q].order[NODES-1];
      new_d1.item := entry[node];
      new_d1.node := node;
      new_d1.returned := false;
      new_d1.waited := 0;
      undefine new_d1.state_read;
      new_d1.early_write := false;
      undefine new_d1.early_state;
      new_d1_valid := true;
      undefine entry[node];
      queue[q].head := next[node];
      undefine next[node];
      queue[q].count := queue[q].count - 1;
      pointer := (q + 1) % QUEUES;
    end;
  end;

  -- s3: payload into the tail node, a free node becomes the new tail
  if s3.valid then
    progress := true;
    if free_nodes() = 0 then
      error "nack reaches s3 without a node";
    end;
    node := lowest_free();
    free[node] := false;
    if RESERVE_AT_S0 then
      reserved := reserved - 1;
    end;
    q := s3.nack.class;
    tail := queue[q].tail;
    entry[tail] := s3.nack;
    next[tail] := node;
    queue[q].tail := node;
    queue[q].order[queue[q].count] := tail;
    queue[q].count := queue[q].count + 1;
  end;

  -- s0: one op into s1, window update first unless the nack has waited twice
  if !new_s1.valid then
    if s0_nack.valid & (s0_nack.waited = 2 | !s0_wupd.valid) then
      new_s1 := s0_nack;
      new_s1.waited := 0;
      clear_op(s0_nack);
      progress := true;
    elsif s0_wupd.valid then
      new_s1 := s0_wupd;
      new_s1.waited := 0;
      clear_op(s0_wupd);
      progress := true;
      if s0_nack.valid then
        s0_nack.waited := s0_nack.waited + 1;
      end;
    end;
  end;

  -- inputs; an input that finds its s0 flop still full is held by the top
  if nack_choice > 0 & !s0_nack.valid then
    clear_op(nack_in);
    nack_in.valid := true;
    nack_in.kind := NACK;
    nack_in.waited := 0;
    nack_in.nack.valid := true;
    nack_in.nack.stale := false;
    nack_in.nack.reopened := false;
    nack_in.nack.passed := false;
    if nack_choice <= WINDOW then
      nack_in.nack.row := 0;
      nack_in.nack.psn := (sender_una + nack_choice - 1) % PSNS;
      nack_in.nack.word := word_of(nack_in.nack.psn);
      nack_in.nack.class := 0;
    else
      nack_in.nack.row := 1;
      nack_in.nack.word := 0;
      nack_in.nack.class := 0;
    end;
    if RESERVE_AT_S0 then
      if free_before - reserved_before < 1 then
        error "nack accepted with no node to reserve";
      end;
      reserved := reserved + 1;
    end;
    s0_nack := nack_in;
  end;

  if wupd_choice > 0 & !s0_wupd.valid then
    clear_op(wupd_in);
    wupd_in.valid := true;
    wupd_in.waited := 0;
    switch wupd_choice
    case 1:
      wupd_in.kind := OPEN;
      sender_open := true;
      sender_nxt := sender_una;
    case 2:
      wupd_in.kind := SENT;
      sender_nxt := (sender_nxt + 1) % PSNS;
    case 3:
      wupd_in.kind := ACK;
      sender_una := (sender_una + 1) % PSNS;
    case 4:
      wupd_in.kind := ACK;
      sender_una := sender_nxt;
    case 5:
      wupd_in.kind := CLOSE;
      sender_open := false;
      sender_nxt := sender_una;
    end;
    if wupd_in.kind = SENT then
      wupd_in.value := sender_nxt;
    elsif wupd_in.kind != CLOSE then
      wupd_in.value := sender_una;
    end;
    s0_wupd := wupd_in;
  end;

  -- nack_ready flop: unreserved free nodes, less the nack that the ready now
  -- high may still admit, must leave one for the next cycle
  if RESERVE_AT_S0 then
    nack_ready := free_before - reserved_before - (nack_ready ? 1 : 0) >= 1;
  else
    nack_ready := free_before >= 1;
  end;

  -- bitmap writes, kept one cycle for forwarding
  for w : word_t do
    if write_valid[w] then
      last_write[w].valid := true;
      last_write[w].row := write_row[w];
      last_write[w].window_update := write_update[w];
      if write_row[w] = 0 then
        for b : 0..1 do
          bitmap[w * 2 + b] := write_value[w][b];
        end;
      end;
    else
      undefine last_write[w];
      last_write[w].valid := false;
    end;
  end;

  -- state write
  if new_state_write_valid then
    state := new_state_write;
  end;
  state_write_valid := new_state_write_valid;
  state_write := new_state_write;

  -- registers
  s1 := new_s1;
  s2 := new_s2;
  s3 := new_s3;
  d1 := new_d1;
  d1_valid := new_d1_valid;
  d2 := new_d2;
  d2_valid := new_d2_valid;
  d3 := new_d3;
  d3_valid := new_d3_valid;
  clear_write_valid := clear_next_valid;
  clear_write := clear_next;

  if pending & !progress & (fetch_ready | fetch_count = 0) then
    error "slice makes no progress";
  end;
end;

-- every rule works on psn differences, on psn[0] and on which of the two words a
-- psn falls in, so turning all psns back by two and swapping the words gives an
-- equivalent state; the model keeps the sender's una at 0 or 1, and traces show
-- psns counted from there

procedure rotate_psn(var psn : psn_t; shift : psn_t);
begin
  if !isundefined(psn) then
    psn := (psn + PSNS - shift) % PSNS;
  end;
end;

procedure rotate_state(var view : state_t; shift : psn_t);
begin
  rotate_psn(view.una, shift);
  rotate_psn(view.nxt, shift);
end;

procedure rotate_item(var item : item_t; shift : psn_t);
begin
  if !isundefined(item.valid) then
    if item.valid then
      rotate_psn(item.psn, shift);
      if !isundefined(item.word) & shift % BITS != 0 then
        item.word := WORDS - 1 - item.word;
      end;
    end;
  end;
end;

procedure rotate_words(var words : array [word_t] of word_value; shift : psn_t);
var
  old : array [word_t] of word_value;
begin
  if shift % BITS != 0 then
    old := words;
    for w : word_t do
      words[w] := old[WORDS - 1 - w];
    end;
  end;
end;

procedure rotate_op(var op : op_t; shift : psn_t);
begin
  if op.valid then
    rotate_psn(op.value, shift);
    rotate_item(op.nack, shift);
    rotate_state(op.state_read, shift);
    rotate_words(op.bitmap_read, shift);
  end;
end;

procedure rotate_dequeue(var stage : dequeue_t; valid : boolean; shift : psn_t);
begin
  if valid then
    rotate_item(stage.item, shift);
    rotate_state(stage.state_read, shift);
    rotate_state(stage.early_state, shift);
  end;
end;

procedure normalize();
var
  shift : psn_t;
  old_bitmap : array [bit_t] of boolean;
  old_write : array [word_t] of write_t;
begin
  shift := sender_una - sender_una % 2;
  if shift = 0 then
    return;
  end;

  rotate_psn(sender_una, shift);
  rotate_psn(sender_nxt, shift);
  rotate_state(state, shift);
  rotate_state(state_write, shift);
  for n : node_id do
    rotate_item(entry[n], shift);
  end;
  rotate_op(s0_nack, shift);
  rotate_op(s0_wupd, shift);
  rotate_op(s1, shift);
  rotate_op(s2, shift);
  rotate_op(s3, shift);
  rotate_dequeue(d1, d1_valid, shift);
  rotate_dequeue(d2, d2_valid, shift);
  rotate_dequeue(d3, d3_valid, shift);
  for i : 0..CLEAR_DEPTH-1 do
    if i < clear_count then
      rotate_item(clear_fifo[i].item, shift);
    end;
  end;
  if clear_write_valid then
    rotate_item(clear_write.item, shift);
  end;

  old_bitmap := bitmap;
  for b : bit_t do
    bitmap[b] := old_bitmap[(b + shift) % BITS];
  end;
  if shift % BITS != 0 then
    old_write := last_write;
    for w : word_t do
      last_write[w] := old_write[WORDS - 1 - w];
    end;
  end;
end;

-- inputs the environment may give in a cycle

function nack_allowed(choice : 0..NACK_CHOICES-1) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  if !nack_ready then
    return false;
  end;
  if choice <= WINDOW then
    return sender_open & choice - 1 < distance(sender_una, sender_nxt);
  end;
  return true;
end;

function wupd_allowed(choice : 0..WUPD_CHOICES-1) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  switch choice
  case 1:
    return !sender_open;
  case 2:
    return sender_open & distance(sender_una, sender_nxt) < WINDOW;
  case 3:
    return sender_open & distance(sender_una, sender_nxt) > 0;
  case 4:
    return sender_open & distance(sender_una, sender_nxt) > 1;
  case 5:
    return sender_open;
  end;
  return false;
end;

ruleset nack_choice : 0..NACK_CHOICES-1; wupd_choice : 0..WUPD_CHOICES-1; fetch_ready : boolean do
  rule "cycle"
    (nack_choice = 0 | wupd_choice = 0) &
    nack_allowed(nack_choice) & wupd_allowed(wupd_choice) &
    (fetch_ready | fetch_count > 0)
  ==>
  begin
    cycle(nack_choice, wupd_choice, fetch_ready);
    normalize();
  end;
end;

startstate
begin
  sender_open := false;
  sender_una := 0;
  sender_nxt := 0;
  state.open := false;
  undefine state.una;
  undefine state.nxt;
  state_write_valid := false;
  undefine state_write;
  for b : bit_t do
    bitmap[b] := false;
  end;
  for w : word_t do
    undefine last_write[w];
    last_write[w].valid := false;
  end;
  for n : node_id do
    undefine entry[n];
    undefine next[n];
    free[n] := n >= QUEUES;
  end;
  reserved := 0;
  for q : queue_id do
    queue[q].head := q;
    queue[q].tail := q;
    queue[q].count := 0;
    undefine queue[q].order;
  end;
  pointer := 0;
  nack_ready := true;
  clear_op(s0_nack);
  clear_op(s0_wupd);
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  undefine d1;
  d1_valid := false;
  undefine d2;
  d2_valid := false;
  undefine d3;
  d3_valid := false;
  undefine clear_fifo;
  clear_count := 0;
  clear_write_valid := false;
  undefine clear_write;
  fetch_count := 0;
  wrapped := false;
end;

-- ownership: a psn of the window has a set bit exactly when one node or request
-- of the current open owns it
invariant "ownership"
  ownership_holds();

invariant "no bit outside the window"
  state.open ->
  forall b : bit_t do
    bitmap[b] -> exists k : 0..WINDOW-1 do
      k < distance(state.una, state.nxt) & (state.una + k) % BITS = b
    end
  end;

invariant "every node accounted for"
  free_nodes() + QUEUES + queue[0].count + (d1_valid & !d1.returned ? 1 : 0) = NODES;

-- the slice cannot tell a node that waited while its connection advanced a whole
-- psn space from a new one, so the model leaves that case out
assume "no psn wrap while a node waits"
  !wrapped & wrap_free();
