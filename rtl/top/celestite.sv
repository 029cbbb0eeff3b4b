module celestite
  import celestite_pkg::*;
(
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         tm_enq_valid,
  output logic         tm_enq_ready,
  input  logic [8:0]   tm_enq_queue,
  input  logic [255:0] tm_enq_data,
  input  logic         tm_deq_valid,
  output logic         tm_deq_ready,
  input  logic [8:0]   tm_deq_queue,
  output logic         tm_cell_valid,
  input  logic         tm_cell_ready,
  output logic [8:0]   tm_cell_queue,
  output logic [255:0] tm_cell_data,
  output logic         tm_cell_empty,
  output logic         tm_cell_error,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic [1:0]   ch0_ca_cmd,
  output logic [3:0]   ch0_ca_bank,
  output logic [19:0]  ch0_ca_addr,
  output logic [35:0]  ch0_wr0_data,
  output logic         ch0_wr0_en,
  output logic         ch0_wck0,
  output logic [35:0]  ch0_wr1_data,
  output logic         ch0_wr1_en,
  output logic         ch0_wck1,
  input  logic [35:0]  ch0_rd0_data,
  input  logic         ch0_rd0_valid,
  input  logic         ch0_rqk0,
  input  logic [35:0]  ch0_rd1_data,
  input  logic         ch0_rd1_valid,
  input  logic         ch0_rqk1,

  output logic [1:0]   ch1_ca_cmd,
  output logic [3:0]   ch1_ca_bank,
  output logic [19:0]  ch1_ca_addr,
  output logic [35:0]  ch1_wr0_data,
  output logic         ch1_wr0_en,
  output logic         ch1_wck0,
  output logic [35:0]  ch1_wr1_data,
  output logic         ch1_wr1_en,
  output logic         ch1_wck1,
  input  logic [35:0]  ch1_rd0_data,
  input  logic         ch1_rd0_valid,
  input  logic         ch1_rqk0,
  input  logic [35:0]  ch1_rd1_data,
  input  logic         ch1_rd1_valid,
  input  logic         ch1_rqk1,

  output logic [1:0]   ch2_ca_cmd,
  output logic [3:0]   ch2_ca_bank,
  output logic [19:0]  ch2_ca_addr,
  output logic [35:0]  ch2_wr0_data,
  output logic         ch2_wr0_en,
  output logic         ch2_wck0,
  output logic [35:0]  ch2_wr1_data,
  output logic         ch2_wr1_en,
  output logic         ch2_wck1,
  input  logic [35:0]  ch2_rd0_data,
  input  logic         ch2_rd0_valid,
  input  logic         ch2_rqk0,
  input  logic [35:0]  ch2_rd1_data,
  input  logic         ch2_rd1_valid,
  input  logic         ch2_rqk1,

  output logic [1:0]   ch3_ca_cmd,
  output logic [3:0]   ch3_ca_bank,
  output logic [19:0]  ch3_ca_addr,
  output logic [35:0]  ch3_wr0_data,
  output logic         ch3_wr0_en,
  output logic         ch3_wck0,
  output logic [35:0]  ch3_wr1_data,
  output logic         ch3_wr1_en,
  output logic         ch3_wck1,
  input  logic [35:0]  ch3_rd0_data,
  input  logic         ch3_rd0_valid,
  input  logic         ch3_rqk0,
  input  logic [35:0]  ch3_rd1_data,
  input  logic         ch3_rd1_valid,
  input  logic         ch3_rqk1,

  output logic [1:0]   ch4_ca_cmd,
  output logic [3:0]   ch4_ca_bank,
  output logic [19:0]  ch4_ca_addr,
  output logic [35:0]  ch4_wr0_data,
  output logic         ch4_wr0_en,
  output logic         ch4_wck0,
  output logic [35:0]  ch4_wr1_data,
  output logic         ch4_wr1_en,
  output logic         ch4_wck1,
  input  logic [35:0]  ch4_rd0_data,
  input  logic         ch4_rd0_valid,
  input  logic         ch4_rqk0,
  input  logic [35:0]  ch4_rd1_data,
  input  logic         ch4_rd1_valid,
  input  logic         ch4_rqk1,

  output logic [1:0]   ch5_ca_cmd,
  output logic [3:0]   ch5_ca_bank,
  output logic [19:0]  ch5_ca_addr,
  output logic [35:0]  ch5_wr0_data,
  output logic         ch5_wr0_en,
  output logic         ch5_wck0,
  output logic [35:0]  ch5_wr1_data,
  output logic         ch5_wr1_en,
  output logic         ch5_wck1,
  input  logic [35:0]  ch5_rd0_data,
  input  logic         ch5_rd0_valid,
  input  logic         ch5_rqk0,
  input  logic [35:0]  ch5_rd1_data,
  input  logic         ch5_rd1_valid,
  input  logic         ch5_rqk1,

  output logic [1:0]   ch6_ca_cmd,
  output logic [3:0]   ch6_ca_bank,
  output logic [19:0]  ch6_ca_addr,
  output logic [35:0]  ch6_wr0_data,
  output logic         ch6_wr0_en,
  output logic         ch6_wck0,
  output logic [35:0]  ch6_wr1_data,
  output logic         ch6_wr1_en,
  output logic         ch6_wck1,
  input  logic [35:0]  ch6_rd0_data,
  input  logic         ch6_rd0_valid,
  input  logic         ch6_rqk0,
  input  logic [35:0]  ch6_rd1_data,
  input  logic         ch6_rd1_valid,
  input  logic         ch6_rqk1,

  output logic [1:0]   ch7_ca_cmd,
  output logic [3:0]   ch7_ca_bank,
  output logic [19:0]  ch7_ca_addr,
  output logic [35:0]  ch7_wr0_data,
  output logic         ch7_wr0_en,
  output logic         ch7_wck0,
  output logic [35:0]  ch7_wr1_data,
  output logic         ch7_wr1_en,
  output logic         ch7_wck1,
  input  logic [35:0]  ch7_rd0_data,
  input  logic         ch7_rd0_valid,
  input  logic         ch7_rqk0,
  input  logic [35:0]  ch7_rd1_data,
  input  logic         ch7_rd1_valid,
  input  logic         ch7_rqk1
);

  // cell output entries, shared by the rob's credit count and the skid
  localparam int EGRESS_DEPTH = 4;

  // clocks
  logic core_clk;
  logic apb_clk;

  // resets
  logic core_sync_n;
  logic core_rst_n;
  logic [3:0] column_rst_n;
  logic core_in_pclk_n;
  logic preset_pclk_n;
  logic preset_core_n;

  // traffic manager handshakes before the reset gate
  logic                           enq_ready;
  logic                           deq_ready;
  logic                           egress_valid;

  // queue engine and rob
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
  logic                           ret_valid;
  logic [POINTER_BITS-1:0]        ret_pointer;
  logic [POINTER_BITS-1:0]        ret_next;
  logic [QUEUE_BITS-1:0]          ret_queue;
  logic                           ret_error;
  logic [ORDER_BITS-1:0]          ret_index;
  logic                           trunc_valid;
  logic [QUEUE_BITS-1:0]          trunc_queue;
  logic                           init_done;

  // write requests
  logic                           wr_valid;
  logic [POINTER_BITS-1:0]        wr_pointer;
  logic [POINTER_BITS-1:0]        wr_next;
  logic [QUEUE_BITS-1:0]          wr_queue;
  logic [CELL_BITS-1:0]           wr_data;
  logic [NUM_CHANNELS-1:0]        wr_ok;

  // read requests
  logic                           rd_valid;
  logic [POINTER_BITS-1:0]        rd_pointer;
  logic [TAG_BITS-1:0]            rd_tag;
  logic [NUM_CHANNELS-1:0]        rd_allowed;

  // partition request side
  logic [NUM_CHANNELS-1:0]        req_wr_valid;
  logic [SLOT_BITS-1:0]           req_wr_slot;
  logic [POINTER_BITS-1:0]        req_wr_next;
  logic [QUEUE_BITS-1:0]          req_wr_queue;
  logic [CELL_BITS-1:0]           req_wr_data;
  logic [NUM_CHANNELS-1:0]        req_rd_valid;
  logic [SLOT_BITS-1:0]           req_rd_slot;
  logic [TAG_BITS-1:0]            req_rd_tag;
  logic [NUM_CHANNELS-1:0]        credit_win;
  logic [NUM_CHANNELS-1:0]        credit_wbuf;

  // partition responses
  logic [NUM_CHANNELS-1:0]                   rsp_valid;
  logic [NUM_CHANNELS-1:0]                   rsp_ready;
  logic [NUM_CHANNELS-1:0][TAG_BITS-1:0]     rsp_tag;
  logic [NUM_CHANNELS-1:0][CELL_BITS-1:0]    rsp_data;
  logic [NUM_CHANNELS-1:0][POINTER_BITS-1:0] rsp_next;
  logic [NUM_CHANNELS-1:0][QUEUE_BITS-1:0]   unused_rsp_queue;
  logic [NUM_CHANNELS-1:0]                   rsp_corrected;
  logic [NUM_CHANNELS-1:0]                   rsp_uncorrectable;

  // column responses
  logic [3:0]                     column_valid;
  logic [3:0][TAG_BITS:0]         column_word;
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

  // registers
  logic [1:0]                     stat_corrected;
  logic [1:0]                     stat_uncorrectable;
  logic [NUM_CHANNELS-1:0]        stat_lane_error;
  logic [NUM_CHANNELS-1:0]        cfg_sel;
  logic                           cfg_write;
  logic [1:0]                     cfg_addr;
  logic [31:0]                    cfg_wdata;
  logic [NUM_CHANNELS-1:0][31:0]  cfg_rdata;

  // the top's own chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[35:32];
  assign scan_out[35:32] = '0;

  // clock selection for test
  clock_mux u_core_clock_mux (
    .functional_clk(clk_core),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  clock_mux u_apb_clock_mux (
    .functional_clk(pclk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(apb_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  reset_sync u_core_pclk_reset_sync (
    .clk(apb_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_in_pclk_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(preset_pclk_n)
  );

  reset_sync u_apb_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(preset_core_n)
  );

  // core reset register
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_sync_n;
  end

  // the partitions take the reset from copies of that register, one for
  // each column, so that the reset reaches the far columns from a register
  // beside them rather than across the die
  always_ff @(posedge core_clk) begin
    column_rst_n <= {4{core_sync_n}};
  end

  // the handshakes close through the synchronizer's asynchronous clear as soon
  // as rst_n falls, ahead of the core reset register, and on release their
  // sources are still low from the reset
  assign tm_enq_ready = enq_ready && core_sync_n;
  assign tm_deq_ready = deq_ready && core_sync_n;
  assign tm_cell_valid = egress_valid && core_sync_n;

  // queues, allocation and dequeue control
  queue_engine u_queue_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tm_enq_valid(tm_enq_valid),
    .tm_enq_ready(enq_ready),
    .tm_enq_queue(tm_enq_queue),
    .tm_enq_data(tm_enq_data),
    .tm_deq_valid(tm_deq_valid),
    .tm_deq_ready(deq_ready),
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

  // request buses to the partitions
  req_spine u_req_spine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_pointer(wr_pointer),
    .wr_next(wr_next),
    .wr_queue(wr_queue),
    .wr_data(wr_data),
    .wr_ok(wr_ok),
    .rd_valid(rd_valid),
    .rd_pointer(rd_pointer),
    .rd_tag(rd_tag),
    .rd_allowed(rd_allowed),
    .credit_win(credit_win),
    .credit_wbuf(credit_wbuf),
    .req_wr_valid(req_wr_valid),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag)
  );

  // response merges, one per column
  rsp_merge u_rsp_merge0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .north_valid(rsp_valid[0]),
    .north_ready(rsp_ready[0]),
    .north_tag(rsp_tag[0]),
    .north_data(rsp_data[0]),
    .north_next(rsp_next[0]),
    .north_corrected(rsp_corrected[0]),
    .north_uncorrectable(rsp_uncorrectable[0]),
    .south_valid(rsp_valid[4]),
    .south_ready(rsp_ready[4]),
    .south_tag(rsp_tag[4]),
    .south_data(rsp_data[4]),
    .south_next(rsp_next[4]),
    .south_corrected(rsp_corrected[4]),
    .south_uncorrectable(rsp_uncorrectable[4]),
    .column_valid(column_valid[0]),
    .column_word(column_word[0]),
    .column_data_n(column_data_n[0]),
    .column_next(column_next[0]),
    .column_corrected(column_corrected[0]),
    .column_uncorrectable(column_uncorrectable[0]),
    .column_valid_next(column_valid_next[0]),
    .column_wait_next(column_wait_next[0]),
    .column_take(column_take[0])
  );

  rsp_merge u_rsp_merge1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .north_valid(rsp_valid[1]),
    .north_ready(rsp_ready[1]),
    .north_tag(rsp_tag[1]),
    .north_data(rsp_data[1]),
    .north_next(rsp_next[1]),
    .north_corrected(rsp_corrected[1]),
    .north_uncorrectable(rsp_uncorrectable[1]),
    .south_valid(rsp_valid[5]),
    .south_ready(rsp_ready[5]),
    .south_tag(rsp_tag[5]),
    .south_data(rsp_data[5]),
    .south_next(rsp_next[5]),
    .south_corrected(rsp_corrected[5]),
    .south_uncorrectable(rsp_uncorrectable[5]),
    .column_valid(column_valid[1]),
    .column_word(column_word[1]),
    .column_data_n(column_data_n[1]),
    .column_next(column_next[1]),
    .column_corrected(column_corrected[1]),
    .column_uncorrectable(column_uncorrectable[1]),
    .column_valid_next(column_valid_next[1]),
    .column_wait_next(column_wait_next[1]),
    .column_take(column_take[1])
  );

  rsp_merge u_rsp_merge2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .north_valid(rsp_valid[2]),
    .north_ready(rsp_ready[2]),
    .north_tag(rsp_tag[2]),
    .north_data(rsp_data[2]),
    .north_next(rsp_next[2]),
    .north_corrected(rsp_corrected[2]),
    .north_uncorrectable(rsp_uncorrectable[2]),
    .south_valid(rsp_valid[6]),
    .south_ready(rsp_ready[6]),
    .south_tag(rsp_tag[6]),
    .south_data(rsp_data[6]),
    .south_next(rsp_next[6]),
    .south_corrected(rsp_corrected[6]),
    .south_uncorrectable(rsp_uncorrectable[6]),
    .column_valid(column_valid[2]),
    .column_word(column_word[2]),
    .column_data_n(column_data_n[2]),
    .column_next(column_next[2]),
    .column_corrected(column_corrected[2]),
    .column_uncorrectable(column_uncorrectable[2]),
    .column_valid_next(column_valid_next[2]),
    .column_wait_next(column_wait_next[2]),
    .column_take(column_take[2])
  );

  rsp_merge u_rsp_merge3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .north_valid(rsp_valid[3]),
    .north_ready(rsp_ready[3]),
    .north_tag(rsp_tag[3]),
    .north_data(rsp_data[3]),
    .north_next(rsp_next[3]),
    .north_corrected(rsp_corrected[3]),
    .north_uncorrectable(rsp_uncorrectable[3]),
    .south_valid(rsp_valid[7]),
    .south_ready(rsp_ready[7]),
    .south_tag(rsp_tag[7]),
    .south_data(rsp_data[7]),
    .south_next(rsp_next[7]),
    .south_corrected(rsp_corrected[7]),
    .south_uncorrectable(rsp_uncorrectable[7]),
    .column_valid(column_valid[3]),
    .column_word(column_word[3]),
    .column_data_n(column_data_n[3]),
    .column_next(column_next[3]),
    .column_corrected(column_corrected[3]),
    .column_uncorrectable(column_uncorrectable[3]),
    .column_valid_next(column_valid_next[3]),
    .column_wait_next(column_wait_next[3]),
    .column_take(column_take[3])
  );

  // order buffer, reorder banks and release
  rob #(
    .EGRESS_DEPTH(EGRESS_DEPTH)
  ) u_rob (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // cell output at the west ports
  tm_egress #(
    .DEPTH(EGRESS_DEPTH)
  ) u_tm_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cell_valid(cell_valid),
    .cell_queue(cell_queue),
    .cell_data(cell_data),
    .cell_empty(cell_empty),
    .cell_error(cell_error),
    .cell_pop(cell_pop),
    .tm_cell_valid(egress_valid),
    .tm_cell_ready(tm_cell_ready),
    .tm_cell_queue(tm_cell_queue),
    .tm_cell_data(tm_cell_data),
    .tm_cell_empty(tm_cell_empty),
    .tm_cell_error(tm_cell_error)
  );

  // apb slave, bridge and global registers
  apb_regs u_apb_regs (
    .pclk(apb_clk),
    .scan_en(scan_en),
    .preset_n(preset_pclk_n),
    .core_pclk_rst_n(core_in_pclk_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .preset_core_n(preset_core_n),
    .init_done(init_done),
    .trunc_valid(trunc_valid),
    .trunc_queue(trunc_queue),
    .stat_corrected(stat_corrected),
    .stat_uncorrectable(stat_uncorrectable),
    .stat_lane_error(stat_lane_error),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // channel partitions, north row 0 to 3 and south row 4 to 7
  channel u_ch0 (
    .clk_core(core_clk),
    .rqk0(ch0_rqk0),
    .rqk1(ch0_rqk1),
    .rst_n(column_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ca_cmd(ch0_ca_cmd),
    .ca_bank(ch0_ca_bank),
    .ca_addr(ch0_ca_addr),
    .wr0_data(ch0_wr0_data),
    .wr0_en(ch0_wr0_en),
    .wck0(ch0_wck0),
    .wr1_data(ch0_wr1_data),
    .wr1_en(ch0_wr1_en),
    .wck1(ch0_wck1),
    .rd0_data(ch0_rd0_data),
    .rd0_valid(ch0_rd0_valid),
    .rd1_data(ch0_rd1_data),
    .rd1_valid(ch0_rd1_valid),
    .req_wr_valid(req_wr_valid[0]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[0]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_data(rsp_data[0]),
    .rsp_next(rsp_next[0]),
    .rsp_queue(unused_rsp_queue[0]),
    .rsp_corrected(rsp_corrected[0]),
    .rsp_uncorrectable(rsp_uncorrectable[0]),
    .credit_win(credit_win[0]),
    .credit_wbuf(credit_wbuf[0]),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .stat_lane_error(stat_lane_error[0])
  );

  channel u_ch1 (
    .clk_core(core_clk),
    .rqk0(ch1_rqk0),
    .rqk1(ch1_rqk1),
    .rst_n(column_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ca_cmd(ch1_ca_cmd),
    .ca_bank(ch1_ca_bank),
    .ca_addr(ch1_ca_addr),
    .wr0_data(ch1_wr0_data),
    .wr0_en(ch1_wr0_en),
    .wck0(ch1_wck0),
    .wr1_data(ch1_wr1_data),
    .wr1_en(ch1_wr1_en),
    .wck1(ch1_wck1),
    .rd0_data(ch1_rd0_data),
    .rd0_valid(ch1_rd0_valid),
    .rd1_data(ch1_rd1_data),
    .rd1_valid(ch1_rd1_valid),
    .req_wr_valid(req_wr_valid[1]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[1]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_data(rsp_data[1]),
    .rsp_next(rsp_next[1]),
    .rsp_queue(unused_rsp_queue[1]),
    .rsp_corrected(rsp_corrected[1]),
    .rsp_uncorrectable(rsp_uncorrectable[1]),
    .credit_win(credit_win[1]),
    .credit_wbuf(credit_wbuf[1]),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .stat_lane_error(stat_lane_error[1])
  );

  channel u_ch2 (
    .clk_core(core_clk),
    .rqk0(ch2_rqk0),
    .rqk1(ch2_rqk1),
    .rst_n(column_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ca_cmd(ch2_ca_cmd),
    .ca_bank(ch2_ca_bank),
    .ca_addr(ch2_ca_addr),
    .wr0_data(ch2_wr0_data),
    .wr0_en(ch2_wr0_en),
    .wck0(ch2_wck0),
    .wr1_data(ch2_wr1_data),
    .wr1_en(ch2_wr1_en),
    .wck1(ch2_wck1),
    .rd0_data(ch2_rd0_data),
    .rd0_valid(ch2_rd0_valid),
    .rd1_data(ch2_rd1_data),
    .rd1_valid(ch2_rd1_valid),
    .req_wr_valid(req_wr_valid[2]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[2]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_data(rsp_data[2]),
    .rsp_next(rsp_next[2]),
    .rsp_queue(unused_rsp_queue[2]),
    .rsp_corrected(rsp_corrected[2]),
    .rsp_uncorrectable(rsp_uncorrectable[2]),
    .credit_win(credit_win[2]),
    .credit_wbuf(credit_wbuf[2]),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .stat_lane_error(stat_lane_error[2])
  );

  channel u_ch3 (
    .clk_core(core_clk),
    .rqk0(ch3_rqk0),
    .rqk1(ch3_rqk1),
    .rst_n(column_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ca_cmd(ch3_ca_cmd),
    .ca_bank(ch3_ca_bank),
    .ca_addr(ch3_ca_addr),
    .wr0_data(ch3_wr0_data),
    .wr0_en(ch3_wr0_en),
    .wck0(ch3_wck0),
    .wr1_data(ch3_wr1_data),
    .wr1_en(ch3_wr1_en),
    .wck1(ch3_wck1),
    .rd0_data(ch3_rd0_data),
    .rd0_valid(ch3_rd0_valid),
    .rd1_data(ch3_rd1_data),
    .rd1_valid(ch3_rd1_valid),
    .req_wr_valid(req_wr_valid[3]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[3]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_data(rsp_data[3]),
    .rsp_next(rsp_next[3]),
    .rsp_queue(unused_rsp_queue[3]),
    .rsp_corrected(rsp_corrected[3]),
    .rsp_uncorrectable(rsp_uncorrectable[3]),
    .credit_win(credit_win[3]),
    .credit_wbuf(credit_wbuf[3]),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .stat_lane_error(stat_lane_error[3])
  );

  channel u_ch4 (
    .clk_core(core_clk),
    .rqk0(ch4_rqk0),
    .rqk1(ch4_rqk1),
    .rst_n(column_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .ca_cmd(ch4_ca_cmd),
    .ca_bank(ch4_ca_bank),
    .ca_addr(ch4_ca_addr),
    .wr0_data(ch4_wr0_data),
    .wr0_en(ch4_wr0_en),
    .wck0(ch4_wck0),
    .wr1_data(ch4_wr1_data),
    .wr1_en(ch4_wr1_en),
    .wck1(ch4_wck1),
    .rd0_data(ch4_rd0_data),
    .rd0_valid(ch4_rd0_valid),
    .rd1_data(ch4_rd1_data),
    .rd1_valid(ch4_rd1_valid),
    .req_wr_valid(req_wr_valid[4]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[4]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[4]),
    .rsp_ready(rsp_ready[4]),
    .rsp_tag(rsp_tag[4]),
    .rsp_data(rsp_data[4]),
    .rsp_next(rsp_next[4]),
    .rsp_queue(unused_rsp_queue[4]),
    .rsp_corrected(rsp_corrected[4]),
    .rsp_uncorrectable(rsp_uncorrectable[4]),
    .credit_win(credit_win[4]),
    .credit_wbuf(credit_wbuf[4]),
    .cfg_sel(cfg_sel[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[4]),
    .stat_lane_error(stat_lane_error[4])
  );

  channel u_ch5 (
    .clk_core(core_clk),
    .rqk0(ch5_rqk0),
    .rqk1(ch5_rqk1),
    .rst_n(column_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .ca_cmd(ch5_ca_cmd),
    .ca_bank(ch5_ca_bank),
    .ca_addr(ch5_ca_addr),
    .wr0_data(ch5_wr0_data),
    .wr0_en(ch5_wr0_en),
    .wck0(ch5_wck0),
    .wr1_data(ch5_wr1_data),
    .wr1_en(ch5_wr1_en),
    .wck1(ch5_wck1),
    .rd0_data(ch5_rd0_data),
    .rd0_valid(ch5_rd0_valid),
    .rd1_data(ch5_rd1_data),
    .rd1_valid(ch5_rd1_valid),
    .req_wr_valid(req_wr_valid[5]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[5]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[5]),
    .rsp_ready(rsp_ready[5]),
    .rsp_tag(rsp_tag[5]),
    .rsp_data(rsp_data[5]),
    .rsp_next(rsp_next[5]),
    .rsp_queue(unused_rsp_queue[5]),
    .rsp_corrected(rsp_corrected[5]),
    .rsp_uncorrectable(rsp_uncorrectable[5]),
    .credit_win(credit_win[5]),
    .credit_wbuf(credit_wbuf[5]),
    .cfg_sel(cfg_sel[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[5]),
    .stat_lane_error(stat_lane_error[5])
  );

  channel u_ch6 (
    .clk_core(core_clk),
    .rqk0(ch6_rqk0),
    .rqk1(ch6_rqk1),
    .rst_n(column_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .ca_cmd(ch6_ca_cmd),
    .ca_bank(ch6_ca_bank),
    .ca_addr(ch6_ca_addr),
    .wr0_data(ch6_wr0_data),
    .wr0_en(ch6_wr0_en),
    .wck0(ch6_wck0),
    .wr1_data(ch6_wr1_data),
    .wr1_en(ch6_wr1_en),
    .wck1(ch6_wck1),
    .rd0_data(ch6_rd0_data),
    .rd0_valid(ch6_rd0_valid),
    .rd1_data(ch6_rd1_data),
    .rd1_valid(ch6_rd1_valid),
    .req_wr_valid(req_wr_valid[6]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[6]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[6]),
    .rsp_ready(rsp_ready[6]),
    .rsp_tag(rsp_tag[6]),
    .rsp_data(rsp_data[6]),
    .rsp_next(rsp_next[6]),
    .rsp_queue(unused_rsp_queue[6]),
    .rsp_corrected(rsp_corrected[6]),
    .rsp_uncorrectable(rsp_uncorrectable[6]),
    .credit_win(credit_win[6]),
    .credit_wbuf(credit_wbuf[6]),
    .cfg_sel(cfg_sel[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[6]),
    .stat_lane_error(stat_lane_error[6])
  );

  channel u_ch7 (
    .clk_core(core_clk),
    .rqk0(ch7_rqk0),
    .rqk1(ch7_rqk1),
    .rst_n(column_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .ca_cmd(ch7_ca_cmd),
    .ca_bank(ch7_ca_bank),
    .ca_addr(ch7_ca_addr),
    .wr0_data(ch7_wr0_data),
    .wr0_en(ch7_wr0_en),
    .wck0(ch7_wck0),
    .wr1_data(ch7_wr1_data),
    .wr1_en(ch7_wr1_en),
    .wck1(ch7_wck1),
    .rd0_data(ch7_rd0_data),
    .rd0_valid(ch7_rd0_valid),
    .rd1_data(ch7_rd1_data),
    .rd1_valid(ch7_rd1_valid),
    .req_wr_valid(req_wr_valid[7]),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid[7]),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .rsp_valid(rsp_valid[7]),
    .rsp_ready(rsp_ready[7]),
    .rsp_tag(rsp_tag[7]),
    .rsp_data(rsp_data[7]),
    .rsp_next(rsp_next[7]),
    .rsp_queue(unused_rsp_queue[7]),
    .rsp_corrected(rsp_corrected[7]),
    .rsp_uncorrectable(rsp_uncorrectable[7]),
    .credit_win(credit_win[7]),
    .credit_wbuf(credit_wbuf[7]),
    .cfg_sel(cfg_sel[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[7]),
    .stat_lane_error(stat_lane_error[7])
  );

endmodule
