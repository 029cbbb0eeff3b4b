module rate_model;

  // design sizes
  localparam int CHANNELS = 8;
  localparam int BANKS = 16;
  localparam int SLOTS = 32;
  localparam int POINTERS = CHANNELS * BANKS * SLOTS;
  localparam int QUEUES = 512;
  localparam int MACROS = 4;
  localparam int LINK_ENTRIES = 1024;
  localparam int WBUF_DEPTH = 6;
  localparam int PARKED_DEPTH = 4;
  localparam int ORDER_DEPTH = 256;
  localparam int TAGS = 32;
  localparam int RETURN_DEPTH = 16;

  // default timing
  localparam int T_RC = 10;
  localparam int T_TA = 2;
  localparam int T_WL = 8;
  localparam int REF_INTERVAL = 256;
  localparam int READ_GAP = 4;
  localparam int WRITE_GAP = 4;
  localparam int LATENCY_MIN = 14;
  localparam int LATENCY_MAX = 16;

  // latencies around the partition, in cycles
  localparam int SPINE = 4;
  localparam int CREDIT_RETURN = 2;
  localparam int BURST = 4;
  localparam int RESPONSE_PATH = 8;
  localparam int PICK_TO_RETURN = 2;
  localparam int RETURN_TO_HEAD = 2;

  // run length
  localparam int WARM_CYCLES = 20000;
  localparam int MEASURE_CYCLES = 100000;
  localparam int FILL_BAND = 16;

  typedef struct packed {
    int number;
    int order;
    bit resumed;
  } dequeue_op_t;

  typedef struct packed {
    int number;
    int next;
  } enqueue_op_t;

  typedef struct packed {
    bit is_write;
    int slot;
    int order;
    int link_queue;
    int arrival;
  } request_t;

  typedef struct packed {
    int slot;
    int order;
    int link_queue;
    int arrival;
  } response_t;

  typedef struct packed {
    int channel;
    bit buffer_credit;
    int arrival;
  } credit_t;

  // random numbers, own generator so that every simulator gives the same run
  int unsigned seed;

  function automatic int unsigned random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_below(int limit);
    int unsigned bound;
    bound = limit;
    return int'(random_word() % bound);
  endfunction

  // queue state
  int head[QUEUES];
  int tail[QUEUES];
  bit waiting[QUEUES];
  int held[QUEUES];
  int next_pointer[POINTERS];

  // link cache
  bit link_valid[LINK_ENTRIES];
  int link_tag[LINK_ENTRIES];
  int link_next[LINK_ENTRIES];

  // pools and allocator
  int pool[CHANNELS][BANKS][$];
  int pool_count[CHANNELS];
  int channel_turn;
  int bank_turn[CHANNELS];

  // top pipeline registers
  bit e0_enqueue_valid;
  enqueue_op_t e0_enqueue;
  bit e1_enqueue_valid;
  enqueue_op_t e1_enqueue;
  bit e2_enqueue_valid;
  enqueue_op_t e2_enqueue;
  bit e0_dequeue_valid;
  dequeue_op_t e0_dequeue;
  bit e1_dequeue_valid;
  dequeue_op_t e1_dequeue;
  bit e2_dequeue_valid;
  dequeue_op_t e2_dequeue;
  bit dequeue_first;

  // parked table, order buffer, read tags
  int parked_queue[$];
  int parked_order[$];
  int resume_queue[$];
  int order_base;
  int order_count;
  bit order_done[ORDER_DEPTH];
  bit order_cell[ORDER_DEPTH];
  int order_channel[ORDER_DEPTH];
  int free_tags[CHANNELS];

  // return queue, then the pick and return registers, then the head write in the queue engine
  response_t return_queue[$];
  response_t returns[$];
  response_t link_returns[$];

  // requests waiting at the top
  int read_slot[CHANNELS][$];
  int read_order[CHANNELS][$];
  int read_link_queue[CHANNELS][$];
  bit hold_valid[CHANNELS];
  int hold_slot[CHANNELS];

  // credits and partitions
  int window_credit[CHANNELS];
  int buffer_credit[CHANNELS];
  request_t spine[$];
  request_t window[CHANNELS][$];
  int bank_ready[CHANNELS][BANKS];
  int last_read[CHANNELS];
  int last_write[CHANNELS];
  int last_response[CHANNELS];
  int refresh_bank[CHANNELS];
  int refresh_due[CHANNELS];
  response_t responses[CHANNELS][$];
  credit_t credits[$];

  // traffic manager view
  int fill;
  int nonempty[$];
  int nonempty_index[QUEUES];

  // counters
  int now;
  int enqueued;
  int delivered;
  int hits;
  int misses;

  function automatic int channel_of(int pointer);
    return pointer / (BANKS * SLOTS);
  endfunction

  function automatic int bank_of(int pointer);
    return (pointer / SLOTS) % BANKS;
  endfunction

  function automatic int order_slot(int order);
    return order % ORDER_DEPTH;
  endfunction

  function automatic void mark_nonempty(int queue);
    if (nonempty_index[queue] < 0) begin
      nonempty_index[queue] = nonempty.size();
      nonempty.push_back(queue);
    end
  endfunction

  function automatic void mark_empty(int queue);
    int position;
    int last;
    position = nonempty_index[queue];
    last = nonempty[nonempty.size() - 1];
    nonempty[position] = last;
    nonempty_index[last] = position;
    void'(nonempty.pop_back());
    nonempty_index[queue] = -1;
  endfunction

  // round robin over channels with free slots, rotation over banks within the channel
  function automatic int allocate();
    int channel;
    int bank;
    channel = channel_turn;
    while (pool_count[channel] == 0) channel = (channel + 1) % CHANNELS;
    channel_turn = (channel + 1) % CHANNELS;
    bank = bank_turn[channel];
    while (pool[channel][bank].size() == 0) bank = (bank + 1) % BANKS;
    bank_turn[channel] = (bank + 1) % BANKS;
    pool_count[channel]--;
    return pool[channel][bank].pop_front();
  endfunction

  function automatic void release_slot(int pointer);
    pool[channel_of(pointer)][bank_of(pointer)].push_back(pointer);
    pool_count[channel_of(pointer)]++;
  endfunction

  function automatic int free_slots();
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) total += pool_count[c];
    return total;
  endfunction

  function automatic void write_link(int pointer, int next);
    link_valid[pointer % LINK_ENTRIES] = 1;
    link_tag[pointer % LINK_ENTRIES] = pointer / LINK_ENTRIES;
    link_next[pointer % LINK_ENTRIES] = next;
  endfunction

  function automatic void reset_state(int window_depth);
    int pointer;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        pool[c][b].delete();
        for (int s = 0; s < SLOTS; s++) pool[c][b].push_back((c * BANKS + b) * SLOTS + s);
        bank_ready[c][b] = 0;
      end
      pool_count[c] = BANKS * SLOTS;
      bank_turn[c] = 0;
      free_tags[c] = TAGS;
      read_slot[c].delete();
      read_order[c].delete();
      read_link_queue[c].delete();
      hold_valid[c] = 0;
      window_credit[c] = window_depth;
      buffer_credit[c] = WBUF_DEPTH;
      window[c].delete();
      last_read[c] = -100;
      last_write[c] = -100;
      last_response[c] = 0;
      refresh_bank[c] = 0;
      refresh_due[c] = REF_INTERVAL;
      responses[c].delete();
    end
    channel_turn = 0;
    for (int e = 0; e < LINK_ENTRIES; e++) link_valid[e] = 0;
    nonempty.delete();
    for (int q = 0; q < QUEUES; q++) begin
      pointer = allocate();
      head[q] = pointer;
      tail[q] = pointer;
      waiting[q] = 0;
      held[q] = 0;
      nonempty_index[q] = -1;
    end
    e0_enqueue_valid = 0;
    e1_enqueue_valid = 0;
    e2_enqueue_valid = 0;
    e0_dequeue_valid = 0;
    e1_dequeue_valid = 0;
    e2_dequeue_valid = 0;
    dequeue_first = 0;
    parked_queue.delete();
    parked_order.delete();
    resume_queue.delete();
    return_queue.delete();
    returns.delete();
    link_returns.delete();
    order_base = 0;
    order_count = 0;
    spine.delete();
    credits.delete();
    fill = 0;
  endfunction

  // cells already in the buffer when the measurement starts
  function automatic void prefill(int cells);
    int queue;
    int pointer;
    for (int k = 0; k < cells; k++) begin
      queue = random_below(QUEUES);
      pointer = allocate();
      next_pointer[tail[queue]] = pointer;
      write_link(tail[queue], pointer);
      tail[queue] = pointer;
      held[queue]++;
      mark_nonempty(queue);
      fill++;
    end
  endfunction

  function automatic bit is_parked(int queue);
    foreach (parked_queue[k]) if (parked_queue[k] == queue) return 1;
    return 0;
  endfunction

  function automatic void resume_next(int queue);
    foreach (parked_queue[k]) begin
      if (parked_queue[k] == queue) begin
        resume_queue.push_back(k);
        return;
      end
    end
    waiting[queue] = 0;
  endfunction

  // a dequeue reaches E2
  function automatic void resolve_dequeue(dequeue_op_t op);
    int queue;
    int pointer;
    int entry;
    queue = op.number;
    if (!op.resumed && (waiting[queue] || is_parked(queue))) begin
      parked_queue.push_back(queue);
      parked_order.push_back(op.order);
      return;
    end
    pointer = head[queue];
    if (pointer == tail[queue]) begin
      order_done[order_slot(op.order)] = 1;
      order_cell[order_slot(op.order)] = 0;
      if (op.resumed) resume_next(queue);
      return;
    end
    entry = pointer % LINK_ENTRIES;
    order_cell[order_slot(op.order)] = 1;
    order_channel[order_slot(op.order)] = channel_of(pointer);
    read_slot[channel_of(pointer)].push_back(pointer);
    read_order[channel_of(pointer)].push_back(op.order);
    if (link_valid[entry] && link_tag[entry] == pointer / LINK_ENTRIES) begin
      hits++;
      head[queue] = link_next[entry];
      read_link_queue[channel_of(pointer)].push_back(-1);
      if (op.resumed) resume_next(queue);
    end else begin
      misses++;
      waiting[queue] = 1;
      read_link_queue[channel_of(pointer)].push_back(queue);
    end
  endfunction

  function automatic void send_write(int channel, int slot);
    request_t request;
    request.is_write = 1;
    request.slot = slot;
    request.order = -1;
    request.link_queue = -1;
    request.arrival = now + SPINE;
    window_credit[channel]--;
    buffer_credit[channel]--;
    spine.push_back(request);
  endfunction

  function automatic void top_cycle(bit offer_enqueue, bit offer_dequeue);
    response_t response;
    request_t request;
    int queue;
    int channel;
    int oldest;
    int oldest_channel;
    bit room;
    bit write_bus_busy;
    bit enqueue_stalls;
    bit take_enqueue;
    bit take_dequeue;
    bit resume;
    int resume_entry;
    int port_dequeues;

    // a link return writes the head two cycles after ret_valid
    while (link_returns.size() > 0 && link_returns[0].arrival <= now) begin
      response = link_returns.pop_front();
      head[response.link_queue] = next_pointer[response.slot];
      resume_next(response.link_queue);
    end

    // ret_valid: the entry becomes ready and the slot goes back to its pool
    while (returns.size() > 0 && returns[0].arrival <= now) begin
      response = returns.pop_front();
      order_done[order_slot(response.order)] = 1;
      release_slot(response.slot);
      if (response.link_queue >= 0) begin
        response.arrival = now + RETURN_TO_HEAD;
        link_returns.push_back(response);
      end
    end

    // one pick a cycle from the return queue, of an entry written in an earlier cycle
    room = RETURN_DEPTH - return_queue.size() >= 2;
    if (return_queue.size() > 0 && return_queue[0].arrival <= now) begin
      response = return_queue.pop_front();
      response.arrival = now + PICK_TO_RETURN;
      returns.push_back(response);
    end

    // each bank writes the oldest waiting response of its four channels, while the queue has room
    for (int bank = 0; bank < 2 && room; bank++) begin
      channel = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if ((c / 2) % 2 == bank && responses[c].size() > 0 && responses[c][0].arrival <= now
            && (channel < 0 || responses[c][0].arrival < responses[channel][0].arrival)) channel = c;
      end
      if (channel >= 0) begin
        response = responses[channel].pop_front();
        response.arrival = now + 1;
        return_queue.push_back(response);
      end
    end

    // cell output in acceptance order
    if (order_count > 0 && order_done[order_slot(order_base)]) begin
      if (order_cell[order_slot(order_base)]) begin
        free_tags[order_channel[order_slot(order_base)]]++;
        delivered++;
      end
      order_done[order_slot(order_base)] = 0;
      order_base++;
      order_count--;
    end

    // E2
    if (e2_dequeue_valid) resolve_dequeue(e2_dequeue);
    if (e2_enqueue_valid) begin
      queue = e2_enqueue.number;
      next_pointer[tail[queue]] = e2_enqueue.next;
      write_link(tail[queue], e2_enqueue.next);
      tail[queue] = e2_enqueue.next;
    end

    // held writes, then the E1 enqueue, share one write bus
    write_bus_busy = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!write_bus_busy && hold_valid[c] && window_credit[c] > 0 && buffer_credit[c] > 0) begin
        send_write(c, hold_slot[c]);
        hold_valid[c] = 0;
        write_bus_busy = 1;
      end
    end
    enqueue_stalls = 0;
    e2_enqueue_valid = 0;
    if (e1_enqueue_valid) begin
      channel = channel_of(tail[e1_enqueue.number]);
      if (!write_bus_busy && window_credit[channel] > 0 && buffer_credit[channel] > 0) begin
        send_write(channel, tail[e1_enqueue.number]);
      end else if (!hold_valid[channel]) begin
        hold_valid[channel] = 1;
        hold_slot[channel] = tail[e1_enqueue.number];
      end else begin
        enqueue_stalls = 1;
      end
      if (!enqueue_stalls) begin
        e2_enqueue_valid = 1;
        e2_enqueue = e1_enqueue;
      end
    end

    // one read request a cycle, oldest first; the last free tag of a channel is kept for the
    // oldest unreleased dequeue
    oldest = -1;
    oldest_channel = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_slot[c].size() > 0 && window_credit[c] > 0
          && !(hold_valid[c] && hold_slot[c] == read_slot[c][0])
          && (free_tags[c] > 1 || (free_tags[c] == 1 && read_order[c][0] == order_base))) begin
        if (oldest < 0 || read_order[c][0] < oldest) begin
          oldest = read_order[c][0];
          oldest_channel = c;
        end
      end
    end
    if (oldest_channel >= 0) begin
      request.is_write = 0;
      request.slot = read_slot[oldest_channel].pop_front();
      request.order = read_order[oldest_channel].pop_front();
      request.link_queue = read_link_queue[oldest_channel].pop_front();
      request.arrival = now + SPINE;
      window_credit[oldest_channel]--;
      free_tags[oldest_channel]--;
      spine.push_back(request);
    end

    // E1 to E2 for dequeues
    e2_dequeue_valid = e1_dequeue_valid;
    e2_dequeue = e1_dequeue;

    // admission into E1, by macro; a resumed dequeue goes ahead of the port
    e1_dequeue_valid = 0;
    resume = resume_queue.size() > 0;
    take_dequeue = resume;
    port_dequeues = e2_dequeue_valid && !e2_dequeue.resumed ? 1 : 0;
    if (!resume && e0_dequeue_valid && parked_queue.size() + port_dequeues + 1 <= PARKED_DEPTH) begin
      take_dequeue = 1;
      if (e1_enqueue_valid && enqueue_stalls && e1_enqueue.number == e0_dequeue.number) take_dequeue = 0;
      if (e0_enqueue_valid && e0_enqueue.number == e0_dequeue.number && !dequeue_first) take_dequeue = 0;
    end
    take_enqueue = !enqueue_stalls && e0_enqueue_valid;
    if (resume) begin
      resume_entry = resume_queue[0];
      queue = parked_queue[resume_entry];
    end else begin
      queue = e0_dequeue.number;
    end
    if (take_dequeue) begin
      if (enqueue_stalls) begin
        if (e1_enqueue.number % MACROS == queue % MACROS && e1_enqueue.number != queue) take_dequeue = 0;
      end else if (take_enqueue && e0_enqueue.number % MACROS == queue % MACROS
                   && e0_enqueue.number != queue) begin
        if (!resume && dequeue_first) take_enqueue = 0;
        else if (!resume) take_dequeue = 0;
        else take_enqueue = 0;
      end
    end
    if (take_enqueue && e0_dequeue_valid && e0_dequeue.number == e0_enqueue.number && dequeue_first
        && !(take_dequeue && !resume)) take_enqueue = 0;
    if (!enqueue_stalls) e1_enqueue_valid = 0;
    if (take_enqueue) begin
      e1_enqueue_valid = 1;
      e1_enqueue = e0_enqueue;
      e0_enqueue_valid = 0;
    end
    if (take_dequeue) begin
      e1_dequeue_valid = 1;
      if (resume) begin
        e1_dequeue.number = queue;
        e1_dequeue.order = parked_order[resume_entry];
        e1_dequeue.resumed = 1;
        parked_queue.delete(resume_entry);
        parked_order.delete(resume_entry);
        void'(resume_queue.pop_front());
        foreach (resume_queue[k]) if (resume_queue[k] > resume_entry) resume_queue[k]--;
      end else begin
        e1_dequeue = e0_dequeue;
        e0_dequeue_valid = 0;
      end
    end

    // ports
    if (offer_dequeue && !e0_dequeue_valid && order_count < ORDER_DEPTH && nonempty.size() > 0) begin
      queue = nonempty[random_below(nonempty.size())];
      held[queue]--;
      if (held[queue] == 0) mark_empty(queue);
      fill--;
      e0_dequeue_valid = 1;
      e0_dequeue.number = queue;
      e0_dequeue.order = order_base + order_count;
      e0_dequeue.resumed = 0;
      order_done[order_slot(order_base + order_count)] = 0;
      order_count++;
      dequeue_first = !e0_enqueue_valid;
    end
    if (offer_enqueue && !e0_enqueue_valid && free_slots() > 0) begin
      queue = random_below(QUEUES);
      e0_enqueue_valid = 1;
      e0_enqueue.number = queue;
      e0_enqueue.next = allocate();
      held[queue]++;
      mark_nonempty(queue);
      fill++;
      enqueued++;
      dequeue_first = 1;
    end
  endfunction

  // one cycle of every partition: refresh, then the oldest request whose bank is free
  function automatic void channel_cycle(int channel);
    request_t request;
    response_t response;
    credit_t credit;
    int latency;
    bit issued;
    bit older_same_bank;
    int bank;

    if (now >= refresh_due[channel] && bank_ready[channel][refresh_bank[channel]] <= now) begin
      bank_ready[channel][refresh_bank[channel]] = now + T_RC;
      refresh_bank[channel] = (refresh_bank[channel] + 1) % BANKS;
      refresh_due[channel] += REF_INTERVAL;
      return;
    end

    issued = 0;
    for (int k = 0; k < window[channel].size() && !issued; k++) begin
      request = window[channel][k];
      bank = bank_of(request.slot);
      older_same_bank = 0;
      for (int m = 0; m < k; m++) if (bank_of(window[channel][m].slot) == bank) older_same_bank = 1;
      if (older_same_bank || bank_ready[channel][bank] > now) continue;
      if (request.is_write) begin
        if (now < last_write[channel] + WRITE_GAP || now < last_read[channel] + T_TA) continue;
        last_write[channel] = now;
        credit.channel = channel;
        credit.buffer_credit = 1;
        credit.arrival = now + T_WL + 3 + CREDIT_RETURN;
        credits.push_back(credit);
      end else begin
        if (now < last_read[channel] + READ_GAP || now < last_write[channel] + T_TA) continue;
        last_read[channel] = now;
        latency = LATENCY_MIN + random_below(LATENCY_MAX - LATENCY_MIN + 1);
        response.slot = request.slot;
        response.order = request.order;
        response.link_queue = request.link_queue;
        response.arrival = now + latency + BURST + RESPONSE_PATH;
        if (response.arrival < last_response[channel] + BURST) response.arrival = last_response[channel] + BURST;
        last_response[channel] = response.arrival;
        responses[channel].push_back(response);
      end
      bank_ready[channel][bank] = now + T_RC;
      credit.channel = channel;
      credit.buffer_credit = 0;
      credit.arrival = now + CREDIT_RETURN;
      credits.push_back(credit);
      window[channel].delete(k);
      issued = 1;
    end
  endfunction

  function automatic void partition_cycle();
    credit_t credit;
    for (int k = credits.size() - 1; k >= 0; k--) begin
      if (credits[k].arrival <= now) begin
        credit = credits[k];
        if (credit.buffer_credit) buffer_credit[credit.channel]++;
        else window_credit[credit.channel]++;
        credits.delete(k);
      end
    end
    for (int c = 0; c < CHANNELS; c++) channel_cycle(c);
    while (spine.size() > 0 && spine[0].arrival <= now) begin
      window[channel_of(spine[0].slot)].push_back(spine.pop_front());
    end
  endfunction

  task automatic run_case(int window_depth, int cells);
    int start_enqueued;
    int start_delivered;
    int start_hits;
    int start_misses;
    real hit_rate;
    longint order_sum;
    int order_max;
    int tags_max;
    int return_max;
    seed = 32'h1234_5678 + window_depth * 7919 + cells;
    reset_state(window_depth);
    prefill(cells);
    enqueued = 0;
    delivered = 0;
    hits = 0;
    misses = 0;
    order_sum = 0;
    order_max = 0;
    tags_max = 0;
    return_max = 0;
    for (now = 0; now < WARM_CYCLES + MEASURE_CYCLES; now++) begin
      if (now == WARM_CYCLES) begin
        start_enqueued = enqueued;
        start_delivered = delivered;
        start_hits = hits;
        start_misses = misses;
      end
      top_cycle(fill < cells + FILL_BAND, fill > cells - FILL_BAND);
      partition_cycle();

      // occupancy of the reorder buffer over the measurement
      if (now >= WARM_CYCLES) begin
        order_sum += longint'(order_count);
        order_max = order_count > order_max ? order_count : order_max;
        return_max = return_queue.size() > return_max ? return_queue.size() : return_max;
        for (int c = 0; c < CHANNELS; c++) tags_max = TAGS - free_tags[c] > tags_max ? TAGS - free_tags[c] : tags_max;
      end
    end
    hit_rate = real'(hits - start_hits) / real'(hits - start_hits + misses - start_misses);
    $write("RATE window_depth %0d fill %0d enq_per_kcycle %0d deq_per_kcycle %0d link_hit_rate %.3f",
           window_depth, cells,
           (enqueued - start_enqueued) * 1000 / MEASURE_CYCLES,
           (delivered - start_delivered) * 1000 / MEASURE_CYCLES,
           hit_rate);
    $display(" order_mean %.1f order_max %0d tags_max %0d return_max %0d",
             real'(order_sum) / MEASURE_CYCLES, order_max, tags_max, return_max);
  endtask

  initial begin
    static int depths[3] = '{8, 16, 24};
    static int fills[4] = '{512, 1024, 2048, 3500};
    foreach (depths[d]) begin
      foreach (fills[f]) run_case(depths[d], fills[f]);
    end
    $finish;
  end

endmodule
