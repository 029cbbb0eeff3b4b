module rob_tb;

  import celestite_pkg::*;

  localparam int EGRESS_DEPTH = 4;
  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  localparam int TAGS = 32;
  localparam int NEVER = -1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // queue engine side
  logic                           order_push;
  logic [QUEUE_BITS-1:0]          order_push_queue;
  logic [ORDER_BITS-1:0]          order_push_index;
  logic                           order_full;
  logic                           resolve_valid;
  logic [ORDER_BITS-1:0]          resolve_index;
  logic                           resolve_empty;
  logic [POINTER_BITS-1:0]        resolve_pointer;
  logic [NUM_CHANNELS-1:0]        read_ok;
  logic [NUM_CHANNELS-1:0]        read_ok_reserved;
  logic [ORDER_BITS-1:0]          oldest_index;
  logic [NUM_CHANNELS-1:0]        rd_allowed = '0;
  logic                           rd_valid;
  logic [POINTER_BITS-1:0]        rd_pointer;
  logic [TAG_BITS-1:0]            rd_tag;
  logic                           ret_valid;
  logic [POINTER_BITS-1:0]        ret_pointer;
  logic [POINTER_BITS-1:0]        ret_next;
  logic [QUEUE_BITS-1:0]          ret_queue;
  logic                           ret_error;
  logic [ORDER_BITS-1:0]          ret_index;
  logic [1:0]                     stat_corrected;
  logic [1:0]                     stat_uncorrectable;

  // partitions
  logic                           rsp_valid [NUM_CHANNELS];
  logic                           rsp_ready [NUM_CHANNELS];
  logic [TAG_BITS-1:0]            rsp_tag [NUM_CHANNELS];
  logic [CELL_BITS-1:0]           rsp_data [NUM_CHANNELS];
  logic [POINTER_BITS-1:0]        rsp_next [NUM_CHANNELS];
  logic                           rsp_corrected [NUM_CHANNELS];
  logic                           rsp_uncorrectable [NUM_CHANNELS];

  // columns
  logic [3:0]                     column_valid;
  logic [3:0][5:0]                column_word;
  logic [3:0][CELL_BITS-1:0]      column_data_n;
  logic [3:0][POINTER_BITS-1:0]   column_next;
  logic [3:0]                     column_corrected;
  logic [3:0]                     column_uncorrectable;
  logic [3:0]                     column_valid_next;
  logic [3:0][1:0]                column_wait_next;
  logic [3:0]                     column_take;

  // cell output
  logic                           cell_valid;
  logic [QUEUE_BITS-1:0]          cell_queue;
  logic [CELL_BITS-1:0]           cell_data;
  logic                           cell_empty;
  logic                           cell_error;
  logic                           cell_pop;
  logic                           tm_cell_valid;
  logic                           tm_cell_ready = 1'b0;
  logic [QUEUE_BITS-1:0]          tm_cell_queue;
  logic [CELL_BITS-1:0]           tm_cell_data;
  logic                           tm_cell_empty;
  logic                           tm_cell_error;

  rob #(
    .EGRESS_DEPTH(EGRESS_DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .order_push(order_push),
    .order_push_queue(order_push_queue),
    .order_push_index(order_push_index),
    .order_full(order_full),
    .resolve_valid(resolve_valid),
    .resolve_index(resolve_index),
    .resolve_empty(resolve_empty),
    .resolve_pointer(resolve_pointer),
    .read_ok(read_ok),
    .read_ok_reserved(read_ok_reserved),
    .oldest_index(oldest_index),
    .rd_allowed(rd_allowed),
    .rd_valid(rd_valid),
    .rd_pointer(rd_pointer),
    .rd_tag(rd_tag),
    .column_valid(column_valid),
    .column_word(column_word),
    .column_data_n(column_data_n),
    .column_next(column_next),
    .column_corrected(column_corrected),
    .column_uncorrectable(column_uncorrectable),
    .column_valid_next(column_valid_next),
    .column_wait_next(column_wait_next),
    .column_take(column_take),
    .ret_valid(ret_valid),
    .ret_pointer(ret_pointer),
    .ret_next(ret_next),
    .ret_queue(ret_queue),
    .ret_error(ret_error),
    .ret_index(ret_index),
    .cell_valid(cell_valid),
    .cell_queue(cell_queue),
    .cell_data(cell_data),
    .cell_empty(cell_empty),
    .cell_error(cell_error),
    .cell_pop(cell_pop),
    .stat_corrected(stat_corrected),
    .stat_uncorrectable(stat_uncorrectable)
  );

  for (genvar column = 0; column < 4; column++) begin : gen_merge
    rsp_merge u_merge (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .north_valid(rsp_valid[column]),
      .north_ready(rsp_ready[column]),
      .north_tag(rsp_tag[column]),
      .north_data(rsp_data[column]),
      .north_next(rsp_next[column]),
      .north_corrected(rsp_corrected[column]),
      .north_uncorrectable(rsp_uncorrectable[column]),
      .south_valid(rsp_valid[column + 4]),
      .south_ready(rsp_ready[column + 4]),
      .south_tag(rsp_tag[column + 4]),
      .south_data(rsp_data[column + 4]),
      .south_next(rsp_next[column + 4]),
      .south_corrected(rsp_corrected[column + 4]),
      .south_uncorrectable(rsp_uncorrectable[column + 4]),
      .column_valid(column_valid[column]),
      .column_word(column_word[column]),
      .column_data_n(column_data_n[column]),
      .column_next(column_next[column]),
      .column_corrected(column_corrected[column]),
      .column_uncorrectable(column_uncorrectable[column]),
      .column_valid_next(column_valid_next[column]),
      .column_wait_next(column_wait_next[column]),
      .column_take(column_take[column])
    );
  end

  tm_egress #(
    .DEPTH(EGRESS_DEPTH)
  ) u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cell_valid(cell_valid),
    .cell_queue(cell_queue),
    .cell_data(cell_data),
    .cell_empty(cell_empty),
    .cell_error(cell_error),
    .cell_pop(cell_pop),
    .tm_cell_valid(tm_cell_valid),
    .tm_cell_ready(tm_cell_ready),
    .tm_cell_queue(tm_cell_queue),
    .tm_cell_data(tm_cell_data),
    .tm_cell_empty(tm_cell_empty),
    .tm_cell_error(tm_cell_error)
  );

  always #0.5555 clk = ~clk;

  // knobs
  int unsigned push_percent;
  int unsigned empty_percent;
  int unsigned resolve_percent;
  int unsigned ready_percent;
  int unsigned allowed_percent;
  int unsigned error_percent;
  int unsigned corrected_percent;
  int unsigned latency_low;
  int unsigned latency_high;
  int          channel_bias;
  int          forced_channel;
  int unsigned slow_channel;
  int unsigned slow_extra;
  int unsigned park_percent;
  int unsigned in_order_percent;
  int unsigned park_low;
  int unsigned park_high;
  logic        hold_oldest;
  int          push_limit;
  int unsigned channel_extra [NUM_CHANNELS];
  logic        partition_hold [NUM_CHANNELS];

  // directed pushes ahead of the random ones
  typedef struct {
    logic empty;
    int   channel;
    logic error;
    logic corrected;
    logic withheld;
    int   park;
  } plan_t;

  plan_t plan [$];

  // every accepted dequeue, by id
  typedef struct {
    int unsigned             id;
    logic [ORDER_BITS-1:0]   index;
    logic [QUEUE_BITS-1:0]   queue;
    logic                    empty;
    logic [POINTER_BITS-1:0] pointer;
    int                      channel;
    logic                    error;
    logic                    corrected;
    logic                    withheld;
    int                      park_until;
    logic                    resolved;
    int                      resolve_cycle;
    int                      tag;
    logic                    responded;
    int                      write_cycle;
    logic                    returned;
    int                      release_cycle;
  } entry_t;

  entry_t      book [int unsigned];
  int unsigned waiting [$];
  int unsigned leaving [$];
  int unsigned next_id;

  // read tags as the buffer must see them
  logic        tag_busy [NUM_CHANNELS][TAGS];
  int          tag_freed [NUM_CHANNELS][TAGS];
  int unsigned tag_owner [NUM_CHANNELS][TAGS];
  logic        tag_used [NUM_CHANNELS][TAGS];

  // responses whose pointer return is still to be sent, by write cycle, and the picks on their way out
  int unsigned responded [$];
  int          responded_cycle [$];
  int unsigned picked [$];
  int          picked_due [$];
  logic [1:0]  wrote_corrected;
  logic [1:0]  wrote_uncorrectable;

  // bank selection state
  logic [3:0][1:0] column_wait;
  logic [1:0]      odd_first;

  // order buffer and cell output credit
  int unsigned pushes;
  int unsigned releases;
  int          credit;
  logic [ORDER_BITS-1:0] last_oldest;

  // partition models: reads in command order, one burst every four cycles at most
  typedef struct {
    int unsigned id;
    int          due;
  } read_t;

  read_t       in_flight [NUM_CHANNELS][$];
  int unsigned presented [NUM_CHANNELS][$];
  int          assembly_free [NUM_CHANNELS];
  logic        pointer_busy [logic [POINTER_BITS-1:0]];

  // counts and figures
  int          cycle;
  int          errors;
  int unsigned delivered;
  int unsigned reads;
  int unsigned returns;
  int unsigned bank_writes;
  int unsigned reserved_used;
  int unsigned most_waiting_returns;
  int          longest_return_wait;
  int unsigned most_busy;
  int unsigned most_entries;
  int unsigned longest_low;
  int unsigned low_run [NUM_CHANNELS];
  int unsigned returns_behind_unresolved_head;
  int unsigned last_resolve_cycle;
  int          trace_id = -1;

  function automatic void trace(input int unsigned id, input string message);
    if (int'(id) == trace_id) begin
      $display("rob_tb: cycle %0d: dequeue %0d %s", cycle, id, message);
    end
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 10) begin
      $display("FAIL rob_tb: stopped after 10 errors");
      $finish;
    end
  endfunction

  function automatic logic [CELL_BITS-1:0] pattern(input logic [POINTER_BITS-1:0] pointer);
    return {8{32'(pointer) * 32'h2545_F491 + 32'h1234}};
  endfunction

  function automatic logic [POINTER_BITS-1:0] link(input logic [POINTER_BITS-1:0] pointer);
    return pointer ^ 12'hA5C;
  endfunction

  // a tag freed in cycle t is a candidate from t + 2 on
  function automatic logic tag_free(input int channel, input int tag, input int at);
    return !tag_busy[channel][tag] && tag_freed[channel][tag] <= at - 2;
  endfunction

  function automatic int free_tags(input int channel, input int at);
    int count;
    count = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      count += int'(tag_free(channel, tag, at));
    end
    return count;
  endfunction

  function automatic int lowest_free_tag(input int channel, input int at);
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_free(channel, tag, at)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int busy_tags(input int channel);
    int count;
    count = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      count += int'(tag_busy[channel][tag]);
    end
    return count;
  endfunction

  function automatic int pick_channel();
    if (forced_channel >= 0) begin
      return forced_channel;
    end
    if (channel_bias == 8) begin
      return int'({1'($urandom_range(1)), 1'b0, 1'($urandom_range(1))});
    end
    if (channel_bias >= 0 && $urandom_range(99) < 70) begin
      return channel_bias;
    end
    return int'($urandom_range(NUM_CHANNELS - 1));
  endfunction

  function automatic logic [POINTER_BITS-1:0] fresh_pointer(input int channel);
    logic [POINTER_BITS-1:0] pointer;
    do begin
      pointer = {3'(channel), 9'($urandom_range(511))};
    end while (pointer_busy.exists(pointer));
    pointer_busy[pointer] = 1'b1;
    return pointer;
  endfunction

  // a cycle is live when the registers came out of the last edge with rst_n high
  logic edge_rst_n = 1'b0;
  logic live;

  // what the rising edge takes
  logic                    s_live;
  logic                    s_push;
  logic [ORDER_BITS-1:0]   s_push_index;
  logic                    s_resolve;
  logic [ORDER_BITS-1:0]   s_resolve_index;
  logic                    s_resolve_empty;
  logic [POINTER_BITS-1:0] s_resolve_pointer;
  logic                    s_rd_valid;
  logic [POINTER_BITS-1:0] s_rd_pointer;
  logic [TAG_BITS-1:0]     s_rd_tag;
  logic [3:0]              s_column_valid;
  logic [3:0][5:0]         s_column_word;
  logic [3:0][CELL_BITS-1:0] s_column_data_n;
  logic [3:0][POINTER_BITS-1:0] s_column_next;
  logic [3:0]              s_column_corrected;
  logic [3:0]              s_column_uncorrectable;
  logic [3:0]              s_column_take;
  logic [3:0][1:0]         s_column_wait_next;
  logic                    s_ret_valid;
  logic [POINTER_BITS-1:0] s_ret_pointer;
  logic [POINTER_BITS-1:0] s_ret_next;
  logic [QUEUE_BITS-1:0]   s_ret_queue;
  logic                    s_ret_error;
  logic [ORDER_BITS-1:0]   s_ret_index;
  logic [1:0]              s_stat_corrected;
  logic [1:0]              s_stat_uncorrectable;
  logic                    s_cell_valid;
  logic [QUEUE_BITS-1:0]   s_cell_queue;
  logic [CELL_BITS-1:0]    s_cell_data;
  logic                    s_cell_empty;
  logic                    s_cell_error;
  logic                    s_cell_pop;
  logic                    s_tm_taken;
  logic [QUEUE_BITS-1:0]   s_tm_queue;
  logic [CELL_BITS-1:0]    s_tm_data;
  logic                    s_tm_empty;
  logic                    s_tm_error;
  logic                    s_rsp_taken [NUM_CHANNELS];

  always @(posedge clk) begin
    s_live = edge_rst_n && rst_n;
    s_push = order_push;
    s_push_index = order_push_index;
    s_resolve = resolve_valid;
    s_resolve_index = resolve_index;
    s_resolve_empty = resolve_empty;
    s_resolve_pointer = resolve_pointer;
    s_rd_valid = rd_valid;
    s_rd_pointer = rd_pointer;
    s_rd_tag = rd_tag;
    s_column_valid = column_valid;
    s_column_word = column_word;
    s_column_data_n = column_data_n;
    s_column_next = column_next;
    s_column_corrected = column_corrected;
    s_column_uncorrectable = column_uncorrectable;
    s_column_take = column_take;
    s_column_wait_next = column_wait_next;
    s_ret_valid = ret_valid;
    s_ret_pointer = ret_pointer;
    s_ret_next = ret_next;
    s_ret_queue = ret_queue;
    s_ret_error = ret_error;
    s_ret_index = ret_index;
    s_stat_corrected = stat_corrected;
    s_stat_uncorrectable = stat_uncorrectable;
    s_cell_valid = cell_valid;
    s_cell_queue = cell_queue;
    s_cell_data = cell_data;
    s_cell_empty = cell_empty;
    s_cell_error = cell_error;
    s_cell_pop = cell_pop;
    s_tm_taken = tm_cell_valid && tm_cell_ready;
    s_tm_queue = tm_cell_queue;
    s_tm_data = tm_cell_data;
    s_tm_empty = tm_cell_empty;
    s_tm_error = tm_cell_error;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      s_rsp_taken[channel] = rsp_valid[channel] && rsp_ready[channel];
      if (s_live && rsp_valid[channel] && !rsp_ready[channel]) begin
        low_run[channel]++;
        if (low_run[channel] > longest_low) begin
          longest_low = low_run[channel];
        end
      end else begin
        low_run[channel] = 0;
      end
    end
    if (s_live && tm_cell_valid === 1'bx) begin
      error("tm_cell_valid unknown");
    end
    if (!rst_n) begin
      clear_model();
    end
    edge_rst_n = rst_n;
    cycle++;
  end

  // registered spine and output flags
  always @(posedge clk) begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      rd_allowed[channel] <= $urandom_range(99) < allowed_percent;
    end
    tm_cell_ready <= $urandom_range(99) < ready_percent;
  end

  function automatic void clear_model();
    book.delete();
    waiting.delete();
    leaving.delete();
    responded.delete();
    responded_cycle.delete();
    picked.delete();
    picked_due.delete();
    pointer_busy.delete();
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      in_flight[channel].delete();
      presented[channel].delete();
      assembly_free[channel] = 0;
      low_run[channel] = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_busy[channel][tag] = 1'b0;
        tag_freed[channel][tag] = NEVER;
      end
    end
    wrote_corrected = '0;
    wrote_uncorrectable = '0;
    column_wait = '0;
    odd_first = '0;
    pushes = 0;
    releases = 0;
    credit = EGRESS_DEPTH;
    last_oldest = '0;
    order_push = 1'b0;
    resolve_valid = 1'b0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      rsp_valid[channel] = 1'b0;
    end
  endfunction

  // events of the cycle that the last edge ended
  function automatic void check_cycle(input int at);
    logic [1:0] wrote;

    // order push
    if (s_push && s_push_index != ORDER_BITS'(pushes - 1)) begin
      error($sformatf("push took order index %0d at cycle %0d, expected %0d", s_push_index, at, ORDER_BITS'(pushes - 1)));
    end

    // resolve and its read request
    if (s_rd_valid != (s_resolve && !s_resolve_empty)) begin
      error($sformatf("rd_valid %0b for resolve %0b empty %0b", s_rd_valid, s_resolve, s_resolve_empty));
    end
    if (s_resolve && !s_resolve_empty) begin
      int unsigned id;
      int channel;
      int expected_tag;
      logic found;
      read_t read;
      found = 1'b0;
      foreach (waiting[position]) begin
        if (book[waiting[position]].index == s_resolve_index) begin
          id = waiting[position];
          found = 1'b1;
        end
      end
      if (!found) begin
        error($sformatf("resolve of order index %0d, which the bench never pushed", s_resolve_index));
        return;
      end
      channel = book[id].channel;
      expected_tag = lowest_free_tag(channel, at);
      if (s_rd_pointer != s_resolve_pointer) begin
        error($sformatf("read of pointer %03h for a resolve of pointer %03h", s_rd_pointer, s_resolve_pointer));
      end
      if (expected_tag < 0) begin
        error($sformatf("resolve of order index %0d with no free tag of channel %0d", s_resolve_index, channel));
      end else if (int'(s_rd_tag) != expected_tag) begin
        error($sformatf("channel %0d read takes tag %0d, the lowest free tag is %0d (busy %0b, freed in cycle %0d)", channel,
                        s_rd_tag, expected_tag, tag_busy[channel][s_rd_tag], tag_freed[channel][s_rd_tag]));
      end
      if (tag_busy[channel][s_rd_tag]) begin
        error($sformatf("channel %0d tag %0d reused while dequeue %0d holds it", channel, s_rd_tag, tag_owner[channel][s_rd_tag]));
      end
      tag_busy[channel][s_rd_tag] = 1'b1;
      tag_owner[channel][s_rd_tag] = id;
      tag_used[channel][s_rd_tag] = 1'b1;
      book[id].tag = int'(s_rd_tag);
      trace(id, $sformatf("resolved at order index %0d with tag %0d", s_resolve_index, s_rd_tag));
      read.id = id;
      read.due = at + int'(latency_low + $urandom_range(latency_high - latency_low)) + int'(channel_extra[channel])
                 + (channel == int'(slow_channel) ? int'(slow_extra) : 0);
      in_flight[channel].push_back(read);
      if (in_flight[channel].size() > 1 && in_flight[channel][$ - 1].due > in_flight[channel][$].due) begin
        in_flight[channel][$].due = in_flight[channel][$ - 1].due;
      end
      reads++;
    end

    // no bank write is held back
    for (int bank = 0; bank < 2; bank++) begin
      if ((s_column_valid[2 * bank] || s_column_valid[2 * bank + 1]) && !(s_column_take[2 * bank] || s_column_take[2 * bank + 1])) begin
        error($sformatf("bank %0d holds a response but writes none", bank));
      end
    end

    // bank selection: the longer column wait, on a tie the column not taken last
    for (int bank = 0; bank < 2; bank++) begin
      logic even_valid;
      logic odd_valid;
      logic pick_odd;
      even_valid = s_column_valid[2 * bank];
      odd_valid = s_column_valid[2 * bank + 1];
      if (even_valid && odd_valid && column_wait[2 * bank] != column_wait[2 * bank + 1]) begin
        pick_odd = column_wait[2 * bank + 1] > column_wait[2 * bank];
      end else begin
        pick_odd = odd_valid && (!even_valid || odd_first[bank]);
      end
      if ((s_column_take[2 * bank] || s_column_take[2 * bank + 1]) && s_column_take[2 * bank + 1] != pick_odd) begin
        error($sformatf("bank %0d takes column %0d, the selection gives column %0d (waits %0d and %0d, alternation %0b)", bank,
                        s_column_take[2 * bank + 1] ? 2 * bank + 1 : 2 * bank, pick_odd ? 2 * bank + 1 : 2 * bank,
                        column_wait[2 * bank], column_wait[2 * bank + 1], odd_first[bank]));
      end
      if (s_column_take[2 * bank] || s_column_take[2 * bank + 1]) begin
        odd_first[bank] = !s_column_take[2 * bank + 1];
      end
    end
    column_wait = s_column_wait_next;

    // pointer return: the lowest tag of the lowest channel among the flags set before this cycle
    begin
      int best;
      best = -1;
      foreach (responded[position]) begin
        if (responded_cycle[position] < at && (best < 0
            || book[responded[position]].channel * TAGS + book[responded[position]].tag
               < book[responded[best]].channel * TAGS + book[responded[best]].tag)) begin
          best = position;
        end
      end
      if (best >= 0) begin
        picked.push_back(responded[best]);
        picked_due.push_back(at + 3);
        responded.delete(best);
        responded_cycle.delete(best);
      end
    end
    wrote = '0;
    for (int column = 0; column < 4; column++) begin
      if (s_column_take[column]) begin
        int bank;
        int channel;
        int tag;
        int unsigned id;
        bank = column / 2;
        channel = column + (s_column_word[column][5] ? 4 : 0);
        tag = int'(s_column_word[column][4:0]);
        if (!s_column_valid[column]) begin
          error($sformatf("column %0d taken while empty", column));
        end
        if (wrote[bank]) begin
          error($sformatf("bank %0d takes two columns in one cycle", bank));
        end
        wrote[bank] = 1'b1;
        if (!tag_busy[channel][tag]) begin
          error($sformatf("column %0d writes channel %0d tag %0d, which no dequeue holds", column, channel, tag));
          continue;
        end
        id = tag_owner[channel][tag];
        if (book[id].responded) begin
          error($sformatf("second response for channel %0d tag %0d (dequeue %0d)", channel, tag, id));
        end
        if (~s_column_data_n[column] != pattern(book[id].pointer) || s_column_next[column] != link(book[id].pointer)
            || s_column_corrected[column] != book[id].corrected || s_column_uncorrectable[column] != book[id].error) begin
          error($sformatf("column %0d response for channel %0d tag %0d differs from the read of pointer %03h", column, channel, tag,
                          book[id].pointer));
        end
        book[id].responded = 1'b1;
        book[id].write_cycle = at;
        trace(id, $sformatf("written into bank %0d from column %0d", bank, column));
        responded.push_back(id);
        responded_cycle.push_back(at);
        bank_writes++;
      end
    end
    if (responded.size() > most_waiting_returns) begin
      most_waiting_returns = responded.size();
    end

    // counter pulses a cycle after the bank write
    for (int bank = 0; bank < 2; bank++) begin
      if (s_stat_corrected[bank] != wrote_corrected[bank] || s_stat_uncorrectable[bank] != wrote_uncorrectable[bank]) begin
        error($sformatf("bank %0d counter pulses %0b/%0b, the write before had %0b/%0b", bank, s_stat_corrected[bank],
                        s_stat_uncorrectable[bank], wrote_corrected[bank], wrote_uncorrectable[bank]));
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      wrote_corrected[bank] = 1'b0;
      wrote_uncorrectable[bank] = 1'b0;
      for (int column = 2 * bank; column < 2 * bank + 2; column++) begin
        if (s_column_take[column]) begin
          wrote_corrected[bank] = s_column_corrected[column];
          wrote_uncorrectable[bank] = s_column_uncorrectable[column];
        end
      end
    end

    // return register three cycles after the pick
    if (picked.size() != 0 && picked_due[0] == at) begin
      int unsigned id;
      id = picked.pop_front();
      void'(picked_due.pop_front());
      if (!s_ret_valid) begin
        error($sformatf("no return in cycle %0d for dequeue %0d (order index %0d)", at, id, book[id].index));
      end else if (s_ret_pointer != book[id].pointer || s_ret_next != link(book[id].pointer) || s_ret_queue != book[id].queue
                   || s_ret_error != book[id].error || s_ret_index != book[id].index) begin
        error($sformatf("return of pointer %03h next %03h queue %0d error %0b index %0d, expected %03h %03h %0d %0b %0d",
                        s_ret_pointer, s_ret_next, s_ret_queue, s_ret_error, s_ret_index, book[id].pointer,
                        link(book[id].pointer), book[id].queue, book[id].error, book[id].index));
      end
      book[id].returned = 1'b1;
      returns++;
      if (at - book[id].write_cycle > longest_return_wait) begin
        longest_return_wait = at - book[id].write_cycle;
      end
      if (!book[waiting[0]].resolved) begin
        returns_behind_unresolved_head++;
      end
    end else if (s_ret_valid) begin
      error($sformatf("unexpected return of pointer %03h index %0d", s_ret_pointer, s_ret_index));
    end

    // a returned credit can be spent in the cycle it arrives
    if (s_cell_pop) begin
      credit++;
    end
  endfunction

  // release seen as the head moving on; the head is released exactly when it is ready and has credit
  function automatic void check_release(input int at, input logic released);
    logic ready;
    int unsigned id;
    ready = 1'b0;
    if (waiting.size() != 0) begin
      id = waiting[0];
      ready = book[id].resolved && (book[id].empty ? book[id].resolve_cycle <= at - 2 : book[id].returned);
    end
    if (released) begin
      if (waiting.size() == 0) begin
        error("head moved with no order entry held");
        return;
      end
      if (!ready) begin
        error($sformatf("dequeue %0d (order index %0d) released before it was ready", id, book[id].index));
      end
      if (credit <= 0) begin
        error("release without cell output credit");
      end
      credit--;
      void'(waiting.pop_front());
      book[id].release_cycle = at;
      leaving.push_back(id);
      releases++;
      if (!book[id].empty) begin
        tag_busy[book[id].channel][book[id].tag] = 1'b0;
        tag_freed[book[id].channel][book[id].tag] = at;
      end
    end else if (ready && credit > 0) begin
      error($sformatf("dequeue %0d (order index %0d) ready with credit %0d in cycle %0d, not released", id, book[id].index, credit, at));
    end
  endfunction

  // cells reach the cell output two cycles after their release and the port a cycle later
  function automatic void check_cells(input int at);
    int position;
    position = -1;
    foreach (leaving[index]) begin
      if (book[leaving[index]].release_cycle == at - 2) begin
        position = index;
      end
    end
    if (s_cell_valid != (position >= 0)) begin
      error($sformatf("cell_valid %0b in cycle %0d, a release two cycles earlier %0b", s_cell_valid, at, position >= 0));
    end else if (position >= 0) begin
      entry_t entry;
      entry = book[leaving[position]];
      if (s_cell_queue != entry.queue || s_cell_empty != entry.empty || s_cell_error != (!entry.empty && entry.error)
          || s_cell_data != (entry.empty ? '0 : pattern(entry.pointer))) begin
        error($sformatf("dequeue %0d leaves the buffer with queue %0d empty %0b error %0b", entry.id, s_cell_queue, s_cell_empty,
                        s_cell_error));
      end
    end
    if (s_tm_taken) begin
      entry_t head;
      if (leaving.size() == 0) begin
        error("cell output with no released dequeue");
        return;
      end
      head = book[leaving.pop_front()];
      if (head.release_cycle > at - 3) begin
        error($sformatf("dequeue %0d at the port %0d cycles after its release", head.id, at - head.release_cycle));
      end
      if (s_tm_queue != head.queue || s_tm_empty != head.empty || s_tm_error != (!head.empty && head.error)
          || s_tm_data != (head.empty ? '0 : pattern(head.pointer))) begin
        error($sformatf("dequeue %0d (queue %0d, pointer %03h, empty %0b) delivered as queue %0d empty %0b error %0b", head.id,
                        head.queue, head.pointer, head.empty, s_tm_queue, s_tm_empty, s_tm_error));
      end
      if (!head.empty) begin
        pointer_busy.delete(head.pointer);
      end
      book.delete(head.id);
      delivered++;
    end
  endfunction

  // registered outputs of the current cycle against the model
  function automatic void check_outputs(input int at);
    int entries;
    int busy;
    entries = waiting.size();
    if (order_push_index != ORDER_BITS'(pushes)) begin
      error($sformatf("order_push_index %0d after %0d pushes", order_push_index, pushes));
    end
    if (order_full != (entries == ORDER_DEPTH)) begin
      error($sformatf("order_full %0b with %0d order entries", order_full, entries));
    end
    if (entries > ORDER_DEPTH) begin
      error($sformatf("%0d order entries held", entries));
    end
    if (entries > int'(most_entries)) begin
      most_entries = entries;
    end
    busy = 0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      int free;
      free = free_tags(channel, at);
      busy += busy_tags(channel);
      if (read_ok[channel] != (free >= 2 && rd_allowed[channel])
          || read_ok_reserved[channel] != (free >= 1 && rd_allowed[channel])) begin
        error($sformatf("channel %0d read_ok %0b read_ok_reserved %0b with %0d tags free and rd_allowed %0b", channel,
                        read_ok[channel], read_ok_reserved[channel], free, rd_allowed[channel]));
      end
    end
    if (busy > int'(most_busy)) begin
      most_busy = busy;
    end
  endfunction

  // partitions answer in command order
  function automatic void step_partitions(input int at);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (s_rsp_taken[channel]) begin
        trace(presented[channel][0], "response taken by the merge");
        void'(presented[channel].pop_front());
      end
      if (!partition_hold[channel] && in_flight[channel].size() != 0 && in_flight[channel][0].due <= at
          && assembly_free[channel] <= at) begin
        read_t read;
        read = in_flight[channel].pop_front();
        presented[channel].push_back(read.id);
        trace(read.id, "presented");
        assembly_free[channel] = at + 4;
      end
      rsp_valid[channel] = presented[channel].size() != 0;
      if (rsp_valid[channel]) begin
        entry_t entry;
        entry = book[presented[channel][0]];
        rsp_tag[channel] = TAG_BITS'(entry.tag);
        rsp_data[channel] = pattern(entry.pointer);
        rsp_next[channel] = link(entry.pointer);
        rsp_corrected[channel] = entry.corrected;
        rsp_uncorrectable[channel] = entry.error;
      end
    end
  endfunction

  // queue engine: one resolve a cycle, the oldest through the reserved tag
  function automatic void step_resolve(input int at);
    int choices [$];
    int oldest_position;
    resolve_valid = 1'b0;
    if ($urandom_range(99) >= resolve_percent) begin
      return;
    end
    oldest_position = -1;
    foreach (waiting[position]) begin
      entry_t entry;
      logic oldest;
      entry = book[waiting[position]];
      if (entry.resolved || entry.park_until > at) begin
        continue;
      end
      oldest = entry.index == oldest_index;
      if (entry.withheld && !oldest) begin
        continue;
      end
      if (entry.empty || (oldest ? read_ok_reserved[entry.channel] : read_ok[entry.channel])) begin
        if (entry.withheld) begin
          choices.delete();
          choices.push_back(position);
          oldest_position = -1;
          break;
        end
        if (oldest && !hold_oldest) begin
          choices.delete();
          choices.push_back(position);
          break;
        end
        if (oldest) begin
          oldest_position = position;
        end else begin
          choices.push_back(position);
        end
      end
    end
    if (choices.size() == 0 && oldest_position >= 0) begin
      choices.push_back(oldest_position);
    end

    // the queue engine shows the oldest first and otherwise mostly resolves in order
    if (choices.size() != 0) begin
      int unsigned id;
      if ($urandom_range(99) < in_order_percent) begin
        id = waiting[choices[0]];
      end else begin
        id = waiting[choices[$urandom_range(choices.size() - 1)]];
      end
      if (!book[id].empty && !read_ok[book[id].channel]) begin
        reserved_used++;
      end
      book[id].resolved = 1'b1;
      book[id].resolve_cycle = at;
      resolve_valid = 1'b1;
      resolve_index = book[id].index;
      resolve_empty = book[id].empty;
      resolve_pointer = book[id].empty ? '0 : book[id].pointer;
      last_resolve_cycle = at;
    end
  endfunction

  // queue engine: accept a dequeue
  function automatic void step_push(input int at);
    entry_t entry;
    plan_t  step;
    order_push = 1'b0;
    if (order_full || push_limit == 0 || (plan.size() == 0 && $urandom_range(99) >= push_percent)) begin
      return;
    end
    if (push_limit > 0) begin
      push_limit--;
    end
    if (plan.size() != 0) begin
      step = plan.pop_front();
    end else begin
      step.empty = $urandom_range(99) < empty_percent;
      step.channel = pick_channel();
      step.error = $urandom_range(99) < error_percent;
      step.corrected = !step.error && $urandom_range(99) < corrected_percent;
      step.withheld = 1'b0;
      step.park = $urandom_range(99) < park_percent ? int'(park_low + $urandom_range(park_high - park_low)) : 0;
    end
    entry = '{default: '0};
    entry.id = next_id;
    entry.index = order_push_index;
    entry.queue = QUEUE_BITS'($urandom_range(NUM_QUEUES - 1));
    entry.empty = step.empty;
    entry.channel = step.channel;
    entry.pointer = step.empty ? '0 : fresh_pointer(step.channel);
    entry.error = !step.empty && step.error;
    entry.corrected = !step.empty && step.corrected;
    entry.withheld = step.withheld;
    entry.park_until = at + 1 + step.park;
    entry.tag = -1;
    book[next_id] = entry;
    waiting.push_back(next_id);
    order_push = 1'b1;
    order_push_queue = entry.queue;
    next_id++;
    pushes++;
  endfunction

  always @(negedge clk) begin
    live = edge_rst_n && rst_n;
    if (!edge_rst_n && (tm_cell_valid !== 1'b0 || ret_valid !== 1'b0 || cell_valid !== 1'b0)) begin
      error($sformatf("tm_cell_valid %0b ret_valid %0b cell_valid %0b during reset", tm_cell_valid, ret_valid, cell_valid));
    end
    if (live) begin
      if (s_live) begin
        check_cycle(cycle - 1);
        check_release(cycle - 1, oldest_index != last_oldest);
        if (oldest_index != last_oldest && oldest_index != ORDER_BITS'(last_oldest + 1)) begin
          error($sformatf("oldest_index moved from %0d to %0d", last_oldest, oldest_index));
        end
        check_cells(cycle - 1);
      end else if (oldest_index != '0 || order_push_index != '0 || ret_valid || cell_valid) begin
        error("order buffer not at its reset state in the first cycle after reset");
      end
      last_oldest = oldest_index;
      check_outputs(cycle);
      step_partitions(cycle);
      step_resolve(cycle);
      step_push(cycle);
    end else begin
      order_push = 1'b0;
      resolve_valid = 1'b0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        rsp_valid[channel] = 1'b0;
      end
    end
  end

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain(input int unsigned limit);
    int unsigned waited;
    push_percent = 0;
    plan.delete();
    waited = 0;
    while ((waiting.size() != 0 || leaving.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    idle(10);
    if (waiting.size() != 0) begin
      entry_t head;
      head = book[waiting[0]];
      error($sformatf("%0d dequeues still in the buffer after %0d cycles, head %0d: empty %0b resolved %0b channel %0d tag %0d responded %0b returned %0b, %0d reads and %0d responses waiting in its partition",
                      waiting.size(), limit, head.id, head.empty, head.resolved, head.channel, head.tag, head.responded,
                      head.returned, in_flight[head.channel].size(), presented[head.channel].size()));
      if (in_flight[head.channel].size() != 0) begin
        $display("rob_tb: first read of channel %0d due in cycle %0d for dequeue %0d, partition hold %0b", head.channel,
                 in_flight[head.channel][0].due, in_flight[head.channel][0].id, partition_hold[head.channel]);
      end
    end
    if (leaving.size() != 0) begin
      error($sformatf("%0d released dequeues never reached the cell output", leaving.size()));
    end
    if (responded.size() != 0 || picked.size() != 0) begin
      error($sformatf("%0d pointer returns missing, %0d waiting, %0d picked (first due in cycle %0d)",
                      responded.size() + picked.size(), responded.size(), picked.size(), picked.size() != 0 ? picked_due[0] : -1));
    end
  endtask

  task automatic measure(input string name, input int unsigned cycles);
    int unsigned start;
    start = delivered;
    longest_low = 0;
    most_waiting_returns = 0;
    longest_return_wait = 0;
    repeat (cycles) @(negedge clk);
    $display("rob_tb: %s: %0d cells in %0d cycles, longest rsp_ready low %0d, most returns waiting %0d, longest wait for a return %0d cycles",
             name, delivered - start, cycles, longest_low, most_waiting_returns, longest_return_wait);
  endtask

  task automatic wait_quiet(input int cycles, input int limit);
    int waited;
    waited = 0;
    while ((waited < cycles || cycle - int'(last_resolve_cycle) < cycles) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic defaults();
    push_percent = 75;
    empty_percent = 15;
    resolve_percent = 100;
    ready_percent = 100;
    allowed_percent = 95;
    error_percent = 5;
    corrected_percent = 5;
    latency_low = 14;
    latency_high = 24;
    channel_bias = -1;
    forced_channel = -1;
    slow_channel = 99;
    slow_extra = 0;
    park_percent = 0;
    in_order_percent = 75;
    park_low = 0;
    park_high = 0;
    hold_oldest = 1'b0;
    push_limit = -1;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_extra[channel] = 0;
      partition_hold[channel] = 1'b0;
    end
  endtask

  function automatic plan_t step_of(input logic empty, input int channel, input logic withheld);
    plan_t step;
    step.empty = empty;
    step.channel = channel;
    step.error = 1'b0;
    step.corrected = 1'b0;
    step.withheld = withheld;
    step.park = 0;
    return step;
  endfunction

  task automatic reset_pulse(input int unsigned cycles);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // the sustained mixes, the reserved tag and the full order buffer
  task automatic case_mixes();
    int start;
    int became_oldest;
    int unsigned withheld_id;

    push_percent = 75;
    measure("uniform, three in four cycles", 4000);
    drain(600);

    push_percent = 100;
    empty_percent = 100;
    start = delivered;
    idle(2000);
    $display("rob_tb: empty dequeues: %0d cells in 2000 cycles", delivered - start);
    if (delivered - start < 1950) begin
      error("release rate below one cell per cycle");
    end
    drain(200);
    defaults();

    push_percent = 100;
    empty_percent = 0;
    channel_bias = 8;
    measure("channels 0, 1, 4 and 5 only", 3000);
    drain(800);
    defaults();

    ready_percent = 30;
    measure("cell output ready 30%", 3000);
    ready_percent = 0;
    idle(300);
    ready_percent = 100;
    drain(1200);
    defaults();

    // one slow channel takes most dequeues and the oldest resolves last
    push_percent = 100;
    empty_percent = 0;
    channel_bias = 2;
    slow_channel = 2;
    slow_extra = 60;
    hold_oldest = 1'b1;
    start = reserved_used;
    measure("slow channel 2, oldest resolved last", 6000);
    $display("rob_tb: %0d dequeues took the reserved read tag", reserved_used - start);
    if (reserved_used == start) begin
      error("the reserved read tag was never used");
    end
    hold_oldest = 1'b0;
    drain(4000);
    defaults();

    // dequeue 0 reads fast channel 2, the others slow channel 5; 31 younger reads leave channel 5 one
    // tag, and dequeue 1, held back until it is the oldest, takes it as soon as dequeue 0 has left
    push_percent = 100;
    error_percent = 0;
    corrected_percent = 0;
    allowed_percent = 100;
    slow_channel = 5;
    slow_extra = 200;
    plan.push_back(step_of(1'b0, 2, 1'b0));
    plan.push_back(step_of(1'b0, 5, 1'b1));
    repeat (38) plan.push_back(step_of(1'b0, 5, 1'b0));
    push_limit = 40;
    resolve_percent = 0;
    partition_hold[2] = 1'b1;
    start = reserved_used;
    while (push_limit != 0) @(negedge clk);
    withheld_id = waiting[1];
    resolve_percent = 100;
    wait_quiet(20, 400);
    partition_hold[2] = 1'b0;
    while (oldest_index != book[withheld_id].index) @(negedge clk);
    became_oldest = cycle;
    while (!book[withheld_id].resolved) @(negedge clk);
    $display("rob_tb: reserved tag: %0d dequeues took it, dequeue 1 resolved %0d cycles after it became the oldest",
             reserved_used - start, book[withheld_id].resolve_cycle - became_oldest);
    if (reserved_used - start != 1 || book[withheld_id].resolve_cycle - became_oldest > 2) begin
      error("the directed reserved-tag case did not happen");
    end
    drain(4000);
    defaults();

    // full order buffer with long reads, so freed order places are taken again at once
    push_percent = 100;
    empty_percent = 0;
    latency_low = 280;
    latency_high = 290;
    measure("full order buffer", 4000);
    drain(3000);
    defaults();

    for (int round = 0; round < 4; round++) begin
      push_percent = 30 + $urandom_range(70);
      empty_percent = $urandom_range(40);
      resolve_percent = 40 + $urandom_range(60);
      in_order_percent = $urandom_range(100);
      ready_percent = 20 + $urandom_range(80);
      allowed_percent = 50 + $urandom_range(50);
      error_percent = $urandom_range(20);
      corrected_percent = $urandom_range(20);
      latency_low = 8 + $urandom_range(8);
      latency_high = latency_low + $urandom_range(30);
      measure($sformatf("random mix %0d", round), 3000);
      drain(4000);
    end
  endtask

  // a release frees the tag that the next oldest takes through the reservation
  task automatic case_release_reservation();
    int start;
    push_percent = 100;
    empty_percent = 0;
    error_percent = 0;
    corrected_percent = 0;
    forced_channel = 5;
    slow_channel = 5;
    slow_extra = 40;
    push_limit = 34;
    resolve_percent = 0;
    hold_oldest = 1'b1;
    plan.push_back(step_of(1'b0, 5, 1'b0));
    plan.push_back(step_of(1'b0, 5, 1'b1));
    start = reserved_used;
    while (push_limit != 0) @(negedge clk);
    resolve_percent = 100;
    drain(3000);
    $display("rob_tb: reserved tag after a release: %0d dequeues took it", reserved_used - start);
    if (reserved_used - start < 2) begin
      error("the reserved tag was not taken again after the oldest left");
    end
  endtask

  // younger dequeues of one channel stop at 31 tags and the oldest takes the 32nd
  task automatic case_one_channel();
    int unsigned withheld_id;
    int became_oldest;
    int younger_open;
    allowed_percent = 100;
    error_percent = 0;
    corrected_percent = 0;
    partition_hold[5] = 1'b1;
    plan.push_back(step_of(1'b0, 2, 1'b0));
    plan.push_back(step_of(1'b0, 5, 1'b1));
    repeat (38) plan.push_back(step_of(1'b0, 5, 1'b0));
    push_percent = 0;
    push_limit = 40;
    resolve_percent = 0;
    while (push_limit != 0) @(negedge clk);
    withheld_id = waiting[1];
    partition_hold[2] = 1'b1;
    resolve_percent = 100;
    wait_quiet(40, 400);
    younger_open = 0;
    foreach (waiting[position]) begin
      younger_open += int'(position >= 2 && !book[waiting[position]].resolved);
    end
    $display("rob_tb: one channel: %0d tags of channel 5 held, %0d younger dequeues wait, read_ok %0b read_ok_reserved %0b",
             busy_tags(5), younger_open, read_ok[5], read_ok_reserved[5]);
    if (busy_tags(5) != TAGS - 1 || younger_open != 38 - (TAGS - 1) || read_ok[5] || !read_ok_reserved[5]) begin
      error("younger dequeues of channel 5 did not stop at 31 tags");
    end
    partition_hold[2] = 1'b0;
    while (oldest_index != book[withheld_id].index) @(negedge clk);
    became_oldest = cycle;
    while (!book[withheld_id].resolved) @(negedge clk);
    idle(2);
    $display("rob_tb: one channel: the oldest took tag 32 %0d cycles after it became the oldest, %0d tags held, read_ok_reserved %0b",
             book[withheld_id].resolve_cycle - became_oldest, busy_tags(5), read_ok_reserved[5]);
    if (busy_tags(5) != TAGS || read_ok_reserved[5] || book[withheld_id].resolve_cycle - became_oldest > 2) begin
      error("the oldest dequeue did not take the last tag of channel 5");
    end
    partition_hold[5] = 1'b0;
    drain(3000);
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!tag_used[5][tag]) begin
        error($sformatf("tag %0d of channel 5 never used", tag));
      end
    end
  endtask

  // 256 dequeues, 32 for each channel, with the partitions held: every order place taken and as many
  // words in flight as the reservation allows, with the oldest on each channel in turn
  task automatic case_all_channels();
    allowed_percent = 100;
    error_percent = 0;
    corrected_percent = 0;
    push_percent = 0;
    for (int round = 0; round < NUM_CHANNELS; round++) begin
      int open;
      int busy;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        partition_hold[channel] = 1'b1;
      end
      for (int step = 0; step < ORDER_DEPTH; step++) begin
        plan.push_back(step_of(1'b0, (step + round) % NUM_CHANNELS, 1'b0));
      end
      plan[0].park = ORDER_DEPTH + 40;
      while (plan.size() != 0) @(negedge clk);
      wait_quiet(80, 1000);
      open = 0;
      foreach (waiting[position]) begin
        open += int'(!book[waiting[position]].resolved);
      end
      busy = 0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        busy += busy_tags(channel);
      end
      $display("rob_tb: all channels, oldest on channel %0d: %0d order places taken, order_full %0b, %0d words in flight, %0d dequeues wait for a tag",
               round, waiting.size(), order_full, busy, open);
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (busy_tags(channel) != (channel == round ? TAGS : TAGS - 1) || read_ok[channel]
            || read_ok_reserved[channel] != (channel != round)) begin
          error($sformatf("channel %0d holds %0d tags with read_ok %0b read_ok_reserved %0b", channel, busy_tags(channel),
                          read_ok[channel], read_ok_reserved[channel]));
        end
      end
      if (waiting.size() != ORDER_DEPTH || !order_full || busy != ORDER_DEPTH - (NUM_CHANNELS - 1)) begin
        error("the order buffer did not fill to 256 places with 249 words in flight");
      end

      // four partitions at a time, so the responses stay within one return a cycle
      for (int channel = 0; channel < NUM_CHANNELS / 2; channel++) begin
        partition_hold[channel] = 1'b0;
      end
      idle(4 * TAGS + 20);
      for (int channel = NUM_CHANNELS / 2; channel < NUM_CHANNELS; channel++) begin
        partition_hold[channel] = 1'b0;
      end
      drain(4000);
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (!tag_used[channel][tag]) begin
          error($sformatf("tag %0d of channel %0d never used", tag, channel));
        end
      end
    end

    // the buffer kept full by new dequeues
    push_percent = 100;
    empty_percent = 0;
    latency_low = 280;
    latency_high = 290;
    measure("order buffer kept full, 280 to 290 cycles a read", 4000);
    drain(2000);
  endtask

  // order places that resolve late, ahead of younger ones that resolve and return
  task automatic case_parked();
    int start;
    start = returns_behind_unresolved_head;
    park_percent = 8;
    park_low = 50;
    park_high = 300;
    push_percent = 90;
    empty_percent = 10;
    measure("one dequeue in 12 parked for 50 to 300 cycles", 5000);
    drain(4000);
    park_percent = 0;

    // the oldest parked for 400 cycles behind a full buffer of younger dequeues
    plan.push_back(step_of(1'b0, 3, 1'b0));
    plan[0].park = 400;
    push_percent = 100;
    measure("oldest parked for 400 cycles", 1000);
    drain(4000);
    $display("rob_tb: parked: %0d returns while the oldest was unresolved", returns_behind_unresolved_head - start);
    if (returns_behind_unresolved_head == start) begin
      error("no return came back while the oldest was unresolved");
    end
  endtask

  // empty dequeues among non-empty ones, alone and in runs
  task automatic case_empties();
    for (int round = 0; round < 60; round++) begin
      int run;
      run = 1 + $urandom_range(6);
      repeat (run) plan.push_back(step_of(1'b1, 0, 1'b0));
      run = 1 + $urandom_range(6);
      repeat (run) plan.push_back(step_of(1'b0, int'($urandom_range(NUM_CHANNELS - 1)), 1'b0));
    end
    push_percent = 0;
    ready_percent = 70;
    while (plan.size() != 0) @(negedge clk);
    drain(3000);
    empty_percent = 50;
    push_percent = 100;
    latency_low = 30;
    latency_high = 60;
    measure("half empty, long reads", 4000);
    drain(3000);
  endtask

  // uncorrectable and corrected responses
  task automatic case_uncorrectable();
    error_percent = 40;
    corrected_percent = 40;
    push_percent = 90;
    measure("40% uncorrectable", 4000);
    drain(3000);
    error_percent = 100;
    push_percent = 90;
    measure("every response uncorrectable", 2000);
    drain(3000);
  endtask

  // every partition presents a response every four cycles, so both banks write in every cycle while
  // the returns leave at one a cycle and wait in their flags
  task automatic case_both_banks();
    int start_writes;
    allowed_percent = 100;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      partition_hold[channel] = 1'b1;
    end
    for (int step = 0; step < NUM_CHANNELS * (TAGS - 1); step++) begin
      plan.push_back(step_of(1'b0, step % NUM_CHANNELS, 1'b0));
      plan[$].error = $urandom_range(99) < 10;
      plan[$].corrected = !plan[$].error && $urandom_range(99) < 10;
    end
    push_percent = 0;
    while (plan.size() != 0) @(negedge clk);
    wait_quiet(40, 1000);
    $display("rob_tb: both banks: %0d reads held in the partitions", reads);
    most_waiting_returns = 0;
    longest_return_wait = 0;
    longest_low = 0;
    start_writes = bank_writes;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      partition_hold[channel] = 1'b0;
    end
    idle(64);
    $display("rob_tb: both banks: %0d bank writes in 64 cycles, most returns waiting %0d", bank_writes - start_writes,
             most_waiting_returns);
    if (bank_writes - start_writes < 2 * (64 - 8)) begin
      error("the banks did not both write in nearly every cycle");
    end
    drain(3000);
    $display("rob_tb: both banks: longest rsp_ready low %0d cycles, longest wait for a return %0d cycles", longest_low,
             longest_return_wait);
    if (longest_low > 2) begin
      error($sformatf("rsp_ready low for %0d cycles in a row with both banks at their peak", longest_low));
    end

    // the same pressure from reads of widely spread latency with the order buffer full
    push_percent = 100;
    empty_percent = 0;
    latency_low = 260;
    latency_high = 320;
    measure("order buffer full, 260 to 320 cycles a read", 3000);
    drain(3000);
    if (longest_low > 2) begin
      error($sformatf("rsp_ready low for %0d cycles in a row with reads of spread latency", longest_low));
    end
  endtask

  // older dequeues on slower channels, so returns come back youngest first
  task automatic case_release_order();
    allowed_percent = 100;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_extra[channel] = 8 * (NUM_CHANNELS - 1 - channel);
    end
    for (int step = 0; step < 2000; step++) begin
      plan.push_back(step_of(step % 9 == 8, step % NUM_CHANNELS, 1'b0));
    end
    push_percent = 0;
    latency_low = 10;
    latency_high = 12;
    while (plan.size() != 0) @(negedge clk);
    drain(3000);
    ready_percent = 50;
    push_percent = 100;
    measure("skewed channels, cell output ready 50%", 3000);
    drain(3000);
  endtask

  // resets with the order buffer full, with responses queued for return and with the cell output
  // backed up
  task automatic case_reset();
    push_percent = 100;
    latency_low = 260;
    latency_high = 320;
    while (!order_full) @(negedge clk);
    idle($urandom_range(20));
    $display("rob_tb: reset with %0d order places taken and %0d returns waiting", waiting.size(), responded.size());
    reset_pulse(5);
    idle(2);
    defaults();
    measure("after a reset with the buffer full", 2000);

    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      partition_hold[channel] = 1'b1;
    end
    allowed_percent = 100;
    for (int step = 0; step < 200; step++) begin
      plan.push_back(step_of(1'b0, step % NUM_CHANNELS, 1'b0));
    end
    while (plan.size() != 0) @(negedge clk);
    wait_quiet(20, 600);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      partition_hold[channel] = 1'b0;
    end
    while (responded.size() <= 8) @(negedge clk);
    $display("rob_tb: reset with %0d returns waiting and %0d bank writes so far", responded.size(), bank_writes);
    reset_pulse(3);
    idle(2);
    defaults();
    measure("after a reset with returns waiting", 2000);

    ready_percent = 0;
    while (leaving.size() < EGRESS_DEPTH) @(negedge clk);
    idle(20);
    $display("rob_tb: reset with %0d cells at the output", leaving.size());
    reset_pulse(4);
    idle(2);
    defaults();
    measure("after a reset with the cell output full", 2000);
    drain(3000);
  endtask

  initial begin
    int unsigned seed;
    string name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("trace=%d", trace_id));
    if (!$value$plusargs("case=%s", name)) begin
      name = "mixes";
    end
    void'($urandom(seed));
    order_push = 1'b0;
    order_push_queue = '0;
    resolve_valid = 1'b0;
    resolve_index = '0;
    resolve_empty = 1'b0;
    resolve_pointer = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      rsp_valid[channel] = 1'b0;
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_used[channel][tag] = 1'b0;
      end
    end
    clear_model();
    defaults();
    push_percent = 0;
    idle(4);
    rst_n = 1'b1;
    idle(2);

    case (name)
      "mixes": case_mixes();
      "release_reservation": case_release_reservation();
      "one_channel": case_one_channel();
      "all_channels": case_all_channels();
      "parked": case_parked();
      "empties": case_empties();
      "uncorrectable": case_uncorrectable();
      "both_banks": case_both_banks();
      "release_order": case_release_order();
      "reset": case_reset();
      default: error($sformatf("no case %s", name));
    endcase
    drain(4000);

    $display("rob_tb: %s: %0d cells, %0d reads, %0d returns, %0d bank writes, most order places %0d, most words in flight %0d",
             name, delivered, reads, returns, bank_writes, most_entries, most_busy);
    if (errors == 0) begin
      $display("PASS %s seed %0d", name, seed);
    end else begin
      $display("FAIL %s seed %0d: %0d errors", name, seed, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL rob_tb: time-out");
    $finish;
  end

endmodule
