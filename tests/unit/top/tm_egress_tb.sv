module tm_egress_tb;

  import celestite_pkg::*;

  localparam int DEPTH = 4;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cell_valid;
  logic [QUEUE_BITS-1:0] cell_queue;
  logic [CELL_BITS-1:0]  cell_data;
  logic                  cell_empty;
  logic                  cell_error;
  logic                  cell_pop;
  logic                  tm_cell_valid;
  logic                  tm_cell_ready;
  logic [QUEUE_BITS-1:0] tm_cell_queue;
  logic [CELL_BITS-1:0]  tm_cell_data;
  logic                  tm_cell_empty;
  logic                  tm_cell_error;

  tm_egress #(
    .DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cell_valid(cell_valid),
    .cell_queue(cell_queue),
    .cell_data(cell_data),
    .cell_empty(cell_empty),
    .cell_error(cell_error),
    .cell_pop(cell_pop),
    .tm_cell_valid(tm_cell_valid),
    .tm_cell_ready(tm_cell_ready),
    .tm_cell_queue(tm_cell_queue),
    .tm_cell_data(tm_cell_data),
    .tm_cell_empty(tm_cell_empty),
    .tm_cell_error(tm_cell_error)
  );

  always #0.5555 clk = ~clk;

  // source with the rob's credit rule and its two release stages
  int unsigned credit;
  int unsigned next_sequence;
  int unsigned expected_sequence;
  int unsigned delivered;
  int          phase;
  logic        stage1_valid;
  int unsigned stage1_sequence;
  logic        stage2_valid;
  int unsigned stage2_sequence;
  logic        release_now;
  int unsigned offered_percent;
  int unsigned ready_percent;
  int unsigned phase_cycles;
  int unsigned phase_delivered;
  int unsigned ready_cycles;
  int unsigned phase_ready;

  function automatic logic [CELL_BITS-1:0] pattern(input int unsigned sequence_number);
    return {8{sequence_number ^ 32'h5A5A_0000}};
  endfunction

  always_comb begin
    release_now = rst_n && (credit != 0 || cell_pop) && ($urandom_range(99) < offered_percent);
  end

  assign cell_valid = stage2_valid;
  assign cell_queue = QUEUE_BITS'(stage2_sequence);
  assign cell_data = pattern(stage2_sequence);
  assign cell_empty = stage2_sequence[0];
  assign cell_error = stage2_sequence[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= DEPTH;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      next_sequence <= 0;
    end else begin
      credit <= credit - (release_now ? 1 : 0) + (cell_pop ? 1 : 0);
      stage1_valid <= release_now;
      stage1_sequence <= next_sequence;
      if (release_now) begin
        next_sequence <= next_sequence + 1;
      end
      stage2_valid <= stage1_valid;
      stage2_sequence <= stage1_sequence;
    end
  end

  // sink and checks
  always_ff @(posedge clk) begin
    tm_cell_ready <= $urandom_range(99) < ready_percent;
  end

  // valid and payload held while stalled
  logic                            stalled;
  logic [QUEUE_BITS+CELL_BITS+1:0] stalled_cell;
  logic [QUEUE_BITS+CELL_BITS+1:0] port_cell;

  assign port_cell = {tm_cell_queue, tm_cell_empty, tm_cell_error, tm_cell_data};

  always_ff @(posedge clk) begin
    stalled <= rst_n && tm_cell_valid && !tm_cell_ready;
    stalled_cell <= port_cell;
    if (!rst_n) begin
      expected_sequence <= 0;
      delivered <= 0;
      ready_cycles <= 0;
    end else begin
      if (stalled && !tm_cell_valid) begin
        $fatal(1, "tm_egress_tb: tm_cell_valid fell with the cell of queue %0d while tm_cell_ready was low",
               stalled_cell[QUEUE_BITS+CELL_BITS+1 -: QUEUE_BITS]);
      end else if (stalled && port_cell != stalled_cell) begin
        $fatal(1, "tm_egress_tb: cell of queue %0d changed to queue %0d while tm_cell_ready was low",
               stalled_cell[QUEUE_BITS+CELL_BITS+1 -: QUEUE_BITS], tm_cell_queue);
      end
      if (tm_cell_ready) begin
        ready_cycles <= ready_cycles + 1;
      end
      if (tm_cell_valid && tm_cell_ready) begin
        if (tm_cell_data != pattern(expected_sequence) || tm_cell_queue != QUEUE_BITS'(expected_sequence)
            || tm_cell_empty != expected_sequence[0] || tm_cell_error != expected_sequence[1]) begin
          $fatal(1, "tm_egress_tb: cell %0d expected, got queue %0d", expected_sequence, tm_cell_queue);
        end
        expected_sequence <= expected_sequence + 1;
        delivered <= delivered + 1;
      end
    end
  end

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    if (!rst_n && !rst_n_q && tm_cell_valid) begin
      $fatal(1, "tm_egress_tb: tm_cell_valid high in reset");
    end
  end

  task automatic run_phase(input int unsigned offered, input int unsigned ready, input int unsigned cycles);
    offered_percent = offered;
    ready_percent = ready;
    phase_delivered = delivered;
    phase_ready = ready_cycles;
    repeat (cycles) @(posedge clk);
    phase_delivered = delivered - phase_delivered;
    phase_ready = ready_cycles - phase_ready;
    phase_cycles = cycles;
    $display("tm_egress_tb: phase %0d offered %0d%% ready %0d%%: %0d cells in %0d cycles, %0d of them ready",
             phase, offered, ready, phase_delivered, cycles, phase_ready);
    phase++;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    phase = 0;
    offered_percent = 0;
    ready_percent = 100;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // full rate with the port always ready
    run_phase(100, 100, 2000);
    if (phase_delivered < phase_cycles - 10) begin
      $fatal(1, "tm_egress_tb: %0d cells in %0d cycles, one per cycle expected", phase_delivered, phase_cycles);
    end

    // random stalls on the port; the source is never idle and the loop is full from the phase
    // before, so every ready cycle takes a cell
    run_phase(100, 50, 3000);
    if (phase_delivered != phase_ready) begin
      $fatal(1, "tm_egress_tb: %0d cells in %0d ready cycles with the port ready half the time", phase_delivered, phase_ready);
    end

    // no bar here: with both sides idle at random, the loop's four credits set the rate, not the two rates alone
    run_phase(60, 70, 3000);

    // the source is never idle, so every ready cycle after the first few takes a cell; at 5% the
    // count of ready cycles varies too much from seed to seed for a bar on the rate itself
    run_phase(100, 5, 3000);
    if (phase_delivered + 10 < phase_ready) begin
      $fatal(1, "tm_egress_tb: %0d cells in %0d ready cycles with the port ready 5%% of the time", phase_delivered, phase_ready);
    end

    // long stall, then drain
    run_phase(100, 0, 200);
    run_phase(0, 100, 100);
    if (delivered != next_sequence) begin
      $fatal(1, "tm_egress_tb: %0d released but %0d delivered", next_sequence, delivered);
    end

    // reset in mid-traffic
    offered_percent = 100;
    ready_percent = 50;
    repeat (37) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_phase(100, 100, 500);
    run_phase(0, 100, 50);
    if (delivered != next_sequence) begin
      $fatal(1, "tm_egress_tb: after reset %0d released but %0d delivered", next_sequence, delivered);
    end
    $display("tm_egress_tb: %0d cells checked", delivered);
    $display("PASS");
    $finish;
  end

endmodule
