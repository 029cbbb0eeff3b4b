module channel
  import celestite_pkg::*;
(
  input  logic         clk_core,
  input  logic         rqk0,
  input  logic         rqk1,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [1:0]   ca_cmd,
  output logic [3:0]   ca_bank,
  output logic [19:0]  ca_addr,
  output logic [35:0]  wr0_data,
  output logic         wr0_en,
  output logic         wck0,
  output logic [35:0]  wr1_data,
  output logic         wr1_en,
  output logic         wck1,
  input  logic [35:0]  rd0_data,
  input  logic         rd0_valid,
  input  logic [35:0]  rd1_data,
  input  logic         rd1_valid,
  input  logic         req_wr_valid,
  input  logic [8:0]   req_wr_slot,
  input  logic [11:0]  req_wr_next,
  input  logic [8:0]   req_wr_queue,
  input  logic [255:0] req_wr_data,
  input  logic         req_rd_valid,
  input  logic [8:0]   req_rd_slot,
  input  logic [4:0]   req_rd_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [4:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic [11:0]  rsp_next,
  output logic [8:0]   rsp_queue,
  output logic         rsp_corrected,
  output logic         rsp_uncorrectable,
  output logic         credit_win,
  output logic         credit_wbuf,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         stat_lane_error
);

  logic [4:0]            t_rc;
  logic [3:0]            t_ta;
  logic [4:0]            t_wl;
  logic [19:0]           base;
  logic [15:0]           ref_interval;

  logic                  write_valid;
  logic [8:0]            write_slot;
  logic [276:0]          write_burst;
  logic                  read_valid;
  logic [8:0]            read_slot;
  logic [4:0]            read_tag;
  logic [2:0]            write_buffer;

  logic                  refresh_pending;
  logic [3:0]            refresh_bank;
  logic                  refresh_issue;
  logic                  request_issue;
  logic [4:0]            issue_tag;
  logic                  write_issued;
  logic                  read_issued;

  logic [WBUF_DEPTH-1:0] read_select;
  logic [276:0]          entry_burst;
  logic [9:0]            check;
  logic                  release_entry;
  logic                  beat_valid;
  logic [35:0]           lane0_beat;
  logic [35:0]           lane1_beat;

  logic [3:0]            read_pointer;
  logic [LANE_FIFO_DEPTH-1:0] read_select_lane;
  logic                  lane0_empty;
  logic                  lane0_gap;
  logic                  lane0_first;
  logic [35:0]           lane0_data;
  logic                  lane1_empty;
  logic                  lane1_gap;
  logic                  lane1_first;
  logic [35:0]           lane1_data;

  // chains are stitched in the flow
  assign scan_out = '0;

  cfg_regs u_cfg_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[20:0]),
    .cfg_rdata(cfg_rdata),
    .t_rc(t_rc),
    .t_ta(t_ta),
    .t_wl(t_wl),
    .base(base),
    .ref_interval(ref_interval)
  );

  req_in u_req_in (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_wr_valid(req_wr_valid),
    .req_wr_slot(req_wr_slot),
    .req_wr_next(req_wr_next),
    .req_wr_queue(req_wr_queue),
    .req_wr_data(req_wr_data),
    .req_rd_valid(req_rd_valid),
    .req_rd_slot(req_rd_slot),
    .req_rd_tag(req_rd_tag),
    .window_issue(request_issue),
    .wbuf_release(release_entry),
    .credit_win(credit_win),
    .credit_wbuf(credit_wbuf),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_burst(write_burst),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_tag(read_tag)
  );

  // scheduling
  refresh u_refresh (
    .clk(clk_core),
    .rst_n(rst_n),
    .ref_interval(ref_interval),
    .issued(refresh_issue),
    .pending(refresh_pending),
    .bank(refresh_bank)
  );

  window u_window (
    .clk(clk_core),
    .rst_n(rst_n),
    .t_rc(t_rc),
    .t_ta(t_ta),
    .base(base),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_buffer(write_buffer),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_tag(read_tag),
    .refresh_pending(refresh_pending),
    .refresh_bank(refresh_bank),
    .refresh_issue(refresh_issue),
    .request_issue(request_issue),
    .ca_cmd(ca_cmd),
    .ca_bank(ca_bank),
    .ca_addr(ca_addr),
    .issue_tag(issue_tag)
  );

  assign write_issued = ca_cmd == CMD_WRITE;
  assign read_issued = ca_cmd == CMD_READ;

  // write path
  wbuf u_wbuf (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_burst(write_burst),
    .write_index(write_buffer),
    .read_select(read_select),
    .read_burst(entry_burst),
    .release_entry(release_entry)
  );

  ecc_enc u_ecc_enc (
    .clk(clk_core),
    .data({1'b1, entry_burst}),
    .check(check)
  );

  write_sequencer u_write_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .t_wl(t_wl),
    .write_issued(write_issued),
    .write_index(issue_tag[2:0]),
    .entry_burst(entry_burst),
    .check(check),
    .read_select(read_select),
    .release_entry(release_entry),
    .beat_valid(beat_valid),
    .lane0_beat(lane0_beat),
    .lane1_beat(lane1_beat)
  );

  wr_lane u_wr_lane0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_data(lane0_beat),
    .wr_data(wr0_data),
    .wr_en(wr0_en),
    .wck(wck0)
  );

  wr_lane u_wr_lane1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_data(lane1_beat),
    .wr_data(wr1_data),
    .wr_en(wr1_en),
    .wck(wck1)
  );

  // read path
  rd_lane u_rd_lane0 (
    .rqk(rqk0),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_data(rd0_data),
    .rd_valid(rd0_valid),
    .clk(clk_core),
    .read_pointer(read_pointer),
    .read_select(read_select_lane),
    .empty(lane0_empty),
    .head_gap(lane0_gap),
    .head_first(lane0_first),
    .head_data(lane0_data)
  );

  rd_lane u_rd_lane1 (
    .rqk(rqk1),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_data(rd1_data),
    .rd_valid(rd1_valid),
    .clk(clk_core),
    .read_pointer(read_pointer),
    .read_select(read_select_lane),
    .empty(lane1_empty),
    .head_gap(lane1_gap),
    .head_first(lane1_first),
    .head_data(lane1_data)
  );

  rsp_out u_rsp_out (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane0_empty(lane0_empty),
    .lane0_gap(lane0_gap),
    .lane0_first(lane0_first),
    .lane0_data(lane0_data),
    .lane1_empty(lane1_empty),
    .lane1_gap(lane1_gap),
    .lane1_first(lane1_first),
    .lane1_data(lane1_data),
    .read_pointer(read_pointer),
    .read_select(read_select_lane),
    .read_issued(read_issued),
    .read_tag(issue_tag),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .rsp_next(rsp_next),
    .rsp_queue(rsp_queue),
    .rsp_corrected(rsp_corrected),
    .rsp_uncorrectable(rsp_uncorrectable),
    .stat_lane_error(stat_lane_error)
  );

endmodule
