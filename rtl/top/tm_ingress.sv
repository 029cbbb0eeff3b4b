module tm_ingress
  import celestite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,

  input  logic                    tm_enq_valid,
  output logic                    tm_enq_ready,
  input  logic [QUEUE_BITS-1:0]   tm_enq_queue,
  input  logic [CELL_BITS-1:0]    tm_enq_data,

  input  logic                    tm_deq_valid,
  output logic                    tm_deq_ready,
  input  logic [QUEUE_BITS-1:0]   tm_deq_queue,
  output logic                    order_push,
  output logic [QUEUE_BITS-1:0]   order_push_queue,
  input  logic [ORDER_BITS-1:0]   order_push_index,
  input  logic                    order_full,
  input  logic                    parked_full,
  input  logic [POINTER_BITS:0]   free_slots,

  output logic                    enq_e1_valid,
  output logic [QUEUE_BITS-1:0]   enq_e1_queue,
  input  logic                    enq_advance,
  output logic [CELL_BITS-1:0]    enq_e2_data,
  input  logic [POINTER_BITS-1:0] enq_e2_tail,
  input  logic                    enq_e2_flag,
  input  logic                    enq_take,

  output logic                    deq_head_valid,
  output logic [QUEUE_BITS-1:0]   deq_head_queue,
  output logic [ORDER_BITS-1:0]   deq_head_index,
  output logic                    deq_head_blocked,
  output logic                    deq_head_committed,
  output logic [POINTER_BITS-1:0] deq_head_tail,
  output logic                    deq_head_forced,
  input  logic                    deq_head_advance
);

  localparam int ENQ_DEPTH = 3;
  localparam int DEQ_DEPTH = 2;

  // enqueue buffer
  logic [ENQ_DEPTH-1:0]  enq_held;
  logic [ENQ_DEPTH-1:0]  enq_issued;
  logic [QUEUE_BITS-1:0] enq_queue [ENQ_DEPTH];
  logic [CELL_BITS-1:0]  enq_data [ENQ_DEPTH];
  logic [DEQ_DEPTH-1:0]  enq_older [ENQ_DEPTH];
  logic [1:0]            enq_write;
  logic [1:0]            enq_issue;
  logic [1:0]            enq_commit;
  logic                  enq_ready;
  logic                  enq_accept;
  logic [ENQ_DEPTH-1:0]  enq_held_next;
  logic [ENQ_DEPTH-1:0]  take_select;
  logic [POINTER_BITS:0] slots_left;
  logic [1:0]            enq_waiting;

  // dequeue buffer
  logic [DEQ_DEPTH-1:0]  deq_held;
  logic [QUEUE_BITS-1:0] deq_queue [DEQ_DEPTH];
  logic [ORDER_BITS-1:0] deq_index [DEQ_DEPTH];
  logic [ENQ_DEPTH-1:0]  deq_older [DEQ_DEPTH];
  logic                  deq_write;
  logic                  deq_read;
  logic                  deq_ready;
  logic [DEQ_DEPTH-1:0]  deq_held_next;
  logic [DEQ_DEPTH-1:0]  head_select;

  // committed tails of dequeues passed by a younger enqueue of their queue
  logic [DEQ_DEPTH-1:0]    deq_committed;
  logic [DEQ_DEPTH-1:0]    deq_forced;
  logic [POINTER_BITS-1:0] deq_tail [DEQ_DEPTH];
  logic                    enq_in_e2;
  logic [DEQ_DEPTH-1:0]    passing;
  logic [DEQ_DEPTH-1:0]    passed;

  // ordering masks, formed in the cycle after an entry is written
  logic [ENQ_DEPTH-1:0]  enq_fresh;
  logic [DEQ_DEPTH-1:0]  deq_fresh;
  logic [DEQ_DEPTH-1:0]  enq_mask [ENQ_DEPTH];
  logic [ENQ_DEPTH-1:0]  deq_mask [DEQ_DEPTH];

  function automatic logic [1:0] step3(input logic [1:0] position);
    return (position == 2'd2) ? 2'd0 : position + 2'd1;
  endfunction

  // handshakes
  assign enq_accept = tm_enq_valid && enq_ready;
  assign order_push = tm_deq_valid && tm_deq_ready;
  assign order_push_queue = tm_deq_queue;
  assign tm_enq_ready = enq_ready;
  assign tm_deq_ready = deq_ready && !order_full;

  // buffer heads
  assign enq_e1_valid = enq_held[enq_issue] && !enq_issued[enq_issue];
  assign enq_e1_queue = enq_queue[enq_issue];
  assign enq_e2_data = enq_data[enq_commit];
  assign deq_head_valid = deq_held[deq_read];
  assign deq_head_queue = deq_queue[deq_read];
  assign deq_head_index = deq_index[deq_read];

  // same-queue ordering between the two ports
  assign take_select = enq_take ? ENQ_DEPTH'(1) << enq_commit : '0;
  assign head_select = deq_head_advance ? DEQ_DEPTH'(1) << deq_read : '0;
  assign deq_head_blocked = |(deq_mask[deq_read] & ~take_select);

  // An enqueue passes older dequeues of its queue that have not reached E2, and the first one taken
  // gives them its T as their tail. A later take that clears the truncated flag sets the head past
  // that tail, so it forces them empty.
  assign enq_in_e2 = enq_held[enq_commit] && enq_issued[enq_commit];
  assign passing = enq_in_e2 ? enq_older[enq_commit] : '0;
  assign passed = enq_take ? passing : '0;
  assign deq_head_committed = deq_committed[deq_read] || passed[deq_read];
  assign deq_head_tail = deq_committed[deq_read] ? deq_tail[deq_read] : enq_e2_tail;
  assign deq_head_forced = deq_forced[deq_read] || (passed[deq_read] && enq_e2_flag);

  // An entry's mask is formed in the cycle after its acceptance from the registered queues, so the
  // port's queue goes straight into the entry. Every dequeue held then is older than a fresh enqueue,
  // the one accepted with it included, because a dequeue accepted in the same cycle takes effect
  // first. A fresh dequeue is younger than the enqueue accepted with it and older than those held.
  always_comb begin
    for (int entry = 0; entry < ENQ_DEPTH; entry++) begin
      for (int other = 0; other < DEQ_DEPTH; other++) begin
        enq_mask[entry][other] = enq_fresh[entry] ? deq_held[other] && deq_queue[other] == enq_queue[entry]
                                                  : enq_older[entry][other];
      end
    end
    for (int entry = 0; entry < DEQ_DEPTH; entry++) begin
      for (int other = 0; other < ENQ_DEPTH; other++) begin
        deq_mask[entry][other] = deq_fresh[entry] ? enq_held[other] && !enq_fresh[other]
                                                    && enq_queue[other] == deq_queue[entry]
                                                  : deq_older[entry][other];
      end
    end
  end

  // an accepted enqueue always has a slot: ready falls when every free slot is spoken for
  assign slots_left = free_slots - (POINTER_BITS+1)'(enq_take);
  assign enq_waiting = 2'(enq_held_next[0]) + 2'(enq_held_next[1]) + 2'(enq_held_next[2]);

  // occupancy
  always_comb begin
    enq_held_next = enq_held & ~take_select;
    if (enq_accept) begin
      enq_held_next[enq_write] = 1'b1;
    end
    deq_held_next = deq_held & ~head_select;
    if (order_push) begin
      deq_held_next[deq_write] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_held <= '0;
      enq_fresh <= '0;
      enq_issued <= '0;
      enq_write <= '0;
      enq_issue <= '0;
      enq_commit <= '0;
      enq_ready <= 1'b0;
      deq_held <= '0;
      deq_fresh <= '0;
      deq_write <= 1'b0;
      deq_read <= 1'b0;
      deq_ready <= 1'b0;
      deq_committed <= '0;
      deq_forced <= '0;
    end else begin
      enq_held <= enq_held_next;
      enq_fresh <= enq_accept ? ENQ_DEPTH'(1) << enq_write : '0;
      if (enq_accept) begin
        enq_write <= step3(enq_write);
      end
      if (enq_advance) begin
        enq_issued[enq_issue] <= 1'b1;
        enq_issue <= step3(enq_issue);
      end
      if (enq_take) begin
        enq_issued[enq_commit] <= 1'b0;
        enq_commit <= step3(enq_commit);
      end
      enq_ready <= enable && !(&enq_held_next) && (slots_left > (POINTER_BITS+1)'(enq_waiting));

      deq_held <= deq_held_next;
      deq_fresh <= order_push ? DEQ_DEPTH'(1) << deq_write : '0;
      if (order_push) begin
        deq_write <= !deq_write;
      end
      if (deq_head_advance) begin
        deq_read <= !deq_read;
      end
      deq_ready <= enable && !(&deq_held_next) && !parked_full;
      deq_committed <= (deq_committed | passed) & ~head_select;
      deq_forced <= (deq_forced | (enq_e2_flag ? passed : '0)) & ~head_select;
    end
  end

  // A registered mask is read only after its entry's fresh cycle, which writes it, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENQ_DEPTH; entry++) begin
      enq_older[entry] <= enq_mask[entry] & ~head_select;
    end
    for (int entry = 0; entry < DEQ_DEPTH; entry++) begin
      deq_older[entry] <= deq_mask[entry] & ~take_select;
    end
  end

  for (genvar entry = 0; entry < ENQ_DEPTH; entry++) begin : g_enq_entry
    logic                  entry_clk;
    logic [QUEUE_BITS-1:0] entry_queue;
    logic [CELL_BITS-1:0]  entry_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(enq_accept && enq_write == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_queue <= tm_enq_queue;
      entry_data <= tm_enq_data;
    end

    assign enq_queue[entry] = entry_queue;
    assign enq_data[entry] = entry_data;
  end

  for (genvar entry = 0; entry < DEQ_DEPTH; entry++) begin : g_deq_entry
    logic                    entry_clk;
    logic                    tail_clk;
    logic [QUEUE_BITS-1:0]   entry_queue;
    logic [ORDER_BITS-1:0]   entry_index;
    logic [POINTER_BITS-1:0] entry_tail;

    clock_gate u_gate (
      .clk(clk),
      .enable(order_push && deq_write == 1'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_queue <= tm_deq_queue;
      entry_index <= order_push_index;
    end

    // T loads while the enqueue waits in E2, so the late take sets only the committed flag
    clock_gate u_tail_gate (
      .clk(clk),
      .enable(passing[entry] && !deq_committed[entry]),
      .scan_en(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      entry_tail <= enq_e2_tail;
    end

    assign deq_queue[entry] = entry_queue;
    assign deq_index[entry] = entry_index;
    assign deq_tail[entry] = entry_tail;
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
      assert (!enq_advance || enq_e1_valid)
        else $error("tm_ingress: enqueue advance with no enqueue in E1");
      assert (!enq_take || (enq_held[enq_commit] && enq_issued[enq_commit]))
        else $error("tm_ingress: enqueue taken with none in E2");
      assert (!deq_head_advance || (deq_head_valid && !deq_head_blocked))
        else $error("tm_ingress: dequeue advance past an older enqueue of its queue");
      for (int entry = 0; entry < DEQ_DEPTH; entry++) begin
        assert (!(enq_take && deq_held[entry] && deq_queue[entry] == enq_queue[enq_commit])
                || (passing[entry] != deq_mask[entry][enq_commit]))
          else $error("tm_ingress: dequeue of queue %0d neither older nor younger than the enqueue taken",
                      deq_queue[entry]);
        assert (!deq_committed[entry] || deq_held[entry])
          else $error("tm_ingress: committed tail held by a free dequeue entry");
      end
    end
  end

endmodule
