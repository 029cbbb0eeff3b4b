module rob
  import celestite_pkg::*;
#(
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           order_push,
  input  logic [QUEUE_BITS-1:0]          order_push_queue,
  output logic [ORDER_BITS-1:0]          order_push_index,
  output logic                           order_full,

  input  logic                           resolve_valid,
  input  logic [ORDER_BITS-1:0]          resolve_index,
  input  logic                           resolve_empty,
  input  logic [POINTER_BITS-1:0]        resolve_pointer,
  output logic [NUM_CHANNELS-1:0]        read_ok,
  output logic [NUM_CHANNELS-1:0]        read_ok_reserved,
  output logic [ORDER_BITS-1:0]          oldest_index,

  input  logic [NUM_CHANNELS-1:0]        rd_allowed,
  output logic                           rd_valid,
  output logic [POINTER_BITS-1:0]        rd_pointer,
  output logic [TAG_BITS-1:0]            rd_tag,

  input  logic [3:0]                     column_valid,
  input  logic [3:0][TAG_BITS:0]         column_word,
  input  logic [3:0][CELL_BITS-1:0]      column_data_n,
  input  logic [3:0][POINTER_BITS-1:0]   column_next,
  input  logic [3:0]                     column_corrected,
  input  logic [3:0]                     column_uncorrectable,
  input  logic [3:0]                     column_valid_next,
  input  logic [3:0][1:0]                column_wait_next,
  output logic [3:0]                     column_take,

  output logic                           ret_valid,
  output logic [POINTER_BITS-1:0]        ret_pointer,
  output logic [POINTER_BITS-1:0]        ret_next,
  output logic [QUEUE_BITS-1:0]          ret_queue,
  output logic                           ret_error,
  output logic [ORDER_BITS-1:0]          ret_index,

  output logic                           cell_valid,
  output logic [QUEUE_BITS-1:0]          cell_queue,
  output logic [CELL_BITS-1:0]           cell_data,
  output logic                           cell_empty,
  output logic                           cell_error,
  input  logic                           cell_pop,

  output logic [1:0]                     stat_corrected,
  output logic [1:0]                     stat_uncorrectable
);

  localparam int ORDER_DEPTH = 2 ** ORDER_BITS;
  localparam int TAGS = 2 ** TAG_BITS;
  localparam int CHANNEL_BITS = $clog2(NUM_CHANNELS);
  localparam int WORD_BITS = CHANNEL_BITS + TAG_BITS;
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  // two levels, so the encoder is no chain of 32 stages
  function automatic logic [TAG_BITS-1:0] lowest_clear(input logic [TAGS-1:0] bits);
    logic [3:0] group_free;
    logic [1:0] group;
    logic [7:0] group_bits;
    logic [2:0] position;
    for (int index = 0; index < 4; index++) begin
      group_free[index] = !(&bits[8 * index +: 8]);
    end
    group = 2'd3;
    for (int index = 2; index >= 0; index--) begin
      if (group_free[index]) begin
        group = 2'(index);
      end
    end
    group_bits = bits[8 * group +: 8];
    position = 3'd7;
    for (int index = 6; index >= 0; index--) begin
      if (!group_bits[index]) begin
        position = 3'(index);
      end
    end
    lowest_clear = {group, position};
  endfunction

  function automatic logic [TAG_BITS-1:0] lowest_set(input logic [TAGS-1:0] bits);
    lowest_set = lowest_clear(~bits);
  endfunction

  // bank selection, the column with the partition refused for longest goes
  // first, and on a tie the column not taken last
  function automatic logic pick_column(input logic even_valid, input logic odd_valid, input logic [1:0] even_wait,
                                       input logic [1:0] odd_wait, input logic odd_first);
    if (even_valid && odd_valid && even_wait != odd_wait) begin
      pick_column = odd_wait > even_wait;
    end else begin
      pick_column = odd_valid && (!even_valid || odd_first);
    end
  endfunction

  // order entries
  logic [ORDER_DEPTH-1:0]  entry_ready;
  logic [ORDER_DEPTH-1:0]  entry_empty;
  logic [QUEUE_BITS-1:0]   entry_queue [ORDER_DEPTH];
  logic [WORD_BITS-1:0]    entry_word [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0]  push_select;
  logic [ORDER_DEPTH-1:0]  resolve_select;
  logic [ORDER_DEPTH-1:0]  return_select;
  logic [ORDER_DEPTH-1:0]  release_select;

  logic [ORDER_BITS-1:0]   head;
  logic [ORDER_BITS-1:0]   tail;
  logic [ORDER_BITS:0]     count;
  logic [ORDER_BITS:0]     held;
  logic                    pushed;
  logic [QUEUE_BITS-1:0]   pushed_queue;
  logic                    pushed_clk;

  // read tags, 32 for each channel
  logic [TAGS-1:0]         tag_free [NUM_CHANNELS];
  logic [TAGS-1:0]         tag_busy [NUM_CHANNELS];
  logic [TAGS-1:0]         candidate_mask [NUM_CHANNELS];
  logic [TAGS-1:0]         take_mask [NUM_CHANNELS];
  logic [TAGS-1:0]         free_mask [NUM_CHANNELS];
  logic [5:0]              free_count [NUM_CHANNELS];
  logic [TAG_BITS-1:0]     candidate [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] two_free;
  logic [NUM_CHANNELS-1:0] one_free;
  logic [NUM_CHANNELS-1:0] channel_take;
  logic [NUM_CHANNELS-1:0] channel_free;

  // tag table, with a response flag for each tag whose return is due
  logic [ORDER_BITS-1:0]   table_index [NUM_CHANNELS][TAGS];
  logic [SLOT_BITS-1:0]    table_pointer [NUM_CHANNELS][TAGS];
  logic [POINTER_BITS-1:0] table_next [NUM_CHANNELS][TAGS];
  logic                    table_error [NUM_CHANNELS][TAGS];
  logic [TAGS-1:0]         tag_responded [NUM_CHANNELS];
  logic [TAGS-1:0]         response_mask [NUM_CHANNELS];

  logic                    allocate;
  logic [CHANNEL_BITS-1:0] allocate_channel;
  logic [TAG_BITS-1:0]     allocate_tag;

  // resolve as recorded a cycle later
  logic                    resolved_valid;
  logic                    resolved_empty;
  logic [ORDER_BITS-1:0]   resolved_index;
  logic [POINTER_BITS-1:0] resolved_pointer;
  logic [TAG_BITS-1:0]     resolved_tag;
  logic [CHANNEL_BITS-1:0] resolved_channel;
  logic [WORD_BITS-1:0]    resolved_word;
  logic                    resolved_clk;

  // bank writes
  logic [1:0]              bank_odd_first;
  logic [1:0]              odd_first_next;
  logic [1:0]              pick_odd;
  logic [1:0]              write_valid;
  logic [TAG_BITS:0]       write_word [2];
  logic [CHANNEL_BITS-1:0] write_channel [2];
  logic [CELL_BITS-1:0]    write_data_n [2];
  logic [POINTER_BITS-1:0] write_next [2];
  logic [1:0]              write_corrected;
  logic [1:0]              write_uncorrectable;
  logic [6:0]              write_address [2];

  // pointer return, in three cycles: pick, tag table lookup, return register
  logic [NUM_CHANNELS-1:0] channel_responded;
  logic [TAG_BITS-1:0]     responded_tag [NUM_CHANNELS];
  logic [TAGS-1:0]         pick_mask [NUM_CHANNELS];
  logic                    pick;
  logic [CHANNEL_BITS-1:0] pick_channel;
  logic [TAG_BITS-1:0]     pick_tag;
  logic                    picked_valid;
  logic [CHANNEL_BITS-1:0] picked_channel;
  logic [TAG_BITS-1:0]     picked_tag;
  logic                    return_valid;
  logic [CHANNEL_BITS-1:0] return_channel;
  logic [SLOT_BITS-1:0]    return_slot;
  logic [POINTER_BITS-1:0] return_next;
  logic                    return_error;
  logic [ORDER_BITS-1:0]   return_index;
  logic                    pick_clk;
  logic                    lookup_clk;
  logic                    return_clk;

  // release
  logic                    head_ready;
  logic                    head_empty;
  logic [WORD_BITS-1:0]    head_word;
  logic [CHANNEL_BITS-1:0] head_channel;
  logic [TAG_BITS-1:0]     head_tag;
  logic [ORDER_BITS-1:0]   head_next;
  logic                    resolve_at_head;
  logic                    resolve_at_next;
  logic                    ready_stay;
  logic                    ready_move;
  logic                    empty_stay;
  logic                    empty_move;
  logic [WORD_BITS-1:0]    word_stay;
  logic [WORD_BITS-1:0]    word_move;
  logic                    release_cell;
  logic                    word_read;
  logic [1:0]              bank_read;
  logic [6:0]              read_address;
  logic [CELL_BITS-1:0]    bank_w_data_n;
  logic [CELL_BITS-1:0]    bank_e_data_n;
  logic [CELL_BITS-1:0]    cell_data_n;
  logic [CREDIT_BITS-1:0]  egress_credit;

  logic                    read_valid_q;
  logic                    read_empty_q;
  logic                    read_bank_q;
  logic [QUEUE_BITS-1:0]   read_queue_q;
  logic                    read_error_q;
  logic                    read_clk;
  logic                    cell_clk;

  assign order_push_index = pushed ? tail + 1'b1 : tail;
  assign oldest_index = head;

  // read permissions
  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      read_ok[channel] = two_free[channel] && rd_allowed[channel];
      read_ok_reserved[channel] = one_free[channel] && rd_allowed[channel];
    end
  end

  // read request for a non-empty resolve
  assign allocate = resolve_valid && !resolve_empty;
  assign allocate_channel = resolve_pointer[POINTER_BITS-1 -: CHANNEL_BITS];
  assign allocate_tag = candidate[allocate_channel];

  assign rd_valid = allocate;
  assign rd_pointer = resolve_pointer;
  assign rd_tag = allocate_tag;

  // only the read request and the tag choice need the resolve in its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolved_empty <= resolve_empty;
  end

  clock_gate u_resolved_gate (
    .clk(clk),
    .enable(resolve_valid),
    .scan_en(scan_en),
    .gated_clk(resolved_clk)
  );

  always_ff @(posedge resolved_clk) begin
    resolved_index <= resolve_index;
    resolved_pointer <= resolve_pointer;
    resolved_tag <= allocate_tag;
  end

  assign resolved_channel = resolved_pointer[POINTER_BITS-1 -: CHANNEL_BITS];
  assign resolved_word = {resolved_channel, resolved_tag};

  // the bank selection steers the cell and the word address into macros
  // along the strip, so it is registered, made from the next state of the
  // merges and of the alternation flag
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      odd_first_next[bank] = write_valid[bank] ? !pick_odd[bank] : bank_odd_first[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_odd <= '0;
      bank_odd_first <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        pick_odd[bank] <= pick_column(column_valid_next[2 * bank], column_valid_next[2 * bank + 1],
                                      column_wait_next[2 * bank], column_wait_next[2 * bank + 1], odd_first_next[bank]);
        bank_odd_first[bank] <= odd_first_next[bank];
      end
    end
  end

  // bank writes
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_valid[bank] = column_valid[2 * bank] || column_valid[2 * bank + 1];
      column_take[2 * bank] = write_valid[bank] && !pick_odd[bank];
      column_take[2 * bank + 1] = write_valid[bank] && pick_odd[bank];
      write_word[bank] = column_word[2 * bank + int'(pick_odd[bank])];
      write_data_n[bank] = column_data_n[2 * bank + int'(pick_odd[bank])];
      write_next[bank] = column_next[2 * bank + int'(pick_odd[bank])];
      write_corrected[bank] = column_corrected[2 * bank + int'(pick_odd[bank])];
      write_uncorrectable[bank] = column_uncorrectable[2 * bank + int'(pick_odd[bank])];
      write_channel[bank] = {write_word[bank][TAG_BITS], 1'(bank), pick_odd[bank]};
      write_address[bank] = {write_word[bank][TAG_BITS], pick_odd[bank], write_word[bank][TAG_BITS-1:0]};
    end
  end

  // Both banks can write in one cycle and one return leaves a cycle, so
  // returns wait in the tag table. The pick takes the lowest tag of the
  // lowest channel with a response flag, from the flags as registered, and
  // frees the flag; the tag table is read in the next cycle and the order
  // entry in the one after, so each step starts from registers.
  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      response_mask[channel] = '0;
      response_mask[channel][write_word[channel / 2 % 2][TAG_BITS-1:0]] =
        write_valid[channel / 2 % 2] && write_channel[channel / 2 % 2] == CHANNEL_BITS'(channel);
      channel_responded[channel] = |tag_responded[channel];
      responded_tag[channel] = lowest_set(tag_responded[channel]);
    end
    pick = |channel_responded;
    pick_channel = CHANNEL_BITS'(NUM_CHANNELS - 1);
    for (int channel = NUM_CHANNELS - 2; channel >= 0; channel--) begin
      if (channel_responded[channel]) begin
        pick_channel = CHANNEL_BITS'(channel);
      end
    end
    pick_tag = responded_tag[pick_channel];
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      pick_mask[channel] = '0;
      pick_mask[channel][pick_tag] = pick && pick_channel == CHANNEL_BITS'(channel);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        tag_responded[channel] <= '0;
      end
      picked_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        tag_responded[channel] <= (tag_responded[channel] | response_mask[channel]) & ~pick_mask[channel];
      end
      picked_valid <= pick;
      return_valid <= picked_valid;
    end
  end

  clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick),
    .scan_en(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    picked_channel <= pick_channel;
    picked_tag <= pick_tag;
  end

  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(picked_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    return_channel <= picked_channel;
    return_slot <= table_pointer[picked_channel][picked_tag];
    return_next <= table_next[picked_channel][picked_tag];
    return_error <= table_error[picked_channel][picked_tag];
    return_index <= table_index[picked_channel][picked_tag];
  end

  // A tag is busy from its resolve until its cell is released. The next
  // candidate and the free flags leave out this cycle's free, so the release
  // stays out of the candidate's encoder, and a resolve only selects between
  // the values prepared for taking the candidate or not. The flip-flops hold
  // free flags, so that the encoders read the busy flags from their inverted
  // outputs.
  assign head_channel = head_word[WORD_BITS-1 -: CHANNEL_BITS];
  assign head_tag = head_word[TAG_BITS-1:0];

  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      tag_busy[channel] = ~tag_free[channel];
      channel_take[channel] = allocate && allocate_channel == CHANNEL_BITS'(channel);
      channel_free[channel] = word_read && head_channel == CHANNEL_BITS'(channel);
      candidate_mask[channel] = '0;
      candidate_mask[channel][candidate[channel]] = 1'b1;
      take_mask[channel] = channel_take[channel] ? candidate_mask[channel] : '0;
      free_mask[channel] = '0;
      free_mask[channel][head_tag] = channel_free[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        tag_free[channel] <= '1;
        free_count[channel] <= 6'(TAGS);
        candidate[channel] <= '0;
      end
      two_free <= '1;
      one_free <= '1;
    end else begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        tag_free[channel] <= (tag_free[channel] & ~take_mask[channel]) | free_mask[channel];
        if (channel_take[channel]) begin
          free_count[channel] <= channel_free[channel] ? free_count[channel] : free_count[channel] - 6'd1;
        end else begin
          free_count[channel] <= channel_free[channel] ? free_count[channel] + 6'd1 : free_count[channel];
        end
        candidate[channel] <= channel_take[channel] ? lowest_clear(tag_busy[channel] | candidate_mask[channel])
                                                    : lowest_clear(tag_busy[channel]);
        two_free[channel] <= channel_take[channel] ? free_count[channel] >= 6'd3 : free_count[channel] >= 6'd2;
        one_free[channel] <= channel_take[channel] ? free_count[channel] >= 6'd2 : free_count[channel] >= 6'd1;
      end
    end
  end

  // tag table: order index and pointer from the registered resolve, next
  // pointer and error flag from the response
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : gen_channel_table
    for (genvar tag = 0; tag < TAGS; tag++) begin : gen_tag
      logic                    entry_clk;
      logic                    response_clk;
      logic [ORDER_BITS-1:0]   index;
      logic [SLOT_BITS-1:0]    pointer;
      logic [POINTER_BITS-1:0] next;
      logic                    error;

      clock_gate u_gate (
        .clk(clk),
        .enable(resolved_valid && !resolved_empty && resolved_channel == CHANNEL_BITS'(channel)
                && resolved_tag == TAG_BITS'(tag)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        index <= resolved_index;
        pointer <= resolved_pointer[SLOT_BITS-1:0];
      end

      clock_gate u_response_gate (
        .clk(clk),
        .enable(response_mask[channel][tag]),
        .scan_en(scan_en),
        .gated_clk(response_clk)
      );

      always_ff @(posedge response_clk) begin
        next <= write_next[channel / 2 % 2];
        error <= write_uncorrectable[channel / 2 % 2];
      end

      assign table_index[channel][tag] = index;
      assign table_pointer[channel][tag] = pointer;
      assign table_next[channel][tag] = next;
      assign table_error[channel][tag] = error;
    end
  end

  // head release; the head entry's flags are registered as the next head's,
  // so the bank read enables, which run the length of the strip, start at
  // flip-flops
  assign release_cell = head_ready && (egress_credit != '0 || cell_pop);
  assign word_read = release_cell && !head_empty;

  assign read_address = {head_word[WORD_BITS-1], head_word[TAG_BITS], head_word[TAG_BITS-1:0]};
  assign bank_read[0] = word_read && !head_word[TAG_BITS+1];
  assign bank_read[1] = word_read && head_word[TAG_BITS+1];

  // head flags, for the head staying and for the head moving on
  assign head_next = head + 1'b1;

  always_comb begin
    resolve_at_head = resolved_valid && resolved_index == head;
    resolve_at_next = resolved_valid && resolved_index == head_next;
    ready_stay = head_ready || (resolve_at_head && resolved_empty) || (return_valid && return_index == head);
    ready_move = entry_ready[head_next] || (resolve_at_next && resolved_empty) || (return_valid && return_index == head_next);
    empty_stay = resolve_at_head ? resolved_empty : head_empty;
    empty_move = resolve_at_next ? resolved_empty : entry_empty[head_next];
    word_stay = resolve_at_head ? resolved_word : head_word;
    word_move = resolve_at_next ? resolved_word : entry_word[head_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= release_cell ? ready_move : ready_stay;
    end
  end

  always_ff @(posedge clk) begin
    head_empty <= release_cell ? empty_move : empty_stay;
    head_word <= release_cell ? word_move : word_stay;
  end

  // order entry selects
  always_comb begin
    for (int index = 0; index < ORDER_DEPTH; index++) begin
      push_select[index] = pushed && tail == ORDER_BITS'(index);
      resolve_select[index] = resolved_valid && resolved_index == ORDER_BITS'(index);
      return_select[index] = return_valid && return_index == ORDER_BITS'(index);
      release_select[index] = release_cell && head == ORDER_BITS'(index);
    end
  end

  // order_push comes straight from the dequeue port through the queue
  // engine, so a push is registered here and appended in the next cycle,
  // and order_full only selects between prepared comparisons; the pending
  // push counts as held and takes the index at the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed <= order_push;
    end
  end

  clock_gate u_pushed_gate (
    .clk(clk),
    .enable(order_push),
    .scan_en(scan_en),
    .gated_clk(pushed_clk)
  );

  always_ff @(posedge pushed_clk) begin
    pushed_queue <= order_push_queue;
  end

  // order pointers and credits
  assign held = count + (ORDER_BITS + 1)'(pushed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      order_full <= 1'b0;
      egress_credit <= CREDIT_BITS'(EGRESS_DEPTH);
    end else begin
      if (pushed) begin
        tail <= tail + 1'b1;
      end
      if (release_cell) begin
        head <= head + 1'b1;
      end
      count <= held - (ORDER_BITS + 1)'(release_cell);
      if (order_push) begin
        order_full <= release_cell ? held == (ORDER_BITS + 1)'(ORDER_DEPTH) : held == (ORDER_BITS + 1)'(ORDER_DEPTH - 1);
      end else begin
        order_full <= !release_cell && held == (ORDER_BITS + 1)'(ORDER_DEPTH);
      end
      egress_credit <= egress_credit - CREDIT_BITS'(release_cell) + CREDIT_BITS'(cell_pop);
    end
  end

  // an entry is ready to leave once resolved empty, or once its return is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      entry_ready <= (entry_ready | (resolve_select & {ORDER_DEPTH{resolved_empty}}) | return_select) & ~release_select;
    end
  end

  // The empty flag shares the word field's gate and both load at every
  // resolve of the entry. The word of an empty entry is never read, and one
  // gate for the nine bits costs less than an enable on the flag.
  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : gen_entry
    logic                  push_clk;
    logic                  word_clk;
    logic [QUEUE_BITS-1:0] queue;
    logic                  empty;
    logic [WORD_BITS-1:0]  word;

    clock_gate u_push_gate (
      .clk(clk),
      .enable(push_select[index]),
      .scan_en(scan_en),
      .gated_clk(push_clk)
    );

    always_ff @(posedge push_clk) begin
      queue <= pushed_queue;
    end

    clock_gate u_word_gate (
      .clk(clk),
      .enable(resolve_select[index]),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      empty <= resolved_empty;
      word <= resolved_word;
    end

    assign entry_queue[index] = queue;
    assign entry_empty[index] = empty;
    assign entry_word[index] = word;
  end

  // pointer return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= return_valid;
    end
  end

  clock_gate u_return_gate (
    .clk(clk),
    .enable(return_valid),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_pointer <= {return_channel, return_slot};
    ret_next <= return_next;
    ret_queue <= entry_queue[return_index];
    ret_error <= return_error;
    ret_index <= return_index;
  end

  // error counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_corrected <= '0;
      stat_uncorrectable <= '0;
    end else begin
      stat_corrected <= write_valid & write_corrected;
      stat_uncorrectable <= write_valid & write_uncorrectable;
    end
  end

  // reorder banks, word {c[2], c[0], tag} for tag of channel c in the bank of
  // c[1]; a word is read only after its pointer return has been sent, so the
  // wrappers need no forwarding, and the words hold the complement of the
  // cell as the merges deliver it
  for (genvar macro = 0; macro < 4; macro++) begin : gen_bank
    sram_128x64 #(
      .FORWARD(0)
    ) u_bank_w (
      .clk(clk),
      .read_enable(bank_read[0]),
      .read_address(read_address),
      .read_data(bank_w_data_n[64 * macro +: 64]),
      .write_enable(write_valid[0]),
      .write_address(write_address[0]),
      .write_data(write_data_n[0][64 * macro +: 64]),
      .write_mask('1)
    );

    sram_128x64 #(
      .FORWARD(0)
    ) u_bank_e (
      .clk(clk),
      .read_enable(bank_read[1]),
      .read_address(read_address),
      .read_data(bank_e_data_n[64 * macro +: 64]),
      .write_enable(write_valid[1]),
      .write_address(write_address[1]),
      .write_data(write_data_n[1][64 * macro +: 64]),
      .write_mask('1)
    );
  end

  // release pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      read_valid_q <= release_cell;
      cell_valid <= read_valid_q;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(release_cell),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // The error flag is read from the tag table, where it stays as the
  // response wrote it until the release frees the tag.
  always_ff @(posedge read_clk) begin
    read_empty_q <= head_empty;
    read_bank_q <= head_word[TAG_BITS+1];
    read_queue_q <= entry_queue[head];
    read_error_q <= !head_empty && table_error[head_channel][head_tag];
  end

  clock_gate u_cell_gate (
    .clk(clk),
    .enable(read_valid_q),
    .scan_en(scan_en),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_queue <= read_queue_q;
    cell_empty <= read_empty_q;
    cell_error <= read_error_q;
    if (read_empty_q) begin
      cell_data_n <= '1;
    end else if (read_bank_q) begin
      cell_data_n <= bank_e_data_n;
    end else begin
      cell_data_n <= bank_w_data_n;
    end
  end

  // the release register holds the complement as read, so its inverted
  // outputs give the cell
  assign cell_data = ~cell_data_n;

  // protocol checks
  function automatic logic index_reading(input logic [ORDER_BITS-1:0] index);
    index_reading = 1'b0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_busy[channel][tag] && table_index[channel][tag] == index
            && !(resolved_valid && !resolved_empty && resolved_channel == CHANNEL_BITS'(channel)
                 && resolved_tag == TAG_BITS'(tag))) begin
          index_reading = 1'b1;
        end
      end
    end
  endfunction

  // the checks hold from the first reset on, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!order_push || !order_full)
        else $error("rob: push while the order buffer is full");
      assert (!resolve_valid || ((ORDER_BITS + 1)'(ORDER_BITS'(resolve_index - head)) < count + (ORDER_BITS + 1)'(pushed)
                                 && !entry_ready[resolve_index] && !index_reading(resolve_index)
                                 && !(resolved_valid && resolved_index == resolve_index)))
        else $error("rob: resolve of order entry %0d that is free or already resolved", resolve_index);
      assert (!allocate || (resolve_index == head ? one_free[allocate_channel] : two_free[allocate_channel]))
        else $error("rob: read of channel %0d takes its reserved tag", allocate_channel);
      assert (!allocate || !tag_busy[allocate_channel][allocate_tag])
        else $error("rob: channel %0d tag %0d allocated while busy", allocate_channel, allocate_tag);
      assert (!allocate || rd_allowed[allocate_channel])
        else $error("rob: read of pointer %03h without window credit or behind a held write", resolve_pointer);
      assert (head_ready == entry_ready[head] && (!head_ready || (head_empty == entry_empty[head]
                                                                 && (head_empty || head_word == entry_word[head]))))
        else $error("rob: head flags differ from order entry %0d", head);
      assert (!word_read || tag_busy[head_channel][head_tag])
        else $error("rob: release of order entry %0d frees channel %0d tag %0d, which is not busy", head, head_channel,
                    head_tag);
      assert (!cell_pop || egress_credit != CREDIT_BITS'(EGRESS_DEPTH))
        else $error("rob: cell output credit returned twice");
      assert (!picked_valid || tag_busy[picked_channel][picked_tag])
        else $error("rob: return of channel %0d tag %0d, which is not busy", picked_channel, picked_tag);
      assert (!$past(rst_n) || pick_odd[0] == pick_column(column_valid[0], column_valid[1], $past(column_wait_next[0]),
                                                          $past(column_wait_next[1]), bank_odd_first[0]))
        else $error("rob: bank W selection differs from the merges' state");
      assert (!$past(rst_n) || pick_odd[1] == pick_column(column_valid[2], column_valid[3], $past(column_wait_next[2]),
                                                          $past(column_wait_next[3]), bank_odd_first[1]))
        else $error("rob: bank E selection differs from the merges' state");
      for (int column = 0; column < 4; column++) begin
        assert (!column_valid[column]
                || tag_busy[{column_word[column][TAG_BITS], 2'(column)}][column_word[column][TAG_BITS-1:0]])
          else $error("rob: column %0d holds a response to tag %0d, which is not busy", column,
                      column_word[column][TAG_BITS-1:0]);
      end
      for (int bank = 0; bank < 2; bank++) begin
        assert (!write_valid[bank] || (!entry_ready[table_index[write_channel[bank]][write_word[bank][TAG_BITS-1:0]]]
                                       && !tag_responded[write_channel[bank]][write_word[bank][TAG_BITS-1:0]]))
          else $error("rob: response to channel %0d tag %0d, which waits for none", write_channel[bank],
                      write_word[bank][TAG_BITS-1:0]);
        assert (!(bank_read[bank] && write_valid[bank] && write_address[bank] == read_address))
          else $error("rob: bank %0d word %0d read in the cycle it is written", bank, read_address);
      end
    end
  end

endmodule
