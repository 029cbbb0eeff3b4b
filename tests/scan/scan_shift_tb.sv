`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int MIN_LENGTH = 1;
  parameter int MAX_LENGTH = 2000;
  parameter int MARGIN = 16;

  localparam int RUN = MAX_LENGTH + MARGIN;
  localparam int CYCLES = 4 * RUN;

  logic              tester_clock;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_harness dut (
    .tester_clock(tester_clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // zeros, ones, then random bits, in runs longer than any chain
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / RUN)
          0: sent[cycle][chain] = 1'b0;
          1: sent[cycle][chain] = 1'b1;
          default: sent[cycle][chain] = 1'($urandom);
        endcase
      end
    end
  end

  // shift at the tester's 10 ns period; seen[cycle] is scan_out after the
  // edge of cycle - 1, sampled just before the edge of cycle
  initial begin
    tester_clock = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = sent[cycle];
      #3;
      seen[cycle] = scan_out;
      #1;
      tester_clock = 1'b1;
      #5;
      tester_clock = 1'b0;
    end
    report();
    $finish;
  end

  task automatic report();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      int wrong;
      int first_wrong;
      logic inversion;
      string verdict;

      // length from the first rise of the ones, as it leaves the chain
      length = -1;
      for (int cycle = RUN + 1; cycle < 2 * RUN; cycle++) begin
        if (length < 0 && !$isunknown({seen[cycle - 1][chain], seen[cycle][chain]})
            && seen[cycle][chain] != seen[cycle - 1][chain]) begin
          length = cycle - RUN;
        end
      end

      if (length < 0) begin
        unknown = 0;
        for (int cycle = RUN; cycle < 2 * RUN; cycle++) begin
          if ($isunknown(seen[cycle][chain])) begin
            unknown++;
          end
        end
        verdict = unknown > 0 ? $sformatf("FAIL no transition, %0d unknown bits", unknown) : "FAIL no transition";
        $display("chain %0d length - inversion - %s", chain, verdict);
        $error("scan chain %0d shows no transition", chain);
        failures++;
        continue;
      end

      // every bit from the first full shift on, flush and pattern alike
      inversion = seen[RUN + length - 1][chain];
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end else if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inversion)) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end

      if (unknown > 0) begin
        verdict = $sformatf("FAIL %0d unknown bits", unknown);
      end else if (wrong > 0) begin
        verdict = $sformatf("FAIL %0d wrong bits, first at cycle %0d", wrong, first_wrong);
      end else if (length < MIN_LENGTH || length > MAX_LENGTH) begin
        verdict = $sformatf("FAIL length outside %0d to %0d", MIN_LENGTH, MAX_LENGTH);
      end else begin
        verdict = "PASS";
      end
      $display("chain %0d length %0d inversion %0d %s", chain, length, inversion, verdict);
      if (verdict != "PASS") begin
        $error("scan chain %0d: %s", chain, verdict);
        failures++;
      end
    end
    $display("%0d cycles shifted, %0d of %0d chains pass", CYCLES, CHAINS - failures, CHAINS);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  endtask

endmodule
