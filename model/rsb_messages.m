const
  -- psn and psn+4 share a bit the way psn and psn+256 do in the slice
  PSNS : 8;
  BITS : 4;
  WINDOW : 4;
  NODES : 2;
  CLASSES : 2;
  LANES : 2;
  WINDOW_FIFO_DEPTH : 1;
  FETCH_DEPTH : 1;

  -- rule switches, all true for the rules as decided
  SHARED_WINDOW_FIFO : true;
  ACK_CLEARS : true;
  DEQUEUE_WINDOW_CHECK : true;
  STALE_FLAGS : true;

type
  psn_t : 0..PSNS-1;
  bit_t : 0..BITS-1;
  distance_t : 0..PSNS;
  class_t : 0..CLASSES-1;
  lane_t : 0..LANES-1;
  incarnation_t : 0..3;
  count_t : 0..NODES;
  slot_t : 0..NODES-1;
  op_t : enum { OPEN, SENT, ACK, CLOSE };

  window_update_t : record
    op : op_t;
    value : psn_t;
  end;

  window_fifo_t : record
    count : 0..WINDOW_FIFO_DEPTH;
    entry : array [0..WINDOW_FIFO_DEPTH-1] of window_update_t;
  end;

  nack_t : record
    valid : boolean;
    psn : psn_t;
    class : class_t;
  end;

  -- reopened (an open has been applied since the node was queued) and passed (an
  -- ack has passed its psn) are checker fields and no part of the rules
  node_t : record
    psn : psn_t;
    stale : boolean;
    incarnation : incarnation_t;
    reopened : boolean;
    passed : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of node_t;
  end;

var
  -- transmit engine
  sender_open : boolean;
  sender_una : psn_t;
  sender_nxt : psn_t;

  -- lanes into the slice
  nack_lane : array [lane_t] of nack_t;
  window_fifo : array [lane_t] of window_fifo_t;

  -- slice
  open : boolean;
  una : psn_t;
  nxt : psn_t;
  bitmap : array [bit_t] of boolean;
  queue : array [class_t] of queue_t;
  dequeued_valid : boolean;
  dequeued : node_t;
  fetch_count : 0..FETCH_DEPTH;
  incarnation : incarnation_t;

-- helpers

function distance(low : psn_t; high : psn_t) : distance_t;
begin
  return (high + PSNS - low) % PSNS;
end;

function in_window(psn : psn_t) : boolean;
begin
  return open & distance(una, psn) < distance(una, nxt);
end;

function queued_nodes() : count_t;
var
  total : 0..NODES * CLASSES;
begin
  total := 0;
  for q : class_t do
    total := total + queue[q].count;
  end;
  return total;
end;

function is_stale(node : node_t) : boolean;
begin
  if STALE_FLAGS then
    return node.stale;
  else
    return node.incarnation != incarnation;
  end;
end;

-- nodes of the current connection that still wait for their fetch
function live_nodes(psn : psn_t) : 0..NODES + 1;
var
  total : 0..NODES + 1;
begin
  total := 0;
  for q : class_t do
    for i : slot_t do
      if i < queue[q].count then
        if !queue[q].entry[i].reopened & !queue[q].entry[i].passed & queue[q].entry[i].psn = psn then
          total := total + 1;
        end;
      end;
    end;
  end;
  if dequeued_valid then
    if !dequeued.reopened & !dequeued.passed & dequeued.psn = psn then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure push_window_update(lane : lane_t; op : op_t; value : psn_t);
var
  fifo : lane_t;
begin
  if SHARED_WINDOW_FIFO then
    fifo := 0;
  else
    fifo := lane;
  end;
  window_fifo[fifo].entry[window_fifo[fifo].count].op := op;
  if op = CLOSE then
    undefine window_fifo[fifo].entry[window_fifo[fifo].count].value;
  else
    window_fifo[fifo].entry[window_fifo[fifo].count].value := value;
  end;
  window_fifo[fifo].count := window_fifo[fifo].count + 1;
end;

function window_room(lane : lane_t) : boolean;
begin
  if SHARED_WINDOW_FIFO then
    return window_fifo[0].count < WINDOW_FIFO_DEPTH;
  else
    return window_fifo[lane].count < WINDOW_FIFO_DEPTH;
  end;
end;

procedure pop_window_update(fifo : lane_t);
begin
  for i : 0..WINDOW_FIFO_DEPTH-1 do
    if i + 1 < WINDOW_FIFO_DEPTH then
      window_fifo[fifo].entry[i] := window_fifo[fifo].entry[i + 1];
    end;
  end;
  window_fifo[fifo].count := window_fifo[fifo].count - 1;
  undefine window_fifo[fifo].entry[WINDOW_FIFO_DEPTH-1];
end;

procedure mark_passed(from : psn_t; passed : distance_t);
begin
  for q : class_t do
    for i : slot_t do
      if i < queue[q].count then
        if !queue[q].entry[i].reopened & distance(from, queue[q].entry[i].psn) < passed then
          queue[q].entry[i].passed := true;
        end;
      end;
    end;
  end;
  if dequeued_valid then
    if !dequeued.reopened & distance(from, dequeued.psn) < passed then
      dequeued.passed := true;
    end;
  end;
end;

-- with stale flags a stale node is discarded without a look at its psn, so the
-- model forgets the psn to keep the state count down
procedure mark_node_stale(var node : node_t);
begin
  node.stale := true;
  node.reopened := true;
  node.passed := false;
  if STALE_FLAGS then
    undefine node.psn;
  end;
end;

procedure mark_stale();
begin
  for q : class_t do
    for i : slot_t do
      if i < queue[q].count then
        mark_node_stale(queue[q].entry[i]);
      end;
    end;
  end;
  if dequeued_valid then
    mark_node_stale(dequeued);
  end;
end;

-- every rule works on psn differences and on psn mod 4, so the model keeps each
-- state turned to the sender's una (or the slice's una while the sender is
-- closed); traces show psns counted from there
procedure rotate(var psn : psn_t; shift : psn_t);
begin
  if !isundefined(psn) then
    psn := (psn + PSNS - shift) % PSNS;
  end;
end;

procedure normalize();
var
  shift : psn_t;
  old : array [bit_t] of boolean;
begin
  if sender_open then
    shift := sender_una;
  elsif open then
    shift := una;
  else
    shift := 0;
  end;

  if shift != 0 then
    rotate(sender_una, shift);
    rotate(sender_nxt, shift);
    for l : lane_t do
      rotate(nack_lane[l].psn, shift);
      for i : 0..WINDOW_FIFO_DEPTH-1 do
        rotate(window_fifo[l].entry[i].value, shift);
      end;
    end;
    rotate(una, shift);
    rotate(nxt, shift);
    for q : class_t do
      for i : slot_t do
        rotate(queue[q].entry[i].psn, shift);
      end;
    end;
    rotate(dequeued.psn, shift);
    old := bitmap;
    for b : bit_t do
      bitmap[(b + PSNS - shift) % BITS] := old[b];
    end;
  end;
end;

-- transmit engine

ruleset lane : lane_t; value : psn_t do
  rule "send OPEN"
    !sender_open & window_room(lane)
  ==>
  begin
    sender_open := true;
    sender_una := value;
    sender_nxt := value;
    push_window_update(lane, OPEN, value);
    normalize();
  end;
end;

ruleset lane : lane_t; step : 1..WINDOW do
  rule "send SENT"
    sender_open & distance(sender_una, sender_nxt) + step <= WINDOW & window_room(lane)
  ==>
  begin
    sender_nxt := (sender_nxt + step) % PSNS;
    push_window_update(lane, SENT, sender_nxt);
  end;

  rule "send ACK"
    sender_open & step <= distance(sender_una, sender_nxt) & window_room(lane)
  ==>
  begin
    sender_una := (sender_una + step) % PSNS;
    push_window_update(lane, ACK, sender_una);
    normalize();
  end;
end;

ruleset lane : lane_t do
  rule "send CLOSE"
    sender_open & window_room(lane)
  ==>
  begin
    sender_open := false;
    undefine sender_una;
    undefine sender_nxt;
    push_window_update(lane, CLOSE, 0);
    normalize();
  end;
end;

-- receiver: a nack names a psn in flight when it is sent and may arrive late; the
-- class follows the lane, so duplicates on the two lanes go to different queues

ruleset lane : lane_t; offset : 0..WINDOW-1 do
  rule "receiver sends NACK"
    sender_open & offset < distance(sender_una, sender_nxt) & !nack_lane[lane].valid
  ==>
  begin
    nack_lane[lane].valid := true;
    nack_lane[lane].psn := (sender_una + offset) % PSNS;
    nack_lane[lane].class := lane % CLASSES;
  end;
end;

-- slice: window update

ruleset fifo : lane_t do
  rule "slice applies window update"
    window_fifo[fifo].count > 0
  ==>
  var
    update : window_update_t;
    passed : distance_t;
  begin
    update := window_fifo[fifo].entry[0];
    pop_window_update(fifo);

    switch update.op
    case OPEN:
      if open then
        error "OPEN for an open connection";
      end;
      open := true;
      una := update.value;
      nxt := update.value;
      for b : bit_t do
        bitmap[b] := false;
      end;
      mark_stale();
      if !STALE_FLAGS then
        incarnation := (incarnation + 1) % 4;
      end;

    case SENT:
      if !open then
        error "SENT for a closed connection";
      end;
      if distance(una, update.value) < distance(una, nxt) | distance(una, update.value) > WINDOW then
        error "SENT moves nxt back or past the window";
      end;
      nxt := update.value;

    case ACK:
      if !open then
        error "ACK for a closed connection";
      end;
      passed := distance(una, update.value);
      if passed > distance(una, nxt) then
        error "ACK past nxt";
      end;
      if ACK_CLEARS then
        for k : 0..PSNS-1 do
          if k < passed then
            bitmap[(una + k) % BITS] := false;
          end;
        end;
      end;
      mark_passed(una, passed);
      una := update.value;

    case CLOSE:
      if !open then
        error "CLOSE for a closed connection";
      end;
      -- bits are dead while the connection is closed and the next open clears
      -- them, so the model clears them here to keep the state count down
      open := false;
      undefine una;
      undefine nxt;
      for b : bit_t do
        bitmap[b] := false;
      end;
    end;
    normalize();
  end;
end;

-- slice: nack, with a node reserved at acceptance

ruleset lane : lane_t do
  rule "slice accepts NACK"
    nack_lane[lane].valid & queued_nodes() < NODES
  ==>
  var
    nack : nack_t;
    tail : count_t;
  begin
    nack := nack_lane[lane];
    undefine nack_lane[lane];
    nack_lane[lane].valid := false;

    if in_window(nack.psn) & !bitmap[nack.psn % BITS] then
      bitmap[nack.psn % BITS] := true;
      tail := queue[nack.class].count;
      queue[nack.class].entry[tail].psn := nack.psn;
      queue[nack.class].entry[tail].stale := false;
      queue[nack.class].entry[tail].reopened := false;
      queue[nack.class].entry[tail].passed := false;
      if STALE_FLAGS then
        queue[nack.class].entry[tail].incarnation := 0;
      else
        queue[nack.class].entry[tail].incarnation := incarnation;
      end;
      queue[nack.class].count := tail + 1;
    end;
  end;
end;

-- slice: dequeue and check; the pick waits for room in the fetch buffer

ruleset q : class_t do
  rule "slice dequeues"
    queue[q].count > 0 & !dequeued_valid & fetch_count < FETCH_DEPTH
  ==>
  begin
    dequeued_valid := true;
    dequeued := queue[q].entry[0];
    for i : 0..NODES-2 do
      queue[q].entry[i] := queue[q].entry[i + 1];
    end;
    undefine queue[q].entry[NODES-1];
    queue[q].count := queue[q].count - 1;
  end;
end;

rule "slice checks dequeued node"
  dequeued_valid
==>
var
  fetch : boolean;
begin
  fetch := !is_stale(dequeued) & open;
  if fetch & DEQUEUE_WINDOW_CHECK then
    fetch := in_window(dequeued.psn);
  end;

  if fetch then
    if dequeued.reopened then
      error "fetch for a node of an earlier open";
    end;
    if !in_window(dequeued.psn) | dequeued.passed then
      error "fetch for a psn outside the window or acknowledged";
    end;
    if !bitmap[dequeued.psn % BITS] then
      error "fetch of a psn whose bit is clear";
    end;
    bitmap[dequeued.psn % BITS] := false;
    fetch_count := fetch_count + 1;
  end;

  dequeued_valid := false;
  undefine dequeued;
end;

-- host dma engine

rule "dma takes fetch"
  fetch_count > 0
==>
begin
  fetch_count := fetch_count - 1;
end;

startstate
begin
  sender_open := false;
  undefine sender_una;
  undefine sender_nxt;
  for l : lane_t do
    undefine nack_lane[l];
    nack_lane[l].valid := false;
    undefine window_fifo[l];
    window_fifo[l].count := 0;
  end;
  open := false;
  undefine una;
  undefine nxt;
  for b : bit_t do
    bitmap[b] := false;
  end;
  for q : class_t do
    undefine queue[q];
    queue[q].count := 0;
  end;
  dequeued_valid := false;
  undefine dequeued;
  fetch_count := 0;
  incarnation := 0;
end;

-- ownership: every psn of the window whose bit is set has exactly one node of the
-- current open, and a clear bit has none
invariant "ownership"
  open ->
  forall p : psn_t do
    in_window(p) -> live_nodes(p) = (bitmap[p % BITS] ? 1 : 0)
  end;

invariant "no bit outside the window"
  open ->
  forall b : bit_t do
    bitmap[b] -> exists k : 0..WINDOW-1 do
      k < distance(una, nxt) & (una + k) % BITS = b
    end
  end;

-- the slice cannot tell a node that waited while its connection advanced a whole
-- psn space from a new one, so the model leaves that case out
assume "no psn wrap while a node waits"
  forall q : class_t do
    forall i : slot_t do
      i < queue[q].count -> !(queue[q].entry[i].passed & in_window(queue[q].entry[i].psn))
    end
  end &
  (dequeued_valid -> !(dequeued.passed & in_window(dequeued.psn)));

-- every slice and dma rule lowers the pending work (lane nack 4, queued node 3,
-- dequeued node 2, fetch 1, window update 1), so a slice that can always move
-- drains once the sender and receiver stop
invariant "slice never stuck"
  (exists l : lane_t do
     window_fifo[l].count > 0 | (nack_lane[l].valid & queued_nodes() < NODES)
   end) |
  dequeued_valid |
  fetch_count > 0 |
  (exists q : class_t do queue[q].count > 0 end) |
  (forall l : lane_t do !nack_lane[l].valid end);
