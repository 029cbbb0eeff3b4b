const
  QUEUES: 2;
  CHANNELS: 1;
  SLOTS: 4;
  POINTERS: 4;
  REFERENCE_DEPTH: 5;
  LINK_ENTRIES: 2;
  ORDER_DEPTH: 3;
  PARKED_DEPTH: 2;
  WINDOW_CREDITS: 1;
  WBUF_CREDITS: 1;

  -- the write-buffer credit returns as the write leaves the window; a credit returned later
  -- takes the run past five minutes
  LATE_CREDIT: false;

  -- each switch turns off one rule of the pipeline, to see a check fail
  FORWARD_LINK_WRITE: true;
  BYPASS_E2: true;
  ARBITRATE_BY_MACRO: true;
  IN_ORDER_ADMISSION: true;
  READ_WAITS_FOR_HOLD: true;
  E2_WRITE_TAKES_RETURN: true;
  RETURN_SEES_PARKING: true;
  PARK_RECORDS_TAIL: true;
  SLOT_AT_ACCEPTANCE: true;
  PASSED_DEQUEUE_TAKES_TAIL: true;
  PASSING_TRUNCATED_FORCES_EMPTY: true;

type
  -- every queue sits in macro 0, so any two queues collide on its ports
  queue_t: scalarset(QUEUES);
  pointer_t: 0..POINTERS-1;
  channel_t: 0..CHANNELS-1;
  order_t: 0..ORDER_DEPTH-1;
  order_count_t: 0..ORDER_DEPTH;
  link_index_t: 0..LINK_ENTRIES-1;
  link_tag_t: 0..(POINTERS+LINK_ENTRIES-1)/LINK_ENTRIES-1;
  window_count_t: 0..WINDOW_CREDITS;
  reference_count_t: 0..REFERENCE_DEPTH;
  enqueue_count_t: 0..3;
  event_t: 0..3*CHANNELS;

  ownership_t: enum { FREE, TAIL, CELL, READING, LOST };
  op_kind_t: enum { PORT, RESUMED };
  order_state_t: enum { ACCEPTED, PARKED, RESUMING, NEED_READ, READ_SENT, FILLED, EMPTY_DONE };
  request_kind_t: enum { WRITE, READ };

  word_t: record
    head: pointer_t;
    tail: pointer_t;
    truncated: boolean;
  end;

  link_entry_t: record
    valid: boolean;
    tag: link_tag_t;
    next: pointer_t;
  end;

  link_write_t: record
    valid: boolean;
    index: link_index_t;
    tag: link_tag_t;
    next: pointer_t;
  end;

  request_t: record
    kind: request_kind_t;
    slot: pointer_t;
    queue: queue_t;
    next: pointer_t;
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

  port_enqueue_t: record
    valid: boolean;
    queue: queue_t;
    next: pointer_t;
  end;

  -- a dequeue before E2 counts the older enqueues of its queue that have not committed, and
  -- holds the tail of the first younger one that has
  port_dequeue_t: record
    valid: boolean;
    queue: queue_t;
    order: order_t;
    older_enqueues: enqueue_count_t;
    committed: boolean;
    committed_tail: pointer_t;
    forced: boolean;
  end;

  e1_enqueue_t: record
    valid: boolean;
    queue: queue_t;
    next: pointer_t;
    word: word_t;
  end;

  e2_enqueue_t: record
    valid: boolean;
    queue: queue_t;
    tail: pointer_t;
    next: pointer_t;
  end;

  e1_dequeue_t: record
    valid: boolean;
    kind: op_kind_t;
    queue: queue_t;
    order: order_t;
    word: word_t;
    older_enqueues: enqueue_count_t;
    committed: boolean;
    committed_tail: pointer_t;
    forced: boolean;
  end;

  e2_dequeue_t: record
    valid: boolean;
    kind: op_kind_t;
    queue: queue_t;
    order: order_t;
    head: pointer_t;
    tail: pointer_t;
    truncated: boolean;
    forced: boolean;
    waiting: boolean;
    link_read: link_entry_t;
  end;

  return_t: record
    valid: boolean;
    queue: queue_t;
    head: pointer_t;
    uncorrectable: boolean;
  end;

  cache_t: record
    valid: boolean;
    queue: queue_t;
    word: word_t;
  end;

  order_entry_t: record
    queue: queue_t;
    state: order_state_t;
    slot: pointer_t;
    link_wanted: boolean;
    recorded_tail: pointer_t;
    forced_empty: boolean;
    expect_empty: boolean;
    expect_pending: boolean;
    expect_slot: pointer_t;
    older_pending: reference_count_t;
  end;

  reference_t: record
    count: reference_count_t;
    known: reference_count_t;
    slots: array[0..REFERENCE_DEPTH-1] of pointer_t;
  end;

var
  -- head/tail table, register cache, waiting flags
  word: array[queue_t] of word_t;
  cache: cache_t;
  waiting: array[queue_t] of boolean;
  resume_pending: array[queue_t] of boolean;
  return_buffer: return_t;

  -- link cache
  link: array[link_index_t] of link_entry_t;
  last_link_write: link_write_t;

  -- allocator
  pool_free: array[pointer_t] of boolean;

  -- pipeline registers
  e0_enqueue: port_enqueue_t;
  e0_dequeue: port_dequeue_t;
  e0_enqueue_older: boolean;
  e1_enqueue: e1_enqueue_t;
  e1_dequeue: e1_dequeue_t;
  e2_enqueue: e2_enqueue_t;
  e2_dequeue: e2_dequeue_t;

  -- order buffer and parked table
  order: array[order_t] of order_entry_t;
  order_count: order_count_t;

  -- request spine and partitions
  hold: array[channel_t] of held_write_t;
  window: array[channel_t] of array[0..WINDOW_CREDITS-1] of request_t;
  window_count: array[channel_t] of window_count_t;
  buffered_writes: array[channel_t] of 0..WBUF_CREDITS;
  burst: array[pointer_t] of burst_t;

  -- reference
  owner: array[pointer_t] of ownership_t;
  write_pending: array[pointer_t] of boolean;
  reference: array[queue_t] of reference_t;

  -- results of the cycle being computed, kept undefined between cycles
  head_write: return_t;
  returned: return_t;
  enqueue_stalls: boolean;

function channel_of(p: pointer_t): channel_t;
begin
  return p / SLOTS;
end;

function index_of(p: pointer_t): link_index_t;
begin
  return p % LINK_ENTRIES;
end;

function tag_of(p: pointer_t): link_tag_t;
begin
  return p / LINK_ENTRIES;
end;

function writes_in_window(c: channel_t): window_count_t;
var n: window_count_t;
begin
  n := 0;
  for k: 0..WINDOW_CREDITS-1 do
    if k < window_count[c] then
      if window[c][k].kind = WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_credit(c: channel_t): boolean;
begin
  return window_count[c] < WINDOW_CREDITS
         & writes_in_window(c) + buffered_writes[c] < WBUF_CREDITS;
end;

function parked_entries(): 0..ORDER_DEPTH;
var n: 0..ORDER_DEPTH;
begin
  n := 0;
  for i: order_t do
    if i < order_count then
      if order[i].state = PARKED | order[i].state = RESUMING then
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

-- head/tail word as the SRAM and the return buffer hold it
function stored_word(q: queue_t): word_t;
var w: word_t;
begin
  w := word[q];
  if return_buffer.valid then
    if return_buffer.queue = q then
      if return_buffer.uncorrectable then
        w.truncated := true;
      else
        w.head := return_buffer.head;
      end;
    end;
  end;
  return w;
end;

function truncated_queue(q: queue_t): boolean;
var w: word_t;
begin
  w := stored_word(q);
  return w.truncated;
end;

function passing_possible(): boolean;
var n: enqueue_count_t;
begin
  n := 0;
  if e2_enqueue.valid & e2_enqueue.queue = e0_dequeue.queue then
    n := n + 1;
  end;
  if e1_enqueue.valid & e1_enqueue.queue = e0_dequeue.queue then
    n := n + 1;
  end;
  if e0_enqueue.valid & e0_enqueue.queue = e0_dequeue.queue then
    n := n + 1;
  end;
  return n > e0_dequeue.older_enqueues;
end;

function lowest_free(): pointer_t;
begin
  for p: pointer_t do
    if pool_free[p] then
      return p;
    end;
  end;
  return 0;
end;

-- a response waits in its partition while the buffer it needs is full
function event_allowed(e: event_t): boolean;
var c: channel_t;
begin
  if e = 0 then
    return true;
  end;
  c := (e - 1) % CHANNELS;
  if e > 2 * CHANNELS then
    return buffered_writes[c] > 0;
  end;
  if window_count[c] = 0 then
    return false;
  end;
  if window[c][0].kind = WRITE then
    return e <= CHANNELS;
  end;
  for i: order_t do
    if i < order_count then
      if order[i].state = READ_SENT & order[i].slot = window[c][0].slot then
        if order[i].link_wanted then
          return !return_buffer.valid;
        end;
        return e <= CHANNELS;
      end;
    end;
  end;
  return true;
end;

procedure push_request(c: channel_t; r: request_t);
begin
  assert window_count[c] < WINDOW_CREDITS "request sent without window credit";
  window[c][window_count[c]] := r;
  window_count[c] := window_count[c] + 1;
end;

procedure write_return();
begin
  if return_buffer.uncorrectable then
    word[return_buffer.queue].truncated := true;
  else
    word[return_buffer.queue].head := return_buffer.head;
  end;
  undefine return_buffer;
  return_buffer.valid := false;
end;

procedure write_head(q: queue_t; h: pointer_t);
begin
  assert !head_write.valid "two head writes in one cycle";
  head_write.valid := true;
  head_write.queue := q;
  head_write.head := h;
  head_write.uncorrectable := false;
end;

-- a dequeue of q has taken its head, so resume the next parked dequeue or end the wait
procedure head_taken(q: queue_t);
begin
  if has_parked(q) then
    resume_pending[q] := true;
  else
    waiting[q] := false;
  end;
end;

-- link read at the edge into E2, with the enqueue writes of that edge and of this cycle forwarded
function looked_up(h: pointer_t): link_entry_t;
var v: link_entry_t;
begin
  v := e2_dequeue.link_read;
  if FORWARD_LINK_WRITE then
    if last_link_write.valid then
      if last_link_write.index = index_of(h) then
        v.valid := true;
        v.tag := last_link_write.tag;
        v.next := last_link_write.next;
      end;
    end;
    if e2_enqueue.valid then
      if index_of(e2_enqueue.tail) = index_of(h) then
        v.valid := true;
        v.tag := tag_of(e2_enqueue.tail);
        v.next := e2_enqueue.next;
      end;
    end;
  end;
  return v;
end;

procedure check_expectation(i: order_t; h: pointer_t; empty: boolean);
begin
  assert !order[i].expect_pending "dequeue took effect before an older enqueue of its queue";
  if empty then
    assert order[i].expect_empty "dequeue found its queue empty where a cell was due";
  else
    assert !order[i].expect_empty "dequeue took a cell where its queue was empty";
    assert h = order[i].expect_slot "dequeue took a cell out of queue order";
  end;
end;

procedure take_head(i: order_t; h: pointer_t; empty: boolean; resumed: boolean);
var q: queue_t; v: link_entry_t;
begin
  q := order[i].queue;
  check_expectation(i, h, empty);
  undefine order[i].older_pending;
  undefine order[i].recorded_tail;
  undefine order[i].forced_empty;
  if empty then
    order[i].state := EMPTY_DONE;
    if resumed then
      head_taken(q);
    end;
    return;
  end;

  assert owner[h] = CELL "dequeue of a slot that holds no cell";
  owner[h] := READING;
  order[i].state := NEED_READ;
  order[i].slot := h;
  v := looked_up(h);
  if v.valid & v.tag = tag_of(h) then
    write_head(q, v.next);
    order[i].link_wanted := false;
    if resumed then
      head_taken(q);
    end;
  else
    order[i].link_wanted := true;
    waiting[q] := true;
  end;
end;

-- an enqueue has reached E2: its cell is the reference's next pending one
procedure link_into_reference(q: queue_t; t: pointer_t);
var done: boolean;
begin
  for i: order_t do
    if i < order_count then
      if order[i].queue = q & order[i].state = ACCEPTED then
        if order[i].older_pending > 0 then
          order[i].older_pending := order[i].older_pending - 1;
        end;
      end;
    end;
  end;
  done := false;
  for i: order_t do
    if !done & i < order_count then
      if order[i].queue = q & order[i].expect_pending then
        order[i].expect_pending := false;
        order[i].expect_slot := t;
        done := true;
      end;
    end;
  end;
  if !done then
    assert reference[q].known < reference[q].count "enqueue with no place in the reference";
    reference[q].slots[reference[q].known] := t;
    reference[q].known := reference[q].known + 1;
  end;
end;

-- uncorrectable burst: the cells committed so far are lost
procedure truncate(q: queue_t);
var surviving: reference_count_t; taken: reference_count_t;
begin
  surviving := reference[q].count - reference[q].known;
  for k: 0..REFERENCE_DEPTH-1 do
    if k < reference[q].known then
      owner[reference[q].slots[k]] := LOST;
    end;
  end;

  for i: order_t do
    if i < order_count then
      if order[i].queue = q then
        assert order[i].state != RESUMING "truncation during a resume";
        if order[i].state = PARKED then
          assert !order[i].expect_pending "parked dequeue ahead of an older enqueue";
          order[i].forced_empty := true;
          if !order[i].expect_empty then
            owner[order[i].expect_slot] := LOST;
          end;
          order[i].expect_empty := true;
          undefine order[i].expect_slot;
        elsif order[i].state = ACCEPTED then
          if order[i].expect_pending then
            surviving := surviving + 1;
          elsif !order[i].expect_empty then
            owner[order[i].expect_slot] := LOST;
          end;
        end;
      end;
    end;
  end;

  -- dequeues not yet at E2 take the surviving cells that are older than they are
  taken := 0;
  for i: order_t do
    if i < order_count then
      if order[i].queue = q & order[i].state = ACCEPTED then
        undefine order[i].expect_slot;
        if order[i].older_pending > taken then
          order[i].expect_pending := true;
          order[i].expect_empty := false;
          taken := taken + 1;
        else
          order[i].expect_pending := false;
          order[i].expect_empty := true;
        end;
      end;
    end;
  end;
  undefine reference[q].slots;
  reference[q].count := surviving - taken;
  reference[q].known := 0;
end;

startstate "initialized"
var k: 0..QUEUES;
begin
  for p: pointer_t do
    pool_free[p] := true;
    owner[p] := FREE;
    write_pending[p] := false;
    undefine burst[p];
  end;
  k := 0;
  for q: queue_t do
    word[q].head := k * (POINTERS / QUEUES);
    word[q].tail := k * (POINTERS / QUEUES);
    word[q].truncated := false;
    pool_free[k * (POINTERS / QUEUES)] := false;
    owner[k * (POINTERS / QUEUES)] := TAIL;
    waiting[q] := false;
    resume_pending[q] := false;
    undefine reference[q];
    reference[q].count := 0;
    reference[q].known := 0;
    k := k + 1;
  end;
  for e: link_index_t do
    link[e].valid := false;
    undefine link[e].tag;
    undefine link[e].next;
  end;
  undefine last_link_write;
  last_link_write.valid := false;
  undefine cache;
  cache.valid := false;
  undefine return_buffer;
  return_buffer.valid := false;

  undefine e0_enqueue;
  e0_enqueue.valid := false;
  undefine e0_dequeue;
  e0_dequeue.valid := false;
  undefine e0_enqueue_older;
  undefine e1_enqueue;
  e1_enqueue.valid := false;
  undefine e1_dequeue;
  e1_dequeue.valid := false;
  undefine e2_enqueue;
  e2_enqueue.valid := false;
  undefine e2_dequeue;
  e2_dequeue.valid := false;

  undefine order;
  order_count := 0;
  for c: channel_t do
    undefine hold[c];
    hold[c].valid := false;
    undefine window[c];
    window_count[c] := 0;
    buffered_writes[c] := 0;
  end;
  undefine head_write;
  undefine returned;
  undefine enqueue_stalls;
end;

-- one clk_core cycle with the offers at both ports, at most one channel event and the slot that
-- the allocator hands out (events 1 to CHANNELS issue a command, up to 2*CHANNELS issue a read
-- whose burst is uncorrectable, up to 3*CHANNELS return a write-buffer credit); place_full
-- holds back a dequeue that is not the oldest, as a full resolve buffer or a parked table full
-- of other queues would, and is offered only while a younger enqueue of its queue that has not
-- committed can pass it
ruleset enqueue_offer: boolean; enqueue_queue: queue_t;
        dequeue_offer: boolean; dequeue_queue: queue_t;
        event: event_t; allocated: pointer_t; place_full: boolean do
  rule "cycle"
    event_allowed(event)
    & (enqueue_offer & dequeue_offer | enqueue_queue = dequeue_queue)
    & (enqueue_offer & pool_free[allocated] | allocated = lowest_free())
    & (!place_full | e0_dequeue.valid & e0_dequeue.order > 0 & passing_possible())
  ==>
  var
    c: channel_t;
    r: request_t;
    q: queue_t;
    found: boolean;
    j: order_t;
    view: word_t;
    enqueue_view: word_t;
    next_e1_enqueue: e1_enqueue_t;
    next_e1_dequeue: e1_dequeue_t;
    next_e2_enqueue: e2_enqueue_t;
    next_e2_dequeue: e2_dequeue_t;
    tail_written: boolean;
    truncated: boolean;
    enqueue_moves: boolean;
    dequeue_moves: boolean;
    take_enqueue: boolean;
    take_dequeue: boolean;
    internal: boolean;
    internal_queue: queue_t;
    internal_order: order_t;
    port_ok: boolean;
    accepted_enqueue: boolean;
    accepted_dequeue: boolean;
  begin
    undefine head_write;
    head_write.valid := false;
    undefine returned;
    returned.valid := false;

    -- E2 dequeue resolves
    if e2_dequeue.valid then
      j := e2_dequeue.order;
      q := e2_dequeue.queue;
      switch e2_dequeue.kind
      case PORT:
        if e2_dequeue.waiting then
          assert parked_entries() < PARKED_DEPTH "parked table overflow";
          order[j].state := PARKED;
          undefine order[j].older_pending;
          if PARK_RECORDS_TAIL then
            order[j].recorded_tail := e2_dequeue.tail;
          else
            undefine order[j].recorded_tail;
          end;
          order[j].forced_empty := e2_dequeue.forced | e2_dequeue.truncated;
        else
          take_head(j, e2_dequeue.head,
                    e2_dequeue.head = e2_dequeue.tail | e2_dequeue.truncated | e2_dequeue.forced,
                    false);
        end;
      case RESUMED:
        if PARK_RECORDS_TAIL then
          take_head(j, e2_dequeue.head,
                    e2_dequeue.head = order[j].recorded_tail | e2_dequeue.truncated
                    | order[j].forced_empty, true);
        else
          take_head(j, e2_dequeue.head,
                    e2_dequeue.head = e2_dequeue.tail | e2_dequeue.truncated
                    | order[j].forced_empty, true);
        end;
      end;
    end;

    -- write data leaves the partition's buffer
    if event > 2 * CHANNELS then
      c := (event - 1) % CHANNELS;
      buffered_writes[c] := buffered_writes[c] - 1;
    end;

    -- channel command, and the response of a read with it
    if event > 0 & event <= 2 * CHANNELS then
      c := (event - 1) % CHANNELS;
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
        if LATE_CREDIT then
          buffered_writes[c] := buffered_writes[c] + 1;
        end;
      else
        assert owner[r.slot] = READING "read of a slot that is not being read";
        assert !isundefined(burst[r.slot].next) "read issued before the write it must return";
        found := false;
        for i: order_t do
          if i < order_count then
            if order[i].state = READ_SENT & order[i].slot = r.slot then
              assert !found "two dequeues read one slot";
              found := true;
              j := i;
            end;
          end;
        end;
        assert found "response that no dequeue expects";
        q := order[j].queue;
        assert burst[r.slot].queue = q "response of another queue's cell";
        order[j].state := FILLED;

        -- slot release
        assert !write_pending[r.slot] "slot released while a write to it is pending";
        owner[r.slot] := FREE;
        pool_free[r.slot] := true;

        -- link return, or the truncated flag for an uncorrectable burst
        if order[j].link_wanted then
          assert waiting[q] "link return to a queue that is not waiting";
          view := stored_word(q);
          assert view.head = r.slot "link return to a queue whose head moved";
          assert !view.truncated "link return to a truncated queue";
          assert !head_write.valid | head_write.queue != q "link return meets a head write";
          assert !return_buffer.valid "link return with its buffer full";
          order[j].link_wanted := false;
          undefine returned;
          returned.valid := true;
          returned.queue := q;
          returned.uncorrectable := event > CHANNELS;
          if !returned.uncorrectable then
            returned.head := burst[r.slot].next;
          end;
          return_buffer := returned;
          if cache.valid then
            if cache.queue = q then
              if returned.uncorrectable then
                cache.word.truncated := true;
              else
                cache.word.head := burst[r.slot].next;
              end;
            end;
          end;

          cover "link return after an enqueue passed a dequeue"
            !returned.uncorrectable
            & (e0_dequeue.valid & e0_dequeue.queue = q & e0_dequeue.committed
               | e1_dequeue.valid & e1_dequeue.kind = PORT & e1_dequeue.queue = q
                 & e1_dequeue.committed);

          if returned.uncorrectable then
            truncate(q);
          end;

          found := has_parked(q);
          if !RETURN_SEES_PARKING & e2_dequeue.valid then
            if e2_dequeue.kind = PORT & e2_dequeue.queue = q & e2_dequeue.waiting then
              found := exists i: order_t do
                i < order_count & i != e2_dequeue.order
                & order[i].state = PARKED & order[i].queue = q
              end;
            end;
          end;
          if found then
            resume_pending[q] := true;
          else
            waiting[q] := false;
          end;
        end;
        undefine burst[r.slot];
      end;
    end;

    -- E1 dequeue: bypass from the link return and E2, link read at the edge
    undefine next_e2_dequeue;
    next_e2_dequeue.valid := false;
    if e1_dequeue.valid then
      q := e1_dequeue.queue;
      view := e1_dequeue.word;
      if returned.valid then
        if returned.queue = q then
          if returned.uncorrectable then
            view.truncated := true;
          else
            view.head := returned.head;
          end;
        end;
      end;
      if BYPASS_E2 then
        if head_write.valid then
          if head_write.queue = q then
            view.head := head_write.head;
          end;
        end;
        if e2_enqueue.valid then
          if e2_enqueue.queue = q then
            view.tail := e2_enqueue.next;
            if view.truncated then
              view.head := e2_enqueue.tail;
              view.truncated := false;
            end;
          end;
        end;
      end;
      next_e2_dequeue.valid := true;
      next_e2_dequeue.kind := e1_dequeue.kind;
      next_e2_dequeue.queue := q;
      next_e2_dequeue.order := e1_dequeue.order;
      next_e2_dequeue.head := view.head;
      next_e2_dequeue.truncated := view.truncated;
      next_e2_dequeue.link_read := link[index_of(view.head)];
      if e1_dequeue.kind = PORT then
        next_e2_dequeue.forced := e1_dequeue.forced;
        next_e2_dequeue.waiting := waiting[q];

        -- an enqueue accepted after the dequeue leaves it the tail from before
        if PASSED_DEQUEUE_TAKES_TAIL & e1_dequeue.committed then
          next_e2_dequeue.tail := e1_dequeue.committed_tail;
        elsif PASSED_DEQUEUE_TAKES_TAIL & e2_enqueue.valid & e1_dequeue.older_enqueues = 0
              & e2_enqueue.queue = q then
          next_e2_dequeue.tail := e2_enqueue.tail;
        else
          next_e2_dequeue.tail := view.tail;
        end;

        -- an enqueue that clears the truncated flag sets the head past the committed tail
        if PASSING_TRUNCATED_FORCES_EMPTY & e2_enqueue.valid & e1_dequeue.older_enqueues = 0 then
          if e2_enqueue.queue = q & truncated_queue(q) then
            next_e2_dequeue.forced := true;
          end;
        end;
      elsif !PARK_RECORDS_TAIL then
        next_e2_dequeue.tail := view.tail;
      end;

      -- the head and link word matter only to a dequeue that takes a cell
      if e1_dequeue.kind = PORT then
        if next_e2_dequeue.waiting then
          undefine next_e2_dequeue.head;
          undefine next_e2_dequeue.link_read;
        elsif next_e2_dequeue.truncated | next_e2_dequeue.forced
              | next_e2_dequeue.head = next_e2_dequeue.tail then
          undefine next_e2_dequeue.link_read;
        end;
      elsif PARK_RECORDS_TAIL then
        if next_e2_dequeue.truncated | order[e1_dequeue.order].forced_empty
           | next_e2_dequeue.head = order[e1_dequeue.order].recorded_tail then
          undefine next_e2_dequeue.link_read;
        end;
      end;
    end;

    -- head/tail writes at the edge, one word for the macro
    tail_written := e2_enqueue.valid;
    if head_write.valid & tail_written then
      assert head_write.queue = e2_enqueue.queue "two words of one macro written in one cycle";
    end;
    if head_write.valid then
      q := head_write.queue;
      if return_buffer.valid then
        if return_buffer.queue = q & E2_WRITE_TAKES_RETURN then
          write_return();
        end;
      end;
      word[q].head := head_write.head;
    end;
    if tail_written then
      q := e2_enqueue.queue;
      if return_buffer.valid then
        if return_buffer.queue = q & E2_WRITE_TAKES_RETURN then
          write_return();
        end;
      end;
      view := stored_word(q);
      truncated := view.truncated;
      word[q].tail := e2_enqueue.next;
      if truncated then
        assert !head_write.valid "head written by both operations";
        word[q].head := e2_enqueue.tail;
        word[q].truncated := false;
      end;
      link_into_reference(q, e2_enqueue.tail);

      -- the dequeue in E0 takes T when this enqueue is younger than it
      if e0_dequeue.valid then
        if e0_dequeue.queue = q then
          if e0_dequeue.older_enqueues > 0 then
            e0_dequeue.older_enqueues := e0_dequeue.older_enqueues - 1;
          else
            if !e0_dequeue.committed then
              e0_dequeue.committed := true;
              e0_dequeue.committed_tail := e2_enqueue.tail;
            end;
            if truncated & PASSING_TRUNCATED_FORCES_EMPTY then
              e0_dequeue.forced := true;
            end;
          end;
        end;
      end;
    end;
    if head_write.valid | tail_written then
      cache.valid := true;
      cache.queue := q;
      cache.word := stored_word(q);
    elsif return_buffer.valid then
      write_return();
    end;

    -- link cache write at the edge
    undefine last_link_write;
    last_link_write.valid := false;
    if e2_enqueue.valid then
      link[index_of(e2_enqueue.tail)].valid := true;
      link[index_of(e2_enqueue.tail)].tag := tag_of(e2_enqueue.tail);
      link[index_of(e2_enqueue.tail)].next := e2_enqueue.next;
      last_link_write.valid := true;
      last_link_write.index := index_of(e2_enqueue.tail);
      last_link_write.tag := tag_of(e2_enqueue.tail);
      last_link_write.next := e2_enqueue.next;
    end;

    -- held writes go first
    for d: channel_t do
      if hold[d].valid & write_credit(d) then
        r.kind := WRITE;
        r.slot := hold[d].slot;
        r.queue := hold[d].queue;
        r.next := hold[d].next;
        push_request(d, r);
        undefine hold[d];
        hold[d].valid := false;
      end;
    end;

    -- E1 enqueue takes credits or the holding register of its tail's channel
    undefine next_e2_enqueue;
    next_e2_enqueue.valid := false;
    enqueue_stalls := false;
    if e1_enqueue.valid then
      q := e1_enqueue.queue;
      enqueue_view := e1_enqueue.word;
      if BYPASS_E2 then
        if e2_enqueue.valid then
          if e2_enqueue.queue = q then
            enqueue_view.tail := e2_enqueue.next;
          end;
        end;
      end;
      c := channel_of(enqueue_view.tail);
      r.kind := WRITE;
      r.slot := enqueue_view.tail;
      r.queue := q;
      r.next := e1_enqueue.next;
      if write_credit(c) then
        push_request(c, r);
      elsif !hold[c].valid then
        hold[c].valid := true;
        hold[c].slot := enqueue_view.tail;
        hold[c].queue := q;
        hold[c].next := e1_enqueue.next;
      else
        enqueue_stalls := true;
      end;
      if !enqueue_stalls then
        assert owner[enqueue_view.tail] = TAIL "enqueue into a slot that is not a tail";
        assert !write_pending[enqueue_view.tail] "second write of one slot";
        owner[enqueue_view.tail] := CELL;
        write_pending[enqueue_view.tail] := true;
        next_e2_enqueue.valid := true;
        next_e2_enqueue.queue := q;
        next_e2_enqueue.tail := enqueue_view.tail;
        next_e2_enqueue.next := e1_enqueue.next;
      end;
    end;

    -- read requests, oldest first in each channel
    for d: channel_t do
      found := false;
      for i: order_t do
        if !found & i < order_count & window_count[d] < WINDOW_CREDITS then
          if order[i].state = NEED_READ then
            if channel_of(order[i].slot) = d
               & (!READ_WAITS_FOR_HOLD | !hold[d].valid | hold[d].slot != order[i].slot) then
              r.kind := READ;
              r.slot := order[i].slot;
              undefine r.queue;
              undefine r.next;
              push_request(d, r);
              order[i].state := READ_SENT;
              found := true;
            end;
          end;
        end;
      end;
    end;

    -- candidates for E1
    enqueue_moves := false;
    dequeue_moves := false;
    take_enqueue := false;
    take_dequeue := false;
    internal := false;
    for i: order_t do
      if !internal & i < order_count then
        if order[i].state = PARKED then
          if resume_pending[order[i].queue] then
            internal := true;
            internal_queue := order[i].queue;
            internal_order := i;
          end;
        end;
      end;
    end;

    port_ok := e0_dequeue.valid & !internal;
    if port_ok then
      -- room in the parked table for every dequeue that may still park
      if e1_dequeue.valid then
        if e1_dequeue.kind = PORT then
          port_ok := parked_entries() + 2 <= PARKED_DEPTH;
        else
          port_ok := parked_entries() + 1 <= PARKED_DEPTH;
        end;
      else
        port_ok := parked_entries() + 1 <= PARKED_DEPTH;
      end;
    end;
    if place_full then
      port_ok := false;
    end;
    if port_ok & IN_ORDER_ADMISSION then
      if enqueue_stalls & e1_enqueue.queue = e0_dequeue.queue & e0_dequeue.older_enqueues > 0 then
        port_ok := false;
      end;
      if e0_enqueue.valid then
        if e0_enqueue_older & e0_enqueue.queue = e0_dequeue.queue then
          port_ok := false;
        end;
      end;
    end;

    -- arbitration by macro, with no new work while a link return waits to be written
    if !return_buffer.valid then
      take_dequeue := internal | port_ok;
      take_enqueue := !enqueue_stalls & e0_enqueue.valid;
      if take_enqueue & !SLOT_AT_ACCEPTANCE then
        take_enqueue := pool_free[allocated];
      end;
      if ARBITRATE_BY_MACRO & take_dequeue then
        if internal then
          q := internal_queue;
        else
          q := e0_dequeue.queue;
        end;
        if enqueue_stalls then
          if e1_enqueue.queue != q then
            take_dequeue := false;
          end;
        elsif take_enqueue then
          if e0_enqueue.queue != q then
            take_enqueue := false;
            if !internal then
              if e0_enqueue_older then
                take_enqueue := true;
                take_dequeue := false;
              end;
            end;
          end;
        end;
      end;
    end;

    -- E1 read of the head/tail word, from the register cache on a hit
    undefine next_e1_enqueue;
    next_e1_enqueue.valid := false;
    if enqueue_stalls then
      -- a stalled enqueue keeps its bypassed tail, since E2 will not forward it again
      next_e1_enqueue := e1_enqueue;
      next_e1_enqueue.word := enqueue_view;
    elsif take_enqueue then
      q := e0_enqueue.queue;
      next_e1_enqueue.valid := true;
      next_e1_enqueue.queue := q;
      if SLOT_AT_ACCEPTANCE then
        next_e1_enqueue.next := e0_enqueue.next;
      else
        next_e1_enqueue.next := allocated;
        pool_free[allocated] := false;
        owner[allocated] := TAIL;
      end;
      next_e1_enqueue.word := stored_word(q);
      undefine next_e1_enqueue.word.head;
      undefine next_e1_enqueue.word.truncated;
      if cache.valid then
        if cache.queue = q then
          assert cache.word = stored_word(q) "register cache differs from the table";
        end;
      end;
      enqueue_moves := true;
    end;

    undefine next_e1_dequeue;
    next_e1_dequeue.valid := false;
    if take_dequeue then
      next_e1_dequeue.valid := true;
      if internal then
        q := internal_queue;
        next_e1_dequeue.kind := RESUMED;
        next_e1_dequeue.order := internal_order;
        order[internal_order].state := RESUMING;
        resume_pending[q] := false;
      else
        q := e0_dequeue.queue;
        next_e1_dequeue.kind := PORT;
        next_e1_dequeue.order := e0_dequeue.order;
        next_e1_dequeue.older_enqueues := e0_dequeue.older_enqueues;
        next_e1_dequeue.committed := e0_dequeue.committed;
        if e0_dequeue.committed then
          next_e1_dequeue.committed_tail := e0_dequeue.committed_tail;
        end;
        next_e1_dequeue.forced := e0_dequeue.forced;
        dequeue_moves := true;
      end;
      next_e1_dequeue.queue := q;
      next_e1_dequeue.word := stored_word(q);
      if internal & PARK_RECORDS_TAIL | !internal & e0_dequeue.committed & PASSED_DEQUEUE_TAKES_TAIL then
        undefine next_e1_dequeue.word.tail;
      end;
      if cache.valid then
        if cache.queue = q then
          assert cache.word = stored_word(q) "register cache differs from the table";
        end;
      end;
    end;

    e2_enqueue := next_e2_enqueue;
    e2_dequeue := next_e2_dequeue;
    e1_enqueue := next_e1_enqueue;
    e1_dequeue := next_e1_dequeue;

    -- E0 accepts from the ports; of a same-cycle pair the dequeue is the older
    if enqueue_moves then
      undefine e0_enqueue;
      e0_enqueue.valid := false;
    end;
    if dequeue_moves then
      undefine e0_dequeue;
      e0_dequeue.valid := false;
    end;
    accepted_dequeue := false;
    if dequeue_offer & !e0_dequeue.valid & order_count < ORDER_DEPTH then
      accepted_dequeue := true;
      j := order_count;
      order_count := order_count + 1;
      undefine order[j];
      order[j].queue := dequeue_queue;
      order[j].state := ACCEPTED;
      order[j].link_wanted := false;
      order[j].expect_pending := false;
      order[j].older_pending := reference[dequeue_queue].count - reference[dequeue_queue].known;
      for i: order_t do
        if i < j then
          if order[i].queue = dequeue_queue & order[i].state = ACCEPTED
             & order[i].expect_pending then
            order[j].older_pending := order[j].older_pending + 1;
          end;
        end;
      end;
      if reference[dequeue_queue].count = 0 then
        order[j].expect_empty := true;
      else
        order[j].expect_empty := false;
        if reference[dequeue_queue].known > 0 then
          order[j].expect_slot := reference[dequeue_queue].slots[0];
          for k: 0..REFERENCE_DEPTH-2 do
            if k + 1 < reference[dequeue_queue].known then
              reference[dequeue_queue].slots[k] := reference[dequeue_queue].slots[k + 1];
            end;
          end;
          undefine reference[dequeue_queue].slots[reference[dequeue_queue].known - 1];
          reference[dequeue_queue].known := reference[dequeue_queue].known - 1;
        else
          order[j].expect_pending := true;
        end;
        reference[dequeue_queue].count := reference[dequeue_queue].count - 1;
      end;
      e0_dequeue.valid := true;
      e0_dequeue.queue := dequeue_queue;
      e0_dequeue.order := j;
      e0_dequeue.older_enqueues := 0;
      if e2_enqueue.valid & e2_enqueue.queue = dequeue_queue then
        e0_dequeue.older_enqueues := e0_dequeue.older_enqueues + 1;
      end;
      if e1_enqueue.valid & e1_enqueue.queue = dequeue_queue then
        e0_dequeue.older_enqueues := e0_dequeue.older_enqueues + 1;
      end;
      if e0_enqueue.valid & e0_enqueue.queue = dequeue_queue then
        e0_dequeue.older_enqueues := e0_dequeue.older_enqueues + 1;
      end;
      e0_dequeue.committed := false;
      e0_dequeue.forced := false;
    end;
    accepted_enqueue := false;
    -- an enqueue is taken only with its new slot, because one waiting in E0 for a slot
    -- would block the later dequeue of its queue that could free one
    if enqueue_offer & !e0_enqueue.valid & (pool_free[allocated] | !SLOT_AT_ACCEPTANCE) then
      accepted_enqueue := true;
      if SLOT_AT_ACCEPTANCE then
        pool_free[allocated] := false;
        assert owner[allocated] = FREE "allocation of a slot in use";
        owner[allocated] := TAIL;
        e0_enqueue.next := allocated;
      end;
      assert reference[enqueue_queue].count < REFERENCE_DEPTH "reference too short";
      reference[enqueue_queue].count := reference[enqueue_queue].count + 1;
      e0_enqueue.valid := true;
      e0_enqueue.queue := enqueue_queue;
    end;
    if e0_enqueue.valid & e0_dequeue.valid then
      if accepted_enqueue then
        e0_enqueue_older := false;
      elsif accepted_dequeue then
        e0_enqueue_older := true;
      end;
    else
      undefine e0_enqueue_older;
    end;

    -- cell output in acceptance order
    if order_count > 0 then
      if order[0].state = FILLED | order[0].state = EMPTY_DONE then
        if order[0].state = EMPTY_DONE then
          assert order[0].expect_empty "empty output where a cell was due";
        else
          assert !order[0].expect_empty & !order[0].expect_pending
            "cell output where the queue was empty";
          assert order[0].slot = order[0].expect_slot "cell output out of queue order";
        end;
        for k: 0..ORDER_DEPTH-2 do
          order[k] := order[k + 1];
        end;
        undefine order[ORDER_DEPTH - 1];
        order_count := order_count - 1;
        if e0_dequeue.valid then
          e0_dequeue.order := e0_dequeue.order - 1;
        end;
        if e1_dequeue.valid then
          e1_dequeue.order := e1_dequeue.order - 1;
        end;
        if e2_dequeue.valid then
          e2_dequeue.order := e2_dequeue.order - 1;
        end;
      end;
    end;

    undefine head_write;
    undefine returned;
    undefine enqueue_stalls;
  end;
end;

invariant "pool holds exactly the free slots"
  forall p: pointer_t do pool_free[p] = (owner[p] = FREE) end;

invariant "every queue owns its tail"
  forall q: queue_t do
    (e2_enqueue.valid & e2_enqueue.queue = q) ? owner[e2_enqueue.next] = TAIL
                                              : owner[word[q].tail] = TAIL
  end;

invariant "at most one read of a slot"
  forall p: pointer_t do
    (owner[p] = READING) -> (forall i: order_t do
      forall k: order_t do
        i >= order_count | k >= order_count | i = k
        | !(order[i].state = NEED_READ | order[i].state = READ_SENT)
        | !(order[k].state = NEED_READ | order[k].state = READ_SENT)
        | order[i].slot != p | order[k].slot != p
      end
    end)
  end;

invariant "parked table within its size"
  parked_entries() <= PARKED_DEPTH;

-- cases that the run must reach
cover "dequeue parked"
  exists i: order_t do i < order_count & order[i].state = PARKED end;

cover "two dequeues parked"
  parked_entries() = PARKED_DEPTH;

cover "parked dequeue resumes"
  e1_dequeue.valid & e1_dequeue.kind = RESUMED;

cover "truncated queue"
  exists q: queue_t do word[q].truncated end;

cover "enqueue taken into a truncated queue"
  e2_enqueue.valid & truncated_queue(e2_enqueue.queue);

cover "back-to-back dequeues of one queue"
  e1_dequeue.valid & e2_dequeue.valid & e1_dequeue.kind = PORT & e2_dequeue.kind = PORT
  & e1_dequeue.queue = e2_dequeue.queue;

cover "enqueue and dequeue of one queue in E1"
  e1_enqueue.valid & e1_dequeue.valid & e1_enqueue.queue = e1_dequeue.queue;

cover "read waits behind a held write"
  exists i: order_t do
    i < order_count & order[i].state = NEED_READ
    & hold[channel_of(order[i].slot)].valid & hold[channel_of(order[i].slot)].slot = order[i].slot
  end;

cover "link return waits in its buffer"
  return_buffer.valid & !return_buffer.uncorrectable;

cover "register cache hit in E1"
  cache.valid & e1_dequeue.valid & cache.queue = e1_dequeue.queue;

cover "stale link entry matches a tail"
  exists q: queue_t do
    link[index_of(word[q].tail)].valid & link[index_of(word[q].tail)].tag = tag_of(word[q].tail)
  end;

cover "enqueue taken ahead of an older dequeue of its queue"
  e2_enqueue.valid & e0_dequeue.valid & e0_dequeue.queue = e2_enqueue.queue
  & e0_dequeue.older_enqueues = 0;

cover "enqueue taken as the older dequeue leaves E1"
  e2_enqueue.valid & e1_dequeue.valid & e1_dequeue.kind = PORT
  & e1_dequeue.queue = e2_enqueue.queue & e1_dequeue.older_enqueues = 0 & !e1_dequeue.committed;

cover "enqueue taken with the older dequeue in E2"
  e2_enqueue.valid & e2_dequeue.valid & e2_dequeue.kind = PORT
  & e2_dequeue.queue = e2_enqueue.queue;

cover "second enqueue taken past one dequeue"
  e2_enqueue.valid
  & (e0_dequeue.valid & e0_dequeue.queue = e2_enqueue.queue & e0_dequeue.committed
     | e1_dequeue.valid & e1_dequeue.kind = PORT & e1_dequeue.queue = e2_enqueue.queue
       & e1_dequeue.committed);

cover "enqueue into a truncated queue passes a committed tail"
  e2_enqueue.valid & truncated_queue(e2_enqueue.queue)
  & (e0_dequeue.valid & e0_dequeue.queue = e2_enqueue.queue & e0_dequeue.older_enqueues = 0
     & e0_dequeue.committed
     | e1_dequeue.valid & e1_dequeue.kind = PORT & e1_dequeue.queue = e2_enqueue.queue
       & e1_dequeue.older_enqueues = 0 & e1_dequeue.committed);

cover "passed dequeue parks with its committed tail"
  e2_dequeue.valid & e2_dequeue.kind = PORT & e2_dequeue.waiting
  & e2_dequeue.tail != word[e2_dequeue.queue].tail;

cover "enqueue passes a dequeue held for parked room"
  e1_enqueue.valid & e0_dequeue.valid & e0_dequeue.queue = e1_enqueue.queue
  & e0_dequeue.older_enqueues = 0
  & parked_entries() + ((e1_dequeue.valid & e1_dequeue.kind = PORT) ? 2 : 1) > PARKED_DEPTH;
