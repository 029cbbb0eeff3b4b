const
  QUEUES: 2;
  CHANNELS: 2;
  SLOTS: 3;
  POINTERS: 5;
  MAX_CELLS: 3;
  LINK_ENTRIES: 1;
  TAGS: 2;
  ORDER_DEPTH: 3;
  PARKED_DEPTH: 1;
  WINDOW_CREDITS: 1;
  WBUF_CREDITS: 1;

  -- each switch turns off one rule of the protocol, to see a check fail
  RESERVE_LAST_SLOT: true;
  TAG_BUSY_UNTIL_RELEASE: true;
  READY_AT_RETURN: true;
  READ_WAITS_FOR_HOLD: true;
  PARK_RECORDS_TAIL: true;
  TRUNCATION_EMPTIES_PARKED: true;
  TRUNCATE_ON_ERROR: true;

type
  queue_t: scalarset(QUEUES);
  pointer_t: scalarset(POINTERS);
  channel_t: 0..CHANNELS-1;
  tag_t: 0..TAGS-1;
  order_t: 0..ORDER_DEPTH-1;
  order_count_t: 0..ORDER_DEPTH;
  window_count_t: 0..WINDOW_CREDITS;
  cell_count_t: 0..MAX_CELLS;
  slot_count_t: 0..SLOTS;

  ownership_t: enum { FREE, TAIL, CELL, READING, LOST };
  request_kind_t: enum { WRITE, READ };
  order_state_t: enum { PARKED, NEED_READ, READ_SENT, STORED, READY, EMPTY };
  wait_t: enum { IDLE, WAITING, RESUMING };

  request_t: record
    kind: request_kind_t;
    slot: pointer_t;
    queue: queue_t;
    next: pointer_t;
    tag: tag_t;
  end;

  held_write_t: record
    valid: boolean;
    slot: pointer_t;
    queue: queue_t;
    next: pointer_t;
  end;

  burst_t: record
    queue: queue_t;
    next: pointer_t;
  end;

  link_entry_t: record
    valid: boolean;
    next: pointer_t;
  end;

  return_t: record
    valid: boolean;
    uncorrectable: boolean;
  end;

  order_entry_t: record
    queue: queue_t;
    state: order_state_t;
    slot: pointer_t;
    channel: channel_t;
    tag: tag_t;
    recorded_tail: pointer_t;
    forced_empty: boolean;
    expect_empty: boolean;
    expect_slot: pointer_t;
  end;

  reference_t: record
    count: cell_count_t;
    slots: array[0..MAX_CELLS-1] of pointer_t;
  end;

var
  -- queue engine
  head: array[queue_t] of pointer_t;
  tail: array[queue_t] of pointer_t;
  wait: array[queue_t] of wait_t;
  link: array[pointer_t] of link_entry_t;
  pool_free: array[pointer_t] of boolean;
  channel_of: array[pointer_t] of channel_t;
  next_channel: channel_t;

  -- request spine and partitions
  hold: array[channel_t] of held_write_t;
  window: array[channel_t] of array[0..WINDOW_CREDITS-1] of request_t;
  window_count: array[channel_t] of window_count_t;
  burst: array[pointer_t] of burst_t;

  -- reorder buffer and miss flags
  order: array[order_t] of order_entry_t;
  order_count: order_count_t;
  tag_busy: array[channel_t] of array[tag_t] of boolean;
  tag_index: array[channel_t] of array[tag_t] of order_t;
  word: array[channel_t] of array[tag_t] of pointer_t;
  returns: array[channel_t] of array[tag_t] of return_t;
  miss: array[order_t] of boolean;

  -- reference
  owner: array[pointer_t] of ownership_t;
  write_pending: array[pointer_t] of boolean;
  reference: array[queue_t] of reference_t;

function slots_in_use(c: channel_t): 0..POINTERS;
var n: 0..POINTERS;
begin
  n := 0;
  for p: pointer_t do
    if !pool_free[p] & channel_of[p] = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function writes_in_window(c: channel_t): window_count_t;
var n: window_count_t;
begin
  n := 0;
  for i: 0..WINDOW_CREDITS-1 do
    if i < window_count[c] then
      if window[c][i].kind = WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_credit(c: channel_t): boolean;
begin
  return window_count[c] < WINDOW_CREDITS & writes_in_window(c) < WBUF_CREDITS;
end;

function free_tags(c: channel_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if !tag_busy[c][t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_tag(i: order_t): boolean;
begin
  return order[i].state = READ_SENT | order[i].state = STORED
         | (order[i].state = READY & TAG_BUSY_UNTIL_RELEASE);
end;

function parked_count(): 0..ORDER_DEPTH;
var n: 0..ORDER_DEPTH;
begin
  n := 0;
  for i: order_t do
    if i < order_count then
      if order[i].state = PARKED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function has_parked(q: queue_t): boolean;
begin
  return exists i: order_t do
    i < order_count & order[i].state = PARKED & order[i].queue = q
  end;
end;

function oldest_parked(i: order_t): boolean;
begin
  return forall j: order_t do
    j >= i | order[j].state != PARKED | order[j].queue != order[i].queue
  end;
end;

function cached_links(): 0..POINTERS;
var n: 0..POINTERS;
begin
  n := 0;
  for p: pointer_t do
    if link[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push_request(c: channel_t; r: request_t);
begin
  assert window_count[c] < WINDOW_CREDITS "request sent without window credit";
  window[c][window_count[c]] := r;
  window_count[c] := window_count[c] + 1;
end;

-- dequeue takes the head
procedure take_head(i: order_t; h: pointer_t; empty: boolean; resumed: boolean);
var q: queue_t;
begin
  q := order[i].queue;
  undefine order[i].recorded_tail;
  undefine order[i].forced_empty;
  if empty then
    assert order[i].expect_empty "dequeue found its queue empty where a cell was due";
  else
    assert !order[i].expect_empty "dequeue took a cell where its queue was empty";
    assert h = order[i].expect_slot "dequeue took a cell out of queue order";
  end;
  if empty then
    order[i].state := EMPTY;
    if resumed & !has_parked(q) then
      wait[q] := IDLE;
    end;
    return;
  end;

  assert owner[h] = CELL "dequeue of a slot that holds no cell";
  owner[h] := READING;
  order[i].state := NEED_READ;
  order[i].slot := h;
  if link[h].valid then
    head[q] := link[h].next;
    link[h].valid := false;
    undefine link[h].next;
    if resumed & !has_parked(q) then
      wait[q] := IDLE;
    end;
  else
    assert !miss[i] "miss finds its miss flag set";
    miss[i] := true;
    wait[q] := WAITING;
  end;
end;

-- uncorrectable burst of a waiting queue
procedure truncate(q: queue_t; i: order_t);
begin
  head[q] := tail[q];
  for j: order_t do
    if j > i & j < order_count then
      if order[j].queue = q then
        assert order[j].state = PARKED "dequeue of a waiting queue not parked";
        if TRUNCATION_EMPTIES_PARKED then
          order[j].forced_empty := true;
        end;
        if !order[j].expect_empty then
          owner[order[j].expect_slot] := LOST;
          order[j].expect_empty := true;
          undefine order[j].expect_slot;
        end;
      end;
    end;
  end;
  for k: 0..MAX_CELLS-1 do
    if k < reference[q].count then
      owner[reference[q].slots[k]] := LOST;
    end;
  end;
  undefine reference[q];
  reference[q].count := 0;
end;

startstate "initialized"
var k: channel_t;
begin
  for p: pointer_t do
    pool_free[p] := true;
    owner[p] := FREE;
    write_pending[p] := false;
    undefine channel_of[p];
    undefine burst[p];
    link[p].valid := false;
    undefine link[p].next;
  end;

  -- first slots, one channel each
  k := 0;
  for q: queue_t do
    for p: pointer_t do
      if pool_free[p] & isundefined(head[q]) then
        head[q] := p;
        tail[q] := p;
        pool_free[p] := false;
        owner[p] := TAIL;
        channel_of[p] := k;
      end;
    end;
    wait[q] := IDLE;
    undefine reference[q];
    reference[q].count := 0;
    if k + 1 < CHANNELS then
      k := k + 1;
    end;
  end;

  for c: channel_t do
    hold[c].valid := false;
    undefine hold[c].slot;
    undefine hold[c].queue;
    undefine hold[c].next;
    undefine window[c];
    window_count[c] := 0;
    for t: tag_t do
      tag_busy[c][t] := false;
      undefine tag_index[c][t];
      undefine word[c][t];
      returns[c][t].valid := false;
      undefine returns[c][t].uncorrectable;
    end;
  end;
  undefine order;
  order_count := 0;
  for i: order_t do
    miss[i] := false;
  end;
  next_channel := 0;
end;

-- traffic manager enqueue, whose link write may evict the link of slot e
ruleset q: queue_t; n: pointer_t; evict: boolean; e: pointer_t do
  rule "enqueue"
    pool_free[n] & !hold[channel_of[tail[q]]].valid
    & (!evict | link[e].valid)
    & (evict | cached_links() < LINK_ENTRIES)
  ==>
  var t: pointer_t; c: channel_t; d: channel_t; r: request_t;
  begin
    -- round robin over channels with free slots
    c := next_channel;
    while slots_in_use(c) = SLOTS do
      c := (c + 1) % CHANNELS;
    end;
    next_channel := (c + 1) % CHANNELS;

    t := tail[q];
    d := channel_of[t];
    assert owner[t] = TAIL "enqueue into a slot that is not a tail";
    assert !write_pending[t] "second write of one slot";

    if write_credit(d) then
      r.kind := WRITE;
      r.slot := t;
      r.queue := q;
      r.next := n;
      undefine r.tag;
      push_request(d, r);
    else
      hold[d].valid := true;
      hold[d].slot := t;
      hold[d].queue := q;
      hold[d].next := n;
    end;

    if evict then
      link[e].valid := false;
      undefine link[e].next;
    end;
    link[t].valid := true;
    link[t].next := n;
    tail[q] := n;
    pool_free[n] := false;
    channel_of[n] := c;

    owner[n] := TAIL;
    owner[t] := CELL;
    write_pending[t] := true;
    reference[q].slots[reference[q].count] := t;
    reference[q].count := reference[q].count + 1;
  end;
end;

-- holding register drains
ruleset c: channel_t do
  rule "held write sent"
    hold[c].valid & write_credit(c)
  ==>
  var r: request_t;
  begin
    r.kind := WRITE;
    r.slot := hold[c].slot;
    r.queue := hold[c].queue;
    r.next := hold[c].next;
    undefine r.tag;
    push_request(c, r);
    hold[c].valid := false;
    undefine hold[c].slot;
    undefine hold[c].queue;
    undefine hold[c].next;
  end;
end;

-- traffic manager dequeue
ruleset q: queue_t do
  rule "dequeue"
    order_count < ORDER_DEPTH & parked_count() < PARKED_DEPTH
  ==>
  var i: order_t;
  begin
    i := order_count;
    assert !miss[i] "free order index with its miss flag set";
    order_count := order_count + 1;
    undefine order[i];
    order[i].queue := q;

    if reference[q].count = 0 then
      order[i].expect_empty := true;
    else
      order[i].expect_empty := false;
      order[i].expect_slot := reference[q].slots[0];
      for k: 0..MAX_CELLS-2 do
        if k + 1 < reference[q].count then
          reference[q].slots[k] := reference[q].slots[k + 1];
        end;
      end;
      undefine reference[q].slots[reference[q].count - 1];
      reference[q].count := reference[q].count - 1;
    end;

    if wait[q] != IDLE then
      order[i].state := PARKED;
      order[i].recorded_tail := tail[q];
      order[i].forced_empty := false;
    else
      take_head(i, head[q], head[q] = tail[q], false);
    end;
  end;
end;

-- parked dequeue resumes after the link has returned
ruleset i: order_t do
  rule "parked dequeue resumes"
    i < order_count & order[i].state = PARKED
    & wait[order[i].queue] = RESUMING & oldest_parked(i)
  ==>
  var q: queue_t; limit: pointer_t;
  begin
    q := order[i].queue;
    if PARK_RECORDS_TAIL then
      limit := order[i].recorded_tail;
    else
      limit := tail[q];
    end;
    order[i].state := NEED_READ;
    take_head(i, head[q], head[q] = limit | order[i].forced_empty, true);
  end;
end;

-- read request with the lowest free tag of the channel
ruleset i: order_t do
  rule "read request"
    i < order_count & order[i].state = NEED_READ
    & window_count[channel_of[order[i].slot]] < WINDOW_CREDITS
    & free_tags(channel_of[order[i].slot]) > 0
    & (!RESERVE_LAST_SLOT | i = 0 | free_tags(channel_of[order[i].slot]) > 1)
    & (!READ_WAITS_FOR_HOLD | !hold[channel_of[order[i].slot]].valid
       | hold[channel_of[order[i].slot]].slot != order[i].slot)
  ==>
  var c: channel_t; r: request_t; t: tag_t;
  begin
    c := channel_of[order[i].slot];
    t := 0;
    while tag_busy[c][t] do
      t := t + 1;
    end;
    tag_busy[c][t] := true;
    tag_index[c][t] := i;
    order[i].channel := c;
    order[i].tag := t;
    order[i].state := READ_SENT;

    r.kind := READ;
    r.slot := order[i].slot;
    r.tag := t;
    undefine r.queue;
    undefine r.next;
    push_request(c, r);
  end;
end;

-- partition issues the oldest request of its one bank, and a read's response goes with it
ruleset c: channel_t; uncorrectable: boolean do
  rule "command issued"
    window_count[c] > 0 & (!uncorrectable | window[c][0].kind = READ)
  ==>
  var r: request_t; i: order_t; found: boolean;
  begin
    r := window[c][0];
    for k: 0..WINDOW_CREDITS-1 do
      if k + 1 < WINDOW_CREDITS then
        window[c][k] := window[c][k + 1];
      end;
    end;
    undefine window[c][WINDOW_CREDITS - 1];
    window_count[c] := window_count[c] - 1;

    if r.kind = WRITE then
      assert write_pending[r.slot] "write of a slot with no write pending";
      assert owner[r.slot] = CELL | owner[r.slot] = READING | owner[r.slot] = LOST
        "write of a slot that holds no cell";
      burst[r.slot].queue := r.queue;
      burst[r.slot].next := r.next;
      write_pending[r.slot] := false;
      return;
    end;

    assert owner[r.slot] = READING "read of a slot that is not being read";
    assert !isundefined(burst[r.slot].next) "read issued before the write it must return";

    -- response into the tag's word, and its pointer return queued
    assert tag_busy[c][r.tag] "response for a free tag";
    assert isundefined(word[c][r.tag]) "response into a word that holds a cell";
    assert !returns[c][r.tag].valid "response for a tag whose return is pending";
    found := false;
    for j: order_t do
      if j < order_count then
        if order[j].state = READ_SENT then
          if order[j].channel = c & order[j].tag = r.tag then
            assert !found "two dequeues on one tag";
            found := true;
            i := j;
          end;
        end;
      end;
    end;
    assert found "response that no dequeue expects";
    assert order[i].slot = r.slot "response of another slot";
    assert burst[r.slot].queue = order[i].queue "response of another queue's cell";
    word[c][r.tag] := r.slot;
    returns[c][r.tag].valid := true;
    returns[c][r.tag].uncorrectable := uncorrectable;
    if READY_AT_RETURN then
      order[i].state := STORED;
    else
      order[i].state := READY;
    end;
  end;
end;

-- pointer return in any order, with its order index from the tag table
ruleset c: channel_t; t: tag_t do
  rule "pointer return"
    returns[c][t].valid
  ==>
  var p: pointer_t; i: order_t; q: queue_t;
  begin
    assert tag_busy[c][t] "return of a free tag";
    i := tag_index[c][t];
    assert i < order_count "return to an order index with no entry";
    assert holds_tag(i) & order[i].channel = c & order[i].tag = t
      "return to another dequeue's order index";
    p := order[i].slot;
    q := order[i].queue;
    if READY_AT_RETURN then
      assert order[i].state = STORED "return to an entry with no stored cell";
      order[i].state := READY;
    end;
    if !TAG_BUSY_UNTIL_RELEASE then
      tag_busy[c][t] := false;
      undefine tag_index[c][t];
    end;

    -- slot release
    assert owner[p] = READING "release of a slot that is not being read";
    assert !write_pending[p] "slot released while a write to it is pending";
    owner[p] := FREE;
    pool_free[p] := true;

    -- link return, matched by the miss flag of the order index
    if miss[i] then
      miss[i] := false;
      assert wait[q] = WAITING "link return to a queue that is not waiting";
      assert head[q] = p "link return to a queue whose head moved";
      if returns[c][t].uncorrectable then
        if TRUNCATE_ON_ERROR then
          truncate(q, i);
          if has_parked(q) then
            wait[q] := RESUMING;
          else
            wait[q] := IDLE;
          end;
        end;
      else
        head[q] := burst[p].next;
        if has_parked(q) then
          wait[q] := RESUMING;
        else
          wait[q] := IDLE;
        end;
      end;
    end;
    undefine channel_of[p];
    undefine burst[p];
    returns[c][t].valid := false;
    undefine returns[c][t].uncorrectable;
  end;
end;

-- release of the oldest entry in acceptance order, which frees its tag
rule "cell output"
  order_count > 0 & (order[0].state = READY | order[0].state = EMPTY)
==>
var c: channel_t; t: tag_t;
begin
  assert !miss[0] "release of an entry whose miss flag is set";
  if order[0].state = EMPTY then
    assert order[0].expect_empty "empty output where a cell was due";
  else
    assert !order[0].expect_empty "cell output where the queue was empty";
    assert order[0].slot = order[0].expect_slot "cell output out of queue order";
    c := order[0].channel;
    t := order[0].tag;
    assert word[c][t] = order[0].slot "release reads another cell's word";
    undefine word[c][t];
    if TAG_BUSY_UNTIL_RELEASE then
      assert tag_busy[c][t] & tag_index[c][t] = 0 "release of a cell whose tag names another entry";
      tag_busy[c][t] := false;
      undefine tag_index[c][t];
    end;
  end;
  for k: 0..ORDER_DEPTH-2 do
    order[k] := order[k + 1];
    miss[k] := miss[k + 1];
  end;
  undefine order[ORDER_DEPTH - 1];
  miss[ORDER_DEPTH - 1] := false;
  order_count := order_count - 1;

  -- indices count from the oldest entry, so a stale index falls on the entry that reuses its
  -- place, as with the circular index of the buffer
  for d: channel_t do
    for u: tag_t do
      if tag_busy[d][u] then
        tag_index[d][u] := (tag_index[d][u] + ORDER_DEPTH - 1) % ORDER_DEPTH;
      end;
    end;
  end;
end;

invariant "pool holds exactly the free slots"
  forall p: pointer_t do pool_free[p] = (owner[p] = FREE) end;

invariant "every queue owns its tail"
  forall q: queue_t do owner[tail[q]] = TAIL end;

invariant "no slot is the tail of two queues"
  forall p: pointer_t do
    owner[p] != TAIL | exists q: queue_t do tail[q] = p end
  end;

invariant "channels hold at most their slots"
  forall c: channel_t do slots_in_use(c) <= SLOTS end;

invariant "link cache within its size"
  cached_links() <= LINK_ENTRIES;

invariant "parked table within its size"
  parked_count() <= PARKED_DEPTH;

invariant "a tag is busy exactly while its dequeue holds it"
  forall c: channel_t do forall t: tag_t do
    tag_busy[c][t] = exists i: order_t do
      i < order_count & holds_tag(i) & order[i].channel = c & order[i].tag = t
    end
  end end;

-- cases that the run must reach
cover "dequeue parked"
  exists i: order_t do i < order_count & order[i].state = PARKED end;

cover "parked dequeue may resume"
  exists q: queue_t do wait[q] = RESUMING end;

cover "slot lost to a truncation"
  exists p: pointer_t do owner[p] = LOST end;

cover "read waits behind a held write"
  exists i: order_t do
    i < order_count & order[i].state = NEED_READ
    & hold[channel_of[order[i].slot]].valid & hold[channel_of[order[i].slot]].slot = order[i].slot
  end;

cover "response ahead of an older dequeue"
  exists i: order_t do exists k: order_t do
    i < k & k < order_count & order[k].state = READY & order[i].state != READY
  end end;

cover "last tag kept for the oldest dequeue"
  exists i: order_t do
    i > 0 & i < order_count & order[i].state = NEED_READ
    & free_tags(channel_of[order[i].slot]) = 1
  end;

cover "every tag of a channel busy"
  exists c: channel_t do free_tags(c) = 0 end;

cover "order buffer full with a return pending"
  order_count = ORDER_DEPTH
  & exists c: channel_t do exists t: tag_t do returns[c][t].valid end end;
