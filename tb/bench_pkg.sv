package bench_pkg;

  import reference_model_pkg::*;

  // global registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CORRECTED = 12'h008;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h00C;
  localparam logic [11:0] REG_TRUNC_COUNT = 12'h010;
  localparam logic [11:0] REG_TRUNC_QUEUE = 12'h014;
  localparam logic [11:0] REG_LANE_ERRORS = 12'h018;

  // channel registers
  localparam int REG_TIMING = 0;
  localparam int REG_BASE = 1;
  localparam int REG_REF_INTERVAL = 2;

  localparam logic [31:0] ID_VALUE = 32'hCE570100;
  localparam logic [31:0] TIMING_RESET = 32'h0008020A;
  localparam logic [31:0] REF_INTERVAL_RESET = 32'd256;

  // PHY commands
  localparam logic [1:0] CMD_NOP = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_REFRESH = 2'd3;

  // directed traffic steps
  localparam int STEP_ENQUEUE = 1;
  localparam int STEP_DEQUEUE = 2;
  localparam int STEP_BOTH = 3;
  localparam int STEP_IDLE = 4;
  localparam int STEP_PAIR = 5;

  localparam int INIT_LIMIT = 1100;

  // outputs are judged from the second rising edge after rst_n falls, but
  // after power-up only once the minimum reset length has passed, because
  // the start state is random until the reset has acted.
  localparam int POWER_UP_EDGES = 27;
  localparam int MAX_ERRORS = 25;

  function automatic logic [11:0] channel_register(int channel, int index);
    return 12'h100 + 12'(32 * channel) + 12'(4 * index);
  endfunction

  // core cycle number, advanced at each rising edge of clk_core
  int cycle = 0;
  real core_period = 1.111;
  int run_seed = 1;

  // set once the traffic manager ports first become ready after a reset
  bit core_ready = 0;

  // register contents as the bench wrote them; a negative REF_INTERVAL is not judged
  int t_rc [8];
  int t_ta [8];
  int t_wl [8];
  int base [8];
  int ref_interval [8];
  int ref_changed_cycle [8];
  int ref_written_cycle [8];
  int ref_grace [8];
  int read_latency [8];

  function automatic void reset_mirrors();
    for (int channel = 0; channel < 8; channel++) begin
      t_rc[channel] = 10;
      t_ta[channel] = 2;
      t_wl[channel] = 8;
      base[channel] = 0;
      ref_interval[channel] = 256;
      ref_written_cycle[channel] = cycle;
      ref_grace[channel] = 0;
    end
  endfunction

  // command bus history and statistics of the PHY models
  int last_bank_command [8][16];
  int phy_reads [8] = '{default: 0};
  int phy_writes [8] = '{default: 0};
  int phy_refreshes [8] = '{default: 0};
  int max_refresh_gap [8] = '{default: 0};
  int close_write_pairs [8] = '{default: 0};
  int close_write_requests [8] = '{default: 0};

  // codeword positions of the single errors read back, per channel
  bit single_seen [8][288];

  // a lane fault asked for the next READ of a channel, and channels misaligned since
  bit lane_fault [8] = '{default: 0};
  bit lane_suspect [8] = '{default: 0};

  // Beat 0 lost on lane 0 in the first READ that comes four cycles after
  // the one before it, from the armed cycle on. The spacing of that READ and
  // of every later one of the channel is kept, and so is the count of bursts
  // of READs four cycles apart that still started after a gap on a lane.
  bit lane_first_fault [8] = '{default: 0};
  int lane_first_armed [8] = '{default: 0};
  bit lane_broken [8] = '{default: 0};
  int broken_read_gaps [8][$];
  int lane_gaps [8] = '{default: 0};

  // the lanes wait for the seed and period from the command line
  bit configured = 0;
  bit report_request = 0;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors, seed %0d", MAX_ERRORS, run_seed);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'(seed) * 64'hD1B54A32D192ED03 + 64'h8CB92BA72F3D8DD7;
    endfunction

    // splitmix64
    function logic [63:0] next();
      logic [63:0] value;
      state = state + 64'h9E3779B97F4A7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      return value ^ (value >> 31);
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function real fraction();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  // Hamming code over burst bits 277:0, codeword positions 1 to 287
  function automatic logic [8:0] hamming_checks(logic [277:0] data);
    logic [8:0] checks;
    int index;
    checks = '0;
    index = 0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) begin
          checks = checks ^ 9'(position);
        end
        index++;
      end
    end
    return checks;
  endfunction

  function automatic logic [287:0] encode_burst(logic [277:0] data);
    logic [8:0] checks;
    checks = hamming_checks(data);
    return {^{checks, data}, checks, data};
  endfunction

  // burst bit that holds a codeword position (0 is the overall parity)
  function automatic int burst_bit(int position);
    int powers;
    if (position == 0) begin
      return 287;
    end
    powers = 0;
    for (int power = 1; power <= position; power = power * 2) begin
      if (power == position) begin
        return 278 + powers;
      end
      powers++;
    end
    return position - powers - 1;
  endfunction

endpackage
