module apb_regs_tb;

  import celestite_pkg::*;

  localparam int INIT_CYCLES = 60;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // reset structure of the top
  logic core_sync_n;
  logic core_rst_n;
  logic core_in_pclk_n;
  logic preset_pclk_n;
  logic preset_core_n;

  reset_sync u_core_reset_sync (.clk(clk), .rst_in_n(rst_n), .test_mode(1'b0), .rst_out_n(core_sync_n));
  reset_sync u_core_pclk_reset_sync (.clk(pclk), .rst_in_n(rst_n), .test_mode(1'b0), .rst_out_n(core_in_pclk_n));
  reset_sync u_apb_reset_sync (.clk(pclk), .rst_in_n(presetn), .test_mode(1'b0), .rst_out_n(preset_pclk_n));
  reset_sync u_apb_core_reset_sync (.clk(clk), .rst_in_n(presetn), .test_mode(1'b0), .rst_out_n(preset_core_n));

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end


  // apb and core signals
  logic                          apb_sel = 1'b0;
  logic                          apb_enable = 1'b0;
  logic                          apb_write = 1'b0;
  logic [11:0]                   apb_addr = '0;
  logic [31:0]                   apb_wdata = '0;
  logic [31:0]                   apb_rdata;
  logic                          apb_ready;
  logic                          apb_slverr;
  logic                          init_done;
  logic                          trunc_valid = 1'b0;
  logic [QUEUE_BITS-1:0]         trunc_queue = '0;
  logic [1:0]                    stat_corrected = '0;
  logic [1:0]                    stat_uncorrectable = '0;
  logic [NUM_CHANNELS-1:0]       stat_lane_error = '0;
  logic [NUM_CHANNELS-1:0]       cfg_sel;
  logic                          cfg_write;
  logic [1:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [NUM_CHANNELS-1:0][31:0] cfg_rdata;

  apb_regs dut (
    .pclk(pclk),
    .scan_en(1'b0),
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
    .clk(clk),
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

  // clk_core 1.111 ns, pclk 5 ns with an unrelated phase
  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 pclk = ~pclk;
  end

  // initialization after the core reset
  int unsigned init_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1;
    end else begin
      init_done <= 1'b1;
    end
  end

  // channel register models: read data is garbage in the first cycle after cfg_sel
  logic [31:0] channel_register [NUM_CHANNELS][3];
  logic [1:0]  addressed [NUM_CHANNELS];
  int unsigned age [NUM_CHANNELS];
  int unsigned cfg_pulses [NUM_CHANNELS];
  logic [31:0] garbage;

  always_ff @(posedge clk) begin
    garbage <= $urandom;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (!core_rst_n) begin
        channel_register[channel][0] <= 32'h0008_020A;
        channel_register[channel][1] <= 32'h0;
        channel_register[channel][2] <= 32'd256;
        age[channel] <= 2;
      end else if (cfg_sel[channel]) begin
        if (cfg_write && cfg_addr != 2'd3) begin
          channel_register[channel][cfg_addr] <= cfg_wdata;
        end
        addressed[channel] <= cfg_addr;
        age[channel] <= 0;
        cfg_pulses[channel] <= cfg_pulses[channel] + 1;
      end else if (age[channel] < 2) begin
        age[channel] <= age[channel] + 1;
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (age[channel] == 0) begin
        cfg_rdata[channel] = garbage ^ 32'(channel);
      end else if (addressed[channel] == 2'd3) begin
        cfg_rdata[channel] = '0;
      end else begin
        cfg_rdata[channel] = channel_register[channel][addressed[channel]];
      end
    end
  end

  // counter model from the ports
  // an increment sampled at clk_core edge k is in its counter after edge k + 2, and a write clears
  // its counter at the start edge of the access
  localparam int COUNTERS = 4;

  // two synchronizer stages and the start cycle
  localparam int START_EDGES = 3;

  longint      core_edge = 0;
  int          pulses [COUNTERS][$];
  longint      arrived_sum [COUNTERS][$];
  logic [8:0]  pulse_queue [$];
  logic [8:0]  queue_at [$];
  logic        init_at [$];
  longint      clear_edge [COUNTERS];
  logic [31:0] clear_base [COUNTERS];
  longint      flag_clear_edge;
  logic        preset_counters;
  logic [31:0] preset_value;
  longint      cfg_edge = -1;
  int          req_offset = -1;
  int unsigned timed_starts = 0;
  int unsigned timed_reads = 0;
  int unsigned timed_clears = 0;
  int          narrowest = 99;
  int          widest = 0;

  // CORRECTED, UNCORRECTABLE, TRUNC_COUNT and LANE_ERRORS in that order
  function automatic int counter_of(input int unsigned word);
    case (word)
      2: return 0;
      3: return 1;
      4: return 2;
      6: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] counter_value(input int counter, input longint at);
    longint value;
    value = longint'(clear_base[counter]) + arrived_sum[counter][at] - arrived_sum[counter][clear_edge[counter]];
    return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(value);
  endfunction

  function automatic void restart_counters(input longint at, input logic [31:0] base, input bit with_flag);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      clear_edge[counter] = at;
      clear_base[counter] = base;
    end
    if (with_flag) begin
      flag_clear_edge = at;
    end
  endfunction

  initial begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      pulses[counter].push_back(0);
      arrived_sum[counter].push_back(0);
    end
    pulse_queue.push_back('0);
    queue_at.push_back('0);
    init_at.push_back(1'b0);
    restart_counters(0, '0, 1'b1);
  end

  // port history, one entry per clk_core edge
  always @(posedge clk) begin
    longint at;
    at = core_edge + 1;
    core_edge <= at;
    pulses[0].push_back(core_rst_n ? int'(stat_corrected[0]) + int'(stat_corrected[1]) : 0);
    pulses[1].push_back(core_rst_n ? int'(stat_uncorrectable[0]) + int'(stat_uncorrectable[1]) : 0);
    pulses[2].push_back(core_rst_n ? int'(trunc_valid) : 0);
    pulses[3].push_back(core_rst_n ? $countones(stat_lane_error) : 0);
    pulse_queue.push_back(trunc_queue);
    init_at.push_back(init_done);
    if (|cfg_sel) begin
      cfg_edge = at;
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      arrived_sum[counter].push_back(arrived_sum[counter][at - 1] + longint'(at >= 2 ? pulses[counter][at - 2] : 0));
    end
    if (!core_rst_n) begin
      queue_at.push_back('0);
      restart_counters(at, '0, 1'b1);
    end else begin
      queue_at.push_back((at >= 2 && pulses[2][at - 2] != 0) ? pulse_queue[at - 2] : queue_at[at - 1]);
    end

    // counters forced in the unit
    if (core_rst_n && preset_counters) begin
      restart_counters(at, preset_value, 1'b0);
    end
  end

  // a clear at its start edge, winning over that edge's increment
  function automatic void model_clear(input int unsigned word, input longint at);
    int counter;
    counter = counter_of(word);
    if (counter < 0) begin
      return;
    end
    clear_edge[counter] = at;
    clear_base[counter] = '0;
    if (counter == 2) begin
      flag_clear_edge = at;
    end
  endfunction

  // the value after any edge from first to last
  function automatic bit model_allows(input int unsigned word, input logic [31:0] value, input longint first, input longint last);
    int counter;
    counter = counter_of(word);
    for (longint at = first; at <= last; at++) begin
      if (word == 5 && 32'(queue_at[at]) == value) begin
        return 1'b1;
      end
      if (word == 1 && at >= flag_clear_edge
          && value == {30'd0, arrived_sum[2][at] != arrived_sum[2][flag_clear_edge], init_at[at - 1]}) begin
        return 1'b1;
      end
      if (counter >= 0 && at >= clear_edge[counter] && counter_value(counter, at) == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // every register bus write must carry a write that the master sent to that channel
  bit          sent_writes [NUM_CHANNELS][logic [33:0]];
  int unsigned foreign_writes = 0;

  always @(posedge clk) begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (core_rst_n && cfg_sel[channel] && cfg_write && !sent_writes[channel].exists({cfg_addr, cfg_wdata})) begin
        foreign_writes++;
        $display("ERROR apb_regs_tb: channel %0d received a write of %08h to register %0d at %0.3f ns that was not sent to it",
                 channel, cfg_wdata, cfg_addr, $realtime);
      end
    end
  end

  // the bridge's reset nets may change only at an edge of their own clock
  realtime     core_rise_time = -1.0;
  realtime     pclk_rise_time = -1.0;
  realtime     core_period = 1.111;
  int unsigned core_net_changes = 0;
  int unsigned pclk_net_changes = 0;

  always @(posedge clk) begin
    if (core_rise_time >= 0.0) begin
      core_period = $realtime - core_rise_time;
    end
    core_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  always @(dut.bridge_core_rst_n) begin
    if ($realtime > 0.0 && $realtime != core_rise_time) begin
      core_net_changes++;
      if (core_net_changes <= 5) begin
        $display("ERROR apb_regs_tb: bridge_core_rst_n changed to %0d at %0.3f ns, %0.3f ns after a clk_core edge",
                 dut.bridge_core_rst_n, $realtime, $realtime - core_rise_time);
      end
    end
  end

  always @(dut.bridge_pclk_rst_n) begin
    if ($realtime > 0.0 && $realtime != pclk_rise_time) begin
      pclk_net_changes++;
      if (pclk_net_changes <= 5) begin
        $display("ERROR apb_regs_tb: bridge_pclk_rst_n changed to %0d at %0.3f ns, %0.3f ns after a pclk edge",
                 dut.bridge_pclk_rst_n, $realtime, $realtime - pclk_rise_time);
      end
    end
  end

  // path skew on the bridge's core reset. Zero-delay simulation gives every register the new
  // value of a net that changes between edges, but a real path can bring it to one register
  // before the edge and to another after it. When the net falls between edges, the cfg_sel
  // register therefore takes core_start as it was before the fall at the next edge, while the
  // enable of the first bus stage's clock gate already sees the reset.
  bit          skew_on = 1'b0;
  logic        start_before_reset = 1'b0;
  int unsigned skewed_edges = 0;

  always @(dut.core_start) begin
    if (dut.bridge_core_rst_n) begin
      start_before_reset = dut.core_start;
    end
  end

  always @(dut.bridge_core_rst_n) begin
    if (skew_on && !dut.bridge_core_rst_n && $realtime != core_rise_time) begin
      skewed_edges++;
      if (start_before_reset) begin
        force dut.core_start = 1'b1;
      end
      force dut.cfg_start = 1'b0;
      @(posedge clk);
      #0.01;
      release dut.core_start;
      release dut.cfg_start;
    end
  end

  // apb master
  int unsigned transfers;
  int unsigned errors;
  int unsigned cut_transfers;
  int unsigned idle_edges = 0;
  int unsigned idle_before;
  longint      transfer_edges [$];

  // idle pclk edges ahead of a setup edge
  always @(posedge pclk) begin
    idle_edges <= apb_sel ? 0 : idle_edges + 1;
  end

  // after a cut transfer both outputs stay low from the second pclk edge in reset, the first that
  // shows the reset's values, to the first edge after presetn rises
  task automatic idle_through_reset(input logic [11:0] address);
    int unsigned edges;
    edges = 1;
    cut_transfers++;
    do begin
      @(posedge pclk);
      edges++;
      if (apb_ready || apb_slverr) begin
        $fatal(1, "apb_regs_tb: apb_ready %0d apb_slverr %0d at pclk edge %0d of presetn, after a transfer to %03h was cut",
               apb_ready, apb_slverr, edges, address);
      end
    end while (!presetn);
  endtask

  // the ports do not show the pclk edge that raises req, so its offset from the setup edge comes from
  // channel accesses, and it holds only for a transfer that finds the bridge at rest
  function automatic longint access_start(input logic [11:0] address);
    if (idle_before < 2 || req_offset < 0 || transfer_edges.size() <= req_offset) begin
      $fatal(1, "apb_regs_tb: transfer to %03h cannot be timed, %0d idle pclk edges before it, req offset %0d",
             address, idle_before, req_offset);
    end
    return transfer_edges[req_offset] + longint'(START_EDGES);
  endfunction

  // two idle pclk edges, so that ack has fallen before the next setup edge
  task automatic settle();
    repeat (2) @(posedge pclk);
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output int unsigned waits,
                              output logic completed);
    completed = 1'b0;
    waits = 0;
    rdata = '0;
    slverr = 1'b0;
    #0.1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    if (write && address[11:8] == 4'h1 && !address[4] && address[3:2] != 2'd3) begin
      sent_writes[address[7:5]][{address[3:2], wdata}] = 1'b1;
    end
    @(posedge pclk);
    idle_before = idle_edges;
    transfer_edges = '{core_edge};
    #0.1;
    if (!presetn) begin
      apb_sel = 1'b0;
      idle_through_reset(address);
      return;
    end
    apb_enable = 1'b1;

    forever begin
      @(posedge pclk);
      transfer_edges.push_back(core_edge);
      if (apb_ready && !presetn) begin
        $fatal(1, "apb_regs_tb: apb_ready high with presetn low, transfer to %03h after %0d wait states", address, waits);
      end
      if (apb_ready) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        completed = 1'b1;
        break;
      end
      if (!presetn) begin
        #0.1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        idle_through_reset(address);
        return;
      end
      waits++;
      if (waits > 200) begin
        $fatal(1, "apb_regs_tb: transfer to %03h hangs", address);
      end
    end
    #0.1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    transfers++;
    if (write && !slverr && address[11:8] == 4'h0 && counter_of(32'(address[4:2])) >= 0) begin
      model_clear(address[4:2], access_start(address));
      timed_clears++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    apb_transfer(1'b0, address, '0, rdata, slverr, waits, completed);
    if (!completed || slverr || rdata != value) begin
      $fatal(1, "apb_regs_tb: read %03h gave %08h slverr %0d, %08h expected", address, rdata, slverr, value);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    apb_transfer(1'b1, address, value, rdata, slverr, waits, completed);
    if (!completed || slverr) begin
      $fatal(1, "apb_regs_tb: write %03h failed", address);
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    apb_transfer(write, address, 32'hDEAD_BEEF, rdata, slverr, waits, completed);
    if (!completed || !slverr || waits != 0 || rdata != '0) begin
      $fatal(1, "apb_regs_tb: access %03h completed %0d slverr %0d after %0d wait states, an error in the first access cycle expected",
             address, completed, slverr, waits);
    end
    errors++;
  endtask

  // a read loads at the earliest in its start cycle and at the latest with its ack, which must rise
  // before the third pclk edge ahead of the completing one to pass the synchronizer and apb_ready
  task automatic check_global(input int unsigned word);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    longint first;
    longint last;
    settle();
    apb_transfer(1'b0, 12'(word * 4), '0, rdata, slverr, waits, completed);
    if (!completed || slverr || transfer_edges.size() < 4) begin
      $fatal(1, "apb_regs_tb: global register %0d read failed, slverr %0d", word, slverr);
    end
    first = access_start(12'(word * 4)) - 1;
    last = transfer_edges[transfer_edges.size() - 4] - 1;
    if (!model_allows(word, rdata, first, last)) begin
      $fatal(1, "apb_regs_tb: global register %0d read %08h, a value the model gives after no clk_core edge from %0d to %0d",
             word, rdata, first, last);
    end
    timed_reads++;
    narrowest = int'(last - first + 1) < narrowest ? int'(last - first + 1) : narrowest;
    widest = int'(last - first + 1) > widest ? int'(last - first + 1) : widest;
  endtask

  task automatic clear_register(input int unsigned word, input logic [31:0] value);
    settle();
    expect_write(12'(word * 4), value);
  endtask

  // cfg_sel comes in cycle 2 of a channel access
  task automatic timed_channel_read(input int unsigned channel, input int unsigned register);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    logic [31:0] value;
    longint start;
    int offset;
    value = channel_register[channel][register];
    settle();
    apb_transfer(1'b0, 12'h100 + 12'(channel * 32 + register * 4), '0, rdata, slverr, waits, completed);
    if (!completed || slverr || rdata != value) begin
      $fatal(1, "apb_regs_tb: channel %0d register %0d read gave %08h slverr %0d, %08h expected", channel, register, rdata, slverr, value);
    end
    if (cfg_edge <= transfer_edges[0]) begin
      $fatal(1, "apb_regs_tb: channel %0d read without cfg_sel", channel);
    end
    start = cfg_edge - 2;
    offset = -1;
    foreach (transfer_edges[index]) begin
      if (transfer_edges[index] + longint'(START_EDGES) == start) begin
        offset = index;
      end
    end
    if (offset < 0 || (req_offset >= 0 && offset != req_offset)) begin
      $fatal(1, "apb_regs_tb: channel access started at clk_core edge %0d, %0d edges after its setup edge, req offset %0d before",
             start, start - transfer_edges[0], req_offset);
    end
    req_offset = offset;
    timed_starts++;
  endtask

  task automatic wait_ready();
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    int unsigned polls;
    polls = 0;
    do begin
      apb_transfer(1'b0, 12'h004, '0, rdata, slverr, waits, completed);
      polls++;
      if (polls > 100) begin
        $fatal(1, "apb_regs_tb: STATUS never became readable");
      end
    end while (slverr);
    if (rdata[0] != 1'b1) begin
      $fatal(1, "apb_regs_tb: STATUS readable with INIT_DONE clear");
    end
  endtask

  function automatic int unsigned total_pulses();
    int unsigned sum;
    sum = 0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      sum += cfg_pulses[channel];
    end
    return sum;
  endfunction

  // one transfer with a reset pulse starting a given number of pclk cycles after the transfer
  task automatic reset_during_transfer(input int unsigned which, input logic write, input logic [11:0] address,
                                       input int unsigned offset_cycles, input real offset_fraction);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    int unsigned pulses_before;
    int unsigned channel;
    logic [31:0] value;
    logic [31:0] previous_value;
    channel = address[7:5];
    value = $urandom;

    // a channel register read needs a value that no reset gives
    if (!write && address[8]) begin
      expect_write(address, ~value);
    end
    previous_value = channel_register[channel][address[3:2]];
    pulses_before = total_pulses();
    fork
      apb_transfer(write, address, value, rdata, slverr, waits, completed);
      begin
        repeat (offset_cycles) @(posedge pclk);
        #(offset_fraction * 5.0);
        if (which != 1) rst_n = 1'b0;
        if (which != 0) presetn = 1'b0;
        #30.0;
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    if (which == 0 && !completed) begin
      $fatal(1, "apb_regs_tb: transfer abandoned by rst_n alone");
    end

    // the counters are clear in this phase
    if (completed && !slverr && !write && rdata != (address[8] ? previous_value : 32'h0)) begin
      $fatal(1, "apb_regs_tb: read of %03h completed at offset %0d with %08h, %08h expected",
             address, offset_cycles, rdata, address[8] ? previous_value : 32'h0);
    end
    if (completed && !slverr && write) begin
      if (address[8] && channel_register[channel][address[3:2]] != value && which == 1) begin
        $fatal(1, "apb_regs_tb: write reported done but not carried out");
      end
    end
    if (total_pulses() - pulses_before > 1) begin
      $fatal(1, "apb_regs_tb: one transfer gave %0d register bus accesses", total_pulses() - pulses_before);
    end
    if (which == 1 && write && address[8] && channel_register[channel][address[3:2]] != previous_value && channel_register[channel][address[3:2]] != value) begin
      $fatal(1, "apb_regs_tb: partial write after presetn");
    end

    // first access after the reset ends
    wait (rst_n && presetn);
    if (which != 1) begin
      wait_ready();
    end else begin
      @(posedge pclk);
      expect_write(12'h128, 32'h0000_1234 + offset_cycles);
      expect_read(12'h128, 32'h0000_1234 + offset_cycles);
    end
  endtask

  // presetn falls 200 ps plus 750 ps per point after the setup edge of a TIMING read, and the
  // master holds apb_sel and apb_enable until apb_ready comes with presetn high
  task automatic ready_reset_point(input int point, output bit ready_in_reset);
    int unsigned channel;
    logic [31:0] value;
    realtime     setup_time;
    realtime     fall_time;
    channel = point % NUM_CHANNELS;
    value = channel_register[channel][0];
    ready_in_reset = 1'b0;
    settle();
    fork
      begin
        #0.1;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h100 + 12'(channel * 32);
        @(posedge pclk);
        setup_time = $realtime;
        #0.1;
        apb_enable = 1'b1;
        do begin
          @(posedge pclk);
          if (apb_ready && !presetn) begin
            if (!ready_in_reset) begin
              $display("ERROR apb_regs_tb: point %0d, presetn fell %0.2f ns after the setup edge, apb_ready %0d apb_slverr %0d at the pclk edge %0.2f ns later",
                       point, fall_time - setup_time, apb_ready, apb_slverr, $realtime - fall_time);
            end
            ready_in_reset = 1'b1;
          end
        end while (!apb_ready || !presetn);

        // completed before the fall, or taken again once presetn rose
        if (apb_slverr || apb_rdata != value) begin
          $fatal(1, "apb_regs_tb: point %0d, TIMING of channel %0d read %08h slverr %0d, %08h expected",
                 point, channel, apb_rdata, apb_slverr, value);
        end
        #0.1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
      begin
        #0.1;
        @(posedge pclk);
        #(0.2 + 0.75 * point);
        presetn = 1'b0;
        fall_time = $realtime;
        #30.0;
        presetn = 1'b1;
      end
    join
    @(posedge pclk);
  endtask

  // a read of BASE of a channel at rest, with rst_n (0), presetn (1) or both (2) falling a lead
  // before the clk_core edge at which the core half starts the access
  task automatic reset_before_start(input int unsigned which, input int unsigned channel, input realtime lead,
                                    output int unsigned pulses);
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    int unsigned pulses_before;
    settle();
    pulses_before = cfg_pulses[channel];
    fork
      apb_transfer(1'b0, 12'h104 + 12'(channel * 32), '0, rdata, slverr, waits, completed);
      begin
        longint start;
        #0.1;
        repeat (req_offset + 1) @(posedge pclk);
        #0.05;
        start = transfer_edges[req_offset] + longint'(START_EDGES);
        if (core_edge >= start - 1) begin
          $fatal(1, "apb_regs_tb: start edge %0d of a read of channel %0d already near at edge %0d", start, channel, core_edge);
        end
        wait (core_edge == start - 1);
        #(core_period - lead);
        if (which != 1) rst_n = 1'b0;
        if (which != 0) presetn = 1'b0;
        #30.0;
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    pulses = cfg_pulses[channel] - pulses_before;
    if (which != 1) begin
      wait_ready();
    end else begin
      @(posedge pclk);
    end
  endtask

  initial begin
    int unsigned seed;
    logic [31:0] rdata;
    logic slverr;
    int unsigned waits;
    logic completed;
    logic [31:0] written [NUM_CHANNELS][3];
    int unsigned global_fewest;
    int unsigned global_most;
    int unsigned channel_fewest;
    int unsigned channel_most;
    int unsigned pulses_start;
    int unsigned reset_cycles;
    logic [31:0] kept [7];
    int unsigned ready_points;
    int unsigned changed_points;
    int unsigned skewed_points;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    preset_counters = 1'b0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      cfg_pulses[channel] = 0;
    end

    // presetn low: no transfer is accepted
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);

    // the master holds one transfer through the whole window, so that a completion in any cycle is seen
    #0.1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h000;
    reset_cycles = 0;
    repeat (9) begin
      @(posedge pclk);
      if (apb_ready) begin
        $fatal(1, "apb_regs_tb: transfer completed during presetn, in cycle %0d of the transfer, apb_enable %0d, slverr %0d",
               reset_cycles, apb_enable, apb_slverr);
      end
      reset_cycles++;
      #0.1;
      apb_enable = 1'b1;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    #1.0;
    presetn = 1'b1;
    $display("apb_regs_tb: no transfer completed in %0d pclk cycles of presetn", reset_cycles);

    // core reset and initialization: errors in the first access cycle
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_error(1'b0, 12'h000);
    expect_error(1'b1, 12'h108);
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    expect_error(1'b0, 12'h004);
    wait_ready();
    $display("apb_regs_tb: reset and initialization answered with errors");

    // wait states of a global and a channel register
    global_fewest = 99;
    global_most = 0;
    channel_fewest = 99;
    channel_most = 0;
    for (int trial = 0; trial < 40; trial++) begin
      apb_transfer(1'b0, 12'h000, '0, rdata, slverr, waits, completed);
      global_fewest = waits < global_fewest ? waits : global_fewest;
      global_most = waits > global_most ? waits : global_most;
      apb_transfer(1'b0, 12'h100 + 12'(trial % 8 * 32), '0, rdata, slverr, waits, completed);
      channel_fewest = waits < channel_fewest ? waits : channel_fewest;
      channel_most = waits > channel_most ? waits : channel_most;
      repeat ($urandom_range(3)) @(posedge clk);
    end
    $display("apb_regs_tb: wait states, global %0d to %0d, channel %0d to %0d", global_fewest, global_most, channel_fewest, channel_most);
    pulses_start = total_pulses();

    // global registers after reset
    expect_read(12'h000, 32'hCE57_0100);
    expect_read(12'h004, 32'h1);
    for (int word = 2; word < 7; word++) begin
      expect_read(12'(word * 4), 32'h0);
    end

    // unmapped addresses
    expect_error(1'b0, 12'h01C);
    expect_error(1'b1, 12'h020);
    expect_error(1'b0, 12'h0FC);
    expect_error(1'b1, 12'h10C);
    expect_error(1'b0, 12'h110);
    expect_error(1'b1, 12'h11C);
    expect_error(1'b0, 12'h1EC);
    expect_error(1'b1, 12'h200);
    expect_error(1'b0, 12'h800);
    expect_error(1'b1, 12'hFFC);
    if (total_pulses() != pulses_start) begin
      $fatal(1, "apb_regs_tb: an unmapped access reached a partition");
    end

    // read-only registers ignore writes
    expect_write(12'h000, 32'h0);
    expect_write(12'h004, 32'hFFFF_FFFF);
    expect_write(12'h014, 32'h1FF);
    expect_read(12'h000, 32'hCE57_0100);
    expect_read(12'h004, 32'h1);
    expect_read(12'h014, 32'h0);
    $display("apb_regs_tb: global registers and unmapped addresses checked");

    // channel registers: reset values, writes and read-back
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      expect_read(12'h100 + 12'(channel * 32), 32'h0008_020A);
      expect_read(12'h104 + 12'(channel * 32), 32'h0);
      expect_read(12'h108 + 12'(channel * 32), 32'd256);
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int register = 0; register < 3; register++) begin
        written[channel][register] = $urandom;
        expect_write(12'h100 + 12'(channel * 32 + register * 4), written[channel][register]);
      end
    end
    for (int channel = NUM_CHANNELS - 1; channel >= 0; channel--) begin
      for (int register = 0; register < 3; register++) begin
        expect_read(12'h100 + 12'(channel * 32 + register * 4), written[channel][register]);
        if (channel_register[channel][register] != written[channel][register]) begin
          $fatal(1, "apb_regs_tb: channel %0d register %0d holds %08h", channel, register, channel_register[channel][register]);
        end
      end
    end
    if (total_pulses() - pulses_start != 72) begin
      $fatal(1, "apb_regs_tb: %0d register bus accesses for 72 transfers", total_pulses());
    end
    $display("apb_regs_tb: channel registers checked");

    // start of an access at rest
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int register = 0; register < 3; register++) begin
        timed_channel_read(channel, register);
      end
    end
    $display("apb_regs_tb: channel accesses at rest start %0d pclk edges after the setup edge", req_offset);

    // counters under continuous increments, with clearing writes
    fork
      begin
        repeat (5000) begin
          @(negedge clk);
          stat_corrected = 2'($urandom);
          stat_uncorrectable = 2'($urandom);
          stat_lane_error = 8'($urandom);
          trunc_valid = $urandom_range(9) == 0;
          trunc_queue = 9'($urandom);
        end
        @(negedge clk);
        stat_corrected = '0;
        stat_uncorrectable = '0;
        stat_lane_error = '0;
        trunc_valid = 1'b0;
      end
      begin
        repeat (80) begin
          int unsigned word;
          word = $urandom_range(1, 7);
          if (word == 7) begin
            timed_channel_read($urandom_range(NUM_CHANNELS - 1), $urandom_range(2));
          end else if ($urandom_range(1) == 0) begin
            clear_register(word, $urandom);
            check_global(word);
          end else begin
            check_global(word);
          end
        end
      end
    join
    repeat (10) @(posedge pclk);
    for (int word = 1; word < 7; word++) begin
      check_global(word);
    end
    $display("apb_regs_tb: counters, clearing writes and TRUNC_QUEUE checked against the model, %0d reads over %0d to %0d edges, %0d clears, %0d channel starts",
             timed_reads, narrowest, widest, timed_clears, timed_starts);

    // saturation of every counter
    @(negedge clk);
    force dut.corrected_count = 32'hFFFF_FFF0;
    force dut.uncorrectable_count = 32'hFFFF_FFF0;
    force dut.trunc_count = 32'hFFFF_FFF0;
    force dut.lane_error_count = 32'hFFFF_FFF0;
    preset_counters = 1'b1;
    preset_value = 32'hFFFF_FFF0;
    @(negedge clk);
    release dut.corrected_count;
    release dut.uncorrectable_count;
    release dut.trunc_count;
    release dut.lane_error_count;
    preset_counters = 1'b0;

    // enough increments to pass the top of each counter
    repeat (20) begin
      @(negedge clk);
      stat_corrected = 2'b11;
      stat_uncorrectable = 2'b11;
      stat_lane_error = 8'hFF;
      trunc_valid = 1'b1;
      trunc_queue = 9'h0F3;
    end
    @(negedge clk);
    stat_corrected = '0;
    stat_uncorrectable = '0;
    stat_lane_error = '0;
    trunc_valid = 1'b0;
    repeat (10) @(posedge pclk);

    for (int word = 2; word < 7; word++) begin
      if (word != 5) begin
        expect_read(12'(word * 4), 32'hFFFF_FFFF);
      end
    end
    for (int word = 1; word < 7; word++) begin
      check_global(word);
    end
    for (int word = 2; word < 7; word++) begin
      if (word != 5) begin
        clear_register(word, 32'h0);
        expect_read(12'(word * 4), 32'h0);
      end
    end
    $display("apb_regs_tb: saturation of CORRECTED, UNCORRECTABLE, TRUNC_COUNT and LANE_ERRORS checked");

    // rst_n clears the counters, TRUNC_QUEUE and STATUS.TRUNCATED, with no increment to clock them
    @(negedge clk);
    stat_corrected = 2'b11;
    stat_uncorrectable = 2'b01;
    stat_lane_error = 8'h0F;
    trunc_valid = 1'b1;
    trunc_queue = 9'h1A5;
    @(negedge clk);
    stat_corrected = '0;
    stat_uncorrectable = '0;
    stat_lane_error = '0;
    trunc_valid = 1'b0;
    repeat (10) @(posedge pclk);
    expect_read(12'h014, 32'h1A5);
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    wait_ready();
    expect_read(12'h004, 32'h1);
    for (int word = 2; word < 7; word++) begin
      expect_read(12'(word * 4), 32'h0);
    end
    $display("apb_regs_tb: counters cleared by rst_n alone");

    // presetn across a channel read held by the master
    ready_points = 0;
    for (int point = 0; point < 60; point++) begin
      bit ready_in_reset;
      ready_reset_point(point, ready_in_reset);
      ready_points += ready_in_reset;
    end
    $display("apb_regs_tb: apb_ready high at a pclk edge with presetn low at %0d of 60 points of a channel read", ready_points);

    // resets falling within the cycle before the core half starts a read
    changed_points = 0;
    for (int which = 0; which < 3; which++) begin
      for (int step = 0; step < 9; step++) begin
        int unsigned changes;
        int unsigned pulses;
        changes = core_net_changes + pclk_net_changes;
        reset_before_start(which, (which * 9 + step) % NUM_CHANNELS, step < 2 ? 0.02 * (step + 1) : 0.15 * (step - 1), pulses);
        changed_points += (core_net_changes + pclk_net_changes != changes);
      end
    end
    $display("apb_regs_tb: a bridge reset net changed between edges of its clock at %0d of 27 resets before a core start, %0d times in clk_core and %0d in pclk over the run",
             changed_points, core_net_changes, pclk_net_changes);

    // a write of BASE of channel 3, then a read of channel 5 whose start edge presetn falls just before
    skewed_points = 0;
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] base_three;
      logic [31:0] base_five;
      int unsigned foreign_before;
      int unsigned pulses;
      base_three = $urandom;
      base_five = channel_register[5][1];
      settle();
      expect_write(12'h164, base_three);
      foreign_before = foreign_writes;
      skew_on = 1'b1;
      reset_before_start(1, 5, 0.02 + 0.03 * trial, pulses);
      skew_on = 1'b0;
      if (pulses != 1) begin
        $fatal(1, "apb_regs_tb: %0d register bus pulses to channel 5 from a read cut at its start edge, one expected", pulses);
      end
      apb_transfer(1'b0, 12'h1A4, '0, rdata, slverr, waits, completed);
      if (!completed || slverr || rdata != base_five) begin
        $display("ERROR apb_regs_tb: BASE of channel 5 read %08h slverr %0d after the cut read, %08h expected (channel 3 was sent %08h)",
                 rdata, slverr, base_five, base_three);
      end
      expect_read(12'h164, base_three);
      skewed_points += (foreign_writes != foreign_before || rdata != base_five);
    end
    $display("apb_regs_tb: a partition wrote a foreign register bus write after %0d of 2 reads cut at their start edge, %0d edges with the reset skew emulated",
             skewed_points, skewed_edges);
    if (ready_points != 0 || core_net_changes + pclk_net_changes != 0 || skewed_points != 0) begin
      $fatal(1, "apb_regs_tb: resets at the bridge failed, apb_ready in presetn at %0d points, %0d reset net changes between edges, a foreign write after %0d cut reads",
             ready_points, core_net_changes + pclk_net_changes, skewed_points);
    end

    // resets at every pclk cycle of a transfer, read and write, global and channel
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 10; offset++) begin
        reset_during_transfer(which, 1'b1, 12'h124, offset, 0.3);
        reset_during_transfer(which, 1'b0, 12'h164, offset, 0.7);
        reset_during_transfer(which, 1'b0, 12'h008, offset, 0.5);
      end
    end
    if (cut_transfers == 0) begin
      $fatal(1, "apb_regs_tb: no transfer cut by presetn");
    end
    $display("apb_regs_tb: rst_n alone, presetn alone and both at each cycle of a transfer checked, %0d transfers cut by presetn",
             cut_transfers);

    // presetn alone keeps the counters, the other global registers and the channel registers
    for (int word = 2; word < 7; word++) begin
      if (word != 5) begin
        clear_register(word, 32'h0);
      end
    end

    // six cycles of increments, three of them truncations
    for (int step = 0; step < 6; step++) begin
      @(negedge clk);
      stat_corrected = 2'b11;
      stat_uncorrectable = 2'b01;
      stat_lane_error = 8'h1F;
      trunc_valid = step < 3;
      trunc_queue = 9'h16B;
    end
    @(negedge clk);
    stat_corrected = '0;
    stat_uncorrectable = '0;
    stat_lane_error = '0;
    trunc_valid = 1'b0;
    repeat (10) @(posedge pclk);

    // values before the reset
    kept[1] = 32'h3;
    kept[2] = 32'd12;
    kept[3] = 32'd6;
    kept[4] = 32'd3;
    kept[5] = 32'h16B;
    kept[6] = 32'd30;
    for (int word = 1; word < 7; word++) begin
      expect_read(12'(word * 4), kept[word]);
    end
    expect_write(12'h144, 32'h0000_ABCD);

    presetn = 1'b0;
    #30.0;
    presetn = 1'b1;
    @(posedge pclk);

    // the same after it
    for (int word = 1; word < 7; word++) begin
      expect_read(12'(word * 4), kept[word]);
    end
    expect_read(12'h144, 32'h0000_ABCD);
    $display("apb_regs_tb: STATUS, the counters, TRUNC_QUEUE and a channel register kept through presetn alone");

    if (foreign_writes != 0) begin
      $fatal(1, "apb_regs_tb: %0d register bus writes to a channel that was not sent them", foreign_writes);
    end
    $display("apb_regs_tb: %0d transfers, %0d error responses checked", transfers, errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "apb_regs_tb: watchdog");
  end

endmodule
