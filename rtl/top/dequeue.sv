module dequeue
  import celestite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    port_valid,
  input  logic [QUEUE_BITS-1:0]   port_queue,
  input  logic [ORDER_BITS-1:0]   port_index,
  input  logic                    port_blocked,
  input  logic                    port_committed,
  input  logic [POINTER_BITS-1:0] port_tail,
  input  logic                    port_forced,

  output logic                    e1_valid,
  output logic [QUEUE_BITS-1:0]   e1_queue,
  output logic                    e1_is_port,
  output logic                    e1_ready,
  input  logic                    advance,

  input  logic [POINTER_BITS-1:0] table_head,
  input  logic [POINTER_BITS-1:0] table_tail,
  input  logic                    table_flag,

  output logic                    lookup_valid,
  output logic [POINTER_BITS-1:0] lookup_pointer,
  input  logic                    lookup_hit,
  input  logic [POINTER_BITS-1:0] lookup_next,

  output logic                    head_write,
  output logic [QUEUE_BITS-1:0]   head_write_queue,
  output logic [POINTER_BITS-1:0] head_write_pointer,

  output logic                    miss_valid,
  output logic [ORDER_BITS-1:0]   miss_index,

  input  logic                    return_valid,
  input  logic [QUEUE_BITS-1:0]   return_queue,
  input  logic                    return_error,

  output logic                    resolve_valid,
  output logic [ORDER_BITS-1:0]   resolve_index,
  output logic                    resolve_empty,
  output logic [POINTER_BITS-1:0] resolve_pointer,
  input  logic [NUM_CHANNELS-1:0] read_ok,
  input  logic [NUM_CHANNELS-1:0] read_ok_reserved,
  input  logic [ORDER_BITS-1:0]   oldest_index,

  output logic                    trunc_valid,
  output logic [QUEUE_BITS-1:0]   trunc_queue,
  output logic                    parked_full
);

  localparam int PARKED = 4;
  localparam int RESOLVES = 4;
  localparam int CHANNEL_BITS = $clog2(NUM_CHANNELS);

  // waiting flags, one a queue
  logic [NUM_QUEUES-1:0]   waiting;

  // parked table, entry 0 oldest
  logic [PARKED-1:0]       parked_valid;
  logic [QUEUE_BITS-1:0]   parked_queue [PARKED];
  logic [ORDER_BITS-1:0]   parked_index [PARKED];
  logic [POINTER_BITS-1:0] parked_tail [PARKED];
  logic [PARKED-1:0]       parked_ready;
  logic [PARKED-1:0]       parked_forced;
  logic [2:0]              parked_count;
  logic                    resume_valid;
  logic [1:0]              resume_position;

  // parked table, next state
  logic [PARKED-1:0]       update_ready;
  logic [PARKED-1:0]       update_forced;
  logic [PARKED-1:0]       shifted_valid;
  logic [PARKED-1:0]       shifted_ready;
  logic [PARKED-1:0]       shifted_forced;
  logic [2:0]              shifted_count;
  logic                    remove;
  logic                    land;
  logic [PARKED-1:0]       land_here;
  logic [PARKED-1:0]       shift_here;
  logic                    land_ready;
  logic                    land_forced;
  logic [PARKED-1:0]       moved_valid;
  logic [QUEUE_BITS-1:0]   moved_queue [PARKED];
  logic [PARKED-1:0]       moved_ready;
  logic [PARKED-1:0]       moved_forced;
  logic                    kept_resume_valid;
  logic [1:0]              kept_resume_position;
  logic                    moved_resume_valid;
  logic [1:0]              moved_resume_position;
  logic                    resume_next_valid;
  logic [1:0]              resume_next_position;

  // E1
  logic [ORDER_BITS-1:0]   e1_index;
  logic                    e1_resumed;
  logic                    e1_committed;
  logic [POINTER_BITS-1:0] e1_tail;
  logic                    e1_forced;
  logic                    e1_oldest;
  logic                    e1_waiting;
  logic                    e1_may_park;
  logic                    e1_must_park;
  logic                    resolve_room;
  logic                    parked_room;
  logic [2:0]              resolve_count;

  // E2
  logic                    e2_clk;
  logic                    d2_valid;
  logic [QUEUE_BITS-1:0]   d2_queue;
  logic [ORDER_BITS-1:0]   d2_index;
  logic                    d2_resumed;
  logic                    d2_committed;
  logic [POINTER_BITS-1:0] d2_tail;
  logic                    d2_forced;
  logic                    d2_follows;
  logic                    d2_may_park;
  logic                    d2_may_resolve;
  logic                    d2_waiting;
  logic [POINTER_BITS-1:0] head_in;
  logic [POINTER_BITS-1:0] tail_in;
  logic                    flagged;
  logic                    park;

  // E3
  logic                    e3_clk;
  logic                    d3_valid;
  logic [QUEUE_BITS-1:0]   d3_queue;
  logic [ORDER_BITS-1:0]   d3_index;
  logic [POINTER_BITS-1:0] d3_head;
  logic [POINTER_BITS-1:0] d3_tail;
  logic                    d3_flagged;
  logic                    d3_empty;
  logic                    d3_park;
  logic                    d3_may_park;
  logic                    d3_may_resolve;
  logic                    d3_waiting;
  logic                    d3_writes;
  logic                    miss;

  // truncation
  logic                    trunc_clk;

  // resolve buffer
  logic [RESOLVES-1:0]     resolve_held;
  logic [ORDER_BITS-1:0]   held_index [RESOLVES];
  logic [POINTER_BITS-1:0] held_pointer [RESOLVES];
  logic [RESOLVES-1:0]     held_empty;
  logic [1:0]              shown;
  logic [CHANNEL_BITS-1:0] shown_channel;
  logic                    taken;
  logic [RESOLVES-1:0]     resolve_insert;
  logic [RESOLVES-1:0]     resolve_held_next;
  logic [ORDER_BITS-1:0]   index_next [RESOLVES];
  logic [POINTER_BITS-1:0] pointer_next [RESOLVES];
  logic [RESOLVES-1:0]     empty_next;
  logic [1:0]              shown_next;
  logic                    shown_held;
  logic                    shown_load;
  logic                    shown_clk;
  logic [ORDER_BITS-1:0]   shown_index;
  logic [POINTER_BITS-1:0] shown_pointer;
  logic                    shown_empty;

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic parked_has(input logic [QUEUE_BITS-1:0] queue, input logic [PARKED-1:0] valid,
                                      input logic [QUEUE_BITS-1:0] queues [PARKED]);
    logic result;
    result = 1'b0;
    for (int entry = 0; entry < PARKED; entry++) begin
      result = result || (valid[entry] && queues[entry] == queue);
    end
    return result;
  endfunction

  // E1: a resumed parked dequeue goes before the dequeue buffer, which is younger
  assign e1_resumed = resume_valid;
  assign e1_is_port = !resume_valid;
  assign e1_valid = resume_valid ? (parked_valid[resume_position] && parked_ready[resume_position]) : port_valid;
  assign e1_queue = resume_valid ? parked_queue[resume_position] : port_queue;
  assign e1_index = resume_valid ? parked_index[resume_position] : port_index;
  assign e1_committed = resume_valid || port_committed;
  assign e1_tail = resume_valid ? parked_tail[resume_position] : port_tail;
  assign e1_forced = resume_valid ? parked_forced[resume_position] : port_forced;
  assign e1_oldest = e1_index == oldest_index;

  // The waiting flags are read once, in E1. E2 and E3 carry the flag of their queue along with this
  // cycle's miss and return applied, which saves two reads of all 512 flags. The park terms matter only
  // for a dequeue from the port, so they look at the port's queue and not at the selected one, which
  // keeps the parked table's queue mux out of the flag read.
  assign e1_waiting = waiting[port_queue] && !(return_valid && return_queue == port_queue);

  assign e1_may_park = !e1_resumed && (waiting[port_queue] || parked_has(port_queue, parked_valid, parked_queue)
                                       || (d2_valid && d2_queue == port_queue)
                                       || (d3_valid && d3_queue == port_queue));

  // A dequeue behind parked ones of its queue, or of a waiting queue with no return in this cycle, parks
  // in E2 for certain and needs no place in the resolve buffer.
  assign e1_must_park = !e1_resumed && (parked_has(port_queue, parked_valid, parked_queue) || e1_waiting);

  // room in the resolve buffer for everything in flight that can resolve; the last place is the oldest's
  assign resolve_count = count4(resolve_held) + 3'(d2_valid && d2_may_resolve) + 3'(d3_valid && d3_may_resolve)
                         - 3'(taken) + 3'd1;
  assign resolve_room = e1_must_park || resolve_count <= (e1_oldest ? 3'(RESOLVES) : 3'(RESOLVES - 1));
  assign parked_count = count4(parked_valid);
  assign parked_room = !e1_may_park || (parked_count + 3'(d2_valid && d2_may_park) + 3'(d3_valid && d3_may_park) + 3'd1 <= 3'(PARKED));
  assign e1_ready = e1_valid && (e1_resumed || !port_blocked) && resolve_room && parked_room;
  assign parked_full = parked_count == 3'(PARKED);

  // E2: head from the table, or the new head of the same queue's dequeue in E3
  // the empty test of E2 is made in E3 on the registered head and tail, away from the head bypass
  assign d3_empty = d3_flagged || (d3_head == d3_tail);
  assign d3_writes = d3_valid && !d3_empty && !d3_park;
  assign head_in = (d2_follows && d3_writes) ? (lookup_hit ? lookup_next : d3_head) : table_head;
  assign tail_in = d2_committed ? d2_tail : table_tail;
  assign flagged = d2_forced || table_flag;
  assign park = !d2_resumed && (d2_waiting || parked_has(d2_queue, parked_valid, parked_queue)
                                || (d2_follows && d3_valid && (d3_park || (d3_writes && !lookup_hit))));
  assign lookup_valid = d2_valid;
  assign lookup_pointer = head_in;

  // E3: head write, miss
  assign miss = d3_writes && !lookup_hit;
  assign head_write = d3_writes;
  assign head_write_queue = d3_queue;
  assign head_write_pointer = lookup_hit ? lookup_next : d3_head;
  assign miss_valid = miss;
  assign miss_index = d3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else begin
      d2_valid <= advance;
      d3_valid <= d2_valid;
    end
  end

  clock_gate u_e2_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    d2_queue <= e1_queue;
    d2_index <= e1_index;
    d2_resumed <= e1_resumed;
    d2_committed <= e1_committed;
    d2_tail <= e1_tail;
    d2_forced <= e1_forced;
    d2_follows <= d2_valid && d2_queue == e1_queue;
    d2_may_park <= e1_may_park;
    d2_may_resolve <= !e1_must_park;
    d2_waiting <= (e1_is_port && e1_waiting) || (miss && d3_queue == e1_queue);
  end

  clock_gate u_e3_gate (
    .clk(clk),
    .enable(d2_valid),
    .scan_en(scan_en),
    .gated_clk(e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    d3_queue <= d2_queue;
    d3_index <= d2_index;
    d3_head <= head_in;
    d3_tail <= tail_in;
    d3_flagged <= flagged;
    d3_park <= park;
    d3_may_park <= d2_may_park;
    d3_may_resolve <= d2_may_resolve;
    d3_waiting <= (d2_waiting && !(return_valid && return_queue == d2_queue)) || (miss && d2_follows);
  end

  // waiting flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        if (miss && d3_queue == QUEUE_BITS'(queue)) begin
          waiting[queue] <= 1'b1;
        end else if (return_valid && return_queue == QUEUE_BITS'(queue)) begin
          waiting[queue] <= 1'b0;
        end
      end
    end
  end

  // parked table: updates, removal of the resumed entry, then the new entry at the end
  assign remove = resume_valid && advance;
  assign land = d3_valid && d3_park;
  assign land_ready = !d3_waiting || (return_valid && return_queue == d3_queue);
  assign land_forced = d3_flagged || (return_valid && return_error && return_queue == d3_queue)
                       || (trunc_valid && trunc_queue == d3_queue);

  always_comb begin
    for (int entry = 0; entry < PARKED; entry++) begin
      update_ready[entry] = parked_ready[entry];
      update_forced[entry] = parked_forced[entry];
      if (miss && parked_queue[entry] == d3_queue) begin
        update_ready[entry] = 1'b0;
      end
      if (return_valid && parked_queue[entry] == return_queue) begin
        update_ready[entry] = 1'b1;
        update_forced[entry] = parked_forced[entry] || return_error;
      end
    end
    for (int entry = 0; entry < PARKED; entry++) begin
      if (2'(entry) >= resume_position && entry < PARKED - 1) begin
        moved_valid[entry] = parked_valid[entry + 1];
        moved_queue[entry] = parked_queue[entry + 1];
        moved_ready[entry] = update_ready[entry + 1];
        moved_forced[entry] = update_forced[entry + 1];
      end else begin
        moved_valid[entry] = parked_valid[entry];
        moved_queue[entry] = parked_queue[entry];
        moved_ready[entry] = update_ready[entry];
        moved_forced[entry] = update_forced[entry];
      end
    end
    moved_valid[PARKED-1] = 1'b0;
    for (int entry = 0; entry < PARKED; entry++) begin
      shifted_valid[entry] = remove ? moved_valid[entry] : parked_valid[entry];
      shifted_ready[entry] = remove ? moved_ready[entry] : update_ready[entry];
      shifted_forced[entry] = remove ? moved_forced[entry] : update_forced[entry];
    end
    shifted_count = remove ? count4(moved_valid) : parked_count;
  end

  // Next resume: the oldest resumable entry whose queue has no resumed dequeue ahead of it. It is found
  // for the table with and without the removal of the resumed entry, and the advance only chooses.
  always_comb begin
    kept_resume_valid = 1'b0;
    kept_resume_position = '0;
    moved_resume_valid = 1'b0;
    moved_resume_position = '0;
    for (int entry = PARKED - 1; entry >= 0; entry--) begin
      if (parked_valid[entry] && update_ready[entry]
          && !(d2_valid && d2_resumed && parked_queue[entry] == d2_queue)) begin
        kept_resume_valid = 1'b1;
        kept_resume_position = 2'(entry);
      end
      if (moved_valid[entry] && moved_ready[entry] && moved_queue[entry] != parked_queue[resume_position]
          && !(d2_valid && d2_resumed && moved_queue[entry] == d2_queue)) begin
        moved_resume_valid = 1'b1;
        moved_resume_position = 2'(entry);
      end
    end
    resume_next_valid = remove ? moved_resume_valid : kept_resume_valid;
    resume_next_position = remove ? moved_resume_position : kept_resume_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_valid <= '0;
      resume_valid <= 1'b0;
      resume_position <= '0;
    end else begin
      parked_valid <= shifted_valid;
      if (land) begin
        parked_valid[shifted_count[1:0]] <= 1'b1;
      end
      resume_valid <= resume_next_valid;
      resume_position <= resume_next_position;
    end
  end

  // an entry's payload changes only when the entries above a resumed one move down or a dequeue lands
  always_comb begin
    for (int entry = 0; entry < PARKED; entry++) begin
      land_here[entry] = land && shifted_count[1:0] == 2'(entry);
      shift_here[entry] = remove && 2'(entry) >= resume_position && entry < PARKED - 1;
    end
  end

  for (genvar entry = 0; entry < PARKED; entry++) begin : g_parked
    logic                    entry_clk;
    logic [QUEUE_BITS-1:0]   entry_queue;
    logic [ORDER_BITS-1:0]   entry_index;
    logic [POINTER_BITS-1:0] entry_tail;

    clock_gate u_gate (
      .clk(clk),
      .enable(land_here[entry] || shift_here[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (land_here[entry] || entry == PARKED - 1) begin
        entry_queue <= d3_queue;
        entry_index <= d3_index;
        entry_tail <= d3_tail;
      end else begin
        entry_queue <= parked_queue[(entry + 1) % PARKED];
        entry_index <= parked_index[(entry + 1) % PARKED];
        entry_tail <= parked_tail[(entry + 1) % PARKED];
      end
    end

    assign parked_queue[entry] = entry_queue;
    assign parked_index[entry] = entry_index;
    assign parked_tail[entry] = entry_tail;
  end

  always_ff @(posedge clk) begin
    parked_ready <= shifted_ready;
    parked_forced <= shifted_forced;
    if (land) begin
      parked_ready[shifted_count[1:0]] <= land_ready;
      parked_forced[shifted_count[1:0]] <= land_forced;
    end
  end

  // truncation pulse, a cycle after the return; the queue's gate opens in reset to clear it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunc_valid <= 1'b0;
    end else begin
      trunc_valid <= return_valid && return_error;
    end
  end

  clock_gate u_trunc_gate (
    .clk(clk),
    .enable(!rst_n || (return_valid && return_error)),
    .scan_en(scan_en),
    .gated_clk(trunc_clk)
  );

  always_ff @(posedge trunc_clk) begin
    if (!rst_n) begin
      trunc_queue <= '0;
    end else begin
      trunc_queue <= return_queue;
    end
  end

  // Resolve buffer: the shown entry leaves when its reorder condition holds. A copy of the shown entry
  // is kept in its own registers, so the outputs and the take condition start at a register and not
  // behind the entry mux.
  assign shown_channel = shown_pointer[POINTER_BITS-1 -: CHANNEL_BITS];
  assign taken = shown_held && (shown_empty || (shown_index == oldest_index ? read_ok_reserved[shown_channel]
                                                                            : read_ok[shown_channel]));
  assign resolve_valid = taken;
  assign resolve_index = shown_index;
  assign resolve_empty = shown_empty;
  assign resolve_pointer = shown_pointer;

  always_comb begin
    resolve_insert = '0;
    for (int entry = RESOLVES - 1; entry >= 0; entry--) begin
      if (d3_valid && !d3_park && !resolve_held[entry]) begin
        resolve_insert = RESOLVES'(1) << entry;
      end
    end
    resolve_held_next = resolve_held | resolve_insert;
    if (taken) begin
      resolve_held_next[shown] = 1'b0;
    end
    for (int entry = 0; entry < RESOLVES; entry++) begin
      index_next[entry] = resolve_insert[entry] ? d3_index : held_index[entry];
      pointer_next[entry] = resolve_insert[entry] ? d3_head : held_pointer[entry];
      empty_next[entry] = resolve_insert[entry] ? d3_empty : held_empty[entry];
    end
    // the oldest dequeue first, else the next entry in turn
    shown_next = shown;
    for (int step = RESOLVES; step >= 1; step--) begin
      if (resolve_held_next[2'(shown + 2'(step))]) begin
        shown_next = 2'(shown + 2'(step));
      end
    end
    for (int entry = RESOLVES - 1; entry >= 0; entry--) begin
      if (resolve_held_next[entry] && index_next[entry] == oldest_index) begin
        shown_next = 2'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_held <= '0;
      shown <= '0;
      shown_held <= 1'b0;
    end else begin
      resolve_held <= resolve_held_next;
      shown <= shown_next;
      shown_held <= resolve_held_next[shown_next];
    end
  end

  // the copy changes when another entry is shown or the shown one is written
  assign shown_load = shown_next != shown || resolve_insert[shown_next];

  clock_gate u_shown_gate (
    .clk(clk),
    .enable(shown_load),
    .scan_en(scan_en),
    .gated_clk(shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    shown_index <= index_next[shown_next];
    shown_pointer <= pointer_next[shown_next];
    shown_empty <= empty_next[shown_next];
  end

  for (genvar entry = 0; entry < RESOLVES; entry++) begin : g_resolve
    logic                    entry_clk;
    logic [ORDER_BITS-1:0]   entry_index;
    logic [POINTER_BITS-1:0] entry_pointer;
    logic                    entry_empty;

    clock_gate u_gate (
      .clk(clk),
      .enable(resolve_insert[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_index <= d3_index;
      entry_pointer <= d3_head;
      entry_empty <= d3_empty;
    end

    assign held_index[entry] = entry_index;
    assign held_pointer[entry] = entry_pointer;
    assign held_empty[entry] = entry_empty;
  end

  // the checks hold from the first reset on, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!land || shifted_count != 3'(PARKED))
        else $error("dequeue: parked table overflow");
      assert (shown_held == resolve_held[shown] && (!shown_held || (shown_index == held_index[shown]
              && shown_pointer == held_pointer[shown] && shown_empty == held_empty[shown])))
        else $error("dequeue: copy of the shown resolve entry differs from the entry");
      assert (!(d3_valid && !d3_park) || resolve_insert != '0)
        else $error("dequeue: resolve buffer overflow");
      assert (!d2_valid || d2_waiting == waiting[d2_queue])
        else $error("dequeue: waiting flag of queue %0d lost in E2", d2_queue);
      assert (!d3_valid || d3_waiting == waiting[d3_queue])
        else $error("dequeue: waiting flag of queue %0d lost in E3", d3_queue);
      assert (!(d2_valid && d2_resumed && waiting[d2_queue]))
        else $error("dequeue: resumed dequeue of queue %0d finds it waiting", d2_queue);
      assert (!(d2_valid && (d2_resumed || d2_forced)) || (d2_committed && tail_in == d2_tail))
        else $error("dequeue: dequeue of queue %0d in E2 without its committed tail", d2_queue);
      assert (!(d3_valid && !d3_park && !d3_may_resolve))
        else $error("dequeue: dequeue of queue %0d resolved without a reserved place", d3_queue);
      assert (!(d3_valid && d3_park && !d3_may_park))
        else $error("dequeue: dequeue of queue %0d parked without a reserved place", d3_queue);
      assert (!(return_valid && miss && return_queue == d3_queue))
        else $error("dequeue: miss and return of queue %0d in one cycle", d3_queue);
    end
  end

endmodule
