module req_spine_tb;

  import celestite_pkg::*;

  localparam int FROZEN_CYCLES = 500;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    wr_valid;
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_next;
  logic [QUEUE_BITS-1:0]   wr_queue;
  logic [CELL_BITS-1:0]    wr_data;
  logic [NUM_CHANNELS-1:0] wr_ok;
  logic                    rd_valid;
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [TAG_BITS-1:0]     rd_tag;
  logic [NUM_CHANNELS-1:0] rd_allowed;
  logic [NUM_CHANNELS-1:0] credit_win;
  logic [NUM_CHANNELS-1:0] credit_wbuf;
  logic [NUM_CHANNELS-1:0] req_wr_valid;
  logic [SLOT_BITS-1:0]    req_wr_slot;
  logic [POINTER_BITS-1:0] req_wr_next;
  logic [QUEUE_BITS-1:0]   req_wr_queue;
  logic [CELL_BITS-1:0]    req_wr_data;
  logic [NUM_CHANNELS-1:0] req_rd_valid;
  logic [SLOT_BITS-1:0]    req_rd_slot;
  logic [TAG_BITS-1:0]     req_rd_tag;

  req_spine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  always #0.5555 clk = ~clk;

  // traffic knobs
  int unsigned write_percent;
  int unsigned read_percent;
  int unsigned issue_percent [NUM_CHANNELS];
  logic        wbuf_frozen [NUM_CHANNELS];
  int          only_channel;
  logic        check_latency;

  // partition models
  int unsigned window_fill [NUM_CHANNELS];
  int unsigned read_fill_most [NUM_CHANNELS];
  int unsigned window_is_write [NUM_CHANNELS][$];
  int unsigned wbuf_fill [NUM_CHANNELS];
  int unsigned wbuf_due [NUM_CHANNELS][$];

  // scoreboard
  int unsigned cycle;
  int unsigned next_id;
  int unsigned expected_write [NUM_CHANNELS][$];
  int unsigned expected_write_cycle [NUM_CHANNELS][$];
  int unsigned expected_read [NUM_CHANNELS][$];
  int unsigned expected_read_needs [NUM_CHANNELS][$];
  int unsigned writes_taken [NUM_CHANNELS];
  int unsigned writes_delivered [NUM_CHANNELS];
  int unsigned reads_delivered [NUM_CHANNELS];
  int unsigned total_writes;
  int unsigned total_reads;
  int unsigned late_writes;

  function automatic logic [CELL_BITS-1:0] pattern(input int unsigned id);
    return {8{id * 32'h9E37_79B9}};
  endfunction

  function automatic int unsigned pick_channel();
    if (only_channel >= 0) begin
      return only_channel;
    end
    return $urandom_range(NUM_CHANNELS - 1);
  endfunction

  // one cycle of the bench: observe after the rising edge, drive for the next one
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // deliveries
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (req_wr_valid[channel]) begin
          int unsigned id;
          if (expected_write[channel].size() == 0) begin
            $fatal(1, "req_spine_tb: unexpected write to channel %0d", channel);
          end
          id = expected_write[channel].pop_front();
          if (req_wr_data != pattern(id) || req_wr_queue != QUEUE_BITS'(id) || req_wr_next != POINTER_BITS'(id * 7)
              || req_wr_slot != SLOT_BITS'(id)) begin
            $fatal(1, "req_spine_tb: write %0d to channel %0d has a wrong payload", id, channel);
          end
          if (cycle - expected_write_cycle[channel].pop_front() != 1) begin
            late_writes++;
            if (check_latency) begin
              $fatal(1, "req_spine_tb: write %0d to channel %0d took more than one cycle without credit pressure", id, channel);
            end
          end
          writes_delivered[channel]++;
          window_fill[channel]++;
          window_is_write[channel].push_back(1);
          wbuf_fill[channel]++;
          if (window_fill[channel] > WINDOW_DEPTH || wbuf_fill[channel] > WBUF_DEPTH) begin
            $fatal(1, "req_spine_tb: channel %0d overrun (window %0d, write buffer %0d)", channel, window_fill[channel], wbuf_fill[channel]);
          end
        end
        if (req_rd_valid[channel]) begin
          int unsigned id;
          if (expected_read[channel].size() == 0) begin
            $fatal(1, "req_spine_tb: unexpected read to channel %0d", channel);
          end
          id = expected_read[channel].pop_front();
          if (req_rd_slot != SLOT_BITS'(id) || req_rd_tag != TAG_BITS'(id)) begin
            $fatal(1, "req_spine_tb: read %0d to channel %0d has a wrong payload", id, channel);
          end
          if (writes_delivered[channel] < expected_read_needs[channel].pop_front()) begin
            $fatal(1, "req_spine_tb: read %0d to channel %0d overtook an earlier write", id, channel);
          end
          reads_delivered[channel]++;
          window_fill[channel]++;
          window_is_write[channel].push_back(0);
          if (window_fill[channel] > WINDOW_DEPTH) begin
            $fatal(1, "req_spine_tb: channel %0d window overrun", channel);
          end
          if (!req_wr_valid[channel] && window_fill[channel] > read_fill_most[channel]) begin
            read_fill_most[channel] = window_fill[channel];
          end
        end
        if (expected_read[channel].size() != 0) begin
          $fatal(1, "req_spine_tb: read to channel %0d not sent in one cycle", channel);
        end
      end

      // partitions issue and return credits
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        credit_win[channel] = 1'b0;
        credit_wbuf[channel] = 1'b0;
        if (window_fill[channel] != 0 && $urandom_range(99) < issue_percent[channel]) begin
          window_fill[channel]--;
          credit_win[channel] = 1'b1;
          if (window_is_write[channel].pop_front() != 0) begin
            wbuf_due[channel].push_back(cycle + 8 + $urandom_range(6));
          end
        end
        if (!wbuf_frozen[channel] && wbuf_due[channel].size() != 0 && wbuf_due[channel][0] <= cycle) begin
          void'(wbuf_due[channel].pop_front());
          wbuf_fill[channel]--;
          credit_wbuf[channel] = 1'b1;
        end
      end

      // new requests
      wr_valid = 1'b0;
      rd_valid = 1'b0;
      if ($urandom_range(99) < write_percent) begin
        int unsigned channel;
        channel = pick_channel();
        if (wr_ok[channel]) begin
          wr_valid = 1'b1;
          wr_pointer = {3'(channel), SLOT_BITS'(next_id)};
          wr_next = POINTER_BITS'(next_id * 7);
          wr_queue = QUEUE_BITS'(next_id);
          wr_data = pattern(next_id);
          expected_write[channel].push_back(next_id);
          expected_write_cycle[channel].push_back(cycle);
          writes_taken[channel]++;
          total_writes++;
          next_id++;
        end
      end
      if ($urandom_range(99) < read_percent) begin
        int unsigned channel;
        channel = pick_channel();
        if (rd_allowed[channel]) begin
          rd_valid = 1'b1;
          rd_pointer = {3'(channel), SLOT_BITS'(next_id)};
          rd_tag = TAG_BITS'(next_id);
          expected_read[channel].push_back(next_id);
          expected_read_needs[channel].push_back(writes_taken[channel] - (wr_valid && wr_pointer[11:9] == 3'(channel) ? 1 : 0));
          total_reads++;
          next_id++;
        end
      end
    end
  end

  task automatic settle();
    int unsigned saved [NUM_CHANNELS];
    write_percent = 0;
    read_percent = 0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      saved[channel] = issue_percent[channel];
      issue_percent[channel] = 100;
      wbuf_frozen[channel] = 1'b0;
    end
    repeat (60) @(negedge clk);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (expected_write[channel].size() != 0 || window_fill[channel] != 0 || wbuf_fill[channel] != 0) begin
        $fatal(1, "req_spine_tb: channel %0d did not drain", channel);
      end
      if (!wr_ok[channel] || !rd_allowed[channel]) begin
        $fatal(1, "req_spine_tb: channel %0d flags not restored after draining", channel);
      end
      issue_percent[channel] = saved[channel];
    end
  endtask

  initial begin
    int unsigned seed;
    int unsigned writes_before;
    int unsigned reads_before;
    int unsigned blocked_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    credit_win = '0;
    credit_wbuf = '0;
    only_channel = -1;
    check_latency = 1'b1;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      issue_percent[channel] = 100;
      wbuf_frozen[channel] = 1'b0;
    end
    write_percent = 0;
    read_percent = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // light traffic: every request arrives one cycle after it is presented
    write_percent = 40;
    read_percent = 40;
    repeat (2000) @(negedge clk);
    settle();
    $display("req_spine_tb: light traffic, %0d writes and %0d reads, all in one cycle", total_writes, total_reads);

    // credit pressure on every channel
    check_latency = 1'b0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      issue_percent[channel] = 5 + $urandom_range(20);
    end
    write_percent = 90;
    read_percent = 60;
    repeat (6000) @(negedge clk);
    settle();
    $display("req_spine_tb: credit pressure, %0d writes and %0d reads, %0d writes held", total_writes, total_reads, late_writes);
    if (late_writes == 0) begin
      $fatal(1, "req_spine_tb: no write was held under credit pressure");
    end

    // one channel's write buffer full: its write waits aside, reads of it wait, others go on
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      issue_percent[channel] = 100;
    end
    wbuf_frozen[3] = 1'b1;
    only_channel = 3;
    write_percent = 100;
    read_percent = 0;
    repeat (40) @(negedge clk);
    if (wr_ok[3] || rd_allowed[3]) begin
      $fatal(1, "req_spine_tb: channel 3 still takes requests with its write buffer full");
    end
    only_channel = -1;
    read_percent = 50;
    writes_before = total_writes;
    blocked_cycles = 0;
    repeat (FROZEN_CYCLES) begin
      @(negedge clk);
      if (!wr_ok[3] && !rd_allowed[3]) begin
        blocked_cycles++;
      end
    end
    $display("req_spine_tb: channel 3 blocked for %0d cycles, %0d writes taken meanwhile", blocked_cycles, total_writes - writes_before);
    if (blocked_cycles != FROZEN_CYCLES) begin
      $fatal(1, "req_spine_tb: channel 3 had wr_ok or rd_allowed high in %0d of %0d cycles while its write was held",
             FROZEN_CYCLES - blocked_cycles, FROZEN_CYCLES);
    end
    if (total_writes - writes_before < 400) begin
      $fatal(1, "req_spine_tb: writes to other channels did not go on");
    end
    wbuf_frozen[3] = 1'b0;
    settle();

    // one channel with scarce window credits and spare write-buffer credits: a read is
    // offered in every cycle and a write in some, so a direct write meets a read of its
    // channel with one window credit left; a read on its own must still take the last one
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      issue_percent[channel] = 100;
    end
    issue_percent[5] = 8;
    only_channel = 5;
    write_percent = 20;
    read_percent = 100;
    writes_before = writes_delivered[5];
    reads_before = reads_delivered[5];
    read_fill_most[5] = 0;
    repeat (3000) @(negedge clk);
    only_channel = -1;
    settle();
    $display("req_spine_tb: one channel with scarce window credits, %0d writes and %0d reads, a read alone filled the window to %0d",
             writes_delivered[5] - writes_before, reads_delivered[5] - reads_before, read_fill_most[5]);
    if (read_fill_most[5] < WINDOW_DEPTH) begin
      $fatal(1, "req_spine_tb: no read alone took the last window credit of channel 5, %0d of %0d in use at most",
             read_fill_most[5], WINDOW_DEPTH);
    end

    // random mix
    for (int round = 0; round < 4; round++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        issue_percent[channel] = 3 + $urandom_range(60);
        wbuf_frozen[channel] = $urandom_range(9) == 0;
      end
      write_percent = 50 + $urandom_range(50);
      read_percent = 30 + $urandom_range(70);
      repeat (3000) @(negedge clk);
      settle();
    end

    $display("req_spine_tb: %0d writes and %0d reads checked", total_writes, total_reads);
    $display("PASS");
    $finish;
  end

endmodule
