`timescale 1ns/1ps

module reset_xcheck_tb;

  parameter int LANES = 2;
  parameter int STIMULUS = 1;
  parameter int RESET_CYCLES = 27;
  parameter int AFTER_CYCLES = 1300;
  parameter bit UNKNOWN_DATA = 0;

  logic                clk_core;
  logic                pclk;
  logic [LANES-1:0]    rqk;
  logic                rst_n;
  logic                presetn;
  logic [STIMULUS-1:0] stimulus;

  xcheck_harness dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rqk(rqk),
    .rst_n(rst_n),
    .presetn(presetn),
    .stimulus(stimulus)
  );

  // clk_core at 1.111 ns, pclk at 5 ns
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.555 clk_core = 1'b1;
      #0.556 clk_core = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever #2.5 pclk = ~pclk;
  end

  // each read lane clock has a phase of its own and a period up to 2 ps
  // off, so the phases drift against clk_core
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      int phase_ps;
      int period_ps;
      phase_ps = $urandom_range(1110, 0);
      period_ps = 1109 + $urandom_range(4, 0);
      rqk[lane] = 1'b0;
      #(phase_ps / 1000.0);
      forever begin
        #((period_ps / 2) / 1000.0) rqk[lane] = 1'b1;
        #((period_ps - period_ps / 2) / 1000.0) rqk[lane] = 1'b0;
      end
    end
  end

  task automatic drive_stimulus();
    for (int bit_index = 0; bit_index < STIMULUS; bit_index++) begin
      stimulus[bit_index] = UNKNOWN_DATA ? 1'bx : 1'($urandom);
    end
  endtask

  // both resets from the start for their minimum length, then released;
  // the control outputs are sampled at every falling edge of clk_core from
  // the last cycle of reset on
  initial begin
    int unknown;
    int unknown_cycles;
    int first_unknown;
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    drive_stimulus();
    unknown_cycles = 0;
    first_unknown = -1;
    repeat (RESET_CYCLES) @(negedge clk_core) drive_stimulus();

    for (int cycle = 0; cycle <= AFTER_CYCLES; cycle++) begin
      unknown = dut.unknown_controls(1'b0);
      if (unknown > 0) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("first unknown control output %0d cycles after the reset minimum, at %0t:", cycle, $realtime);
          void'(dut.unknown_controls(1'b1));
        end
      end
      if (cycle == 0) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      @(negedge clk_core);
      drive_stimulus();
    end

    $display("control outputs %0d cycles after the resets were released:", AFTER_CYCLES);
    unknown = dut.unknown_controls(1'b1);
    $display("%0d of %0d sampled cycles had an unknown control output", unknown_cycles, AFTER_CYCLES + 1);
    if (unknown_cycles > 0) begin
      $error("control outputs unknown after reset, first %0d cycles after the reset minimum", first_unknown);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
