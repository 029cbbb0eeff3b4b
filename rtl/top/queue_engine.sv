module queue_engine
  import celestite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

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

  output logic                    resolve_valid,
  output logic [ORDER_BITS-1:0]   resolve_index,
  output logic                    resolve_empty,
  output logic [POINTER_BITS-1:0] resolve_pointer,
  input  logic [NUM_CHANNELS-1:0] read_ok,
  input  logic [NUM_CHANNELS-1:0] read_ok_reserved,
  input  logic [ORDER_BITS-1:0]   oldest_index,

  output logic                    wr_valid,
  output logic [POINTER_BITS-1:0] wr_pointer,
  output logic [POINTER_BITS-1:0] wr_next,
  output logic [QUEUE_BITS-1:0]   wr_queue,
  output logic [CELL_BITS-1:0]    wr_data,
  input  logic [NUM_CHANNELS-1:0] wr_ok,

  input  logic                    ret_valid,
  input  logic [POINTER_BITS-1:0] ret_pointer,
  input  logic [POINTER_BITS-1:0] ret_next,
  input  logic [QUEUE_BITS-1:0]   ret_queue,
  input  logic                    ret_error,
  input  logic [ORDER_BITS-1:0]   ret_index,

  output logic                    trunc_valid,
  output logic [QUEUE_BITS-1:0]   trunc_queue,
  output logic                    init_done
);

  // initialization
  logic                    pool_fill_valid;
  logic [5:0]              pool_fill_word;
  logic                    alloc_enable;
  logic                    link_clear_valid;
  logic [6:0]              link_clear_word;
  logic                    init_take;
  logic                    init_write_valid;
  logic [QUEUE_BITS-1:0]   init_write_queue;
  logic [POINTER_BITS-1:0] init_write_pointer;

  // allocator
  logic                    offer_valid;
  logic [POINTER_BITS-1:0] offer_pointer;
  logic                    release_valid;
  logic [POINTER_BITS-1:0] release_pointer;
  logic [POINTER_BITS:0]   free_slots;

  // enqueue pipeline
  logic                    enq_e1_valid;
  logic [QUEUE_BITS-1:0]   enq_e1_queue;
  logic                    enq_advance;
  logic                    enq_take;
  logic                    enq_flag;
  logic                    link_write_valid;
  logic [POINTER_BITS-1:0] link_write_pointer;
  logic [POINTER_BITS-1:0] link_write_next;

  // dequeue pipeline
  logic                    deq_head_valid;
  logic [QUEUE_BITS-1:0]   deq_head_queue;
  logic [ORDER_BITS-1:0]   deq_head_index;
  logic                    deq_head_blocked;
  logic                    deq_head_committed;
  logic [POINTER_BITS-1:0] deq_head_tail;
  logic                    deq_head_forced;
  logic                    deq_e1_valid;
  logic [QUEUE_BITS-1:0]   deq_e1_queue;
  logic                    deq_e1_is_port;
  logic                    deq_e1_ready;
  logic                    deq_advance;
  logic                    parked_full;
  logic [POINTER_BITS-1:0] deq_e2_head;
  logic [POINTER_BITS-1:0] deq_e2_tail;
  logic                    deq_e2_flag;
  logic                    lookup_valid;
  logic [POINTER_BITS-1:0] lookup_pointer;
  logic                    lookup_hit;
  logic [POINTER_BITS-1:0] lookup_next;
  logic                    head_write;
  logic [QUEUE_BITS-1:0]   head_write_queue;
  logic [POINTER_BITS-1:0] head_write_pointer;
  logic                    miss_valid;
  logic [ORDER_BITS-1:0]   miss_index;

  // link returns
  logic                    return_valid;
  logic [QUEUE_BITS-1:0]   return_queue;
  logic [POINTER_BITS-1:0] return_next;
  logic                    return_error;

  init u_init (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pool_fill_valid(pool_fill_valid),
    .pool_fill_word(pool_fill_word),
    .alloc_enable(alloc_enable),
    .link_clear_valid(link_clear_valid),
    .link_clear_word(link_clear_word),
    .offer_valid(offer_valid),
    .offer_pointer(offer_pointer),
    .alloc_take(init_take),
    .table_write_valid(init_write_valid),
    .table_write_queue(init_write_queue),
    .table_write_pointer(init_write_pointer),
    .init_done(init_done)
  );

  tm_ingress u_tm_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(init_done),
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
    .parked_full(parked_full),
    .free_slots(free_slots),
    .enq_e1_valid(enq_e1_valid),
    .enq_e1_queue(enq_e1_queue),
    .enq_advance(enq_advance),
    .enq_e2_data(wr_data),
    .enq_e2_tail(wr_pointer),
    .enq_e2_flag(enq_flag),
    .enq_take(enq_take),
    .deq_head_valid(deq_head_valid),
    .deq_head_queue(deq_head_queue),
    .deq_head_index(deq_head_index),
    .deq_head_blocked(deq_head_blocked),
    .deq_head_committed(deq_head_committed),
    .deq_head_tail(deq_head_tail),
    .deq_head_forced(deq_head_forced),
    .deq_head_advance(deq_advance && deq_e1_is_port)
  );

  alloc u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(pool_fill_valid),
    .fill_word(pool_fill_word),
    .enable(alloc_enable),
    .offer_valid(offer_valid),
    .offer_pointer(offer_pointer),
    .take(enq_take || init_take),
    .release_valid(release_valid),
    .release_pointer(release_pointer),
    .free_slots(free_slots)
  );

  queue_table u_queue_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_valid(init_write_valid),
    .init_queue(init_write_queue),
    .init_pointer(init_write_pointer),
    .enq_e1_valid(enq_e1_valid),
    .enq_e1_queue(enq_e1_queue),
    .deq_e1_valid(deq_e1_valid),
    .deq_e1_queue(deq_e1_queue),
    .deq_e1_ready(deq_e1_ready),
    .enq_advance(enq_advance),
    .deq_advance(deq_advance),
    .wr_ok(wr_ok),
    .offer_valid(offer_valid && init_done),
    .offer_pointer(offer_pointer),
    .enq_take(enq_take),
    .wr_valid(wr_valid),
    .wr_pointer(wr_pointer),
    .wr_next(wr_next),
    .wr_queue(wr_queue),
    .wr_flag(enq_flag),
    .link_write_valid(link_write_valid),
    .link_write_pointer(link_write_pointer),
    .link_write_next(link_write_next),
    .deq_e2_head(deq_e2_head),
    .deq_e2_tail(deq_e2_tail),
    .deq_e2_flag(deq_e2_flag),
    .deq_e3_write(head_write),
    .deq_e3_queue(head_write_queue),
    .deq_e3_head(head_write_pointer),
    .return_valid(return_valid),
    .return_queue(return_queue),
    .return_next(return_next),
    .return_error(return_error)
  );

  link_cache u_link_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear_valid(link_clear_valid),
    .clear_word(link_clear_word),
    .lookup_valid(lookup_valid),
    .lookup_pointer(lookup_pointer),
    .lookup_hit(lookup_hit),
    .lookup_next(lookup_next),
    .write_valid(link_write_valid),
    .write_pointer(link_write_pointer),
    .write_next(link_write_next),
    .miss_valid(miss_valid),
    .miss_index(miss_index),
    .ret_valid(ret_valid),
    .ret_pointer(ret_pointer),
    .ret_next(ret_next),
    .ret_queue(ret_queue),
    .ret_error(ret_error),
    .ret_index(ret_index),
    .release_valid(release_valid),
    .release_pointer(release_pointer),
    .return_valid(return_valid),
    .return_queue(return_queue),
    .return_next(return_next),
    .return_error(return_error)
  );

  dequeue u_dequeue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_valid(deq_head_valid),
    .port_queue(deq_head_queue),
    .port_index(deq_head_index),
    .port_blocked(deq_head_blocked),
    .port_committed(deq_head_committed),
    .port_tail(deq_head_tail),
    .port_forced(deq_head_forced),
    .e1_valid(deq_e1_valid),
    .e1_queue(deq_e1_queue),
    .e1_is_port(deq_e1_is_port),
    .e1_ready(deq_e1_ready),
    .advance(deq_advance),
    .table_head(deq_e2_head),
    .table_tail(deq_e2_tail),
    .table_flag(deq_e2_flag),
    .lookup_valid(lookup_valid),
    .lookup_pointer(lookup_pointer),
    .lookup_hit(lookup_hit),
    .lookup_next(lookup_next),
    .head_write(head_write),
    .head_write_queue(head_write_queue),
    .head_write_pointer(head_write_pointer),
    .miss_valid(miss_valid),
    .miss_index(miss_index),
    .return_valid(return_valid),
    .return_queue(return_queue),
    .return_error(return_error),
    .resolve_valid(resolve_valid),
    .resolve_index(resolve_index),
    .resolve_empty(resolve_empty),
    .resolve_pointer(resolve_pointer),
    .read_ok(read_ok),
    .read_ok_reserved(read_ok_reserved),
    .oldest_index(oldest_index),
    .trunc_valid(trunc_valid),
    .trunc_queue(trunc_queue),
    .parked_full(parked_full)
  );

endmodule
