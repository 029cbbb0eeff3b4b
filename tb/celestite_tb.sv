`timescale 1ns/1ps

module celestite_tb;

  import bench_pkg::*;
  import reference_model_pkg::*;

  localparam real RESET_NS = 30.0;
  localparam int WINDOW_ENTRIES = 24;

  // in test_mode the longest read (16 cycles and four beats) must end inside rst_n
  localparam int TEST_MODE_RESET_CYCLES = 27;

  // clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic pclk_free = 1'b0;
  bit tester_clocks = 0;
  wire pclk = tester_clocks ? clk_core : pclk_free;
  wire scan_clk = tester_clocks ? clk_core : 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // traffic manager
  wire tm_enq_valid;
  wire tm_enq_ready;
  wire [8:0] tm_enq_queue;
  wire [255:0] tm_enq_data;
  wire tm_deq_valid;
  wire tm_deq_ready;
  wire [8:0] tm_deq_queue;
  wire tm_cell_valid;
  wire tm_cell_ready;
  wire [8:0] tm_cell_queue;
  wire [255:0] tm_cell_data;
  wire tm_cell_empty;
  wire tm_cell_error;

  // APB
  wire apb_sel;
  wire apb_enable;
  wire apb_write;
  wire [11:0] apb_addr;
  wire [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  // PHY, one entry a channel
  wire [1:0] ca_cmd [8];
  wire [3:0] ca_bank [8];
  wire [19:0] ca_addr [8];
  wire [35:0] wr0_data [8];
  wire wr0_en [8];
  wire wck0 [8];
  wire [35:0] wr1_data [8];
  wire wr1_en [8];
  wire wck1 [8];
  wire [35:0] rd0_data [8];
  wire rd0_valid [8];
  wire rqk0 [8];
  wire [35:0] rd1_data [8];
  wire rd1_valid [8];
  wire rqk1 [8];

  celestite dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tm_enq_valid(tm_enq_valid),
    .tm_enq_ready(tm_enq_ready),
    .tm_enq_queue(tm_enq_queue),
    .tm_enq_data(tm_enq_data),
    .tm_deq_valid(tm_deq_valid),
    .tm_deq_ready(tm_deq_ready),
    .tm_deq_queue(tm_deq_queue),
    .tm_cell_valid(tm_cell_valid),
    .tm_cell_ready(tm_cell_ready),
    .tm_cell_queue(tm_cell_queue),
    .tm_cell_data(tm_cell_data),
    .tm_cell_empty(tm_cell_empty),
    .tm_cell_error(tm_cell_error),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .ch0_ca_cmd(ca_cmd[0]),
    .ch0_ca_bank(ca_bank[0]),
    .ch0_ca_addr(ca_addr[0]),
    .ch0_wr0_data(wr0_data[0]),
    .ch0_wr0_en(wr0_en[0]),
    .ch0_wck0(wck0[0]),
    .ch0_wr1_data(wr1_data[0]),
    .ch0_wr1_en(wr1_en[0]),
    .ch0_wck1(wck1[0]),
    .ch0_rd0_data(rd0_data[0]),
    .ch0_rd0_valid(rd0_valid[0]),
    .ch0_rqk0(rqk0[0]),
    .ch0_rd1_data(rd1_data[0]),
    .ch0_rd1_valid(rd1_valid[0]),
    .ch0_rqk1(rqk1[0]),
    .ch1_ca_cmd(ca_cmd[1]),
    .ch1_ca_bank(ca_bank[1]),
    .ch1_ca_addr(ca_addr[1]),
    .ch1_wr0_data(wr0_data[1]),
    .ch1_wr0_en(wr0_en[1]),
    .ch1_wck0(wck0[1]),
    .ch1_wr1_data(wr1_data[1]),
    .ch1_wr1_en(wr1_en[1]),
    .ch1_wck1(wck1[1]),
    .ch1_rd0_data(rd0_data[1]),
    .ch1_rd0_valid(rd0_valid[1]),
    .ch1_rqk0(rqk0[1]),
    .ch1_rd1_data(rd1_data[1]),
    .ch1_rd1_valid(rd1_valid[1]),
    .ch1_rqk1(rqk1[1]),
    .ch2_ca_cmd(ca_cmd[2]),
    .ch2_ca_bank(ca_bank[2]),
    .ch2_ca_addr(ca_addr[2]),
    .ch2_wr0_data(wr0_data[2]),
    .ch2_wr0_en(wr0_en[2]),
    .ch2_wck0(wck0[2]),
    .ch2_wr1_data(wr1_data[2]),
    .ch2_wr1_en(wr1_en[2]),
    .ch2_wck1(wck1[2]),
    .ch2_rd0_data(rd0_data[2]),
    .ch2_rd0_valid(rd0_valid[2]),
    .ch2_rqk0(rqk0[2]),
    .ch2_rd1_data(rd1_data[2]),
    .ch2_rd1_valid(rd1_valid[2]),
    .ch2_rqk1(rqk1[2]),
    .ch3_ca_cmd(ca_cmd[3]),
    .ch3_ca_bank(ca_bank[3]),
    .ch3_ca_addr(ca_addr[3]),
    .ch3_wr0_data(wr0_data[3]),
    .ch3_wr0_en(wr0_en[3]),
    .ch3_wck0(wck0[3]),
    .ch3_wr1_data(wr1_data[3]),
    .ch3_wr1_en(wr1_en[3]),
    .ch3_wck1(wck1[3]),
    .ch3_rd0_data(rd0_data[3]),
    .ch3_rd0_valid(rd0_valid[3]),
    .ch3_rqk0(rqk0[3]),
    .ch3_rd1_data(rd1_data[3]),
    .ch3_rd1_valid(rd1_valid[3]),
    .ch3_rqk1(rqk1[3]),
    .ch4_ca_cmd(ca_cmd[4]),
    .ch4_ca_bank(ca_bank[4]),
    .ch4_ca_addr(ca_addr[4]),
    .ch4_wr0_data(wr0_data[4]),
    .ch4_wr0_en(wr0_en[4]),
    .ch4_wck0(wck0[4]),
    .ch4_wr1_data(wr1_data[4]),
    .ch4_wr1_en(wr1_en[4]),
    .ch4_wck1(wck1[4]),
    .ch4_rd0_data(rd0_data[4]),
    .ch4_rd0_valid(rd0_valid[4]),
    .ch4_rqk0(rqk0[4]),
    .ch4_rd1_data(rd1_data[4]),
    .ch4_rd1_valid(rd1_valid[4]),
    .ch4_rqk1(rqk1[4]),
    .ch5_ca_cmd(ca_cmd[5]),
    .ch5_ca_bank(ca_bank[5]),
    .ch5_ca_addr(ca_addr[5]),
    .ch5_wr0_data(wr0_data[5]),
    .ch5_wr0_en(wr0_en[5]),
    .ch5_wck0(wck0[5]),
    .ch5_wr1_data(wr1_data[5]),
    .ch5_wr1_en(wr1_en[5]),
    .ch5_wck1(wck1[5]),
    .ch5_rd0_data(rd0_data[5]),
    .ch5_rd0_valid(rd0_valid[5]),
    .ch5_rqk0(rqk0[5]),
    .ch5_rd1_data(rd1_data[5]),
    .ch5_rd1_valid(rd1_valid[5]),
    .ch5_rqk1(rqk1[5]),
    .ch6_ca_cmd(ca_cmd[6]),
    .ch6_ca_bank(ca_bank[6]),
    .ch6_ca_addr(ca_addr[6]),
    .ch6_wr0_data(wr0_data[6]),
    .ch6_wr0_en(wr0_en[6]),
    .ch6_wck0(wck0[6]),
    .ch6_wr1_data(wr1_data[6]),
    .ch6_wr1_en(wr1_en[6]),
    .ch6_wck1(wck1[6]),
    .ch6_rd0_data(rd0_data[6]),
    .ch6_rd0_valid(rd0_valid[6]),
    .ch6_rqk0(rqk0[6]),
    .ch6_rd1_data(rd1_data[6]),
    .ch6_rd1_valid(rd1_valid[6]),
    .ch6_rqk1(rqk1[6]),
    .ch7_ca_cmd(ca_cmd[7]),
    .ch7_ca_bank(ca_bank[7]),
    .ch7_ca_addr(ca_addr[7]),
    .ch7_wr0_data(wr0_data[7]),
    .ch7_wr0_en(wr0_en[7]),
    .ch7_wck0(wck0[7]),
    .ch7_wr1_data(wr1_data[7]),
    .ch7_wr1_en(wr1_en[7]),
    .ch7_wck1(wck1[7]),
    .ch7_rd0_data(rd0_data[7]),
    .ch7_rd0_valid(rd0_valid[7]),
    .ch7_rqk0(rqk0[7]),
    .ch7_rd1_data(rd1_data[7]),
    .ch7_rd1_valid(rd1_valid[7]),
    .ch7_rqk1(rqk1[7])
  );

  for (genvar channel = 0; channel < 8; channel++) begin : gen_phy
    phy_model #(
      .CHANNEL(channel)
    ) u_phy (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .ca_cmd(ca_cmd[channel]),
      .ca_bank(ca_bank[channel]),
      .ca_addr(ca_addr[channel]),
      .wr0_data(wr0_data[channel]),
      .wr0_en(wr0_en[channel]),
      .wck0(wck0[channel]),
      .wr1_data(wr1_data[channel]),
      .wr1_en(wr1_en[channel]),
      .wck1(wck1[channel]),
      .rd0_data(rd0_data[channel]),
      .rd0_valid(rd0_valid[channel]),
      .rqk0(rqk0[channel]),
      .rd1_data(rd1_data[channel]),
      .rd1_valid(rd1_valid[channel]),
      .rqk1(rqk1[channel])
    );
  end

  tm_agent u_tm (
    .clk(clk_core),
    .rst_n(rst_n),
    .enq_valid(tm_enq_valid),
    .enq_ready(tm_enq_ready),
    .enq_queue(tm_enq_queue),
    .enq_data(tm_enq_data),
    .deq_valid(tm_deq_valid),
    .deq_ready(tm_deq_ready),
    .deq_queue(tm_deq_queue),
    .cell_valid(tm_cell_valid),
    .cell_ready(tm_cell_ready),
    .cell_queue(tm_cell_queue),
    .cell_data(tm_cell_data),
    .cell_empty(tm_cell_empty),
    .cell_error(tm_cell_error)
  );

  apb_driver u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .sel(apb_sel),
    .enable(apb_enable),
    .write(apb_write),
    .addr(apb_addr),
    .wdata(apb_wdata),
    .rdata(apb_rdata),
    .ready(apb_ready),
    .slverr(apb_slverr)
  );

  // read beats taken at an rqk rise while rst_n is low, by channel and lane
  int reset_beats [8][2];

  for (genvar channel = 0; channel < 8; channel++) begin : gen_reset_beats
    always @(posedge rqk0[channel]) begin
      if (rst_n === 1'b0 && rd0_valid[channel] === 1'b1) begin
        reset_beats[channel][0]++;
      end
    end

    always @(posedge rqk1[channel]) begin
      if (rst_n === 1'b0 && rd1_valid[channel] === 1'b1) begin
        reset_beats[channel][1]++;
      end
    end
  end

  random_source random;
  string test_name;
  real watchdog_ns;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  realtime presetn_rise_time = 0.0;

  // clocks
  initial begin
    real high;
    wait (configured);
    forever begin
      high = $floor(core_period * 500.0 + 0.5) / 1000.0;
      #(core_period - high);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #(0.5 + 4.0 * random.fraction());
    forever begin
      pclk_free = 1'b1;
      #2.5;
      pclk_free = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // every channel register returns to its reset value with rst_n
  always @(negedge rst_n) begin
    reset_mirrors();
    rst_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
  end

  always @(posedge presetn) begin
    presetn_rise_time = $realtime;
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!core_ready && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // stop new traffic and wait for every output and every WRITE burst
  task automatic settle();
    int waited;
    u_tm.enq_percent = 0;
    u_tm.deq_percent = 0;
    u_tm.follow = 0;
    u_tm.run_left = 0;
    waited = 0;
    while ((!u_tm.steps_done() || u_tm.deq_pending || outstanding() > 0 || unwritten > 0) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("traffic did not settle: %0d outputs due, %0d cells unwritten", outstanding(), unwritten));
    end
    wait_cycles(48);
  endtask

  task automatic set_traffic(int enq, int deq, int ready, int low, int high);
    u_tm.enq_percent = enq;
    u_tm.deq_percent = deq;
    u_tm.cell_ready_percent = ready;
    u_tm.fill_low = low;
    u_tm.fill_high = high;
  endtask

  task automatic all_queues();
    u_tm.queue_base = 0;
    u_tm.queue_count = 512;
    u_tm.queue_stride = 1;
  endtask

  task automatic wait_steps(int limit);
    int waited;
    waited = 0;
    while (!u_tm.steps_done() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("directed steps not accepted within %0d cycles", limit));
    end
  endtask

  task automatic wait_outputs();
    int waited;
    waited = 0;
    while ((!u_tm.steps_done() || u_tm.deq_pending || outstanding() > 0) && waited < 10000) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // registers
  task automatic register_read(logic [11:0] address, output logic [31:0] data, output bit error);
    u_apb.transfer(1'b0, address, random.next());
    data = u_apb.read_data;
    error = u_apb.error || u_apb.aborted;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    u_apb.transfer(1'b0, address, random.next());
    if (u_apb.aborted || u_apb.error) begin
      fail($sformatf("APB read of %03h: slverr %0b aborted %0b", address, u_apb.error, u_apb.aborted));
    end else if (u_apb.read_data !== expected) begin
      fail($sformatf("APB read of %03h returned %08h, expected %08h", address, u_apb.read_data, expected));
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    u_apb.transfer(1'b1, address, data);
    if (u_apb.aborted || u_apb.error) begin
      fail($sformatf("APB write of %03h: slverr %0b aborted %0b", address, u_apb.error, u_apb.aborted));
    end
  endtask

  function automatic logic [31:0] timing_value(int rc, int ta, int wl);
    return {11'd0, 5'(wl), 4'd0, 4'(ta), 3'd0, 5'(rc)};
  endfunction

  task automatic write_timing(int channel, int rc, int ta, int wl);
    register_write(channel_register(channel, REG_TIMING), timing_value(rc, ta, wl));
    t_rc[channel] = rc;
    t_ta[channel] = ta;
    t_wl[channel] = wl;
  endtask

  task automatic write_base(int channel, int value);
    register_write(channel_register(channel, REG_BASE), 32'(value));
    base[channel] = value;
  endtask

  // a new interval may act before the write completes, and a stop only after it
  task automatic write_ref_interval(int channel, int value);
    if (value != 0) begin
      note_ref_interval(channel, value);
    end
    register_write(channel_register(channel, REG_REF_INTERVAL), 32'(value));
    if (value == 0) begin
      note_ref_interval(channel, value);
    end
    ref_written_cycle[channel] = cycle;
  endtask

  function automatic void note_ref_interval(int channel, int value);
    ref_grace[channel] = ref_interval[channel] > ref_grace[channel] ? ref_interval[channel] : ref_grace[channel];
    ref_changed_cycle[channel] = cycle;
    ref_interval[channel] = value;
  endfunction

  task automatic start_run(real limit_ns);
    watchdog_ns = limit_ns;
    configured = 1;
    #(40.0 + 5.0 * random.fraction());
    presetn = 1'b1;
    #(2.0 + 5.0 * random.fraction());
    rst_n = 1'b1;
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(4);
  endtask

  // counters against the model, after the traffic has settled
  task automatic check_counters();
    logic [31:0] value;
    bit error;
    expect_register(REG_CORRECTED, 32'(corrected_reads));
    expect_register(REG_UNCORRECTABLE, 32'(uncorrectable_reads));
    expect_register(REG_LANE_ERRORS, 32'd0);
    register_read(REG_TRUNC_COUNT, value, error);
    if (error) begin
      fail("APB read of TRUNC_COUNT failed");
    end else if (value < truncations || value > truncations + quiet_doubts) begin
      fail($sformatf("TRUNC_COUNT %0d, truncations seen at the ports %0d, undecidable %0d", value, truncations, quiet_doubts));
    end
    expect_register(REG_STATUS, {30'd0, value != 0, 1'b1});
  endtask

  task automatic check_settled();
    settle();
    check_counters();
    if (unwritten != 0) begin
      fail($sformatf("%0d accepted cells were never written", unwritten));
    end
  endtask

  // a later phase that needs an empty block starts after a core reset
  task automatic restart_block();
    pulse_rst_n();
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(4);
  endtask

  task automatic finish_run();
    int pairs;
    int requests;
    if (core_ready && rst_n) begin
      check_settled();
    end
    pairs = 0;
    for (int channel = 0; channel < 8; channel++) begin
      pairs += close_write_pairs[channel];
    end
    if (lane_gaps.sum() != 0) begin
      fail($sformatf("%0d bursts of READs four cycles apart started after a gap on their lane", lane_gaps.sum()));
    end
    $display("PHY: %0d READ, %0d WRITE, %0d REFRESH commands; %0d cells in, %0d out, %0d empty, %0d errors",
             phy_reads.sum(), phy_writes.sum(), phy_refreshes.sum(), u_tm.enq_count, u_tm.cell_count, u_tm.empty_count, u_tm.error_output_count);
    $display("FIGURE same_bank_write_pairs %0d", pairs);
    $display("FIGURE init_cycles %0d", u_tm.init_cycles_max);
    u_tm.report_output_wait();
    $display("FIGURE longest_output_wait_cycles %0d", u_tm.longest_output_wait);
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d errors", test_name, run_seed, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int close_requests();
    int total;
    total = 0;
    for (int channel = 0; channel < 8; channel++) begin
      total += close_write_requests[channel];
    end
    return total;
  endfunction

  task automatic report_close_requests();
    report_request = 1;
    #0.001;
    report_request = 0;
    $display("FIGURE same_bank_write_requests %0d", close_requests());
  endtask

  realtime window_start = 0.0;
  realtime window_end = 0.0;
  int enq_per_kcycle = 0;
  int deq_per_kcycle = 0;

  // sustained rate over a window, with the fill held in a band
  task automatic measure(string name, int fill, int window);
    int enq_before;
    int cell_before;
    int waited;
    u_tm.deq_stored_only = 1;
    u_tm.deq_run_percent = 0;
    u_tm.cell_ready_percent = 100;
    waited = 0;
    if (stored < fill) begin
      set_traffic(100, 0, 100, -1, fill);
      while (stored < fill && waited < 8000) begin
        @(negedge clk_core);
        waited++;
      end
    end else begin
      set_traffic(0, 100, 100, fill, 1 << 30);
      while (stored > fill && waited < 8000) begin
        @(negedge clk_core);
        waited++;
      end
    end
    set_traffic(100, 100, 100, fill - 64, fill + 64);
    wait_cycles(300);
    enq_before = u_tm.enq_count;
    cell_before = u_tm.cell_count;
    window_start = $realtime;
    wait_cycles(window);
    window_end = $realtime;
    enq_per_kcycle = (u_tm.enq_count - enq_before) * 1000 / window;
    deq_per_kcycle = (u_tm.cell_count - cell_before) * 1000 / window;
    $display("FIGURE %s %0d", {name, "enq_per_kcycle"}, enq_per_kcycle);
    $display("FIGURE %s %0d", {name, "deq_per_kcycle"}, deq_per_kcycle);
    $display("rate at fill %0d: %0d cells in and %0d out in %0d cycles", fill, u_tm.enq_count - enq_before, u_tm.cell_count - cell_before, window);
  endtask

  // enqueue until the buffer refuses for a long stretch
  task automatic fill_to_capacity();
    int refused;
    int waited;
    all_queues();
    set_traffic(100, 0, 100, -1, 1 << 30);
    refused = 0;
    waited = 0;
    while (refused < 400 && waited < 12000) begin
      @(negedge clk_core);
      waited++;
      refused = (tm_enq_valid && !tm_enq_ready) ? refused + 1 : 0;
    end
    if (held != CAPACITY) begin
      fail($sformatf("tm_enq_ready stayed low with %0d cells held (%0d lost), expected %0d", held, lost, CAPACITY));
    end
    $display("buffer full after %0d cycles: %0d cells held, %0d of them lost", waited, held, lost);
  endtask

  task automatic drain();
    int waited;
    all_queues();
    u_tm.deq_stored_only = 1;
    set_traffic(0, 100, u_tm.cell_ready_percent, -1, 1 << 30);
    waited = 0;
    while ((stored > 0 || outstanding() > 0) && waited < 12000) begin
      @(negedge clk_core);
      waited++;
    end
    settle();
  endtask

  function automatic int find_queue(int length, int channel);
    int start;
    int queue;
    start = random.below(512);
    for (int step = 0; step < 512; step++) begin
      queue = (start + step) % 512;
      if (queue_length(queue) == length && (channel < 0 || u_tm.tail_in_channel(queue, channel))) begin
        return queue;
      end
    end
    return -1;
  endfunction

  // sustained uniform random queues after a prefill past 2048 cells
  task automatic test_workload();
    start_run(30000.0);
    all_queues();
    measure("", 2048, 3000);
    $display("FIGURE steady_start_ns %0.0f", window_start);
    $display("FIGURE steady_end_ns %0.0f", window_end);
    report_close_requests();
    finish_run();
  endtask

  task automatic measure_fill(int fill);
    measure($sformatf("fill%0d_", fill), fill, 3000);
    if (enq_per_kcycle < 750 || deq_per_kcycle < 750) begin
      fail($sformatf("at a fill of %0d, %0d enqueues and %0d dequeues per 1000 cycles, 750 required", fill, enq_per_kcycle,
                     deq_per_kcycle));
    end
  endtask

  // rate over the fill range at the longest read latency, every cell with a single-bit error
  task automatic test_fills();
    for (int channel = 0; channel < 8; channel++) begin
      read_latency[channel] = 16;
    end
    start_run(40000.0);
    all_queues();
    single_errors(1);
    measure_fill(512);
    measure_fill(1024);
    measure_fill(2048);

    // top of the range, from a full buffer
    fill_to_capacity();
    measure_fill(3500);
    single_errors(0);
    settle();
    check_single_positions();
    finish_run();
  endtask

  task automatic single_errors(bit on);
    u_tm.error_percent = on ? 100 : 0;
    u_tm.error_single_only = on;
  endtask

  // every codeword position must have been corrected in some channel
  function automatic void check_single_positions();
    int fewest;
    int channel_count;
    int missing;
    fewest = 288;
    missing = 0;
    for (int position = 0; position < 288; position++) begin
      bit any;
      any = 0;
      for (int channel = 0; channel < 8; channel++) begin
        any = any || single_seen[channel][position];
      end
      missing += any ? 0 : 1;
    end
    for (int channel = 0; channel < 8; channel++) begin
      channel_count = 0;
      for (int position = 0; position < 288; position++) begin
        channel_count += single_seen[channel][position] ? 1 : 0;
      end
      fewest = channel_count < fewest ? channel_count : fewest;
    end
    $display("FIGURE single_error_positions_missing %0d", missing);
    $display("FIGURE single_error_positions_fewest_channel %0d", fewest);
    if (missing != 0) begin
      fail($sformatf("%0d codeword positions never carried a single-bit error", missing));
    end
  endfunction

  // one active queue, two queues of one head/tail macro, and one macro's 128 queues
  task automatic test_one_queue();
    int queue;
    start_run(30000.0);
    queue = random.below(512);
    u_tm.queue_base = queue;
    u_tm.queue_count = 1;
    u_tm.queue_stride = 4;
    measure("one_queue_", 32, 1000);
    u_tm.queue_count = 2;
    measure("two_queue_", 48, 1000);
    u_tm.queue_count = 6;
    measure("six_queue_", 96, 800);
    u_tm.queue_base = queue % 4;
    u_tm.queue_count = 128;
    measure("one_macro_", 1200, 1000);
    finish_run();
  endtask

  // one queue met by enqueue and dequeue in the same and adjacent cycles
  task automatic test_order();
    int queue;
    int other;
    int id;
    int latency;
    int location;
    int accept;
    int last;
    int worst;
    int count;
    start_run(40000.0);

    // tails given out at initialization, enqueued back to back
    for (int index = 0; index < 16; index++) begin
      u_tm.add_step(STEP_ENQUEUE, (index % 4) * 128 + index / 4);
    end
    wait_steps(2000);
    for (int index = 0; index < 16; index++) begin
      u_tm.add_step(STEP_DEQUEUE, (index % 4) * 128 + index / 4);
    end
    wait_outputs();

    // one cell for every queue, a window filled in one slowed channel, and
    // a drain, so that later cases meet slots with a previous life
    for (int queue = 0; queue < 512; queue++) begin
      u_tm.add_step(STEP_ENQUEUE, queue);
    end
    wait_steps(3000);
    settle();
    for (int round = 0; round < 3; round++) begin
      held_dequeue_round(36 + round, round);
    end
    fill_window();
    all_queues();
    set_traffic(0, 0, 100, -1, 1 << 30);

    // full windows, then requests held behind busy banks and the bus
    for (int round = 0; round < 8; round++) begin
      crowd_window((run_seed + 3 * round) % 8);
    end
    $display("FIGURE crowd_window_rounds %0d", crowd_window_rounds);
    require_rounds("crowd_window", crowd_window_rounds);
    for (int round = 0; round < 8; round++) begin
      held_read_round(round, 12 + 3 * round);
    end
    $display("FIGURE held_read_rounds %0d", held_read_rounds);
    require_rounds("held_read", held_read_rounds);
    for (int round = 0; round < 8; round++) begin
      busy_bank_round(round, 4, 7, 0, 6 + 3 * (round % 3), 2 + round);
    end
    for (int round = 0; round < 8; round++) begin
      busy_bank_round(round, 6, 15, 3, 2 + round % 5, 1 + (3 * round) % 5);
    end
    $display("FIGURE busy_bank_rounds %0d", busy_bank_rounds);
    require_rounds("busy_bank", busy_bank_rounds);

    // dequeue to READ with the link cached and the bank idle, refresh stopped
    for (int channel = 0; channel < 8; channel++) begin
      write_ref_interval(channel, 0);
    end
    wait_cycles(300);
    worst = 0;
    for (int sample = 0; sample < 8; sample++) begin
      queue = find_queue(0, -1);
      u_tm.add_step(STEP_ENQUEUE, queue);
      wait_steps(500);
      id = last_enqueued[queue];
      count = 0;
      while (!cell_location.exists(id) && count < 500) begin
        @(negedge clk_core);
        count++;
      end
      wait_cycles(48);
      location = cell_location[id];
      last = last_bank_command[location >> 9][(location >> 5) % 16];
      u_tm.add_step(STEP_DEQUEUE, queue);
      wait_outputs();
      accept = u_tm.last_deq_cycle;
      if (!cell_read_cycle.exists(id)) begin
        fail($sformatf("cell %0d was delivered without a READ", id));
      end else if (accept - last < t_rc[location >> 9]) begin
        fail($sformatf("latency sample: bank %0d of channel %0d was busy %0d cycles before the dequeue", (location >> 5) % 16, location >> 9, accept - last));
      end else begin
        latency = cell_read_cycle[id] - accept - 1;
        $display("dequeue of queue %0d accepted in cycle %0d, READ of channel %0d bank %0d %0d cycles later", queue, accept, location >> 9, (location >> 5) % 16, latency);
        if (latency > 8) begin
          fail($sformatf("READ %0d cycles after the dequeue of a cached head on an idle bank", latency));
        end
        worst = latency > worst ? latency : worst;
      end
    end
    $display("FIGURE deq_to_read_cycles %0d", worst);

    // the top entries of a full window, still without refresh
    top_entries_rounds();
    $display("FIGURE top_entry_rounds %0d", top_entry_rounds);
    if (top_entry_rounds == 0) begin
      fail("no channel had the tails for a top entries round");
    end
    for (int channel = 0; channel < 8; channel++) begin
      write_ref_interval(channel, 256);
    end

    // one to three WRITEs to other banks of the channel just ahead, so that
    // the bus holds the empty queue's WRITE back while its READ arrives
    for (int round = 0; round < 12; round++) begin
      write_then_read(1 + round / 4, round % 4);
    end
    $display("FIGURE write_ahead_rounds %0d", write_ahead_rounds);
    require_rounds("write_ahead", write_ahead_rounds);

    for (int round = 0; round < 12; round++) begin
      // same cycle: dequeue first, so empty, then the cell
      queue = find_queue(0, -1);
      u_tm.add_step(STEP_BOTH, queue);
      u_tm.add_step(STEP_DEQUEUE, queue);
      wait_outputs();

      // dequeue in the cycle after the enqueue of an empty queue
      queue = find_queue(0, -1);
      u_tm.add_step(STEP_ENQUEUE, queue);
      u_tm.add_step(STEP_DEQUEUE, queue);
      wait_outputs();

      // back-to-back dequeues, the last one empty
      queue = find_queue(0, -1);
      count = random.range(2, 6);
      for (int index = 0; index < count; index++) begin
        u_tm.add_step(STEP_ENQUEUE, queue);
      end
      for (int index = 0; index <= count; index++) begin
        u_tm.add_step(STEP_DEQUEUE, queue);
      end
      wait_outputs();

      // dequeue of one queue and enqueue of another in its head/tail macro, at offsets
      queue = find_queue(0, -1);
      other = (queue + 4) % 512;
      for (int index = 0; index < 3; index++) begin
        u_tm.add_step(STEP_ENQUEUE, queue);
        u_tm.add_step(STEP_ENQUEUE, other);
      end
      u_tm.add_step(STEP_DEQUEUE, queue);
      u_tm.add_step(STEP_ENQUEUE, other);
      u_tm.add_step(STEP_PAIR, (other << 9) | queue);
      u_tm.add_step(STEP_DEQUEUE, other);
      u_tm.add_step(STEP_IDLE, 1 + round % 3);
      u_tm.add_step(STEP_ENQUEUE, queue);
      u_tm.add_step(STEP_ENQUEUE, other);
      u_tm.add_step(STEP_DEQUEUE, queue);
      for (int index = 0; index < 8; index++) begin
        u_tm.add_step(STEP_DEQUEUE, index % 2 == 0 ? queue : other);
      end
      wait_outputs();
    end
    $display("FIGURE same_cycle_pairs %0d", u_tm.same_cycle_pairs);
    $display("FIGURE next_cycle_pairs %0d", u_tm.next_cycle_pairs);
    if (u_tm.same_cycle_pairs == 0) begin
      fail("no enqueue and dequeue of an empty queue were accepted in one cycle");
    end
    if (u_tm.next_cycle_pairs == 0) begin
      fail("no dequeue was accepted in the cycle after the enqueue of an empty queue");
    end
    finish_run();
  endtask

  function automatic void require_rounds(string name, int rounds);
    if (rounds == 0) begin
      fail($sformatf("no %s round could be set up", name));
    end
  endfunction

  int write_ahead_rounds = 0;

  task automatic write_then_read(int ahead_count, int gap);
    int channel;
    int queue;
    int ahead [$];
    int start;
    int candidate;
    channel = random.below(8);
    queue = find_queue(0, channel);
    start = random.below(512);
    for (int step = 0; step < 512 && ahead.size() < ahead_count && queue >= 0; step++) begin
      candidate = (start + step) % 512;
      if (candidate != queue && u_tm.tail_in_channel(candidate, channel)
          && ((tail_pointer[candidate] >> 5) % 16) != ((tail_pointer[queue] >> 5) % 16)) begin
        ahead.push_back(candidate);
      end
    end
    if (queue < 0 || ahead.size() < ahead_count) begin
      return;
    end
    foreach (ahead[index]) begin
      u_tm.add_step(STEP_ENQUEUE, ahead[index]);
    end
    if (gap > 0) begin
      u_tm.add_step(STEP_IDLE, gap);
    end
    u_tm.add_step(STEP_ENQUEUE, queue);
    u_tm.add_step(STEP_DEQUEUE, queue);
    wait_outputs();
    write_ahead_rounds++;
  endtask

  // With the cell output stopped, the heads of one channel are dequeued
  // until its read tags run out and the dequeue pipeline stops. A second
  // dequeue of the first queue, now empty, then waits in the port buffer,
  // and the enqueue of that queue behind it must not overtake it. The
  // enqueues in between move it to each entry of the enqueue buffer.
  task automatic held_dequeue_round(int heads, int shift);
    int counts [8];
    int channel;
    int chosen [$];
    int start;
    int queue;
    counts = '{default: 0};
    for (queue = 0; queue < 512; queue++) begin
      for (int index = 0; index < 8; index++) begin
        if (u_tm.head_in_channels(queue, 1 << index)) begin
          counts[index]++;
        end
      end
    end
    channel = 0;
    for (int index = 1; index < 8; index++) begin
      if (counts[index] > counts[channel]) begin
        channel = index;
      end
    end
    start = random.below(512);
    for (int step = 0; step < 512 && chosen.size() < heads; step++) begin
      queue = (start + step) % 512;
      if (queue_length(queue) == 1 && u_tm.head_in_channels(queue, 1 << channel)) begin
        chosen.push_back(queue);
      end
    end
    if (chosen.size() < heads) begin
      fail($sformatf("only %0d heads of single cells in channel %0d for a held dequeue", chosen.size(), channel));
      return;
    end

    u_tm.cell_ready_percent = 0;
    foreach (chosen[index]) begin
      u_tm.add_step(STEP_DEQUEUE, chosen[index]);
    end
    for (int index = 0; index < shift; index++) begin
      u_tm.add_step(STEP_ENQUEUE, chosen[1 + index]);
    end
    u_tm.add_step(STEP_DEQUEUE, chosen[0]);
    u_tm.add_step(STEP_ENQUEUE, chosen[0]);
    wait_cycles(200);
    u_tm.cell_ready_percent = 100;
    wait_outputs();

    // one cell back in every queue
    for (queue = 0; queue < 512; queue++) begin
      if (queue_length(queue) == 0) begin
        u_tm.add_step(STEP_ENQUEUE, queue);
      end
    end
    wait_steps(1000);
    settle();
  endtask

  // With one fresh cell in every queue, most head links are cached. One
  // channel is slowed and the heads there are dequeued at full rate beside
  // enqueues aimed at it, so that its window fills and the turnaround holds
  // many eligible requests at once.
  task automatic fill_window();
    int target;
    target = random.below(8);
    write_timing(target, 31, 15, 8);
    u_tm.deq_stored_only = 1;
    u_tm.enq_channel = target;
    u_tm.enq_channel_percent = 100;
    u_tm.deq_channels = 1 << target;
    u_tm.deq_channel_percent = 100;
    set_traffic(100, 100, 100, -1, 1 << 30);
    wait_cycles(400);

    // then, with every queue drained and its tail known and every channel
    // slowed, every enqueue to an empty queue followed by a dequeue of its
    // queue, so that the WRITE and READ of one slot meet in crowded windows
    set_traffic(0, 0, 100, -1, 1 << 30);
    u_tm.enq_channel = -1;
    u_tm.deq_channels = 0;
    drain();
    for (int channel = 0; channel < 8; channel++) begin
      if (channel != target) begin
        write_timing(channel, 31, 15, 8);
      end
    end
    u_tm.follow = 1;
    u_tm.enq_empty_only = 1;
    set_traffic(100, 0, 100, -1, 1 << 30);
    wait_cycles(400);
    u_tm.follow = 0;
    u_tm.enq_empty_only = 0;
    set_traffic(0, 0, 100, -1, 1 << 30);
    settle();
    for (int channel = 0; channel < 8; channel++) begin
      write_timing(channel, 10, 2, 8);
    end
  endtask

  int crowd_window_rounds = 0;

  // The empty queues whose tail lies in one channel are split in two
  // halves. One half gets a cell at the default timing. The channel is then
  // slowed and sixteen of those heads are dequeued back to back, so that its
  // window fills. The other heads follow, mixed with enqueues of the other
  // half that are each followed by a dequeue of their queue, so that the
  // WRITE and READ of one slot meet at every entry index of a full window.
  task automatic crowd_window(int channel);
    int heads [$];
    int empties [$];
    int start;
    int queue;
    bit full;
    start = random.below(512);
    for (int step = 0; step < 512; step++) begin
      queue = (start + step) % 512;
      if (u_tm.tail_in_channel(queue, channel) && queue_length(queue) == 0) begin
        empties.push_back(queue);
      end
    end

    // a round counts with sixteen heads back to back and enough requests to fill the window
    full = (empties.size() + 1) / 2 >= 16 && empties.size() >= WINDOW_ENTRIES;
    while (heads.size() < empties.size()) begin
      queue = empties.pop_front();
      heads.push_back(queue);
      u_tm.add_step(STEP_ENQUEUE, queue);
    end
    wait_steps(2000);
    settle();

    write_timing(channel, 31, 15, 8);
    for (int index = 0; index < 16 && heads.size() > 0; index++) begin
      u_tm.add_step(STEP_DEQUEUE, heads.pop_front());
    end
    while (heads.size() > 0 || empties.size() > 0) begin
      if (empties.size() > 0 && (heads.size() == 0 || random.percent(50))) begin
        queue = empties.pop_front();
        u_tm.add_step(STEP_ENQUEUE, queue);
        u_tm.add_step(STEP_DEQUEUE, queue);
      end else begin
        u_tm.add_step(STEP_DEQUEUE, heads.pop_front());
      end
    end
    wait_steps(6000);
    wait_outputs();
    settle();
    write_timing(channel, 10, 2, 8);
    if (full) begin
      crowd_window_rounds++;
    end
  endtask

  // empty queues whose tail is in the channel, by the bank of the tail
  function automatic void empty_tails(int channel, ref int bank_tails [16][$]);
    for (int queue = 0; queue < 512; queue++) begin
      if (u_tm.tail_in_channel(queue, channel) && queue_length(queue) == 0) begin
        bank_tails[(tail_pointer[queue] >> 5) % 16].push_back(queue);
      end
    end
  endfunction

  // dequeues of up to count heads, taken in turn from the given banks
  function automatic void dequeue_heads(ref int banks [$], ref int bank_tails [16][$], input int count);
    bit found;
    found = 1;
    for (int added = 0; added < count && found; ) begin
      found = 0;
      foreach (banks[index]) begin
        if (added < count && bank_tails[banks[index]].size() > 0) begin
          u_tm.add_step(STEP_DEQUEUE, bank_tails[banks[index]].pop_front());
          added++;
          found = 1;
        end
      end
    end
  endfunction

  int held_read_rounds = 0;

  // Two heads of one bank are dequeued, and four WRITEs to other banks then
  // hold the bus in the write direction. The first READ makes the bank busy
  // and the second waits behind it. Of two enqueues to that bank, the first
  // arrives while the bank is busy and the second after a gap, so that the
  // second WRITE finds its bank free and must still wait behind the READ and
  // the first WRITE.
  task automatic held_read_round(int channel, int gap);
    int bank_tails [16][$];
    int others [$];
    int bank;
    empty_tails(channel, bank_tails);
    bank = 0;
    for (int index = 1; index < 16; index++) begin
      bank = bank_tails[index].size() > bank_tails[bank].size() ? index : bank;
    end
    for (int index = 1; index < 16 && others.size() < 4; index++) begin
      if (bank_tails[(bank + index) % 16].size() > 0) begin
        others.push_back(bank_tails[(bank + index) % 16][0]);
      end
    end
    if (bank_tails[bank].size() < 4 || others.size() < 4) begin
      return;
    end

    u_tm.add_step(STEP_ENQUEUE, bank_tails[bank][0]);
    u_tm.add_step(STEP_ENQUEUE, bank_tails[bank][1]);
    wait_steps(500);
    settle();
    write_timing(channel, 31, 15, 8);
    wait_cycles(40);

    u_tm.add_step(STEP_DEQUEUE, bank_tails[bank][0]);
    u_tm.add_step(STEP_DEQUEUE, bank_tails[bank][1]);
    u_tm.add_step(STEP_IDLE, 2);
    u_tm.add_step(STEP_ENQUEUE, bank_tails[bank][2]);
    u_tm.add_step(STEP_IDLE, 2);
    foreach (others[index]) begin
      u_tm.add_step(STEP_ENQUEUE, others[index]);
    end
    u_tm.add_step(STEP_IDLE, gap);
    u_tm.add_step(STEP_ENQUEUE, bank_tails[bank][3]);
    wait_steps(500);
    wait_outputs();
    settle();
    write_timing(channel, 10, 2, 8);
    held_read_rounds++;
  endtask

  int busy_bank_rounds = 0;

  // READs to a few banks make them busy for T_RC, and more heads of those
  // banks then fill the lowest entries of the window. An empty queue whose
  // tail is in another bank is enqueued while the bus still refuses WRITEs,
  // and its WRITE takes the next entry. The dequeue of that queue follows,
  // after the given number of further heads, so that its READ lands that
  // many entries higher and finds nothing else to issue, but must still wait
  // for the WRITE of its slot.
  task automatic busy_bank_round(int channel, int bank_count, int wait_count, int between, int first_gap, int second_gap);
    int bank_tails [16][$];
    int banks [$];
    int best;
    int spare;
    int waiting;
    empty_tails(channel, bank_tails);
    for (int pick = 0; pick < bank_count; pick++) begin
      best = -1;
      for (int bank = 0; bank < 16; bank++) begin
        if (!(bank inside {banks}) && (best < 0 || bank_tails[bank].size() > bank_tails[best].size())) begin
          best = bank;
        end
      end
      banks.push_back(best);
    end
    spare = -1;
    waiting = 0;
    for (int bank = 0; bank < 16; bank++) begin
      if (bank inside {banks}) begin
        waiting += bank_tails[bank].size() - 1;
      end else if (bank_tails[bank].size() > 0) begin
        spare = bank_tails[bank][0];
      end
    end
    if (spare < 0 || waiting < wait_count + between) begin
      return;
    end

    foreach (banks[index]) begin
      foreach (bank_tails[banks[index]][entry]) begin
        u_tm.add_step(STEP_ENQUEUE, bank_tails[banks[index]][entry]);
      end
    end
    wait_steps(500);
    settle();
    write_timing(channel, 31, 15, 8);
    wait_cycles(40);

    dequeue_heads(banks, bank_tails, bank_count);
    u_tm.add_step(STEP_IDLE, first_gap);
    dequeue_heads(banks, bank_tails, wait_count);
    u_tm.add_step(STEP_IDLE, second_gap);
    u_tm.add_step(STEP_ENQUEUE, spare);
    dequeue_heads(banks, bank_tails, between);
    u_tm.add_step(STEP_DEQUEUE, spare);
    dequeue_heads(banks, bank_tails, waiting);
    wait_steps(1000);
    wait_outputs();
    settle();
    write_timing(channel, 10, 2, 8);
    busy_bank_rounds++;
  endtask

  localparam int PASSING_WRITES = 5;

  int top_entry_rounds = 0;

  // queues of each channel's round
  int top_same_bank [8][$];
  int top_passing [8][$];
  int top_heads [8][$];

  // Of the empty queues whose tail is in the channel, one bank gives the
  // waiting READ and WRITEs, three or more banks take the passing WRITEs in
  // turn, and the other banks give the READs.
  function automatic bit top_entries_queues(int channel);
    int bank_tails [16][$];
    int banks [$];
    int passing_banks;
    int passing_count;
    empty_tails(channel, bank_tails);
    for (int bank = 0; bank < 16; bank++) begin
      banks.push_back(bank);
    end
    banks.rsort(bank) with (bank_tails[bank].size());
    if (bank_tails[banks[0]].size() < 4) begin
      return 0;
    end
    top_same_bank[channel] = bank_tails[banks[0]][0 : 3];
    passing_banks = 1;
    passing_count = 0;
    while (passing_banks < 16 && (passing_banks < 4 || passing_count < PASSING_WRITES)) begin
      passing_count += bank_tails[banks[passing_banks]].size() > 1 ? 2 : bank_tails[banks[passing_banks]].size();
      passing_banks++;
    end
    for (int turn = 0; turn < 2; turn++) begin
      for (int index = 1; index < passing_banks; index++) begin
        if (bank_tails[banks[index]].size() > turn) begin
          top_passing[channel].push_back(bank_tails[banks[index]][turn]);
        end
      end
    end
    for (int index = passing_banks; index < 16; index++) begin
      foreach (bank_tails[banks[index]][entry]) begin
        top_heads[channel].push_back(bank_tails[banks[index]][entry]);
      end
    end
    if (top_passing[channel].size() < PASSING_WRITES || top_heads[channel].size() < WINDOW_ENTRIES - 5) begin
      return 0;
    end
    top_heads[channel] = top_heads[channel][0 : WINDOW_ENTRIES - 6];
    top_heads[channel].push_front(top_same_bank[channel][0]);
    return 1;
  endfunction

  // READs of heads in one channel fill all but the top two entries of its
  // window, while WRITEs to other banks keep the bus from turning towards
  // them. Two WRITEs of the bank of the first READ take the fifth and tenth
  // entries on the way, and a third takes the top entry. All three wait
  // behind that READ and must be written in enqueue order, so the top entry
  // must become younger than every waiting one when it is written. The
  // channels take their turns one after another.
  task automatic top_entries_rounds();
    bit chosen [8];
    int head_cells [8][$];
    int last_accept [8];
    int same_bank [$];
    int passing [$];
    int heads [$];
    bit held;

    // heads to read
    for (int channel = 0; channel < 8; channel++) begin
      chosen[channel] = top_entries_queues(channel);
      if (chosen[channel]) begin
        foreach (top_heads[channel][index]) begin
          u_tm.add_step(STEP_ENQUEUE, top_heads[channel][index]);
        end
      end
    end
    wait_steps(2000);
    for (int channel = 0; channel < 8; channel++) begin
      foreach (top_heads[channel][index]) begin
        head_cells[channel].push_back(last_enqueued[top_heads[channel][index]]);
      end
    end
    settle();

    // slowed channels
    for (int channel = 0; channel < 8; channel++) begin
      if (chosen[channel]) begin
        write_timing(channel, 14, 15, 8);
      end
    end
    wait_cycles(40);

    // one round a channel
    for (int channel = 0; channel < 8; channel++) begin
      if (!chosen[channel]) begin
        continue;
      end
      same_bank = top_same_bank[channel];
      passing = top_passing[channel];
      heads = top_heads[channel];

      // a passing WRITE right after each waiting one has left before the next READ arrives
      u_tm.add_step(STEP_ENQUEUE, passing.pop_front());
      u_tm.add_step(STEP_IDLE, 1);
      for (int index = 0; index < 4; index++) begin
        u_tm.add_step(STEP_DEQUEUE, heads.pop_front());
      end
      for (int waiting = 1; waiting < 3; waiting++) begin
        u_tm.add_step(STEP_IDLE, 2);
        u_tm.add_step(STEP_ENQUEUE, same_bank[waiting]);
        u_tm.add_step(STEP_ENQUEUE, passing.pop_front());
        for (int index = 0; index < 4; index++) begin
          u_tm.add_step(STEP_DEQUEUE, heads.pop_front());
        end
      end
      while (heads.size() > 0) begin
        if (heads.size() == 6) begin
          u_tm.add_step(STEP_ENQUEUE, passing.pop_front());
        end
        u_tm.add_step(STEP_DEQUEUE, heads.pop_front());
      end
      u_tm.add_step(STEP_IDLE, 2);
      u_tm.add_step(STEP_ENQUEUE, same_bank[3]);
      u_tm.add_step(STEP_ENQUEUE, passing.pop_front());
      wait_steps(1000);
      last_accept[channel] = cell_accept_cycle[last_enqueued[same_bank[3]]];
    end
    wait_outputs();
    settle();
    for (int channel = 0; channel < 8; channel++) begin
      if (chosen[channel]) begin
        write_timing(channel, 10, 2, 8);
      end
    end

    // every READ still held when the last WRITE arrived, six cycles after its acceptance
    for (int channel = 0; channel < 8; channel++) begin
      if (!chosen[channel]) begin
        continue;
      end
      held = 1;
      foreach (head_cells[channel][index]) begin
        if (!cell_read_cycle.exists(head_cells[channel][index]) || cell_read_cycle[head_cells[channel][index]] <= last_accept[channel] + 6) begin
          held = 0;
        end
      end
      if (!held) begin
        fail($sformatf("top entries round in channel %0d: a READ left before the last WRITE reached the window", channel));
      end
      top_entry_rounds++;
    end
  endtask

  // buffer full, link-cache misses and one slowed channel
  task automatic test_full();
    int earlier;
    int queue;
    int channel;
    int attempts;
    int hits;
    int cells_in;
    int phase_start;
    int waited;
    for (int index = 0; index < 8; index++) begin
      read_latency[index] = 16;
    end
    start_run(70000.0);
    single_errors(1);

    fill_to_capacity();
    earlier = u_tm.enq_count;
    queue = find_queue(7, -1);
    for (int length = 1; queue < 0 && length < 40; length++) begin
      queue = find_queue(length, -1);
    end
    u_tm.force_dequeue(queue);
    wait_cycles(300);
    if (u_tm.enq_count - earlier != 1) begin
      fail($sformatf("%0d enqueues accepted after one dequeue of a full buffer", u_tm.enq_count - earlier));
    end

    // dequeue-heavy with back-to-back runs, most heads in one channel
    u_tm.deq_stored_only = 1;
    u_tm.deq_run_percent = 30;
    u_tm.deq_run_length = 4;
    u_tm.deq_channels = 1 << random.below(8);
    u_tm.deq_channel_percent = 50;
    set_traffic(40, 100, 90, -1, CAPACITY);
    earlier = u_tm.cell_count;
    wait_cycles(800);
    $display("FIGURE channel_heavy_deq_per_kcycle %0d", (u_tm.cell_count - earlier) * 1000 / 800);

    // heads in the four channels of one reorder bank, so that columns and partitions contend
    u_tm.deq_run_percent = 0;
    u_tm.deq_channels = random.percent(50) ? 8'h33 : 8'hCC;
    u_tm.deq_channel_percent = 100;
    set_traffic(60, 100, 100, -1, CAPACITY);
    earlier = u_tm.cell_count;
    wait_cycles(800);
    $display("FIGURE bank_heavy_deq_per_kcycle %0d", (u_tm.cell_count - earlier) * 1000 / 800);
    u_tm.deq_channels = 0;
    settle();

    // a parked dequeue is not answered by an enqueue accepted after it
    for (int round = 0; round < 6; round++) begin
      queue = -1;
      for (int length = 2; queue < 0 && length < 40; length++) begin
        queue = find_queue(length, -1);
      end
      if (queue >= 0) begin
        for (int index = 1; index < queue_length(queue); index++) begin
          u_tm.add_step(STEP_DEQUEUE, queue);
        end
        u_tm.add_step(STEP_DEQUEUE, queue);
        u_tm.add_step(STEP_DEQUEUE, queue);
        u_tm.add_step(STEP_ENQUEUE, queue);
        u_tm.add_step(STEP_DEQUEUE, queue);
        wait_outputs();
      end
    end

    // one channel slowed until its write buffer and window fill
    settle();
    channel = random.below(8);
    write_timing(channel, 31, 15, 8);
    u_tm.enq_channel = channel;
    u_tm.enq_channel_percent = 70;
    u_tm.deq_channels = 1 << channel;
    u_tm.deq_channel_percent = 30;
    set_traffic(100, 100, 80, 2000, 3300);
    earlier = u_tm.next_cycle_pairs;
    cells_in = u_tm.enq_count;
    phase_start = cycle;
    attempts = 0;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(200);
      slow_channel_round(channel, attempts);
      set_traffic(100, 100, 80, 2000, 3300);
    end
    hits = u_tm.next_cycle_pairs - earlier;
    $display("FIGURE slow_channel_enq_per_kcycle %0d", (u_tm.enq_count - cells_in) * 1000 / (cycle - phase_start));
    $display("FIGURE slow_channel_cases %0d", hits);
    if (attempts == 0 || hits == 0) begin
      fail($sformatf("slowed channel %0d: %0d queues emptied with their tail there, %0d dequeued in the cycle after their enqueue", channel, attempts, hits));
    end
    u_tm.enq_channel = -1;
    u_tm.deq_channels = 0;
    settle();

    // every channel slowed; a READ makes the bank of an empty queue's tail
    // busy, so that the queue's WRITE and the READ of the same slot wait
    // together in the window behind a varying number of other requests
    for (int other = 0; other < 8; other++) begin
      write_timing(other, 31, 15, 8);
    end
    earlier = u_tm.next_cycle_pairs;
    attempts = 0;
    for (int round = 0; round < 16; round++) begin
      bank_hazard_round(round % 8, random.below(6), attempts);
    end
    $display("FIGURE bank_hazard_rounds %0d", attempts);
    $display("FIGURE bank_hazard_next_cycle %0d", u_tm.next_cycle_pairs - earlier);
    if (attempts < 8) begin
      fail($sformatf("only %0d bank hazard cases could be set up", attempts));
    end


    // the same under load: 64 queues drained, then every enqueue to them
    // followed by a dequeue of its queue, so that each cell's WRITE and READ
    // meet in a window that other such pairs keep busy
    u_tm.queue_base = random.below(512);
    u_tm.queue_count = 64;
    u_tm.deq_stored_only = 1;
    set_traffic(0, 100, 100, -1, 1 << 30);
    waited = 0;
    while (waited < 3000 && queue_set_stored() > 0) begin
      @(negedge clk_core);
      waited++;
    end
    u_tm.deq_percent = 0;
    wait_outputs();
    earlier = u_tm.next_cycle_pairs;
    u_tm.follow = 1;
    set_traffic(100, 0, 100, -1, 1 << 30);
    wait_cycles(1000);
    $display("FIGURE follow_hazard_pairs %0d", u_tm.next_cycle_pairs - earlier);
    u_tm.follow = 0;
    all_queues();
    settle();
    for (int other = 0; other < 8; other++) begin
      write_timing(other, 10, 2, 8);
    end
    single_errors(0);
    check_single_positions();

    // output stall rounds at read latency 16
    check_settled();
    restart_block();
    output_stall_phase();
    finish_run();
  endtask

  function automatic int queue_set_stored();
    int total;
    total = 0;
    for (int index = 0; index < u_tm.queue_count; index++) begin
      total += queue_length(u_tm.queue_from_set(index));
    end
    return total;
  endfunction

  task automatic bank_hazard_round(int channel, int others, inout int attempts);
    int queue;
    int blocker;
    int start;
    int head;
    int bank;
    queue = find_queue(0, channel);
    if (queue < 0) begin
      for (int length = 1; queue < 0 && length < 8; length++) begin
        queue = find_queue(length, channel);
      end
      for (int index = queue_length(queue); queue >= 0 && index > 0; index--) begin
        u_tm.add_step(STEP_DEQUEUE, queue);
      end
      wait_outputs();
    end
    if (queue < 0) begin
      return;
    end
    bank = (tail_pointer[queue] >> 5) % 16;
    blocker = -1;
    start = random.below(512);
    for (int step = 0; step < 512 && blocker < 0; step++) begin
      head = head_cell((start + step) % 512);
      if (head != NO_CELL && cell_location.exists(head) && (cell_location[head] >> 5) == (channel << 4 | bank)) begin
        blocker = (start + step) % 512;
      end
    end
    if (blocker < 0) begin
      return;
    end
    u_tm.add_step(STEP_DEQUEUE, blocker);
    count_steps_into(channel, queue, others);
    u_tm.add_step(STEP_ENQUEUE, queue);
    u_tm.add_step(STEP_DEQUEUE, queue);
    wait_outputs();
    attempts++;
  endtask

  // empty a queue whose tail is in the channel, send WRITEs ahead into that
  // channel, then enqueue the queue and dequeue it in the next cycle
  task automatic slow_channel_round(int channel, inout int attempts);
    int queue;
    queue = -1;
    for (int length = 0; queue < 0 && length < 8; length++) begin
      queue = find_queue(length, channel);
    end
    if (queue >= 0) begin
      u_tm.enq_percent = 0;
      u_tm.deq_percent = 0;
      for (int index = queue_length(queue); index > 0; index--) begin
        u_tm.add_step(STEP_DEQUEUE, queue);
      end
      count_steps_into(channel, queue, 12);
      u_tm.add_step(STEP_ENQUEUE, queue);
      u_tm.add_step(STEP_DEQUEUE, queue);
      wait_steps(3000);
      attempts++;
    end
  endtask

  // enqueues into one channel ahead of the directed case
  task automatic count_steps_into(int channel, int keep, int count);
    int added;
    int start;
    int queue;
    added = 0;
    start = random.below(512);
    for (int step = 0; step < 512 && added < count; step++) begin
      queue = (start + step) % 512;
      if (queue != keep && u_tm.tail_in_channel(queue, channel)) begin
        u_tm.add_step(STEP_ENQUEUE, queue);
        added++;
      end
    end
  endtask

  // corrected and uncorrectable bursts, truncation and the slots it loses
  task automatic test_errors();
    logic [31:0] value;
    bit error;
    bit known;
    int waited;
    int before_rounds;
    start_run(70000.0);
    all_queues();
    u_tm.error_percent = 6;
    set_traffic(100, 0, 100, -1, 2000);
    waited = 0;
    while (stored < 2000 && waited < 6000) begin
      @(negedge clk_core);
      waited++;
    end
    u_tm.error_percent = 0;
    set_traffic(0, 0, 100, -1, 1 << 30);
    wait_cycles(20);

    u_tm.deq_run_percent = 20;
    u_tm.deq_run_length = 3;
    u_tm.cell_ready_percent = 85;
    drain();
    u_tm.deq_run_percent = 0;
    for (int queue = 0; queue < 512; queue++) begin
      if (doubt[queue]) begin
        u_tm.add_step(STEP_DEQUEUE, queue);
      end
    end
    wait_outputs();
    settle();
    $display("FIGURE corrected_reads %0d", corrected_reads);
    $display("FIGURE uncorrectable_reads %0d", uncorrectable_reads);
    $display("FIGURE truncations %0d", truncations);
    $display("FIGURE undecided_truncations %0d", quiet_doubts);
    $display("FIGURE lost_cells %0d", lost);
    check_counters();
    if (corrected_reads == 0 || uncorrectable_reads == 0) begin
      fail("no corrected or no uncorrectable burst was read");
    end
    if (truncations == 0) begin
      fail("no truncation was seen at the ports");
    end
    register_read(REG_TRUNC_QUEUE, value, error);
    known = truncations == 0 && quiet_doubts == 0 && value == 0;
    foreach (truncated_queues[index]) begin
      known = known || value == 32'(truncated_queues[index]);
    end
    foreach (quiet_queues[index]) begin
      known = known || value == 32'(quiet_queues[index]);
    end
    if (error || !known) begin
      fail($sformatf("TRUNC_QUEUE %0d is no queue that was truncated", value));
    end

    // truncations while the queue's head/tail word is still cached, the
    // second with enqueues of the other queues of its macro alongside
    before_rounds = truncations;
    for (int round = 0; round < 2; round++) begin
      truncate_cached(round > 0);
    end
    $display("FIGURE truncations_after_cached_rounds %0d", truncations - before_rounds);

    // lost slots stay out of the pools until reset
    fill_to_capacity();
    lane_faults();
    clear_counters();
    pulse_rst_n();
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(20);
    expect_register(REG_LANE_ERRORS, 0);

    // lane 0 loses a first beat
    check_settled();
    restart_block();
    lane_first_beat_phase();
    finish_run();
  endtask

  // Every counter is non-zero here and no READ is in flight. Each write
  // clears its own counter only, and STATUS.TRUNCATED falls with the
  // TRUNC_COUNT write alone, so that write comes last.
  task automatic clear_counters();
    logic [11:0] counters [4];
    string names [4];
    logic [31:0] values [4];
    logic [31:0] status;
    logic [31:0] trunc_queue;
    logic [31:0] value;
    bit error;
    counters = '{REG_CORRECTED, REG_UNCORRECTABLE, REG_LANE_ERRORS, REG_TRUNC_COUNT};
    names = '{"CORRECTED", "UNCORRECTABLE", "LANE_ERRORS", "TRUNC_COUNT"};

    // values before the clears
    foreach (counters[index]) begin
      register_read(counters[index], values[index], error);
      if (error || values[index] === 32'd0 || $isunknown(values[index])) begin
        fail($sformatf("%s reads %08h (slverr %0b) before its clear, a non-zero value is needed", names[index], values[index], error));
      end
    end
    register_read(REG_STATUS, status, error);
    if (error || status !== 32'd3) begin
      fail($sformatf("STATUS reads %08h before the counter clears, expected 00000003", status));
    end
    register_read(REG_TRUNC_QUEUE, trunc_queue, error);

    foreach (counters[cleared]) begin
      register_write(counters[cleared], random.next());
      values[cleared] = 0;
      if (counters[cleared] == REG_TRUNC_COUNT) begin
        status = 32'd1;
      end
      foreach (counters[index]) begin
        register_read(counters[index], value, error);
        if (error || value !== values[index]) begin
          fail($sformatf("after the write of %s, %s reads %08h, expected %08h", names[cleared], names[index], value, values[index]));
        end
      end
      register_read(REG_STATUS, value, error);
      if (error || value !== status) begin
        fail($sformatf("after the write of %s, STATUS reads %08h, expected %08h", names[cleared], value, status));
      end
      register_read(REG_TRUNC_QUEUE, value, error);
      if (error || value !== trunc_queue) begin
        fail($sformatf("after the write of %s, TRUNC_QUEUE reads %08h, expected %08h", names[cleared], value, trunc_queue));
      end
    end
  endtask

  // lane 1 of each channel in turn loses the last beat of a burst, which
  // leaves the channel's lanes a beat apart until reset; the specification
  // gives only the counter, so a cell read from such lanes may come out
  // flagged as an error, or correct, or not at all
  task automatic lane_faults();
    logic [31:0] earlier;
    logic [31:0] value;
    bit error;
    int queue;
    int start;
    bit used [512];
    used = '{default: 0};
    register_read(REG_LANE_ERRORS, earlier, error);
    for (int channel = 0; channel < 8; channel++) begin
      lane_fault[channel] = 1;
      start = random.below(512);
      for (int step = 0, found = 0; step < 512 && found < 2; step++) begin
        queue = (start + step) % 512;
        // a queue used once may have been truncated behind a spoiled cell
        if (!used[queue] && u_tm.head_in_channels(queue, 1 << channel) && !(u_tm.enq_pending && queue == u_tm.enq_pending_queue)) begin
          // the buffer is full and an enqueue waits, so the dequeue goes beside it
          u_tm.force_dequeue(queue);
          used[queue] = 1;
          found++;
          while (u_tm.deq_pending) begin
            @(negedge clk_core);
          end
        end
      end
      wait_cycles(250);
      register_read(REG_LANE_ERRORS, value, error);
      if (error || value <= earlier) begin
        fail($sformatf("channel %0d: LANE_ERRORS stayed at %0d after lane 1 lost a beat", channel, value));
      end
      earlier = value;
    end
    $display("FIGURE lane_errors %0d", earlier);
  endtask

  // a failed head whose link was evicted, dequeued with its queue kept busy
  task automatic truncate_cached(bit macro_traffic);
    int queue;
    int seen;
    int waited;
    logic [31:0] count_before;
    logic [31:0] value;
    bit error;
    int target;
    queue = find_queue(0, -1);
    seen = truncations;
    register_read(REG_TRUNC_COUNT, count_before, error);
    for (int index = 0; index < 6; index++) begin
      u_tm.add_step(STEP_ENQUEUE, queue);
    end
    wait_steps(1000);
    plan_error(queue_cells[queue][0], ERROR_DOUBLE);
    u_tm.queue_base = queue + 1;
    u_tm.queue_count = 511;
    target = stored + 1400;
    set_traffic(100, 0, 100, -1, target);
    waited = 0;
    while (stored < target && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    set_traffic(0, 0, 100, -1, 1 << 30);
    wait_outputs();
    if (macro_traffic) begin
      u_tm.queue_base = (queue + 4) % 512;
      u_tm.queue_stride = 4;
      u_tm.queue_count = 127;
      set_traffic(100, 0, 100, -1, 1 << 30);
    end
    for (int index = 0; index < 7; index++) begin
      u_tm.add_step(STEP_DEQUEUE, queue);
    end
    wait_steps(2000);
    set_traffic(0, 0, 100, -1, 1 << 30);
    wait_outputs();

    // cells were behind the failed head, so the outputs decide and TRUNC_COUNT must agree
    register_read(REG_TRUNC_COUNT, value, error);
    if (error || value - count_before != 32'(truncations - seen)) begin
      fail($sformatf("queue %0d: TRUNC_COUNT went from %0d to %0d, truncations seen at the ports %0d", queue, count_before, value, truncations - seen));
    end
    if (truncations != seen) begin
      expect_register(REG_TRUNC_QUEUE, 32'(queue));
    end
    all_queues();
  endtask

  // refresh bound under load with short intervals
  task automatic test_refresh();
    int worst;
    start_run(30000.0);
    for (int channel = 0; channel < 6; channel++) begin
      write_ref_interval(channel, 32);
    end
    write_ref_interval(6, 20);
    write_ref_interval(7, 0);
    wait_cycles(300);
    for (int channel = 0; channel < 8; channel++) begin
      max_refresh_gap[channel] = 0;
    end
    all_queues();
    u_tm.deq_stored_only = 1;
    set_traffic(100, 100, 90, 600, 900);
    wait_cycles(1500);
    settle();
    write_ref_interval(7, 48);
    set_traffic(100, 100, 90, 600, 900);
    wait_cycles(1000);
    settle();
    worst = 0;
    for (int channel = 0; channel < 6; channel++) begin
      worst = max_refresh_gap[channel] > worst ? max_refresh_gap[channel] : worst;
    end
    $display("FIGURE refresh_gap_interval32 %0d", worst);
    $display("FIGURE refresh_gap_interval20 %0d", max_refresh_gap[6]);
    finish_run();
  endtask

  // reads of registers while traffic runs
  bit background_stop = 0;
  bit background_done = 0;

  task automatic background_reads();
    int channel;
    while (!background_stop) begin
      channel = random.below(8);
      case (random.below(4))
        0: expect_register(REG_ID, ID_VALUE);
        1: expect_register(channel_register(channel, REG_TIMING), timing_value(t_rc[channel], t_ta[channel], t_wl[channel]));
        2: expect_register(channel_register(channel, REG_BASE), 32'(base[channel]));
        default: expect_register(channel_register(channel, REG_REF_INTERVAL), 32'(ref_interval[channel]));
      endcase
    end
    background_done = 1;
  endtask

  task automatic expect_reset_values();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 32'd1);
    expect_register(REG_CORRECTED, 0);
    expect_register(REG_UNCORRECTABLE, 0);
    expect_register(REG_TRUNC_COUNT, 0);
    expect_register(REG_TRUNC_QUEUE, 0);
    expect_register(REG_LANE_ERRORS, 0);
    for (int channel = 0; channel < 8; channel++) begin
      expect_register(channel_register(channel, REG_TIMING), TIMING_RESET);
      expect_register(channel_register(channel, REG_BASE), 0);
      expect_register(channel_register(channel, REG_REF_INTERVAL), REF_INTERVAL_RESET);
    end
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped [$];
    start_run(160000.0);

    expect_reset_values();

    // bits 1:0 of the address are ignored
    expect_register(12'h001, ID_VALUE);
    expect_register(12'h003, ID_VALUE);
    expect_register(channel_register(5, REG_REF_INTERVAL) | 12'h002, REF_INTERVAL_RESET);

    // unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h10C, 12'h110, 12'h11C, 12'h1EC, 12'h1F0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      u_apb.transfer(1'b0, unmapped[index], random.next());
      if (u_apb.aborted || !u_apb.error || u_apb.read_data !== 0) begin
        fail($sformatf("read of unmapped %03h: slverr %0b data %08h", unmapped[index], u_apb.error, u_apb.read_data));
      end
      u_apb.transfer(1'b1, unmapped[index], 32'hFFFFFFFF);
      if (u_apb.aborted || !u_apb.error) begin
        fail($sformatf("write of unmapped %03h completed without slverr", unmapped[index]));
      end
    end

    // the unmapped writes changed no register
    expect_reset_values();

    // transfers back to back, writes then reads of every REF_INTERVAL
    for (int channel = 0; channel < 8; channel++) begin
      u_apb.sequence_write.push_back(1'b1);
      u_apb.sequence_address.push_back(channel_register(channel, REG_REF_INTERVAL));
      u_apb.sequence_wdata.push_back(32'(300 + channel));
      note_ref_interval(channel, 300 + channel);
    end
    for (int index = 0; index < 10; index++) begin
      u_apb.sequence_write.push_back(1'b0);
      u_apb.sequence_address.push_back(index < 8 ? channel_register(index, REG_REF_INTERVAL) : REG_ID);
      u_apb.sequence_wdata.push_back(32'd0);
    end
    u_apb.run_sequence();
    for (int index = 0; index < 18; index++) begin
      if (u_apb.sequence_error[index] !== 1'b0 || (index >= 8 && u_apb.sequence_rdata[index] !== (index < 16 ? 32'(300 + index - 8) : ID_VALUE))) begin
        fail($sformatf("back-to-back APB transfer %0d: slverr %b data %08h", index, u_apb.sequence_error[index], u_apb.sequence_rdata[index]));
      end
    end

    // read-only registers ignore writes
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'hFFFFFFFF);
    register_write(REG_TRUNC_QUEUE, 32'h1FF);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 32'd1);
    expect_register(REG_TRUNC_QUEUE, 0);

    // counters clear on any write
    register_write(REG_CORRECTED, 32'h12345678);
    register_write(REG_UNCORRECTABLE, 32'hFFFFFFFF);
    register_write(REG_TRUNC_COUNT, 32'h1);
    register_write(REG_LANE_ERRORS, 32'h55);
    expect_register(REG_CORRECTED, 0);
    expect_register(REG_UNCORRECTABLE, 0);
    expect_register(REG_TRUNC_COUNT, 0);
    expect_register(REG_LANE_ERRORS, 0);

    // channel registers keep their fields only; refresh is not judged while
    // these values are in, and a core reset restores every register
    for (int channel = 0; channel < 8; channel++) begin
      ref_interval[channel] = -1;
      register_write(channel_register(channel, REG_TIMING), 32'hFFFFFFFF);
      register_write(channel_register(channel, REG_BASE), 32'hFFFFFFFF);
      register_write(channel_register(channel, REG_REF_INTERVAL), 32'hFFFFFFFF);
    end
    for (int channel = 0; channel < 8; channel++) begin
      expect_register(channel_register(channel, REG_TIMING), 32'h001F0F1F);
      expect_register(channel_register(channel, REG_BASE), 32'h000FFFFF);
      expect_register(channel_register(channel, REG_REF_INTERVAL), 32'h0000FFFF);
    end
    for (int channel = 0; channel < 8; channel++) begin
      register_write(channel_register(channel, REG_TIMING), 32'h0);
      register_write(channel_register(channel, REG_BASE), 32'hFFF00000);
      expect_register(channel_register(channel, REG_TIMING), 32'h0);
      expect_register(channel_register(channel, REG_BASE), 32'h0);
    end
    pulse_rst_n();
    poll_through_init(rst_fall_time);
    wait_ready(INIT_LIMIT + 50);
    for (int channel = 0; channel < 8; channel++) begin
      expect_register(channel_register(channel, REG_TIMING), TIMING_RESET);
      expect_register(channel_register(channel, REG_BASE), 0);
      expect_register(channel_register(channel, REG_REF_INTERVAL), REF_INTERVAL_RESET);
    end

    // traffic under random timing and base values, with reads alongside
    for (int channel = 0; channel < 8; channel++) begin
      t_rc[channel] = random.range(4, 31);
      random_timing(channel, 15);
      write_base(channel, channel == 0 ? 32'hFFFF0 : random.below(1 << 20));
      write_ref_interval(channel, random.range(40, 400));
    end
    all_queues();
    u_tm.deq_stored_only = 0;
    u_tm.queue_count = 256;
    set_traffic(70, 70, 70, 200, 600);
    background_stop = 0;
    background_done = 0;
    fork
      background_reads();
    join_none
    wait_cycles(1000);
    background_stop = 1;
    settle();
    wait (background_done);
    for (int channel = 0; channel < 8; channel++) begin
      expect_register(channel_register(channel, REG_TIMING), timing_value(t_rc[channel], t_ta[channel], t_wl[channel]));
      expect_register(channel_register(channel, REG_BASE), 32'(base[channel]));
      expect_register(channel_register(channel, REG_REF_INTERVAL), 32'(ref_interval[channel]));
    end
    tester_clock_phase();
    finish_run();
  endtask

  // test_mode with scan_en low: scan_clk, at the tester's 10 ns, clocks the
  // core and the APB slave, and rst_n reaches the logic without its
  // synchronizers. Every clock port carries that one waveform, and the
  // switch is made while all of them are low.
  task automatic tester_clock_phase();
    int cells_before;
    settle();
    @(negedge clk_core);
    #0.1;
    test_mode = 1'b1;
    tester_clocks = 1;
    core_period = 10.0;
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(30);
    rst_n = 1'b1;
    u_tm.queue_count = 512;
    u_tm.deq_stored_only = 0;
    set_traffic(100, 100, 100, -1, 150);
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(2);
    check_first_transfers();
    expect_register(REG_ID, ID_VALUE);
    expect_register(channel_register(5, REG_TIMING), TIMING_RESET);
    cells_before = u_tm.cell_count;
    wait_cycles(200);
    $display("FIGURE tester_clock_cells %0d", u_tm.cell_count - cells_before);
    if (u_tm.cell_count == cells_before) begin
      fail("no cell came out under scan_clk in test_mode");
    end

    // Minimum resets in mid-traffic, each one cycle after a WRITE of the
    // next channel. Dequeues stay off, because a READ burst still in flight
    // would reach the lanes after so short a reset.
    settle();
    for (int channel = 0; channel < 8; channel++) begin
      tester_reset_after_write(channel);
    end

    // resets of the test_mode minimum with READs in flight, one channel of each row at a time
    for (int channel = 0; channel < 4; channel++) begin
      tester_reset_in_reads(channel, channel + 4);
    end
    $display("FIGURE tester_reset_beats_min %0d", tester_beats_min);
    $display("FIGURE tester_reset_beats %0d", tester_beats_total);
    drain();
  endtask

  // a READ already sampled by the memory whose burst has not begun
  function automatic bit read_due(int age, int channel);
    return age >= 1 && age <= read_latency[channel] - 3;
  endfunction

  int tester_beats_min = 1 << 30;
  int tester_beats_total = 0;

  // Dequeues of heads in two channels run until the fall, so bursts of
  // their READs reach the lanes while rst_n is low. The lanes leave reset
  // with rst_n itself, so these beats must end inside the reset and vanish.
  task automatic tester_reset_in_reads(int north, int south);
    int channels [2];
    int last_read [2];
    int beats_before [2];
    int beats;
    int waited;
    int lost_queue;
    int fall_cycle;
    realtime fall;
    channels = '{north, south};

    // cells to dequeue, so that heads of both channels are written
    u_tm.deq_stored_only = 1;
    u_tm.deq_channels = 0;
    set_traffic(100, 0, 100, -1, 1 << 30);
    wait_cycles(96);

    // heads of the two channels only, until both have a READ whose burst has not begun
    u_tm.deq_channels = (1 << north) | (1 << south);
    u_tm.deq_channel_percent = 100;
    set_traffic(100, 100, 100, -1, 1 << 30);
    wait_cycles(random.below(8));
    last_read = '{-1000, -1000};
    waited = 0;
    while ((!read_due(cycle - last_read[0], north) || !read_due(cycle - last_read[1], south)) && waited < 2000) begin
      @(negedge clk_core);
      waited++;
      for (int index = 0; index < 2; index++) begin
        if (ca_cmd[channels[index]] === CMD_READ) begin
          last_read[index] = cycle;
        end
      end
    end
    if (waited >= 2000) begin
      fail($sformatf("no READs in flight on channels %0d and %0d together under scan_clk", north, south));
    end

    // a queue whose dequeued cell is still in flight, dequeued again after the reset
    lost_queue = random.below(512);
    for (int index = due_queue.size() - 1; index >= 0; index--) begin
      if (due_cell[index] != NO_CELL) begin
        lost_queue = due_queue[index];
        break;
      end
    end

    for (int index = 0; index < 2; index++) begin
      beats_before[index] = reset_beats[channels[index]][0] + reset_beats[channels[index]][1];
    end
    u_tm.deq_percent = 0;
    u_tm.deq_channels = 0;
    fall = $realtime;
    fall_cycle = cycle;
    fork
      begin
        rst_n = 1'b0;
        #(TEST_MODE_RESET_CYCLES * core_period);
        rst_n = 1'b1;
        u_tm.force_dequeue(lost_queue);
        wait_ready(INIT_LIMIT + 50);
      end
      poll_through_init(fall);
    join
    wait_cycles(2);
    check_first_transfers();
    while (u_tm.deq_pending) begin
      @(negedge clk_core);
    end
    u_tm.force_dequeue(lost_queue);

    for (int index = 0; index < 2; index++) begin
      beats = reset_beats[channels[index]][0] + reset_beats[channels[index]][1] - beats_before[index];
      $display("test_mode reset of %0d cycles on channel %0d: last READ %0d cycles before the fall, read latency %0d, %0d beats during the reset",
               TEST_MODE_RESET_CYCLES, channels[index], fall_cycle - last_read[index], read_latency[channels[index]], beats);
      tester_beats_min = beats < tester_beats_min ? beats : tester_beats_min;
      tester_beats_total += beats;
      if (beats == 0) begin
        fail($sformatf("no read beat reached channel %0d during the test_mode reset", channels[index]));
      end
    end

    // traffic after the reset, against the model
    set_traffic(100, 60, 100, -1, 1 << 30);
    wait_cycles(150);
  endtask

  // Under scan_clk the 30 ns reset lasts three cycles, fewer than the 18
  // stages of the write delay line, so a WRITE issued just before it must
  // not reach the lanes after it.
  task automatic tester_reset_after_write(int channel);
    int waited;
    int queue;
    set_traffic(100, 0, 100, -1, 1 << 30);
    waited = 0;
    while (ca_cmd[channel] !== CMD_WRITE && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("no WRITE on channel %0d under scan_clk", channel));
    end
    pulse_rst_n();
    queue = random.below(512);
    u_tm.force_dequeue(queue);
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(2);
    check_first_transfers();
    wait_cycles(20);
  endtask

  // STATUS reads from a core reset until the first one without slverr
  task automatic poll_through_init(realtime fall_time);
    bit done;
    int polls;
    realtime started;
    done = 0;
    polls = 0;
    while (!done && polls < 600) begin
      started = $realtime;
      u_apb.transfer(1'b0, REG_STATUS, random.next());
      polls++;
      if (u_apb.aborted) begin
        fail("STATUS read aborted during a core reset");
      end else if (u_apb.error) begin
        // the slave's own presetn synchronizer may add wait states just after presetn rises
        if (u_apb.wait_states != 0 && started > fall_time + 15.0 && started > presetn_rise_time + 15.0) begin
          fail($sformatf("APB transfer started %0.1f ns after rst_n fell, %0.1f ns after it rose, took %0d wait states before slverr",
                         started - fall_time, started - rst_rise_time, u_apb.wait_states));
        end
      end else begin
        if (started > fall_time + 15.0 && u_apb.read_data !== 32'd1) begin
          fail($sformatf("first STATUS read after a core reset without slverr returned %08h", u_apb.read_data));
        end
        done = 1;
      end
    end
    if (!done) begin
      fail("APB transfers still end with slverr long after the core reset");
    end else if ($realtime - rst_rise_time > (INIT_LIMIT + 2) * core_period + 40.0) begin
      fail($sformatf("APB answered normally only %0.1f ns after rst_n rose", $realtime - rst_rise_time));
    end
  endtask

  task automatic check_first_transfers();
    if (!u_tm.enq_first_taken || !u_tm.deq_first_taken) begin
      fail("the first ready cycle after initialization carried no enqueue or no dequeue");
    end
  endtask

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic test_resets();
    realtime fall;
    start_run(50000.0);
    all_queues();
    u_tm.deq_stored_only = 0;
    set_traffic(100, 100, 80, 300, 700);
    wait_cycles(400);

    // rst_n alone in mid-traffic, with APB reads through reset and initialization
    #(random.fraction() * core_period);
    fall = $realtime;
    fork
      pulse_rst_n();
      poll_through_init(fall);
    join
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(2);
    check_first_transfers();
    expect_register(REG_ID, ID_VALUE);
    wait_cycles(300);

    // presetn alone in mid-traffic: traffic goes on, a transfer in the first cycle after it works
    @(posedge pclk);
    #(0.5 + 4.0 * random.fraction());
    presetn = 1'b0;
    fork
      u_apb.probe_in_reset(4);
      #(RESET_NS);
    join
    presetn = 1'b1;
    expect_register(REG_ID, ID_VALUE);
    write_ref_interval(3, 200);
    expect_register(channel_register(3, REG_REF_INTERVAL), 200);
    wait_cycles(300);

    // both together
    #(random.fraction() * core_period);
    fall = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    poll_through_init(fall);
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(2);
    check_first_transfers();
    expect_register(channel_register(3, REG_REF_INTERVAL), REF_INTERVAL_RESET);
    wait_cycles(300);

    // rst_n again while initialization runs
    pulse_rst_n();
    wait_cycles(200 + random.below(300));
    fall = $realtime;
    fork
      pulse_rst_n();
      poll_through_init(fall);
    join
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(2);
    check_first_transfers();
    wait_cycles(300);

    // rst_n falls across the clk_core cycle
    check_settled();
    u_tm.cell_ready_percent = 100;
    reset_edges_phase();
    finish_run();
  endtask

  function automatic int address_channel(logic [11:0] address);
    return (int'(address) - 256) / 32;
  endfunction

  // traffic still in flight when the last reset of a bridge transfer fell
  int fall_outputs_owed = 0;
  int fall_cells_unwritten = 0;

  // each reset at each pclk cycle of a bridge transfer
  task automatic reset_in_transfer(bit core, bit is_write, logic [11:0] address, int offset, logic [31:0] old_value, logic [31:0] new_value, logic [31:0] reset_value);
    realtime fall;
    if (is_write && address[11:8] == 4'h1 && address[4:2] == 3'(REG_REF_INTERVAL)) begin
      note_ref_interval(address_channel(address), new_value > old_value ? new_value : old_value);
    end
    fork
      u_apb.transfer(is_write, address, new_value);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(0.3 + 4.2 * random.fraction());
        fall = $realtime;
        fall_outputs_owed = outstanding();
        fall_cells_unwritten = unwritten;
        if (core) begin
          rst_n = 1'b0;
        end else begin
          presetn = 1'b0;
        end
        #(RESET_NS);
        if (core) begin
          rst_n = 1'b1;
        end else begin
          presetn = 1'b1;
        end
      end
    join
    if (core) begin
      poll_through_init(fall);
      wait_ready(INIT_LIMIT + 50);
      expect_register(address, is_write ? reset_value : ID_VALUE);
    end else begin
      // a transfer that starts in the first cycle after presetn
      u_apb.transfer(1'b0, address, random.next());
      if (u_apb.aborted || u_apb.error) begin
        fail($sformatf("read of %03h right after presetn: slverr %0b", address, u_apb.error));
      end else if (is_write && u_apb.read_data !== old_value && u_apb.read_data !== new_value) begin
        fail($sformatf("write of %08h abandoned by presetn left %08h (was %08h)", new_value, u_apb.read_data, old_value));
      end else if (is_write) begin
        note_ref_interval(address_channel(address), u_apb.read_data);
      end else if (!is_write && u_apb.read_data !== ID_VALUE) begin
        fail($sformatf("read after presetn returned %08h", u_apb.read_data));
      end
    end
  endtask

  task automatic test_bridge();
    int read_waits;
    int write_waits;
    int channel;
    int other;
    int busy_rounds;
    logic [31:0] value;
    start_run(60000.0);
    all_queues();
    u_tm.deq_stored_only = 0;
    set_traffic(40, 40, 80, 100, 300);
    channel = random.below(8);

    // transfer lengths
    expect_register(REG_ID, ID_VALUE);
    read_waits = u_apb.wait_states;
    write_ref_interval(channel, 300);
    write_waits = u_apb.wait_states;
    $display("APB wait states: %0d for ID, %0d for a channel register write", read_waits, write_waits);
    $display("FIGURE apb_read_wait_states %0d", read_waits);
    $display("FIGURE apb_channel_write_wait_states %0d", write_waits);

    for (int offset = 0; offset <= read_waits + 2; offset++) begin
      reset_in_transfer(0, 0, REG_ID, offset, 0, 0, 0);
    end
    for (int offset = 0; offset <= write_waits + 2; offset++) begin
      value = 32'(100 + offset);
      reset_in_transfer(0, 1, channel_register(channel, REG_REF_INTERVAL), offset, 32'(ref_interval[channel]), value, 0);
      write_ref_interval(channel, value + 50);
      expect_register(channel_register(channel, REG_REF_INTERVAL), value + 50);
    end
    for (int offset = 0; offset <= read_waits + 1; offset++) begin
      reset_in_transfer(1, 0, REG_ID, offset, 0, 0, 0);
    end

    // A write cut by a core reset must leave BASE at its reset value after
    // initialization. No traffic runs, because a write that lands before
    // the reset would move the bursts away from the bench's BASE.
    settle();
    for (int offset = 0; offset <= write_waits + 2; offset++) begin
      reset_in_transfer(1, 1, channel_register(channel, REG_BASE), offset, 0, 32'h5A5A0 + 32'(offset), 32'd0);
    end

    // The same cut with traffic running goes to REF_INTERVAL of another
    // channel, whose change the refresh checks can follow. Each round needs
    // outputs owed or cells unwritten at the fall, or it fails.
    other = (channel + 1 + random.below(7)) % 8;
    busy_rounds = 0;
    set_traffic(60, 50, 80, 40, 300);
    for (int offset = 0; offset <= write_waits + 2; offset++) begin
      wait_cycles(250 + random.below(150));
      reset_in_transfer(1, 1, channel_register(other, REG_REF_INTERVAL), offset, 32'(ref_interval[other]), 32'(120 + offset), REF_INTERVAL_RESET);
      $display("rst_n at pclk cycle %0d of a REF_INTERVAL write to channel %0d: %0d outputs owed, %0d cells unwritten",
               offset, other, fall_outputs_owed, fall_cells_unwritten);
      if (fall_outputs_owed > 0 || fall_cells_unwritten > 0) begin
        busy_rounds++;
      end else begin
        fail($sformatf("no traffic in flight when rst_n cut the REF_INTERVAL write at pclk cycle %0d", offset));
      end
    end
    $display("FIGURE reset_cut_write_busy_rounds %0d", busy_rounds);
    wait_cycles(300);
    finish_run();
  endtask

  localparam int STALL_DEQUEUES = 40;

  // enqueue stall bound of the worst channel
  function automatic int enqueue_stall_bound();
    int spacing;
    int bound;
    int worst;
    worst = 0;
    for (int channel = 0; channel < 8; channel++) begin
      spacing = t_rc[channel] > t_ta[channel] ? t_rc[channel] : t_ta[channel];
      spacing = spacing > 4 ? spacing : 4;
      bound = STALL_DEQUEUES * spacing + t_rc[channel] * u_tm.bank_refreshes(STALL_DEQUEUES * spacing, ref_interval[channel])
              + t_wl[channel] + 23;
      worst = bound > worst ? bound : worst;
    end
    return worst;
  endfunction

  // With tm_cell_ready low, 40 heads of one channel are dequeued back to
  // back, so that the channel's read tags run out and the last dequeues
  // wait. After the delay, 40 enqueues follow back to back. The one at the
  // given place goes to a dequeued queue whose cell has had no READ, the
  // others to queues that were not dequeued. All 40 must be written before
  // the output is released.
  task automatic output_stall_round(string name, int channel, int delay, int place, bit last_queue);
    int chosen [$];
    int chosen_cell [$];
    int others [$];
    int waiting [$];
    int start;
    int queue;
    int waiting_queue;
    int first_id;
    int offered;
    int bound;
    int accepted;
    int written;
    int unread;
    int undequeued;
    bit picked [512];

    // heads of the channel, single cells first
    picked = '{default: 0};
    start = random.below(512);
    for (int length = 1; length < 4 && chosen.size() < STALL_DEQUEUES; length++) begin
      for (int step = 0; step < 512 && chosen.size() < STALL_DEQUEUES; step++) begin
        queue = (start + step) % 512;
        if (queue_length(queue) == length && u_tm.head_in_channels(queue, 1 << channel)) begin
          chosen.push_back(queue);
          chosen_cell.push_back(head_cell(queue));
          picked[queue] = 1;
        end
      end
    end
    for (int step = 0; step < 512 && others.size() < STALL_DEQUEUES - 1; step++) begin
      queue = (start + 7 * step) % 512;
      if (!picked[queue] && !doubt[queue] && pending_failures[queue] == 0) begin
        others.push_back(queue);
        picked[queue] = 1;
      end
    end
    if (chosen.size() < STALL_DEQUEUES || others.size() < STALL_DEQUEUES - 1) begin
      fail($sformatf("%s: only %0d heads in channel %0d and %0d other queues for the stall round", name, chosen.size(), channel, others.size()));
      return;
    end

    u_tm.cell_ready_percent = 0;
    wait_cycles(2);
    foreach (chosen[index]) begin
      u_tm.deq_list.push_back(chosen[index]);
    end
    wait_cycles(delay);

    // dequeues accepted whose cell has had no READ
    undequeued = 0;
    foreach (chosen_cell[index]) begin
      if (!cell_dequeue_cycle.exists(chosen_cell[index])) begin
        undequeued++;
      end else if (!cell_read_cycle.exists(chosen_cell[index])) begin
        waiting.push_back(chosen[index]);
      end
    end
    unread = waiting.size();
    waiting_queue = chosen[STALL_DEQUEUES - 1];
    if (!last_queue && waiting.size() > 0) begin
      waiting_queue = waiting[random.below(waiting.size())];
    end
    others.insert(place, waiting_queue);

    first_id = next_id;
    offered = cycle;
    bound = enqueue_stall_bound();
    foreach (others[index]) begin
      u_tm.enq_list.push_back(others[index]);
    end
    written = 0;
    while (written < STALL_DEQUEUES && cycle - offered < bound) begin
      @(negedge clk_core);
      written = 0;
      for (int id = first_id; id < first_id + STALL_DEQUEUES; id++) begin
        written += cell_location.exists(id) ? 1 : 0;
      end
    end
    accepted = 0;
    for (int id = first_id; id < first_id + STALL_DEQUEUES; id++) begin
      accepted += cell_accept_cycle.exists(id) ? 1 : 0;
    end
    $display("%s: channel %0d, %0d dequeues refused and %0d waiting for a READ when the enqueues came %0d cycles after the dequeues, the one to queue %0d at place %0d",
             name, channel, undequeued, unread, delay, waiting_queue, place);
    $display("%s: %0d enqueues accepted and %0d written %0d cycles after the first offer, bound %0d", name, accepted, written, cycle - offered, bound);
    $display("FIGURE %s_enqueue_cycles %0d", name, cycle - offered);
    if (unread == 0) begin
      fail($sformatf("%s: no accepted dequeue was still waiting for its READ, so the case was not reached", name));
    end
    if (written < STALL_DEQUEUES) begin
      fail($sformatf("%s: %0d of %0d enqueues accepted and %0d written within %0d cycles with tm_cell_ready low, tm_enq_ready %b",
                     name, accepted, STALL_DEQUEUES, written, bound, tm_enq_ready));
    end

    u_tm.cell_ready_percent = 100;
    wait_outputs();
    settle();
  endtask

  // channel with the most heads written
  function automatic int busiest_channel();
    int counts [8];
    int channel;
    counts = '{default: 0};
    for (int queue = 0; queue < 512; queue++) begin
      for (int index = 0; index < 8; index++) begin
        counts[index] += u_tm.head_in_channels(queue, 1 << index) ? 1 : 0;
      end
    end
    channel = 0;
    for (int index = 1; index < 8; index++) begin
      channel = counts[index] > counts[channel] ? index : channel;
    end
    return channel;
  endfunction

  // dequeue acceptances seen at the port, with the number of each queue's latest
  int deq_accepted = 0;
  int deq_accept_number [512];
  int deq_accept_cycle [512];

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && tm_deq_valid === 1'b1 && tm_deq_ready === 1'b1) begin
      deq_accept_number[tm_deq_queue] = deq_accepted;
      deq_accept_cycle[tm_deq_queue] = cycle;
      deq_accepted++;
    end
  end

  localparam int PASS_FIRST_HEADS = 36;
  localparam int PASS_GROUPS = 6;

  int passed_dequeue_cases = 0;

  // one cell to every empty queue but a few
  task automatic refill_except_empties();
    int start;
    int kept;
    int queue;
    start = random.below(512);
    kept = 0;
    for (int step = 0; step < 512; step++) begin
      queue = (start + step) % 512;
      if (queue_length(queue) == 0) begin
        if (kept < 4 * PASS_GROUPS) begin
          kept++;
        end else begin
          u_tm.add_step(STEP_ENQUEUE, queue);
        end
      end
    end
    wait_steps(3000);
    settle();
  endtask

  // As in the output stall rounds, heads of one channel are dequeued with
  // tm_cell_ready low until its read tags run out. Dequeues of empty queues
  // come in pairs after the first heads, with one more head after each pair,
  // so that whichever dequeue completes the stall, the next two accepted,
  // which wait in the dequeue buffer, are of empty queues. Enqueues to those
  // queues, mixed with others, are then written while the stall holds, and
  // each must pass its older dequeue, which stays empty. A second dequeue of
  // each such queue, left at the port, takes the cell after the release.
  task automatic passed_dequeue_round(string name, int channel, int write_channel, int spacing);
    int heads [$];
    int empties [$];
    int others [$];
    int enqueues [$];
    int start;
    int queue;
    int first_id;
    int stalled_count;
    int written;
    int waited;
    int cases;
    int id;
    int round_start;
    bit picked [512];

    // heads of the channel, empty queues and others
    picked = '{default: 0};
    start = random.below(512);
    for (int length = 1; length < 4 && heads.size() < PASS_FIRST_HEADS + PASS_GROUPS; length++) begin
      for (int step = 0; step < 512 && heads.size() < PASS_FIRST_HEADS + PASS_GROUPS; step++) begin
        queue = (start + step) % 512;
        if (queue_length(queue) == length && u_tm.head_in_channels(queue, 1 << channel)) begin
          heads.push_back(queue);
          picked[queue] = 1;
        end
      end
    end
    for (int step = 0; step < 512 && empties.size() < 2 * PASS_GROUPS; step++) begin
      queue = (start + 5 * step) % 512;
      if (!picked[queue] && queue_length(queue) == 0 && !doubt[queue] && pending_failures[queue] == 0) begin
        empties.push_back(queue);
        picked[queue] = 1;
      end
    end
    for (int step = 0; step < 512 && others.size() < 2 * PASS_GROUPS * spacing; step++) begin
      queue = (start + 7 * step) % 512;
      if (!picked[queue] && u_tm.tail_in_channel(queue, write_channel) && !doubt[queue] && pending_failures[queue] == 0) begin
        others.push_back(queue);
        picked[queue] = 1;
      end
    end
    if (heads.size() < PASS_FIRST_HEADS + PASS_GROUPS || empties.size() < 2 * PASS_GROUPS || others.size() < 2 * PASS_GROUPS * spacing) begin
      fail($sformatf("%s: only %0d heads in channel %0d, %0d empty queues and %0d tails in channel %0d for the round",
                     name, heads.size(), channel, empties.size(), others.size(), write_channel));
      return;
    end

    // A fresh enqueue is taken in the cycle after its mask is registered
    // unless the one ahead waits in E2, so the other enqueues go to a slowed
    // channel and hold the later ones back for many cycles.
    write_timing(write_channel, 31, 15, 8);

    // stall, then pairs of empty dequeues, then the second dequeues
    u_tm.cell_ready_percent = 0;
    wait_cycles(2);
    round_start = deq_accepted;
    for (int index = 0; index < PASS_FIRST_HEADS; index++) begin
      u_tm.deq_list.push_back(heads[index]);
    end
    for (int group = 0; group < PASS_GROUPS; group++) begin
      u_tm.deq_list.push_back(empties[2 * group]);
      u_tm.deq_list.push_back(empties[2 * group + 1]);
      u_tm.deq_list.push_back(heads[PASS_FIRST_HEADS + group]);
    end
    foreach (empties[index]) begin
      u_tm.deq_list.push_back(empties[index]);
    end
    wait_cycles(300);
    stalled_count = deq_accepted;

    // enqueues back to back, spacing others before each empty queue
    foreach (empties[index]) begin
      for (int count = 0; count < spacing; count++) begin
        enqueues.push_back(others[(index * spacing + count) % others.size()]);
      end
      enqueues.push_back(empties[index]);
    end
    first_id = next_id;
    foreach (enqueues[index]) begin
      u_tm.enq_list.push_back(enqueues[index]);
    end
    written = 0;
    waited = 0;
    while (written < enqueues.size() && waited < enqueue_stall_bound()) begin
      @(negedge clk_core);
      waited++;
      written = 0;
      for (id = first_id; id < first_id + enqueues.size(); id++) begin
        written += cell_location.exists(id) ? 1 : 0;
      end
    end

    // An empty dequeue among the last two accepted, with a later dequeue
    // still refused, has not left the dequeue buffer, so an enqueue of its
    // queue written by then was taken while it waited there.
    cases = 0;
    foreach (enqueues[index]) begin
      queue = enqueues[index];
      id = first_id + index;
      if (queue_length(queue) > 0 && head_cell(queue) == id && cell_location.exists(id)
          && deq_accept_cycle[queue] <= cell_accept_cycle[id] && deq_accept_number[queue] >= deq_accepted - 2
          && deq_accepted == stalled_count && u_tm.deq_pending && u_tm.deq_list.size() > 0) begin
        cases++;
      end
    end
    passed_dequeue_cases += cases;
    $display("%s: channel %0d, spacing %0d, %0d of %0d dequeues accepted before the stall, %0d enqueues written in %0d cycles, %0d passing an empty dequeue held in the buffer",
             name, channel, spacing, stalled_count - round_start, PASS_FIRST_HEADS + 3 * PASS_GROUPS + empties.size(), written, waited, cases);
    if (written < enqueues.size()) begin
      fail($sformatf("%s: %0d of %0d enqueues written within %0d cycles with tm_cell_ready low", name, written, enqueues.size(), waited));
    end
    if (cases == 0) begin
      fail($sformatf("%s: no enqueue was written while an empty dequeue of its queue waited in the dequeue buffer", name));
    end

    u_tm.cell_ready_percent = 100;
    wait_outputs();
    settle();
    write_timing(write_channel, 10, 2, 8);
  endtask

  task automatic output_stall_phase();
    int channel;
    all_queues();
    for (int queue = 1; queue < 400; queue++) begin
      u_tm.add_step(STEP_ENQUEUE, queue);
    end
    wait_steps(3000);
    settle();
    output_stall_round("output_stall", 0, 400, 0, 1);

    // again at a random delay, with the waiting queue at a random place
    for (int queue = 0; queue < 512; queue++) begin
      if (queue_length(queue) == 0) begin
        u_tm.add_step(STEP_ENQUEUE, queue);
      end
    end
    wait_steps(3000);
    settle();
    output_stall_round("output_stall_variant", busiest_channel(), random.range(100, 500), random.below(STALL_DEQUEUES), 0);

    // enqueues passing empty dequeues held in the dequeue buffer
    for (int round = 0; round < 3; round++) begin
      refill_except_empties();
      channel = busiest_channel();
      passed_dequeue_round($sformatf("passed_dequeue%0d", round), channel, (channel + 3 + round) % 8, 1 + round);
    end
    $display("FIGURE passed_dequeue_cases %0d", passed_dequeue_cases);
  endtask

  // rst_n falls at the given point of a clk_core cycle, after an enqueue and
  // a dequeue were offered at its start or with a cell held at the output.
  // The ports are sampled just ahead of the first rising edge.
  task automatic reset_at_point(int point, int points, bit cell_held, inout int open_count);
    real offset;
    int waited;
    int queue;
    logic enq_open;
    logic deq_open;
    logic cell_open;
    settle();
    if (cell_held) begin
      queue = find_queue(0, -1);
      u_tm.add_step(STEP_ENQUEUE, queue);
      wait_steps(500);
      settle();
      u_tm.cell_ready_percent = 0;
      wait_cycles(2);
      u_tm.add_step(STEP_DEQUEUE, queue);
      waited = 0;
      while (tm_cell_valid !== 1'b1 && waited < 1000) begin
        @(negedge clk_core);
        waited++;
      end
      wait_cycles(3);
      if (tm_cell_valid !== 1'b1) begin
        fail("no cell waited at the output for the reset");
      end
    end else begin
      u_tm.present_enqueue(random.below(512));
      u_tm.present_dequeue(random.below(512));
    end

    @(posedge clk_core);
    offset = (real'(point) + 0.25) * core_period / real'(points);
    #(offset);
    rst_n = 1'b0;
    if (cell_held) begin
      u_tm.raise_cell_ready();
    end
    #(core_period - offset - 0.005);
    enq_open = tm_enq_ready;
    deq_open = tm_deq_ready;
    cell_open = tm_cell_valid;
    $display("rst_n fell %0.3f ns after a rising edge%s: tm_enq_ready %b tm_deq_ready %b tm_cell_valid %b just before the next",
             offset, cell_held ? " with a cell held" : "", enq_open, deq_open, cell_open);
    if (enq_open !== 1'b0 || deq_open !== 1'b0 || cell_open !== 1'b0) begin
      open_count++;
    end
    #(RESET_NS - core_period + offset + 0.005);
    rst_n = 1'b1;
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(2);
    if (!cell_held) begin
      check_first_transfers();
    end
  endtask

  task automatic reset_edges_phase();
    int open_idle;
    int open_held;
    all_queues();
    open_idle = 0;
    open_held = 0;
    for (int point = 0; point < 11; point++) begin
      reset_at_point(point, 11, 0, open_idle);
    end
    for (int point = 0; point < 4; point++) begin
      reset_at_point(point, 4, 1, open_held);
    end
    $display("FIGURE reset_open_points %0d", open_idle + open_held);
    if (open_idle + open_held != 0) begin
      fail($sformatf("a port open at the first rising edge with rst_n low after %0d of 11 falls with valids high and %0d of 4 with a cell held",
                     open_idle, open_held));
    end
  endtask

  // READs of heads in distinct banks of one channel come four cycles apart,
  // and lane 0 loses beat 0 of a burst that follows the one before it with
  // no gap. The last burst then waits for a beat of the next one, so one
  // more READ after a gap completes it. A reset realigns the lanes.
  task automatic lane_first_beat_phase();
    int channel;
    int bank_head [16];
    int heads [$];
    int gaps [$];
    int spare;
    int queue;
    int cell_id;
    int bank;
    int failures_before;
    int flagged;
    logic [31:0] lane_before;
    logic [31:0] uncorrectable_before;
    logic [31:0] uncorrectable;
    logic [31:0] value;
    bit error;
    all_queues();
    channel = random.below(8);
    for (queue = 0; queue < 512; queue++) begin
      u_tm.add_step(STEP_ENQUEUE, queue);
    end
    wait_steps(3000);
    settle();

    // refresh stopped, so that no REFRESH comes between the READs
    write_ref_interval(channel, 0);
    wait_cycles(300);

    bank_head = '{default: -1};
    spare = -1;
    for (queue = 0; queue < 512; queue++) begin
      cell_id = head_cell(queue);
      if (queue_length(queue) == 1 && u_tm.head_in_channels(queue, 1 << channel)) begin
        bank = (cell_location[cell_id] >> 5) % 16;
        if (bank_head[bank] < 0) begin
          bank_head[bank] = queue;
        end else begin
          spare = queue;
        end
      end
    end
    for (bank = 0; bank < 16 && heads.size() < 8; bank++) begin
      if (bank_head[bank] >= 0) begin
        heads.push_back(bank_head[bank]);
      end
    end
    if (heads.size() < 6 || spare < 0) begin
      fail($sformatf("channel %0d has heads in only %0d banks for the lane case", channel, heads.size()));
      finish_run();
    end

    register_read(REG_LANE_ERRORS, lane_before, error);
    register_read(REG_UNCORRECTABLE, uncorrectable_before, error);
    failures_before = failures;
    lane_first_armed[channel] = cycle;
    lane_first_fault[channel] = 1;
    foreach (heads[index]) begin
      u_tm.deq_list.push_back(heads[index]);
    end
    wait_steps(200);
    wait_cycles(300);

    gaps = broken_read_gaps[channel];
    $display("channel %0d: %0d heads dequeued, READ gaps from the damaged burst on: %p", channel, heads.size(), gaps);
    if (gaps.size() < 3) begin
      fail($sformatf("channel %0d: %0d READs from the damaged burst on, at least 3 are needed", channel, gaps.size()));
    end
    foreach (gaps[index]) begin
      if (gaps[index] != 4) begin
        fail($sformatf("channel %0d: READ %0d of the damaged bursts came %0d cycles after the one before it, not 4", channel, index, gaps[index]));
      end
    end
    if (lane_gaps[channel] != 0) begin
      fail($sformatf("channel %0d: %0d bursts of READs four cycles apart started after a gap on their lane", channel, lane_gaps[channel]));
    end

    // every burst from the damaged one on but the last is flagged and counted
    flagged = failures - failures_before;
    register_read(REG_LANE_ERRORS, value, error);
    register_read(REG_UNCORRECTABLE, uncorrectable, error);
    $display("channel %0d: %0d bursts complete from the damaged one on, %0d outputs flagged, LANE_ERRORS up by %0d, UNCORRECTABLE by %0d",
             channel, gaps.size() - 1, flagged, value - lane_before, uncorrectable - uncorrectable_before);
    if (flagged != gaps.size() - 1 || value - lane_before != 32'(gaps.size() - 1)) begin
      fail($sformatf("channel %0d: of %0d complete bursts from the damaged one on, %0d came out flagged and LANE_ERRORS counted %0d",
                     channel, gaps.size() - 1, flagged, value - lane_before));
    end
    if (uncorrectable - uncorrectable_before != 32'(gaps.size() - 1)) begin
      fail($sformatf("channel %0d: UNCORRECTABLE counted %0d of %0d flagged bursts", channel, uncorrectable - uncorrectable_before, gaps.size() - 1));
    end

    // a READ after a gap completes the held burst, which is flagged as well
    u_tm.deq_list.push_back(spare);
    wait_steps(200);
    wait_cycles(300);
    flagged = failures - failures_before;
    register_read(REG_LANE_ERRORS, value, error);
    if (flagged != gaps.size() || value - lane_before != 32'(gaps.size())) begin
      fail($sformatf("channel %0d: after one more READ, %0d of %0d bursts came out flagged and LANE_ERRORS counted %0d",
                     channel, flagged, gaps.size(), value - lane_before));
    end
    $display("FIGURE lane_first_beat_flagged %0d", flagged);

    // realigned by the reset
    pulse_rst_n();
    wait_ready(INIT_LIMIT + 50);
    wait_cycles(20);
    expect_register(REG_LANE_ERRORS, 0);
    u_tm.deq_stored_only = 0;
    set_traffic(100, 100, 100, 100, 400);
    wait_cycles(600);
  endtask

  // T_WL at most T_RC + 2, so that a WRITE's data is in before a READ of
  // its bank needs it; +write_latency=N gives channel c the latency N + c,
  // counted on from 4 past 20, so that runs can share out every value
  int write_latency_first = 0;

  task automatic random_timing(int channel, int turnaround_most);
    int latency;
    if (write_latency_first >= 4) begin
      latency = 4 + (write_latency_first - 4 + channel) % 17;
      t_rc[channel] = t_rc[channel] < latency - 2 ? latency - 2 : t_rc[channel];
    end else begin
      latency = random.range(4, t_rc[channel] + 2 > 20 ? 20 : t_rc[channel] + 2);
    end
    write_timing(channel, t_rc[channel], random.range(1, turnaround_most), latency);
  endtask

  // random timing, register values and traffic shapes, with corrected errors
  task automatic test_mix();
    int shape;
    int low;
    start_run(40000.0);
    for (int channel = 0; channel < 8; channel++) begin
      t_rc[channel] = random.range(6, 24);
      random_timing(channel, 10);
      write_base(channel, random.below(1 << 20));
      write_ref_interval(channel, random.range(48, 400));
    end
    u_tm.error_single_only = 1;
    for (int phase = 0; phase < 6; phase++) begin
      shape = random.below(4);
      u_tm.queue_stride = 1;
      u_tm.queue_base = random.below(512);
      u_tm.queue_count = shape == 0 ? 512 : (shape == 1 ? 16 : (shape == 2 ? 128 : 2));
      u_tm.queue_stride = shape == 2 || shape == 3 ? 4 : 1;
      u_tm.deq_stored_only = random.percent(50);
      u_tm.deq_run_percent = random.percent(30) ? 30 : 0;
      u_tm.follow = random.percent(25);
      u_tm.error_percent = random.range(0, 3);
      low = random.range(0, 1500);
      set_traffic(random.range(30, 100), random.range(30, 100), random.range(20, 100), low, low + random.range(16, 800));
      wait_cycles(700);
    end
    u_tm.error_percent = 0;
    finish_run();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    if (!$value$plusargs("write_latency=%d", write_latency_first)) begin
      write_latency_first = 0;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    random = new(run_seed);
    model_reset();
    reset_mirrors();
    for (int channel = 0; channel < 8; channel++) begin
      read_latency[channel] = random.range(8, 16);
      ref_changed_cycle[channel] = 0;
    end
    $display("run %s seed %0d clk_core period %0.3f ns", test_name, run_seed, core_period);
    case (test_name)
      "workload": test_workload();
      "fills": test_fills();
      "one_queue": test_one_queue();
      "order": test_order();
      "full": test_full();
      "errors": test_errors();
      "refresh": test_refresh();
      "apb": test_apb();
      "resets": test_resets();
      "bridge": test_bridge();
      "mix": test_mix();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
