module rsp_merge_tb;

  import celestite_pkg::*;

  // one reorder bank: two columns of two partitions each
  localparam int PARTITIONS = 4;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    valid [PARTITIONS];
  logic                    ready [PARTITIONS];
  logic [TAG_BITS-1:0]     tag [PARTITIONS];
  logic [CELL_BITS-1:0]    data [PARTITIONS];
  logic [POINTER_BITS-1:0] next [PARTITIONS];
  logic                    corrected [PARTITIONS];
  logic                    uncorrectable [PARTITIONS];
  logic                    column_valid [2];
  logic [TAG_BITS:0]       column_word [2];
  logic [CELL_BITS-1:0]    column_data_n [2];
  logic [POINTER_BITS-1:0] column_next [2];
  logic                    column_corrected [2];
  logic                    column_uncorrectable [2];
  logic                    column_valid_next [2];
  logic [1:0]              column_wait_next [2];
  logic [1:0]              column_wait [2];
  logic                    expected_valid [2];
  logic                    column_take [2];

  for (genvar column = 0; column < 2; column++) begin : gen_column
    rsp_merge dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .north_valid(valid[column]),
      .north_ready(ready[column]),
      .north_tag(tag[column]),
      .north_data(data[column]),
      .north_next(next[column]),
      .north_corrected(corrected[column]),
      .north_uncorrectable(uncorrectable[column]),
      .south_valid(valid[column + 2]),
      .south_ready(ready[column + 2]),
      .south_tag(tag[column + 2]),
      .south_data(data[column + 2]),
      .south_next(next[column + 2]),
      .south_corrected(corrected[column + 2]),
      .south_uncorrectable(uncorrectable[column + 2]),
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

  always #0.5555 clk = ~clk;

  // knobs
  int unsigned spacing;
  int unsigned extra_gap_percent;
  logic        active [PARTITIONS];
  logic        inject [PARTITIONS];
  logic        bank_busy;

  // partitions: responses are assembled at most one per spacing cycles and wait in the partition
  int unsigned assembled [PARTITIONS][$];
  int unsigned countdown [PARTITIONS];
  int unsigned next_id [PARTITIONS];
  int unsigned expected [PARTITIONS][$];
  int unsigned low_run [PARTITIONS];
  int unsigned longest_low;
  int unsigned deepest_wait;
  int unsigned delivered;
  int unsigned bank_writes;
  int unsigned case_cycles;
  logic        quiet;
  int unsigned sweep_longest_low;

  // bank arbiter, as in the rob, with the column waits registered from the
  // merges' next values
  logic pick_odd;
  logic bank_odd_first;

  always @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (rst_n && $past(rst_n) && column_valid[column] != expected_valid[column]) begin
        $fatal(1, "rsp_merge_tb: column %0d valid differs from its next value", column);
      end
      column_wait[column] <= rst_n ? column_wait_next[column] : 2'd0;
      expected_valid[column] <= rst_n && column_valid_next[column];
    end
  end

  // every word carries its partition in its low bits, so the bank side can tell where a response came from
  function automatic logic [CELL_BITS-1:0] pattern(input int unsigned partition, input int unsigned id);
    return {8{(id * 32'h61C8_8647) & ~32'h3 | partition}};
  endfunction

  always_comb begin
    if (column_valid[0] && column_valid[1] && column_wait[0] != column_wait[1]) begin
      pick_odd = column_wait[1] > column_wait[0];
    end else begin
      pick_odd = column_valid[1] && (!column_valid[0] || bank_odd_first);
    end
    column_take[0] = !bank_busy && column_valid[0] && !pick_odd;
    column_take[1] = !bank_busy && column_valid[1] && pick_odd;
  end

  // what the rising edge takes
  logic                    took [PARTITIONS];
  logic                    bank_took;
  int unsigned             took_partition;
  logic [TAG_BITS-1:0]     took_tag;
  logic [CELL_BITS-1:0]    took_data;
  logic [POINTER_BITS-1:0] took_next;
  logic                    took_corrected;
  logic                    took_uncorrectable;

  // the runs of refusals before this edge, as the merges count them
  function automatic int unsigned counted(input int unsigned partition);
    return low_run[partition] > 3 ? 3 : low_run[partition];
  endfunction

  // which partition each merge loaded the last time both presented
  logic        both_loaded [2];
  logic        south_loaded_last [2];
  int unsigned ties_to_north;
  int unsigned ties_to_south;

  always @(posedge clk) begin
    int column;
    logic south_loaded;
    // the partition refused for longer loads first, and the bank sees the longer wait of a column
    for (int merge = 0; merge < 2; merge++) begin
      if (rst_n && valid[merge] && valid[merge + 2] && ready[merge] != ready[merge + 2]
          && counted(ready[merge] ? merge : merge + 2) < counted(ready[merge] ? merge + 2 : merge)) begin
        $fatal(1, "rsp_merge_tb: column %0d loaded the partition refused for fewer cycles", merge);
      end

      // a tie goes to the partition not loaded the last time both presented
      if (!rst_n) begin
        both_loaded[merge] = 1'b0;
      end else if (valid[merge] && valid[merge + 2] && ready[merge] != ready[merge + 2]) begin
        south_loaded = ready[merge + 2];
        if (both_loaded[merge] && counted(merge) == counted(merge + 2)) begin
          if (south_loaded == south_loaded_last[merge]) begin
            $fatal(1, "rsp_merge_tb: column %0d gave a tie at refusal count %0d to the %s partition again",
                   merge, counted(merge), south_loaded ? "south" : "north");
          end
          if (south_loaded) begin
            ties_to_south++;
          end else begin
            ties_to_north++;
          end
        end
        both_loaded[merge] = 1'b1;
        south_loaded_last[merge] = south_loaded;
      end

      if (rst_n && column_wait[merge] != 2'(counted(merge) > counted(merge + 2) ? counted(merge) : counted(merge + 2))) begin
        $fatal(1, "rsp_merge_tb: column %0d shows a wait of %0d", merge, column_wait[merge]);
      end
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      took[partition] = rst_n && valid[partition] && ready[partition];
      if (rst_n && !ready[partition]) begin
        low_run[partition]++;
        if (low_run[partition] > longest_low) begin
          longest_low = low_run[partition];
          if (longest_low > 2) begin
            $display("rsp_merge_tb: partition %0d ready low for %0d cycles at %0t", partition, longest_low, $time);
          end
        end
      end else begin
        low_run[partition] = 0;
      end
    end
    column = pick_odd ? 1 : 0;
    bank_took = rst_n && !bank_busy && (column_valid[0] || column_valid[1]);
    took_data = ~column_data_n[column];
    took_partition = int'(took_data[1:0]);
    if (bank_took && took_partition % 2 != column) begin
      $fatal(1, "rsp_merge_tb: column %0d delivered a response of partition %0d", column, took_partition);
    end
    // word is {south, tag}
    took_tag = column_word[column][TAG_BITS-1:0];
    if (bank_took && column_word[column][TAG_BITS] != (took_partition >= 2)) begin
      $fatal(1, "rsp_merge_tb: column %0d marks a response of partition %0d as south %0b", column, took_partition,
             column_word[column][TAG_BITS]);
    end
    took_next = column_next[column];
    took_corrected = column_corrected[column];
    took_uncorrectable = column_uncorrectable[column];
    // the arbiter's state feeds column_take, which the merges read at this edge
    if (bank_took) begin
      bank_odd_first <= !pick_odd;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (took[partition]) begin
          void'(assembled[partition].pop_front());
        end
      end

      // bank side
      if (bank_took) begin
        int unsigned id;
        if (expected[took_partition].size() == 0) begin
          $fatal(1, "rsp_merge_tb: response from partition %0d that was never sent", took_partition);
        end
        id = expected[took_partition].pop_front();
        if (took_tag != TAG_BITS'(id) || took_data != pattern(took_partition, id) || took_next != POINTER_BITS'(id)
            || took_corrected != id[0] || took_uncorrectable != id[1]) begin
          $fatal(1, "rsp_merge_tb: partition %0d response %0d out of order or corrupted", took_partition, id);
        end
        delivered++;
        bank_writes++;
      end

      // partitions
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (countdown[partition] != 0) begin
          countdown[partition]--;
        end
        if (inject[partition] || (active[partition] && countdown[partition] == 0 && $urandom_range(99) >= extra_gap_percent)) begin
          inject[partition] = 1'b0;
          assembled[partition].push_back(next_id[partition]);
          expected[partition].push_back(next_id[partition]);
          next_id[partition]++;
          countdown[partition] = spacing;
        end
        if (assembled[partition].size() > deepest_wait) begin
          deepest_wait = assembled[partition].size();
        end
        valid[partition] = assembled[partition].size() != 0;
        if (valid[partition]) begin
          tag[partition] = TAG_BITS'(assembled[partition][0]);
          data[partition] = pattern(partition, assembled[partition][0]);
          next[partition] = POINTER_BITS'(assembled[partition][0]);
          corrected[partition] = assembled[partition][0][0];
          uncorrectable[partition] = assembled[partition][0][1];
        end
      end
    end
  end

  task automatic run_case(input int unsigned case_spacing, input int unsigned gap, input int unsigned partitions,
                          input int unsigned cycles, input int unsigned allowed_low, input int unsigned allowed_wait);
    spacing = case_spacing;
    extra_gap_percent = gap;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      active[partition] = partition < partitions;
    end
    longest_low = 0;
    deepest_wait = 0;
    bank_writes = 0;
    repeat (cycles) @(negedge clk);
    if (!quiet) begin
      $display("rsp_merge_tb: %0d partitions, spacing %0d, gaps %0d%%: bank load %0d%%, longest ready low %0d, deepest wait %0d",
               partitions, case_spacing, gap, bank_writes * 100 / cycles, longest_low, deepest_wait);
    end
    if (longest_low > sweep_longest_low) begin
      sweep_longest_low = longest_low;
    end
    if (longest_low > allowed_low) begin
      $fatal(1, "rsp_merge_tb: rsp_ready low for %0d cycles, %0d allowed here", longest_low, allowed_low);
    end
    if (deepest_wait > allowed_wait) begin
      $fatal(1, "rsp_merge_tb: a partition assembled a response while %0d still waited", deepest_wait - 1);
    end
  endtask

  task automatic stop_partitions();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      active[partition] = 1'b0;
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      valid[partition] = 1'b0;
      inject[partition] = 1'b0;
      countdown[partition] = $urandom_range(3);
      next_id[partition] = 0;
      active[partition] = 1'b0;
    end
    bank_odd_first = 1'b0;
    bank_busy = 1'b0;
    ties_to_north = 0;
    ties_to_south = 0;
    quiet = 1'b0;
    sweep_longest_low = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if ($test$plusargs("saturated")) begin
      // four partitions with lane drift at four cycles on average, the bank saturated
      run_case(3, 50, 4, 20000, 2, 1);
    end else if ($test$plusargs("drift")) begin
      // four partitions at half their peak with responses three cycles apart at times
      run_case(3, 80, 4, 5000, 2, 1);
      run_case(3, 65, 4, 5000, 2, 1);
    end else begin
      // four partitions at their peak of one response per four cycles, the bank saturated,
      // first with random phases and then all four presenting in the same cycles
      run_case(4, 0, 4, 5000, 2, 1);
      stop_partitions();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        countdown[partition] = 0;
      end
      run_case(4, 0, 4, 5000, 2, 1);

      // every phase of the four partitions against each other at the peak
      quiet = 1'b1;
      sweep_longest_low = 0;
      for (int phases = 0; phases < 256; phases++) begin
        stop_partitions();
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          countdown[partition] = (phases >> (2 * partition)) % 4;
        end
        run_case(4, 0, 4, 200, 2, 1);
      end
      quiet = 1'b0;
      $display("rsp_merge_tb: 256 phase combinations at the peak, longest ready low %0d", sweep_longest_low);
      stop_partitions();

      // four partitions with random gaps between responses four or more cycles apart
      run_case(4, 10, 4, 5000, 2, 1);
      run_case(4, 30, 4, 5000, 2, 1);
      run_case(5, 10, 4, 5000, 2, 1);
      run_case(6, 20, 4, 5000, 2, 1);

      // two or three partitions with lane drift at four cycles on average
      run_case(3, 50, 2, 5000, 2, 1);
      run_case(3, 50, 3, 5000, 2, 1);

      // a partition refused while the bank writes the other column loads before its
      // sibling's fresh response, which comes closer than any partition sends
      stop_partitions();
      @(posedge clk);
      inject[0] = 1'b1;
      @(posedge clk);
      inject[2] = 1'b1;
      @(negedge clk);
      bank_busy = 1'b1;
      @(posedge clk);
      inject[0] = 1'b1;
      @(negedge clk);
      bank_busy = 1'b0;
      @(posedge clk);
      @(negedge clk);
      if (!took[2] || took[0]) begin
        $fatal(1, "rsp_merge_tb: the south partition, refused once, did not load first");
      end
      $display("rsp_merge_tb: refused partition loaded before its sibling's fresh response");
    end

    // drain
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      active[partition] = 1'b0;
    end
    repeat (50) @(negedge clk);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (expected[partition].size() != 0) begin
        $fatal(1, "rsp_merge_tb: responses of partition %0d left behind", partition);
      end
    end
    // the phases at the peak make ties both ways on every seed
    $display("rsp_merge_tb: ties given to the north partition %0d, to the south %0d", ties_to_north, ties_to_south);
    if (ties_to_north < 100 || ties_to_south < 100) begin
      $fatal(1, "rsp_merge_tb: too few ties to test the tie rule both ways");
    end
    $display("rsp_merge_tb: %0d responses checked", delivered);
    $display("PASS");
    $finish;
  end

endmodule
