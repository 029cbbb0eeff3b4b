module queue_engine_tb;
  import celestite_pkg::*;

  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  localparam int ROB_SLOTS = 32;
  localparam int INIT_LIMIT = 1100;
  localparam int MAX_CELLS = 3584;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ports
  logic                    tm_enq_valid = 1'b0;
  logic                    tm_enq_ready;
  logic [QUEUE_BITS-1:0]   tm_enq_queue = '0;
  logic [CELL_BITS-1:0]    tm_enq_data = '0;
  logic                    tm_deq_valid = 1'b0;
  logic                    tm_deq_ready;
  logic [QUEUE_BITS-1:0]   tm_deq_queue = '0;
  logic                    order_push;
  logic [QUEUE_BITS-1:0]   order_push_queue;
  logic [ORDER_BITS-1:0]   order_push_index;
  logic                    order_full;
  logic                    resolve_valid;
  logic [ORDER_BITS-1:0]   resolve_index;
  logic                    resolve_empty;
  logic [POINTER_BITS-1:0] resolve_pointer;
  logic [NUM_CHANNELS-1:0] read_ok = '0;
  logic [NUM_CHANNELS-1:0] read_ok_reserved = '0;
  logic [ORDER_BITS-1:0]   oldest_index;
  logic                    wr_valid;
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_next;
  logic [QUEUE_BITS-1:0]   wr_queue;
  logic [CELL_BITS-1:0]    wr_data;
  logic [NUM_CHANNELS-1:0] wr_ok = '0;
  logic                    ret_valid = 1'b0;
  logic [POINTER_BITS-1:0] ret_pointer = '0;
  logic [POINTER_BITS-1:0] ret_next = '0;
  logic [QUEUE_BITS-1:0]   ret_queue = '0;
  logic                    ret_error = 1'b0;
  logic [ORDER_BITS-1:0]   ret_index = '0;
  logic                    trunc_valid;
  logic [QUEUE_BITS-1:0]   trunc_queue;
  logic                    init_done;

  queue_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tm_enq_valid(tm_enq_valid),
    .tm_enq_ready(tm_enq_ready),
    .tm_enq_queue(tm_enq_queue),
    .tm_enq_data(tm_enq_data),
    .tm_deq_valid(tm_deq_valid),
    .tm_deq_ready(tm_deq_ready),
    .tm_deq_queue(tm_deq_queue),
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
    .wr_valid(wr_valid),
    .wr_pointer(wr_pointer),
    .wr_next(wr_next),
    .wr_queue(wr_queue),
    .wr_data(wr_data),
    .wr_ok(wr_ok),
    .ret_valid(ret_valid),
    .ret_pointer(ret_pointer),
    .ret_next(ret_next),
    .ret_queue(ret_queue),
    .ret_error(ret_error),
    .ret_index(ret_index),
    .trunc_valid(trunc_valid),
    .trunc_queue(trunc_queue),
    .init_done(init_done)
  );

  // knobs
  string test_name;
  int    seed;
  int    ret_latency = 40;
  int    ret_jitter = 0;
  int    wr_ok_percent = 100;
  int    read_ok_percent = 100;
  bit    hold_output = 1'b0;
  int    errors = 0;
  int    cycle = 0;

  // reference queues: cells in acceptance order, matched to dequeues when their outputs leave
  typedef struct {
    logic [CELL_BITS-1:0] data;
    int                   accepted;
    bit                   written;
  } cell_t;

  cell_t       expected [NUM_QUEUES][$];
  bit          truncated_taken [NUM_QUEUES];
  int unsigned sequence_number = 0;
  int          cells_held = 0;

  // burst memory of the stand-in partitions
  logic [CELL_BITS-1:0]    burst_data [4096];
  logic [POINTER_BITS-1:0] burst_next [4096];
  logic [QUEUE_BITS-1:0]   burst_queue [4096];
  bit                      burst_written [4096];
  bit                      error_pointer [4096];

  // order buffer of the stand-in reorder unit
  typedef struct {
    bit                      valid;
    bit                      resolved;
    bit                      empty;
    bit                      filled;
    bit                      error;
    bit                      may_be_empty;
    int                      accepted;
    logic [QUEUE_BITS-1:0]   queue;
    logic [POINTER_BITS-1:0] pointer;
    logic [CELL_BITS-1:0]    data;
  } order_t;

  order_t order [ORDER_DEPTH];
  int     order_head = 0;
  int     order_tail = 0;
  int     order_count = 0;
  int     rob_free [NUM_CHANNELS];
  int     read_due [$];
  int     read_index [$];
  int     outputs = 0;
  int     empty_outputs = 0;
  int     error_outputs = 0;

  // traffic
  logic [QUEUE_BITS-1:0] enq_plan [$];
  logic [QUEUE_BITS-1:0] deq_plan [$];
  int                    enq_wait = 0;
  int                    deq_wait = 0;
  int                    enq_accepted = 0;
  int                    deq_accepted = 0;

  // enqueues to a queue just after its truncation, ahead of its parked dequeues
  bit refill_after_truncation = 1'b0;
  int refills = 0;

  // observed inside the engine
  int misses = 0;
  int parks = 0;
  int forced_landings = 0;
  int truncations = 0;
  int link_forwards = 0;

  // The order buffer's pointers change by blocking assignment at the rising edge. They reach the ports at
  // the falling edge, so that registers behind clock gates, which see the edge a delta later, sample the
  // values of the cycle before as every other register does.
  initial begin
    order_push_index = '0;
    order_full = 1'b0;
    oldest_index = '0;
  end

  always @(negedge clk) begin
    order_push_index <= ORDER_BITS'(order_tail);
    order_full <= order_count == ORDER_DEPTH;
    oldest_index <= ORDER_BITS'(order_head);
  end

  function automatic int channel_of(input logic [POINTER_BITS-1:0] pointer);
    return int'(pointer[11:9]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // traffic manager side
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // a same-cycle pair takes effect dequeue first, so a dequeue sees only earlier cycles' cells
    if (tm_deq_valid && tm_deq_ready) begin
      order_t entry;
      entry = '{default: '0};
      entry.valid = 1'b1;
      entry.queue = tm_deq_queue;
      entry.accepted = cycle;
      if (!order_push || order_push_queue != tm_deq_queue || order_push_index != ORDER_BITS'(order_tail)) begin
        fail("order push does not match the accepted dequeue");
      end
      order[order_tail] = entry;
      order_tail = (order_tail + 1) % ORDER_DEPTH;
      order_count++;
      deq_accepted++;
    end else if (order_push && rst_n) begin
      fail("order push without an accepted dequeue");
    end
    if (tm_enq_valid && tm_enq_ready) begin
      expected[tm_enq_queue].push_back('{data: tm_enq_data, accepted: cycle, written: 1'b0});
      cells_held++;
      enq_accepted++;
    end

    // next requests; payloads are held while valid is high
    if (!tm_enq_valid || tm_enq_ready) begin
      tm_enq_valid <= 1'b0;
      if (enq_wait > 0) begin
        enq_wait--;
      end else if (enq_plan.size() > 0) begin
        tm_enq_valid <= 1'b1;
        tm_enq_queue <= enq_plan.pop_front();
        tm_enq_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, sequence_number};
        sequence_number++;
      end
    end
    if (!tm_deq_valid || tm_deq_ready) begin
      tm_deq_valid <= 1'b0;
      if (deq_wait > 0) begin
        deq_wait--;
      end else if (deq_plan.size() > 0) begin
        tm_deq_valid <= 1'b1;
        tm_deq_queue <= deq_plan.pop_front();
      end
    end
  end

  // request spine stand-in: writes land in the burst memory. A truncation is taken first, because a write
  // in the cycle of trunc_valid comes after it. Outputs count only after the reset has reached the
  // registers, which start from random values.
  always @(posedge clk) begin
    if (trunc_valid && rst_n) begin
      int claimed;
      cell_t kept [$];
      truncations++;
      claimed = 0;
      kept.delete();
      for (int index = 0; index < ORDER_DEPTH; index++) begin
        if (order[index].valid && order[index].queue == trunc_queue) begin
          if (order[index].resolved && !order[index].empty) begin
            claimed++;
          end else if (!order[index].resolved) begin
            order[index].may_be_empty = 1'b1;
          end
        end
      end
      foreach (expected[trunc_queue][position]) begin
        if (position < claimed || !expected[trunc_queue][position].written) begin
          kept.push_back(expected[trunc_queue][position]);
        end else begin
          cells_held--;
        end
      end
      expected[trunc_queue] = kept;
      truncated_taken[trunc_queue] = 1'b0;
    end

    if (wr_valid && rst_n) begin
      if (!wr_ok[channel_of(wr_pointer)]) begin
        fail($sformatf("write to %03x without wr_ok", wr_pointer));
      end
      if (burst_written[wr_pointer]) begin
        fail($sformatf("second write of slot %03x before its release", wr_pointer));
      end
      begin
        bit found;
        found = 1'b0;
        foreach (expected[wr_queue][position]) begin
          if (!found && !expected[wr_queue][position].written) begin
            found = 1'b1;
            expected[wr_queue][position].written = 1'b1;
            if (expected[wr_queue][position].data != wr_data) begin
              fail($sformatf("queue %0d: cell %0d written where cell %0d was next", wr_queue, wr_data[31:0],
                             expected[wr_queue][position].data[31:0]));
            end
          end
        end
        if (!found) begin
          fail($sformatf("write of a cell that queue %0d does not hold", wr_queue));
        end
      end
      burst_written[wr_pointer] = 1'b1;
      burst_data[wr_pointer] = wr_data;
      burst_next[wr_pointer] = wr_next;
      burst_queue[wr_pointer] = wr_queue;
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      wr_ok[channel] <= init_done && ($urandom % 100 < wr_ok_percent);
    end
  end

  // reorder unit stand-in: resolves, reads after a latency, returns, in-order release
  always @(posedge clk) begin
    logic [NUM_CHANNELS-1:0] ok;
    logic [NUM_CHANNELS-1:0] reserved;

    if (resolve_valid && rst_n) begin
      int index;
      index = int'(resolve_index);
      if (!order[index].valid || order[index].resolved) begin
        fail($sformatf("resolve of order entry %0d that is free or resolved", index));
      end
      order[index].resolved = 1'b1;
      order[index].empty = resolve_empty;
      order[index].pointer = resolve_pointer;
      if (!resolve_empty) begin
        int channel;
        channel = channel_of(resolve_pointer);
        if (!(index == order_head ? read_ok_reserved[channel] : read_ok[channel])) begin
          fail($sformatf("resolve of entry %0d presented without its reorder condition", index));
        end
        rob_free[channel]--;
        read_due.push_back(cycle + ret_latency + (ret_jitter > 0 ? int'($urandom % ret_jitter) : 0));
        read_index.push_back(index);
      end
    end

    // one return a cycle, the earliest due first
    ret_valid <= 1'b0;
    begin
      int best;
      best = -1;
      for (int position = 0; position < read_due.size(); position++) begin
        if (read_due[position] <= cycle && (best < 0 || read_due[position] < read_due[best])) begin
          best = position;
        end
      end
      if (best >= 0) begin
        int index;
        logic [POINTER_BITS-1:0] pointer;
        index = read_index[best];
        read_due.delete(best);
        read_index.delete(best);
        pointer = order[index].pointer;
        if (!burst_written[pointer]) begin
          fail($sformatf("read of slot %03x before its write", pointer));
        end
        order[index].filled = 1'b1;
        order[index].data = burst_data[pointer];
        order[index].error = error_pointer[pointer];
        error_pointer[pointer] = 1'b0;
        burst_written[pointer] = 1'b0;
        ret_valid <= 1'b1;
        ret_pointer <= pointer;
        ret_next <= burst_next[pointer];
        ret_queue <= burst_queue[pointer];
        ret_error <= order[index].error;
        ret_index <= ORDER_BITS'(index);
        if (burst_queue[pointer] != order[index].queue) begin
          fail($sformatf("slot %03x holds a cell of queue %0d, read for queue %0d", pointer, burst_queue[pointer],
                         order[index].queue));
        end
      end
    end

    // in-order release, matched against the queue's oldest cell accepted before the dequeue
    if (!hold_output && order_count > 0 && order[order_head].resolved
        && (order[order_head].empty || order[order_head].filled)) begin
      order_t entry;
      bit     due;
      entry = order[order_head];
      due = expected[entry.queue].size() > 0 && expected[entry.queue][0].accepted < entry.accepted;
      outputs++;
      if (entry.empty) begin
        empty_outputs++;
        if (due && !(entry.may_be_empty && !truncated_taken[entry.queue])) begin
          fail($sformatf("queue %0d: empty output where cell %0d was due", entry.queue,
                         expected[entry.queue][0].data[31:0]));
        end
      end else begin
        rob_free[channel_of(entry.pointer)]++;
        if (entry.may_be_empty) begin
          truncated_taken[entry.queue] = 1'b1;
        end
        if (!due) begin
          fail($sformatf("queue %0d: cell %0d output where the queue was empty", entry.queue, entry.data[31:0]));
        end else begin
          if (entry.error) begin
            error_outputs++;
          end else if (entry.data != expected[entry.queue][0].data) begin
            fail($sformatf("queue %0d: cell %0d output where cell %0d was due", entry.queue, entry.data[31:0],
                           expected[entry.queue][0].data[31:0]));
          end
          void'(expected[entry.queue].pop_front());
          cells_held--;
        end
      end
      order[order_head].valid = 1'b0;
      order_head = (order_head + 1) % ORDER_DEPTH;
      order_count--;
    end

    // registered reorder conditions, conservative for this cycle's take
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      ok[channel] = rob_free[channel] >= 2 && ($urandom % 100 < read_ok_percent);
      reserved[channel] = rob_free[channel] >= 1;
    end
    read_ok <= ok;
    read_ok_reserved <= reserved;
  end

  // engine events
  always @(posedge clk) begin
    if (refill_after_truncation && dut.return_valid && dut.return_error) begin
      enq_plan.push_front(dut.return_queue);
      enq_plan.push_front(dut.return_queue);
      refills += 2;
    end
    if (dut.u_dequeue.d3_valid && dut.u_link_cache.forward) begin
      link_forwards++;
    end
    if (dut.u_dequeue.miss) begin
      misses++;
    end
    if (dut.u_dequeue.land) begin
      parks++;
      if (dut.u_dequeue.land_forced) begin
        forced_landings++;
      end
    end
  end

  // a miss flag rises only at a miss of its order index and falls only at the return of that index, and a
  // return of an index whose flag is set clears it
  logic [ORDER_DEPTH-1:0] flags_before = '0;
  logic [ORDER_DEPTH-1:0] missed [3] = '{default: '0};
  logic [ORDER_DEPTH-1:0] returned [3] = '{default: '0};
  logic [ORDER_DEPTH-1:0] flags_at_return [3] = '{default: '0};
  bit                     flags_armed = 1'b0;
  int                     flag_sets = 0;
  int                     flag_clears = 0;

  always @(posedge clk) begin
    logic [ORDER_DEPTH-1:0] flags;
    logic [ORDER_DEPTH-1:0] miss_now;
    logic [ORDER_DEPTH-1:0] return_now;
    flags = dut.u_link_cache.miss_flag;
    if (flags_armed) begin
      for (int index = 0; index < ORDER_DEPTH; index++) begin
        if (flags[index] && !flags_before[index]) begin
          flag_sets++;
          if (!(missed[0][index] || missed[1][index])) begin
            fail($sformatf("miss flag %0d set without a miss of its order index", index));
          end
        end
        if (!flags[index] && flags_before[index]) begin
          flag_clears++;
          if (!(returned[0][index] || returned[1][index] || returned[2][index])) begin
            fail($sformatf("miss flag %0d cleared without a return of its order index", index));
          end
        end
        if (flags[index] && flags_at_return[2][index] && !(missed[0][index] || missed[1][index] || missed[2][index])) begin
          fail($sformatf("miss flag %0d still set three cycles after the return of its order index", index));
        end
      end
    end
    miss_now = '0;
    if (dut.u_link_cache.miss_valid) begin
      miss_now[dut.u_link_cache.miss_index] = 1'b1;
    end
    return_now = '0;
    if (ret_valid) begin
      return_now[ret_index] = 1'b1;
    end
    for (int age = 2; age > 0; age--) begin
      missed[age] = missed[age - 1];
      returned[age] = returned[age - 1];
      flags_at_return[age] = flags_at_return[age - 1];
    end
    missed[0] = miss_now;
    returned[0] = return_now;
    flags_at_return[0] = return_now & flags;
    flags_before = flags;
    flags_armed = rst_n && init_done;
  end

  // a truncation pulses three cycles after the uncorrectable return of a missed head, with its queue, and
  // at no other time
  bit                    head_missed [ORDER_DEPTH];
  bit                    truncation_due [3] = '{default: 1'b0};
  logic [QUEUE_BITS-1:0] truncation_queue [3];
  int                    truncations_checked = 0;
  int                    error_returns_kept = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_missed = '{default: 1'b0};
      truncation_due = '{default: 1'b0};
    end else begin
      if (trunc_valid && !truncation_due[2]) begin
        fail($sformatf("truncation of queue %0d without an uncorrectable return of a missed head three cycles before",
                       trunc_queue));
      end else if (!trunc_valid && truncation_due[2]) begin
        fail($sformatf("no truncation of queue %0d three cycles after the uncorrectable return of its missed head",
                       truncation_queue[2]));
      end else if (trunc_valid && trunc_queue != truncation_queue[2]) begin
        fail($sformatf("truncation of queue %0d after the uncorrectable return of queue %0d", trunc_queue,
                       truncation_queue[2]));
      end else if (trunc_valid) begin
        truncations_checked++;
      end
      for (int age = 2; age > 0; age--) begin
        truncation_due[age] = truncation_due[age - 1];
        truncation_queue[age] = truncation_queue[age - 1];
      end
      truncation_due[0] = ret_valid && ret_error && head_missed[ret_index];
      if (ret_valid && ret_error && !head_missed[ret_index]) begin
        error_returns_kept++;
      end
      truncation_queue[0] = ret_queue;
      if (ret_valid) begin
        head_missed[ret_index] = 1'b0;
      end
      if (dut.u_link_cache.miss_valid) begin
        head_missed[dut.u_link_cache.miss_index] = 1'b1;
      end
    end
  end

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((enq_plan.size() > 0 || deq_plan.size() > 0 || tm_enq_valid || tm_deq_valid || order_count > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d dequeues open)", limit, order_count));
    end
  endtask

  task automatic reset_and_init(output int init_cycles);
    rst_n = 1'b0;
    run_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    init_cycles = 0;
    while (!init_done && init_cycles < 2 * INIT_LIMIT) begin
      @(posedge clk);
      init_cycles++;
      if (tm_enq_ready || tm_deq_ready) begin
        fail("a port is ready during initialization");
      end
    end
  endtask

  // every slot is a tail, a held cell, a free slot, or lost to a truncation
  task automatic check_slots(input int lost);
    int free_slots;
    int written;
    // returns still in flight reach the pools first
    run_cycles(8);
    written = 0;
    for (int pointer = 0; pointer < 4096; pointer++) begin
      written += int'(burst_written[pointer]);
    end
    if (written != cells_held + lost) begin
      fail($sformatf("%0d slots written and unread, %0d cells held and %0d lost", written, cells_held, lost));
    end
    free_slots = 0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        // a stack top of 0 is a full pool when the bank is not empty
        if (dut.u_alloc.pool_nonempty[channel][bank]) begin
          free_slots += dut.u_alloc.pool_top[channel][bank] == '0 ? 32 : int'(dut.u_alloc.pool_top[channel][bank]);
        end
      end
      free_slots += int'(dut.u_alloc.prefetch_valid[channel]) + int'(dut.u_alloc.pending[channel]);
    end
    if (free_slots + NUM_QUEUES + cells_held + lost != 4096) begin
      fail($sformatf("slot count: %0d free + %0d tails + %0d held + %0d lost != 4096", free_slots, NUM_QUEUES,
                     cells_held, lost));
    end else begin
      $display("slots: %0d free, %0d held, %0d lost", free_slots, cells_held, lost);
    end
  endtask

  task automatic random_traffic(input int count, input int queues, input int enq_percent, input int deq_percent);
    for (int step = 0; step < count; step++) begin
      if ($urandom % 100 < enq_percent) begin
        enq_plan.push_back(QUEUE_BITS'($urandom % queues));
      end
      if ($urandom % 100 < deq_percent) begin
        deq_plan.push_back(QUEUE_BITS'($urandom % queues));
      end
    end
  endtask

  // link entries of one queue's cells are overwritten by cells of other queues
  task automatic evict_links(input int cells);
    for (int step = 0; step < cells; step++) begin
      enq_plan.push_back(QUEUE_BITS'(16 + $urandom % 400));
    end
    drain(20 * cells);
  endtask

  initial begin
    int init_cycles;
    int start_cycle;
    int start_enq;
    int start_deq;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      rob_free[channel] = ROB_SLOTS;
    end

    reset_and_init(init_cycles);
    $display("FIGURE init_cycles %0d", init_cycles);
    if (!init_done || init_cycles > INIT_LIMIT) begin
      fail($sformatf("initialization took %0d cycles", init_cycles));
    end
    run_cycles(2);

    case (test_name)
      "init": begin
        if (trunc_valid || trunc_queue != '0 || resolve_valid || wr_valid || order_push) begin
          fail("an output is not at its reset value after initialization");
        end
        check_slots(0);
      end

      // one queue at the full rate: a burst of enqueues, back-to-back dequeues, then both ports every cycle
      "back_to_back": begin
        ret_latency = 12;
        repeat (48) enq_plan.push_back(9'd5);
        drain(400);
        start_cycle = cycle;
        repeat (48) deq_plan.push_back(9'd5);
        while (deq_accepted < 48) @(posedge clk);
        $display("FIGURE back_to_back_dequeue_cycles %0d misses %0d parks %0d", cycle - start_cycle, misses, parks);
        if (cycle - start_cycle > 60) begin
          fail($sformatf("48 back-to-back dequeues of one queue took %0d cycles", cycle - start_cycle));
        end
        drain(400);
        start_enq = enq_accepted;
        start_deq = deq_accepted;
        start_cycle = cycle;
        repeat (400) begin
          enq_plan.push_back(9'd7);
          deq_plan.push_back(9'd7);
        end
        drain(3000);
        $display("FIGURE one_queue_rate enq %0d deq %0d in %0d cycles", enq_accepted - start_enq,
                 deq_accepted - start_deq, cycle - start_cycle);
        check_slots(0);
      end

      // an empty queue, enqueue at t and dequeue at t+1, on slots with a previous life
      "enq_then_deq": begin
        random_traffic(3000, 64, 70, 70);
        drain(20000);
        for (int round = 0; round < 200; round++) begin
          logic [QUEUE_BITS-1:0] queue;
          queue = QUEUE_BITS'($urandom % 64);
          while (expected[queue].size() != 0) begin
            deq_plan.push_back(queue);
            drain(500);
          end
          // the dequeue driver idles one cycle, so the dequeue is valid in the cycle after the enqueue
          @(negedge clk);
          enq_plan.push_back(queue);
          deq_wait = 1;
          deq_plan.push_back(queue);
          drain(500);
        end
        // the dequeue's link lookup meets the enqueue's link write in one cycle
        $display("FIGURE enq_then_deq link_forwards %0d", link_forwards);
        if (link_forwards == 0) begin
          fail("no lookup met the link write of its entry");
        end
        check_slots(0);
      end

      // enqueue and dequeue of an empty queue in the same cycle: the dequeue is empty
      "same_cycle": begin
        for (int round = 0; round < 100; round++) begin
          logic [QUEUE_BITS-1:0] queue;
          int empties;
          queue = QUEUE_BITS'($urandom % NUM_QUEUES);
          while (expected[queue].size() != 0) begin
            deq_plan.push_back(queue);
            drain(500);
          end
          empties = empty_outputs;
          @(negedge clk);
          enq_plan.push_back(queue);
          deq_plan.push_back(queue);
          drain(500);
          if (empty_outputs != empties + 1) begin
            fail($sformatf("same-cycle pair on queue %0d gave %0d empty outputs", queue, empty_outputs - empties));
          end
          deq_plan.push_back(queue);
          drain(500);
        end
        check_slots(0);
      end

      // misses with returns after 40 cycles, and back-to-back dequeues of missing queues that park
      "misses": begin
        for (int queue = 0; queue < 8; queue++) begin
          repeat (12) enq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        evict_links(2600);
        for (int queue = 0; queue < 8; queue++) begin
          repeat (12) deq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(20000);
        $display("FIGURE misses %0d parks %0d", misses, parks);
        if (misses == 0 || parks == 0) begin
          fail("the miss test made no miss or no parked dequeue");
        end
        check_slots(0);
      end

      // uncorrectable bursts on missed heads: truncation, parked dequeues empty, lost slots kept out
      "truncation": begin
        int lost;
        for (int queue = 0; queue < 8; queue++) begin
          repeat (10) enq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        evict_links(2600);
        // every burst of queues 0 to 7 is uncorrectable; only missed heads truncate
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] < 8) begin
            error_pointer[pointer] = 1'b1;
          end
        end
        lost = 0;
        refill_after_truncation = 1'b1;
        for (int queue = 0; queue < 8; queue++) begin
          repeat (10) deq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(20000);
        refill_after_truncation = 1'b0;
        // the cells enqueued after each truncation are still in their queues
        for (int queue = 0; queue < 8; queue++) begin
          while (expected[queue].size() != 0) begin
            deq_plan.push_back(QUEUE_BITS'(queue));
            drain(1000);
          end
        end
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] < 8) begin
            lost++;
          end
        end
        $display("FIGURE truncations %0d lost_slots %0d error_outputs %0d refills %0d", truncations, lost, error_outputs,
                 refills);
        if (truncations == 0) begin
          fail("the truncation test made no truncation");
        end
        for (int queue = 0; queue < 8; queue++) begin
          if (expected[queue].size() != 0) begin
            fail($sformatf("queue %0d still expects cells after its drain", queue));
          end
        end
        // the truncated queues work again
        for (int queue = 0; queue < 8; queue++) begin
          repeat (3) enq_plan.push_back(QUEUE_BITS'(queue));
          repeat (4) deq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(4000);

        // uncorrectable bursts of heads whose links are cached, which must not truncate
        for (int queue = 0; queue < 8; queue++) begin
          repeat (3) enq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        run_cycles(20);
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] < 8 && expected[burst_queue[pointer]].size() != 0) begin
            error_pointer[pointer] = 1'b1;
          end
        end
        for (int queue = 0; queue < 8; queue++) begin
          repeat (3) deq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(4000);
        check_slots(lost);
        if (error_returns_kept == 0) begin
          fail("no uncorrectable return of a head whose link was cached");
        end
      end

      // a parked dequeue whose chain is truncated returns empty, although a cell enqueued after the
      // truncation makes the queue non-empty before it resumes
      "forced_empty": begin
        int lost;
        for (int queue = 0; queue < 4; queue++) begin
          repeat (2) enq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        evict_links(2600);
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] < 4) begin
            error_pointer[pointer] = 1'b1;
          end
        end
        // only the oldest dequeue resolves, so resumed dequeues wait behind blocked ones
        read_ok_percent = 0;
        refill_after_truncation = 1'b1;
        for (int queue = 0; queue < 4; queue++) begin
          deq_plan.push_back(QUEUE_BITS'(queue));
        end
        for (int queue = 0; queue < 4; queue++) begin
          deq_plan.push_back(QUEUE_BITS'(queue));
        end
        // after the second dequeues have parked, a cell each that the truncation will drop
        run_cycles(30);
        for (int queue = 0; queue < 4; queue++) begin
          enq_plan.push_back(QUEUE_BITS'(queue));
        end
        // the first output is held back, so the oldest dequeue stays and the resumes wait for room in the
        // resolve buffer until the cells enqueued after the truncation are in
        hold_output = 1'b1;
        while (truncations == 0) @(posedge clk);
        run_cycles(20);
        hold_output = 1'b0;
        drain(20000);
        refill_after_truncation = 1'b0;
        read_ok_percent = 100;
        for (int queue = 0; queue < 4; queue++) begin
          while (expected[queue].size() != 0) begin
            deq_plan.push_back(QUEUE_BITS'(queue));
            drain(1000);
          end
        end
        lost = 0;
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] < 4) begin
            lost++;
          end
        end
        $display("FIGURE forced_empty truncations %0d parks %0d empty_outputs %0d lost_slots %0d", truncations, parks,
                 empty_outputs, lost);
        if (truncations == 0 || parks == 0) begin
          fail("the forced-empty test made no truncation of a queue with a parked dequeue");
        end
        check_slots(lost);
      end

      // dequeues in E2 and E3 while the truncation is processed land in the parked table afterwards and
      // must still return empty
      "forced_landing": begin
        int lost;
        int resolved_at;
        repeat (2) enq_plan.push_back(9'd0);
        for (int queue = 10; queue < 13; queue++) begin
          enq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        evict_links(2600);
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] == 0) begin
            error_pointer[pointer] = 1'b1;
          end
        end
        read_ok_percent = 0;
        refill_after_truncation = 1'b1;
        hold_output = 1'b1;
        deq_plan.push_back(9'd0);
        // three younger resolves wait for reorder slots and fill the resolve buffer
        for (int queue = 10; queue < 13; queue++) begin
          deq_plan.push_back(QUEUE_BITS'(queue));
        end
        while (!(resolve_valid && !resolve_empty && order[resolve_index].queue == 0)) @(posedge clk);
        resolved_at = cycle;
        // the return is processed 42 cycles after the resolve; dequeues accepted from 38 cycles on are in E2
        // and E3 around it
        // each dequeue is followed by an enqueue of the queue, which commits just after it and is lost
        // when it commits before the truncation
        while (cycle < resolved_at + 37) @(posedge clk);
        repeat (4) begin
          deq_plan.push_back(9'd0);
          enq_plan.push_back(9'd0);
        end
        while (truncations == 0) @(posedge clk);
        run_cycles(20);
        hold_output = 1'b0;
        drain(20000);
        refill_after_truncation = 1'b0;
        read_ok_percent = 100;
        while (expected[0].size() != 0) begin
          deq_plan.push_back(9'd0);
          drain(1000);
        end
        lost = 0;
        for (int pointer = 0; pointer < 4096; pointer++) begin
          if (burst_written[pointer] && burst_queue[pointer] == 0) begin
            lost++;
          end
        end
        $display("FIGURE forced_landing truncations %0d parks %0d forced_landings %0d empty_outputs %0d lost_slots %0d",
                 truncations, parks, forced_landings, empty_outputs, lost);
        if (truncations == 0 || forced_landings == 0) begin
          fail("the landing test made no truncation");
        end
        check_slots(lost);
      end

      // the buffer full: 3584 cells held, no slot left, then one dequeue frees one
      "buffer_full": begin
        int waited;
        repeat (MAX_CELLS + 1) enq_plan.push_back(QUEUE_BITS'($urandom % NUM_QUEUES));
        waited = 0;
        while (enq_accepted < MAX_CELLS && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        run_cycles(200);
        $display("FIGURE buffer_full accepted %0d ready %0d", enq_accepted, tm_enq_ready);
        if (enq_accepted != MAX_CELLS || tm_enq_ready) begin
          fail($sformatf("%0d enqueues accepted and ready %0d with %0d cells held", enq_accepted, tm_enq_ready,
                         cells_held));
        end
        begin
          int queue;
          queue = 0;
          while (queue < NUM_QUEUES - 1 && expected[queue].size() == 0) queue++;
          deq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        run_cycles(20);
        if (enq_accepted != MAX_CELLS + 1 || cells_held != MAX_CELLS || tm_enq_ready) begin
          fail($sformatf("after one dequeue: %0d accepted, %0d held, ready %0d", enq_accepted, cells_held,
                         tm_enq_ready));
        end
        check_slots(0);
      end

      // read_ok never rises: only the oldest dequeue resolves, through the reserved slot, past parked and
      // blocked younger ones
      "oldest_only": begin
        for (int queue = 0; queue < 8; queue++) begin
          repeat (10) enq_plan.push_back(QUEUE_BITS'(queue));
        end
        drain(2000);
        evict_links(2600);
        read_ok_percent = 0;
        for (int step = 0; step < 200; step++) begin
          deq_plan.push_back(QUEUE_BITS'($urandom % 8));
        end
        drain(40000);
        $display("FIGURE oldest_only misses %0d parks %0d outputs %0d", misses, parks, outputs);
        check_slots(0);
      end

      // four queues, the first of them again, then a fifth: the register cache replaces the second
      "cache_order": begin
        logic [QUEUE_BITS-1:0] sequence_queues [6];
        bit                    held [NUM_QUEUES];
        sequence_queues = '{9'd40, 9'd41, 9'd42, 9'd43, 9'd40, 9'd44};
        foreach (sequence_queues[step]) begin
          enq_plan.push_back(sequence_queues[step]);
          drain(200);
          run_cycles(8);
        end
        held = '{default: 1'b0};
        for (int entry = 0; entry < 4; entry++) begin
          if (dut.u_queue_table.cache_valid[entry]) begin
            held[dut.u_queue_table.cache_queue[entry]] = 1'b1;
          end
        end
        $display("FIGURE cache_order held %0d %0d %0d %0d %0d", held[40], held[41], held[42], held[43], held[44]);
        if (!held[40] || held[41] || !held[42] || !held[43] || !held[44]) begin
          fail("the register cache did not replace its least recently used queue");
        end
        foreach (sequence_queues[step]) begin
          deq_plan.push_back(sequence_queues[step]);
        end
        drain(1000);
        check_slots(0);
      end

      // mixed random traffic with throttled credits and reorder slots
      default: begin
        ret_jitter = 30;
        ret_latency = 14;
        wr_ok_percent = 80;
        read_ok_percent = 85;
        random_traffic(1500, 40, 75, 40);
        drain(20000);
        start_cycle = cycle;
        start_enq = enq_accepted;
        start_deq = deq_accepted;
        random_traffic(8000, NUM_QUEUES, 75, 75);
        drain(60000);
        $display("FIGURE random enq %0d deq %0d in %0d cycles, misses %0d parks %0d", enq_accepted - start_enq,
                 deq_accepted - start_deq, cycle - start_cycle, misses, parks);
        random_traffic(4000, 4, 90, 90);
        drain(40000);
        check_slots(0);
      end
    endcase

    run_cycles(10);
    $display("FIGURE miss_flags set %0d cleared %0d", flag_sets, flag_clears);
    $display("FIGURE truncation_rule truncations %0d error_returns_without_miss %0d", truncations_checked,
             error_returns_kept);
    if (truncations_checked != truncations) begin
      fail($sformatf("%0d truncations, %0d of them after the uncorrectable return of a missed head", truncations,
                     truncations_checked));
    end
    if (dut.u_link_cache.miss_flag != '0 && order_count == 0) begin
      fail($sformatf("%0d miss flags still set with no dequeue open", $countones(dut.u_link_cache.miss_flag)));
    end
    if (errors == 0) begin
      $display("PASS %s seed %0d", test_name, seed);
    end else begin
      $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
