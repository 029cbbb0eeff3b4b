module queue_table
  import celestite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    init_valid,
  input  logic [QUEUE_BITS-1:0]   init_queue,
  input  logic [POINTER_BITS-1:0] init_pointer,

  input  logic                    enq_e1_valid,
  input  logic [QUEUE_BITS-1:0]   enq_e1_queue,
  input  logic                    deq_e1_valid,
  input  logic [QUEUE_BITS-1:0]   deq_e1_queue,
  input  logic                    deq_e1_ready,
  output logic                    enq_advance,
  output logic                    deq_advance,

  input  logic [NUM_CHANNELS-1:0] wr_ok,
  input  logic                    offer_valid,
  input  logic [POINTER_BITS-1:0] offer_pointer,
  output logic                    enq_take,
  output logic                    wr_valid,
  output logic [POINTER_BITS-1:0] wr_pointer,
  output logic [POINTER_BITS-1:0] wr_next,
  output logic [QUEUE_BITS-1:0]   wr_queue,
  output logic                    wr_flag,
  output logic                    link_write_valid,
  output logic [POINTER_BITS-1:0] link_write_pointer,
  output logic [POINTER_BITS-1:0] link_write_next,

  output logic [POINTER_BITS-1:0] deq_e2_head,
  output logic [POINTER_BITS-1:0] deq_e2_tail,
  output logic                    deq_e2_flag,

  input  logic                    deq_e3_write,
  input  logic [QUEUE_BITS-1:0]   deq_e3_queue,
  input  logic [POINTER_BITS-1:0] deq_e3_head,

  input  logic                    return_valid,
  input  logic [QUEUE_BITS-1:0]   return_queue,
  input  logic [POINTER_BITS-1:0] return_next,
  input  logic                    return_error
);

  localparam int MACROS = 4;
  localparam int CACHE_ENTRIES = 4;
  localparam int RETURN_ENTRIES = 6;
  localparam int RETURN_BLOCK = 3;
  localparam int CHANNEL_BITS = $clog2(NUM_CHANNELS);

  // word layout
  localparam int HEAD_LSB = 0;
  localparam int TAIL_LSB = 12;
  localparam int FLAG_BIT = 24;
  localparam logic [63:0] HEAD_MASK = 64'hFFF << HEAD_LSB;
  localparam logic [63:0] TAIL_MASK = 64'hFFF << TAIL_LSB;
  localparam logic [63:0] FLAG_MASK = 64'h1 << FLAG_BIT;

  typedef struct packed {
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic                    flag;
  } word_t;

  // register cache
  logic [CACHE_ENTRIES-1:0] cache_valid;
  logic [QUEUE_BITS-1:0]    cache_queue [CACHE_ENTRIES];
  word_t                    cache_word [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] enq_fills;
  logic [CACHE_ENTRIES-1:0] deq_fills;
  logic [CACHE_ENTRIES-1:0] enq_takes;
  logic [CACHE_ENTRIES-1:0] deq_updates;
  logic [CACHE_ENTRIES-1:0] return_updates;
  logic [CACHE_ENTRIES-1:0] head_load;
  logic [CACHE_ENTRIES-1:0] tail_load;
  logic [POINTER_BITS-1:0]  head_value [CACHE_ENTRIES];
  logic [POINTER_BITS-1:0]  tail_value [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] flag_value;
  logic [CACHE_ENTRIES-1:0] cache_older [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] settled_older [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] touched_last;

  // E1
  logic [CACHE_ENTRIES-1:0] enq_match;
  logic                     enq_hit;
  logic [1:0]               enq_entry;
  logic [CACHE_ENTRIES-1:0] deq_match;
  logic                     deq_hit;
  logic [1:0]               deq_entry;
  logic                     same_queue;
  logic                     conflict;
  logic                     enq_can_go;
  logic                     deq_can_go;
  logic                     enq_grant;
  logic                     deq_grant;
  logic                     enq_priority;
  logic                     starve_block;
  logic                     return_block;
  logic                     enq_read;
  logic                     deq_read;
  logic                     enq_wants;
  logic                     enq_allocate;
  logic                     deq_allocate;
  logic [1:0]               deq_fill_entry;
  logic [CACHE_ENTRIES-1:0] goes_before [CACHE_ENTRIES];
  logic [1:0]               ahead_count [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] in_place [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] pinned;
  logic [CACHE_ENTRIES-1:0] first_victim;
  logic [CACHE_ENTRIES-1:0] second_victim;
  logic [1:0]               enq_new_entry;
  logic [1:0]               deq_new_entry;
  logic [CACHE_ENTRIES-1:0] allocated;
  logic [CACHE_ENTRIES-1:0] touched;

  // E2
  logic                     enq2_clk;
  logic                     deq2_clk;
  logic                     enq2_valid;
  logic [QUEUE_BITS-1:0]    enq2_queue;
  logic [1:0]               enq2_entry;
  logic                     enq2_fill;
  logic                     enq2_yielded;
  logic                     deq2_valid;
  logic [QUEUE_BITS-1:0]    deq2_queue;
  logic [1:0]               deq2_entry;
  logic                     deq2_fill;
  word_t                    enq_memory_word;
  word_t                    deq_memory_word;
  logic [POINTER_BITS-1:0]  enq_tail;
  logic                     enq_flag;
  word_t                    deq_word;
  logic [CHANNEL_BITS-1:0]  stored_channel [MACROS];
  logic [MACROS-1:0]        stored_credit;
  logic [MACROS-1:0]        written_credit;
  logic [MACROS-1:0]        macro_credit;
  logic [MACROS-1:0]        macro_source;
  logic [CACHE_ENTRIES-1:0] entry_source;
  logic [CACHE_ENTRIES-1:0] entry_credit;
  logic                     tail_credit;
  logic                     write_conflict;

  // E3
  logic                     enq3_clk;
  logic                     enq3_valid;
  logic [QUEUE_BITS-1:0]    enq3_queue;
  logic [POINTER_BITS-1:0]  enq3_cell;
  logic [POINTER_BITS-1:0]  enq3_tail;
  logic                     enq3_head_write;

  // return buffer
  logic [RETURN_ENTRIES-1:0] return_held;
  logic [1:0]                return_macro [RETURN_ENTRIES];
  logic [6:0]                return_word [RETURN_ENTRIES];
  logic [POINTER_BITS-1:0]   return_head [RETURN_ENTRIES];
  logic [RETURN_ENTRIES-1:0] return_head_write;
  logic [RETURN_ENTRIES-1:0] return_flag_write;
  logic [RETURN_ENTRIES-1:0] return_done;
  logic [RETURN_ENTRIES-1:0] return_insert;
  logic [2:0]                return_count;

  // memories
  logic [MACROS-1:0]        memory_read;
  logic [6:0]               memory_read_address [MACROS];
  logic [63:0]              memory_data [MACROS];
  word_t                    memory_word [MACROS];
  logic [MACROS-1:0]        forward;
  logic [MACROS-1:0]        forward_next;
  logic [2:0]               forward_fields [MACROS];
  word_t                    forward_word [MACROS];
  logic [MACROS-1:0]        memory_write;
  logic [6:0]               memory_write_address [MACROS];
  logic [63:0]              memory_write_data [MACROS];
  logic [63:0]              memory_write_mask [MACROS];
  logic [MACROS-1:0]        enq_writes_macro;
  logic [MACROS-1:0]        deq_writes_macro;
  logic [MACROS-1:0]        drain_found;
  logic [RETURN_ENTRIES-1:0] drain_candidate [MACROS];
  logic [RETURN_ENTRIES-1:0] drain_select [MACROS];
  logic [RETURN_ENTRIES-1:0] enq2_match;
  logic [RETURN_ENTRIES-1:0] deq2_match;
  logic [RETURN_ENTRIES-1:0] enq3_match;
  logic [RETURN_ENTRIES-1:0] deq3_match;

  function automatic logic same_macro_other_word(input logic [QUEUE_BITS-1:0] first,
                                                 input logic [QUEUE_BITS-1:0] second);
    return (first[1:0] == second[1:0]) && (first[8:2] != second[8:2]);
  endfunction

  function automatic word_t unpack_word(input logic [63:0] data);
    word_t result;
    result.head = data[HEAD_LSB +: POINTER_BITS];
    result.tail = data[TAIL_LSB +: POINTER_BITS];
    result.flag = data[FLAG_BIT];
    return result;
  endfunction

  function automatic logic [POINTER_BITS-1:0] buffered_head(input logic [RETURN_ENTRIES-1:0] onehot,
                                                            input logic [POINTER_BITS-1:0] heads [RETURN_ENTRIES]);
    logic [POINTER_BITS-1:0] result;
    result = '0;
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      if (onehot[entry]) begin
        result = result | heads[entry];
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] index_of(input logic [CACHE_ENTRIES-1:0] onehot);
    logic [1:0] result;
    result = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (onehot[entry]) begin
        result = 2'(entry);
      end
    end
    return result;
  endfunction

  // E1 lookup
  always_comb begin
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      enq_match[entry] = cache_valid[entry] && cache_queue[entry] == enq_e1_queue;
      deq_match[entry] = cache_valid[entry] && cache_queue[entry] == deq_e1_queue;
    end
  end

  assign enq_hit = enq_match != '0;
  assign enq_entry = index_of(enq_match);
  assign deq_hit = deq_match != '0;
  assign deq_entry = index_of(deq_match);

  // macro arbitration, hits included
  assign same_queue = enq_e1_queue == deq_e1_queue;
  assign conflict = enq_e1_valid && deq_e1_valid && same_macro_other_word(enq_e1_queue, deq_e1_queue);
  always_comb begin
    return_count = '0;
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      return_count = return_count + 3'(return_held[entry]);
    end
  end

  assign return_block = return_count >= 3'(RETURN_BLOCK);
  assign starve_block = enq2_valid && enq2_yielded && same_macro_other_word(enq2_queue, deq_e1_queue);
  assign enq_can_go = enq_e1_valid && (!enq2_valid || enq_take);
  assign deq_can_go = deq_e1_valid && deq_e1_ready && !return_block && !starve_block;
  assign enq_grant = !conflict || !deq_can_go || enq_priority;
  assign deq_grant = !conflict || !enq_can_go || !enq_priority;
  assign deq_advance = deq_can_go && deq_grant;
  assign enq_advance = enq_can_go && enq_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_priority <= 1'b0;
    end else if (conflict && enq_can_go && deq_can_go) begin
      enq_priority <= !enq_priority;
    end
  end

  // E1 reads; only an operation that can go reads, so two words of one macro are never read together
  assign enq_read = enq_can_go && enq_grant && !enq_hit;
  assign deq_read = deq_can_go && deq_grant && !deq_hit;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      memory_read[macro] = (enq_read && enq_e1_queue[1:0] == 2'(macro))
                           || (deq_read && deq_e1_queue[1:0] == 2'(macro));
      memory_read_address[macro] = (deq_read && deq_e1_queue[1:0] == 2'(macro)) ? deq_e1_queue[8:2]
                                                                                   : enq_e1_queue[8:2];
    end
  end

  // Cache entries for advancing misses; entries still in use stay. The victims are chosen from what
  // is presented in E1, before the arbitration has decided, so that the advance only enables the
  // allocation. A pin or a victim that is then not used costs nothing, because two misses and three
  // pins still fit in four entries.
  assign enq_wants = enq_e1_valid && !enq_hit;
  assign enq_allocate = enq_advance && !enq_hit;
  assign deq_allocate = deq_advance && !deq_hit;

  // Replacement order from registers alone: empty entries first, then the least recently used. The
  // pins of this cycle's hits then only pick the first two unpinned places in that order.
  always_comb begin
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      for (int other = 0; other < CACHE_ENTRIES; other++) begin
        goes_before[entry][other] = entry != other
                                    && ((!cache_valid[entry] && cache_valid[other])
                                        || (cache_valid[entry] == cache_valid[other]
                                            && settled_older[entry][other]));
      end
    end
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      ahead_count[entry] = '0;
      for (int other = 0; other < CACHE_ENTRIES; other++) begin
        ahead_count[entry] = ahead_count[entry] + 2'(goes_before[other][entry]);
      end
    end
    for (int place = 0; place < CACHE_ENTRIES; place++) begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        in_place[place][entry] = ahead_count[entry] == 2'(place);
      end
    end
  end

  always_comb begin
    logic [1:0] found;
    pinned = (enq_e1_valid ? enq_match : '0) | (deq_e1_valid ? deq_match : '0);
    if (enq2_valid) begin
      pinned[enq2_entry] = 1'b1;
    end
    first_victim = '0;
    second_victim = '0;
    found = '0;
    for (int place = 0; place < CACHE_ENTRIES; place++) begin
      if ((in_place[place] & pinned) == '0) begin
        if (found == 2'd0) begin
          first_victim = in_place[place];
        end else if (found == 2'd1) begin
          second_victim = in_place[place];
        end
        found = found + 2'(found != 2'd2);
      end
    end
    enq_new_entry = index_of(first_victim);
    deq_new_entry = enq_wants ? index_of(second_victim) : index_of(first_victim);
    deq_fill_entry = (enq_wants && same_queue) ? enq_new_entry : deq_new_entry;
    allocated = '0;
    if (enq_allocate) begin
      allocated[enq_new_entry] = 1'b1;
    end
    if (deq_allocate) begin
      allocated[deq_fill_entry] = 1'b1;
    end
    touched = allocated;
    if (enq_advance && enq_hit) begin
      touched[enq_entry] = 1'b1;
    end
    if (deq_advance && deq_hit) begin
      touched[deq_entry] = 1'b1;
    end
  end

  // return buffer entries of the words in E2 and E3; a word has at most one entry
  always_comb begin
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      enq2_match[entry] = return_held[entry] && {return_word[entry], return_macro[entry]} == enq2_queue;
      deq2_match[entry] = return_held[entry] && {return_word[entry], return_macro[entry]} == deq2_queue;
      enq3_match[entry] = return_held[entry] && {return_word[entry], return_macro[entry]} == enq3_queue;
      deq3_match[entry] = return_held[entry] && {return_word[entry], return_macro[entry]} == deq_e3_queue;
    end
  end

  // E2 words: the memory with the return buffer on a miss, else the cache
  always_comb begin
    enq_memory_word = memory_word[enq2_queue[1:0]];
    deq_memory_word = memory_word[deq2_queue[1:0]];
    if ((enq2_match & return_head_write) != '0) begin
      enq_memory_word.head = buffered_head(enq2_match & return_head_write, return_head);
    end
    if ((enq2_match & return_flag_write) != '0) begin
      enq_memory_word.flag = 1'b1;
    end
    if ((deq2_match & return_head_write) != '0) begin
      deq_memory_word.head = buffered_head(deq2_match & return_head_write, return_head);
    end
    if ((deq2_match & return_flag_write) != '0) begin
      deq_memory_word.flag = 1'b1;
    end
    enq_tail = enq2_fill ? enq_memory_word.tail : cache_word[enq2_entry].tail;
    enq_flag = enq2_fill ? enq_memory_word.flag : cache_word[enq2_entry].flag;
    deq_word = deq2_fill ? deq_memory_word : cache_word[deq2_entry];
  end

  assign deq_e2_head = deq_word.head;
  assign deq_e2_tail = deq_word.tail;
  assign deq_e2_flag = deq_word.flag;

  // Enqueue take: credit of T's channel, a slot, and the write port of E3. The credit is looked up for
  // each macro's stored and forwarded word and each cache entry before T's source is chosen, so the SRAM
  // output passes one credit lookup and a select of sources that are already qualified.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      stored_channel[macro] = memory_data[macro][TAIL_LSB + POINTER_BITS - 1 -: CHANNEL_BITS];
      stored_credit[macro] = |(wr_ok & (NUM_CHANNELS'(1) << stored_channel[macro]));
      written_credit[macro] = wr_ok[forward_word[macro].tail[POINTER_BITS-1 -: CHANNEL_BITS]];
      macro_credit[macro] = (forward[macro] && forward_fields[macro][1]) ? written_credit[macro]
                                                                         : stored_credit[macro];
      macro_source[macro] = enq2_fill && enq2_queue[1:0] == 2'(macro);
    end
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      entry_credit[entry] = wr_ok[cache_word[entry].tail[POINTER_BITS-1 -: CHANNEL_BITS]];
      entry_source[entry] = !enq2_fill && enq2_entry == 2'(entry);
    end
  end

  assign tail_credit = |(macro_source & macro_credit) || |(entry_source & entry_credit);
  assign write_conflict = deq2_valid && same_macro_other_word(enq2_queue, deq2_queue);
  assign enq_take = enq2_valid && tail_credit && offer_valid && !write_conflict && !return_block;
  assign wr_valid = enq_take;
  assign wr_pointer = enq_tail;
  assign wr_next = offer_pointer;
  assign wr_queue = enq2_queue;
  assign wr_flag = enq_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq2_valid <= 1'b0;
      enq2_fill <= 1'b0;
      enq2_yielded <= 1'b0;
      deq2_valid <= 1'b0;
      enq3_valid <= 1'b0;
    end else begin
      if (enq_advance) begin
        enq2_valid <= 1'b1;
      end else if (enq_take) begin
        enq2_valid <= 1'b0;
      end
      enq2_fill <= enq_allocate;
      enq2_yielded <= enq2_valid && !enq_take && write_conflict && tail_credit && offer_valid
                      && !return_block;
      deq2_valid <= deq_advance;
      enq3_valid <= enq_take;
    end
  end

  clock_gate u_enq2_gate (
    .clk(clk),
    .enable(enq_advance),
    .scan_en(scan_en),
    .gated_clk(enq2_clk)
  );

  always_ff @(posedge enq2_clk) begin
    enq2_queue <= enq_e1_queue;
    enq2_entry <= enq_hit ? enq_entry : enq_new_entry;
  end

  clock_gate u_deq2_gate (
    .clk(clk),
    .enable(deq_advance),
    .scan_en(scan_en),
    .gated_clk(deq2_clk)
  );

  always_ff @(posedge deq2_clk) begin
    deq2_queue <= deq_e1_queue;
    deq2_fill <= !deq_hit;
    deq2_entry <= deq_hit ? deq_entry : deq_fill_entry;
  end

  clock_gate u_enq3_gate (
    .clk(clk),
    .enable(enq_take),
    .scan_en(scan_en),
    .gated_clk(enq3_clk)
  );

  always_ff @(posedge enq3_clk) begin
    enq3_queue <= enq2_queue;
    enq3_cell <= enq_tail;
    enq3_tail <= offer_pointer;
    enq3_head_write <= enq_flag;
  end

  // Cache state. The entries touched in a cycle are registered and made youngest in the next one,
  // ahead of the victim choice, which gives the same order as an update at the edge and keeps the
  // advance out of the age matrix.
  always_comb begin
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      for (int other = 0; other < CACHE_ENTRIES; other++) begin
        if (touched_last[entry] && !touched_last[other]) begin
          settled_older[entry][other] = 1'b0;
        end else if (touched_last[other] && !touched_last[entry]) begin
          settled_older[entry][other] = 1'b1;
        end else begin
          settled_older[entry][other] = cache_older[entry][other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      touched_last <= '0;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        for (int other = 0; other < CACHE_ENTRIES; other++) begin
          cache_older[entry][other] <= entry < other;
        end
      end
    end else begin
      cache_valid <= cache_valid | allocated;
      touched_last <= touched;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        cache_older[entry] <= settled_older[entry];
      end
    end
  end

  // fills, then the updates of this cycle on top; head and tail take a new value only with their load
  always_comb begin
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      enq_fills[entry] = enq2_valid && enq2_fill && enq2_entry == 2'(entry);
      deq_fills[entry] = deq2_valid && deq2_fill && deq2_entry == 2'(entry);
      enq_takes[entry] = enq_take && enq2_entry == 2'(entry);
      deq_updates[entry] = deq_e3_write && cache_valid[entry] && cache_queue[entry] == deq_e3_queue;
      return_updates[entry] = return_valid && cache_valid[entry] && cache_queue[entry] == return_queue;

      head_load[entry] = enq_fills[entry] || deq_fills[entry] || (enq_takes[entry] && enq_flag) || deq_updates[entry]
                         || (return_updates[entry] && !return_error);
      tail_load[entry] = enq_fills[entry] || deq_fills[entry] || enq_takes[entry];

      if (return_updates[entry] && !return_error) begin
        head_value[entry] = return_next;
      end else if (deq_updates[entry]) begin
        head_value[entry] = deq_e3_head;
      end else if (enq_takes[entry] && enq_flag) begin
        head_value[entry] = enq_tail;
      end else if (deq_fills[entry]) begin
        head_value[entry] = deq_memory_word.head;
      end else begin
        head_value[entry] = enq_memory_word.head;
      end

      if (enq_takes[entry]) begin
        tail_value[entry] = offer_pointer;
      end else if (deq_fills[entry]) begin
        tail_value[entry] = deq_memory_word.tail;
      end else begin
        tail_value[entry] = enq_memory_word.tail;
      end

      flag_value[entry] = cache_word[entry].flag;
      if (enq_fills[entry]) begin
        flag_value[entry] = enq_memory_word.flag;
      end
      if (deq_fills[entry]) begin
        flag_value[entry] = deq_memory_word.flag;
      end
      if (enq_takes[entry] && enq_flag) begin
        flag_value[entry] = 1'b0;
      end
      if (return_updates[entry] && return_error) begin
        flag_value[entry] = 1'b1;
      end
    end
  end

  // An entry's queue loads when it is allocated, and its head and tail when they change. What the word
  // takes in the cycle of its allocation is never read, because the fill of the next cycle replaces it.
  for (genvar entry = 0; entry < CACHE_ENTRIES; entry++) begin : g_cache
    logic                    queue_clk;
    logic                    head_clk;
    logic                    tail_clk;
    logic [QUEUE_BITS-1:0]   entry_queue;
    logic [POINTER_BITS-1:0] entry_head;
    logic [POINTER_BITS-1:0] entry_tail;
    logic                    entry_flag;

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(allocated[entry]),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry_queue <= (enq_allocate && enq_new_entry == 2'(entry)) ? enq_e1_queue : deq_e1_queue;
    end

    clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[entry]),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      entry_head <= head_value[entry];
    end

    clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load[entry]),
      .scan_en(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      entry_tail <= tail_value[entry];
    end

    always_ff @(posedge clk) begin
      entry_flag <= flag_value[entry];
    end

    assign cache_queue[entry] = entry_queue;
    assign cache_word[entry] = '{head: entry_head, tail: entry_tail, flag: entry_flag};
  end

  // E3 writes, the return buffer in free cycles, initialization. A buffered return of the word that E3
  // writes rides along under the E3 fields and is dropped; otherwise the first entry of the macro drains.
  always_comb begin
    return_done = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      enq_writes_macro[macro] = enq3_valid && enq3_queue[1:0] == 2'(macro);
      deq_writes_macro[macro] = deq_e3_write && deq_e3_queue[1:0] == 2'(macro);
      for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
        drain_candidate[macro][entry] = return_held[entry] && return_macro[entry] == 2'(macro);
      end
      drain_found[macro] = !enq_writes_macro[macro] && !deq_writes_macro[macro] && drain_candidate[macro] != '0;
      if (enq_writes_macro[macro]) begin
        drain_select[macro] = enq3_match;
      end else if (deq_writes_macro[macro]) begin
        drain_select[macro] = deq3_match;
      end else begin
        drain_select[macro] = drain_candidate[macro] & (~drain_candidate[macro] + 1'b1);
      end
      return_done = return_done | drain_select[macro];

      memory_write_data[macro] = '0;
      memory_write_mask[macro] = '0;
      if (enq_writes_macro[macro]) begin
        memory_write_address[macro] = enq3_queue[8:2];
      end else if (deq_writes_macro[macro]) begin
        memory_write_address[macro] = deq_e3_queue[8:2];
      end else begin
        memory_write_address[macro] = '0;
        for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
          if (drain_select[macro][entry]) begin
            memory_write_address[macro] = memory_write_address[macro] | return_word[entry];
          end
        end
      end
      if (enq_writes_macro[macro]) begin
        memory_write_data[macro][TAIL_LSB +: POINTER_BITS] = enq3_tail;
        memory_write_mask[macro] = memory_write_mask[macro] | TAIL_MASK;
        if (enq3_head_write) begin
          memory_write_data[macro][HEAD_LSB +: POINTER_BITS] = enq3_cell;
          memory_write_mask[macro] = memory_write_mask[macro] | HEAD_MASK | FLAG_MASK;
        end
      end
      if (deq_writes_macro[macro]) begin
        memory_write_data[macro][HEAD_LSB +: POINTER_BITS] = deq_e3_head;
        memory_write_mask[macro] = memory_write_mask[macro] | HEAD_MASK;
      end
      if ((drain_select[macro] & return_head_write) != '0 && !memory_write_mask[macro][HEAD_LSB]) begin
        memory_write_data[macro][HEAD_LSB +: POINTER_BITS] = buffered_head(drain_select[macro] & return_head_write,
                                                                          return_head);
        memory_write_mask[macro] = memory_write_mask[macro] | HEAD_MASK;
      end
      if ((drain_select[macro] & return_flag_write) != '0 && !memory_write_mask[macro][FLAG_BIT]) begin
        memory_write_data[macro][FLAG_BIT] = 1'b1;
        memory_write_mask[macro] = memory_write_mask[macro] | FLAG_MASK;
      end
      memory_write[macro] = enq_writes_macro[macro] || deq_writes_macro[macro] || drain_found[macro];
      if (init_valid && init_queue[1:0] == 2'(macro)) begin
        memory_write[macro] = 1'b1;
        memory_write_address[macro] = init_queue[8:2];
        memory_write_data[macro] = '0;
        memory_write_data[macro][HEAD_LSB +: POINTER_BITS] = init_pointer;
        memory_write_data[macro][TAIL_LSB +: POINTER_BITS] = init_pointer;
        memory_write_mask[macro] = '1;
      end
    end
  end

  // Same-word forwarding around the head/tail macros, in place of the wrapper's. The flag is formed for
  // both possible read addresses and the read grant, which is late, only picks one of them. Read data
  // is used only in the cycle after its read, so the flag is loaded every cycle.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (deq_read && deq_e1_queue[1:0] == 2'(macro)) begin
        forward_next[macro] = memory_write[macro] && memory_write_address[macro] == deq_e1_queue[8:2];
      end else begin
        forward_next[macro] = memory_write[macro] && memory_write_address[macro] == enq_e1_queue[8:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    forward <= forward_next;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_forward
    logic       written_clk;
    logic [2:0] written_fields;
    word_t      written_word;

    clock_gate u_gate (
      .clk(clk),
      .enable(memory_write[macro]),
      .scan_en(scan_en),
      .gated_clk(written_clk)
    );

    always_ff @(posedge written_clk) begin
      written_fields <= {memory_write_mask[macro][HEAD_LSB], memory_write_mask[macro][TAIL_LSB],
                         memory_write_mask[macro][FLAG_BIT]};
      written_word <= unpack_word(memory_write_data[macro]);
    end

    assign forward_fields[macro] = written_fields;
    assign forward_word[macro] = written_word;
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      memory_word[macro] = unpack_word(memory_data[macro]);
      if (forward[macro] && forward_fields[macro][2]) begin
        memory_word[macro].head = forward_word[macro].head;
      end
      if (forward[macro] && forward_fields[macro][1]) begin
        memory_word[macro].tail = forward_word[macro].tail;
      end
      if (forward[macro] && forward_fields[macro][0]) begin
        memory_word[macro].flag = forward_word[macro].flag;
      end
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_table
    sram_128x64 #(
      .FORWARD(0)
    ) u_table (
      .clk(clk),
      .read_enable(memory_read[macro]),
      .read_address(memory_read_address[macro]),
      .read_data(memory_data[macro]),
      .write_enable(memory_write[macro]),
      .write_address(memory_write_address[macro]),
      .write_data(memory_write_data[macro]),
      .write_mask(memory_write_mask[macro])
    );
  end

  // return buffer
  always_comb begin
    return_insert = '0;
    for (int entry = RETURN_ENTRIES - 1; entry >= 0; entry--) begin
      if (return_valid && !return_held[entry]) begin
        return_insert = RETURN_ENTRIES'(1) << entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_held <= '0;
    end else begin
      return_held <= (return_held & ~return_done) | return_insert;
    end
  end

  for (genvar entry = 0; entry < RETURN_ENTRIES; entry++) begin : g_return
    logic                    entry_clk;
    logic [1:0]              entry_macro;
    logic [6:0]              entry_word;
    logic [POINTER_BITS-1:0] entry_head;
    logic                    entry_error;

    clock_gate u_gate (
      .clk(clk),
      .enable(return_insert[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_macro <= return_queue[1:0];
      entry_word <= return_queue[8:2];
      entry_head <= return_next;
      entry_error <= return_error;
    end

    assign return_macro[entry] = entry_macro;
    assign return_word[entry] = entry_word;
    assign return_head[entry] = entry_head;
    assign return_head_write[entry] = !entry_error;
    assign return_flag_write[entry] = entry_error;
  end

  // link write of the enqueue in E3
  assign link_write_valid = enq3_valid;
  assign link_write_pointer = enq3_cell;
  assign link_write_next = enq3_tail;

  // the checks hold from the first reset on, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        assert (!(enq_writes_macro[macro] && deq_writes_macro[macro]) || enq3_queue == deq_e3_queue)
          else $error("queue_table: two words written in head/tail macro %0d", macro);
      end
      assert (!return_valid || return_insert != '0)
        else $error("queue_table: return buffer overflow");
      for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
        assert (!(return_valid && return_held[entry] && !return_done[entry] && return_macro[entry] == return_queue[1:0]
                  && return_word[entry] == return_queue[8:2]))
          else $error("queue_table: second buffered return for queue %0d", return_queue);
      end
      assert (!(init_valid && (enq_e1_valid || deq_e1_valid || return_valid)))
        else $error("queue_table: traffic during initialization");
      assert (!(enq_advance && deq_advance && conflict))
        else $error("queue_table: two words of one macro advanced together");
      for (int macro = 0; macro < MACROS; macro++) begin
        assert (!(enq_read && deq_read && enq_e1_queue[1:0] == 2'(macro) && deq_e1_queue[1:0] == 2'(macro))
                || same_queue)
          else $error("queue_table: two words read from head/tail macro %0d", macro);
      end
      assert (!(enq_take && write_conflict))
        else $error("queue_table: enqueue taken against a dequeue write of its macro");
    end
  end

endmodule
