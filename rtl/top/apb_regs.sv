module apb_regs
  import celestite_pkg::*;
(
  input  logic                   pclk,
  input  logic                   scan_en,
  input  logic                   preset_n,
  input  logic                   core_pclk_rst_n,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   preset_core_n,
  input  logic                   init_done,
  input  logic                   trunc_valid,
  input  logic [QUEUE_BITS-1:0]  trunc_queue,
  input  logic [1:0]             stat_corrected,
  input  logic [1:0]             stat_uncorrectable,
  input  logic [NUM_CHANNELS-1:0] stat_lane_error,

  output logic [NUM_CHANNELS-1:0] cfg_sel,
  output logic                   cfg_write,
  output logic [1:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [NUM_CHANNELS-1:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'hCE57_0100;
  localparam int COLUMNS = NUM_CHANNELS / 2;

  // register bus read data is sampled this many cycles after the access starts
  localparam logic [3:0] CFG_WAIT = 4'd8;

  // resets, each synchronizer output registered once
  logic        preset_reg_n;
  logic        core_pclk_reg_n;
  logic        preset_core_reg_n;
  logic        bridge_pclk_rst_n;
  logic        bridge_core_rst_n;

  // apb front end
  logic        request;
  logic        mapped;
  logic        bridge_down;
  logic        start;
  logic        complete;
  logic        abandon;
  logic        busy;
  logic        ready_reg;
  logic        slverr_reg;
  logic        req;
  logic        ack_seen;
  logic        core_ready_seen;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        rdata_load;
  logic        rdata_clk;
  logic        access_clk;

  // core half
  logic        core_ready;
  logic        req_seen;
  logic        ack;
  logic        waiting;
  logic [3:0]  wait_count;
  logic        core_start;
  logic        channel_access;
  logic [31:0] core_rdata;
  logic [31:0] global_rdata;
  logic        core_rdata_load;
  logic        core_rdata_clk;

  // counters
  logic [1:0]              corrected_q;
  logic [1:0]              uncorrectable_q;
  logic [NUM_CHANNELS-1:0] lane_error_q;
  logic [3:0]              lane_error_sum_q;
  logic                    trunc_valid_q [2];
  logic [QUEUE_BITS-1:0]   trunc_queue_q [2];
  logic                    init_done_q [2];
  logic [31:0]             corrected_count;
  logic [31:0]             uncorrectable_count;
  logic [31:0]             trunc_count;
  logic [31:0]             lane_error_count;
  logic                    truncated;
  logic [QUEUE_BITS-1:0]   last_trunc_queue;
  logic [3:0]              lane_error_sum;
  logic [3:0]              corrected_sum_q;
  logic [3:0]              uncorrectable_sum_q;
  logic                    clear_corrected;
  logic                    clear_uncorrectable;
  logic                    clear_trunc;
  logic                    clear_lane_errors;
  logic [3:0]              counter_load;
  logic [3:0]              counter_clk;
  logic                    trunc_queue_clk;

  // register bus
  logic [NUM_CHANNELS-1:0] cfg_sel_q;
  logic                    cfg_write_q;
  logic [1:0]              cfg_addr_q;
  logic [31:0]             cfg_wdata_q;
  logic                    cfg_start;
  logic                    cfg_first_clk;
  logic                    cfg_second_clk;
  logic                    column_clk;
  logic [COLUMNS-1:0]      column_hit;
  logic [COLUMNS-1:0]      column_south;
  logic [31:0]             chain [COLUMNS];

  // the upper bits are incremented from the register alone, so only the low
  // sum's carry arrives late
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] increment);
    logic [4:0]  low_sum;
    logic [27:0] high_plus_one;
    low_sum = {1'b0, count[3:0]} + 5'(increment);
    high_plus_one = count[31:4] + 28'd1;
    if (!low_sum[4]) begin
      saturating_add = {count[31:4], low_sum[3:0]};
    end else if (&count[31:4]) begin
      saturating_add = 32'hFFFF_FFFF;
    end else begin
      saturating_add = {high_plus_one, low_sum[3:0]};
    end
  endfunction

  // a synchronizer output clears asynchronously and could reach the registers
  // and gate enables behind it at different edges, so each passes one register
  always_ff @(posedge pclk) begin
    preset_reg_n <= preset_n;
    core_pclk_reg_n <= core_pclk_rst_n;
  end

  always_ff @(posedge clk) begin
    preset_core_reg_n <= preset_core_n;
  end

  // the bridge is held in reset while either reset is asserted
  assign bridge_pclk_rst_n = preset_reg_n && core_pclk_reg_n;
  assign bridge_core_rst_n = rst_n && preset_core_reg_n;

  // the byte offset is ignored, and a transfer starts on apb_sel alone, so one whose
  // setup cycle met the end of reset still starts in its access cycle
  logic [2:0] unused_apb_inputs;

  assign unused_apb_inputs = {apb_enable, apb_addr[1:0]};
  assign request = apb_sel && !busy && !ready_reg;

  // address decode
  assign mapped = (apb_addr[11:5] == 7'd0 && apb_addr[4:2] != 3'd7)
               || (apb_addr[11:8] == 4'h1 && !apb_addr[4] && apb_addr[3:2] != 2'd3);

  assign bridge_down = !bridge_pclk_rst_n || !core_ready_seen;
  assign start = request && mapped && !bridge_down;
  assign complete = busy && req && ack_seen && !bridge_down;
  assign abandon = busy && bridge_down;

  always_ff @(posedge pclk) begin
    if (!preset_reg_n) begin
      busy <= 1'b0;
      ready_reg <= 1'b0;
      slverr_reg <= 1'b0;
    end else begin
      ready_reg <= 1'b0;
      if (request && !start) begin
        ready_reg <= 1'b1;
        slverr_reg <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end
      if (abandon) begin
        busy <= 1'b0;
        ready_reg <= 1'b1;
        slverr_reg <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
        ready_reg <= 1'b1;
        slverr_reg <= 1'b0;
      end
    end
  end

  // apb_ready falls with presetn through the synchronizer's clear, because the
  // reset register would let a completion out at the first edge of the reset
  assign apb_ready = ready_reg && preset_n;

  // apb_slverr and apb_rdata stay ungated, because a master reads them only with
  // apb_ready and a second gate could close before that one
  assign apb_slverr = slverr_reg;

  // read data, cleared by the reset through its gate
  assign rdata_load = !preset_reg_n || (request && !start) || abandon || complete;

  clock_gate u_rdata_gate (
    .clk(pclk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!preset_reg_n || abandon || access_write || !complete) begin
      apb_rdata <= '0;
    end else begin
      apb_rdata <= core_rdata;
    end
  end

  clock_gate u_access_gate (
    .clk(pclk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word <= apb_addr[11:2];
    access_write <= apb_write;
    access_wdata <= apb_wdata;
  end

  // four-phase request towards the core
  always_ff @(posedge pclk) begin
    if (!bridge_pclk_rst_n || abandon) begin
      req <= 1'b0;
    end else if (req && ack_seen) begin
      req <= 1'b0;
    end else if ((start || (busy && !req)) && !ack_seen) begin
      req <= 1'b1;
    end
  end

  sync_bit u_ack_sync (
    .clk(pclk),
    .rst_n(bridge_pclk_rst_n),
    .d(ack),
    .q(ack_seen)
  );

  // a presetn reset alone leaves the core ready, so the first transfer after it goes through
  sync_bit u_core_ready_sync (
    .clk(pclk),
    .rst_n(core_pclk_reg_n),
    .d(core_ready),
    .q(core_ready_seen)
  );

  // core half of the bridge
  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(bridge_core_rst_n),
    .d(req),
    .q(req_seen)
  );

  assign core_ready = init_done_q[1];
  assign channel_access = access_word[6];
  assign core_start = bridge_core_rst_n && req_seen && !ack && !waiting;

  always_ff @(posedge clk) begin
    if (!bridge_core_rst_n) begin
      ack <= 1'b0;
      waiting <= 1'b0;
      wait_count <= '0;
    end else begin
      if (core_start && channel_access) begin
        waiting <= 1'b1;
        wait_count <= CFG_WAIT;
      end
      if (core_start && !channel_access) begin
        ack <= 1'b1;
      end
      if (waiting) begin
        if (wait_count == '0) begin
          waiting <= 1'b0;
          ack <= 1'b1;
        end else begin
          wait_count <= wait_count - 1'b1;
        end
      end
      if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always_comb begin
    case (access_word[2:0])
      3'd0: global_rdata = ID_VALUE;
      3'd1: global_rdata = {30'd0, truncated, init_done_q[1]};
      3'd2: global_rdata = corrected_count;
      3'd3: global_rdata = uncorrectable_count;
      3'd4: global_rdata = trunc_count;
      3'd5: global_rdata = 32'(last_trunc_queue);
      3'd6: global_rdata = lane_error_count;
      default: global_rdata = '0;
    endcase
  end

  assign core_rdata_load = (core_start && !channel_access) || (waiting && wait_count == '0);

  clock_gate u_core_rdata_gate (
    .clk(clk),
    .enable(core_rdata_load),
    .scan_en(scan_en),
    .gated_clk(core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    if (waiting) begin
      core_rdata <= chain[COLUMNS-1];
    end else begin
      core_rdata <= global_rdata;
    end
  end

  // counter inputs, two stages towards the east end, the second holding the sums
  always_comb begin
    lane_error_sum = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      lane_error_sum = lane_error_sum + 4'(lane_error_q[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
      lane_error_q <= '0;
      corrected_sum_q <= '0;
      uncorrectable_sum_q <= '0;
      lane_error_sum_q <= '0;
      for (int stage = 0; stage < 2; stage++) begin
        trunc_valid_q[stage] <= 1'b0;
        init_done_q[stage] <= 1'b0;
      end
    end else begin
      corrected_q <= stat_corrected;
      uncorrectable_q <= stat_uncorrectable;
      lane_error_q <= stat_lane_error;
      trunc_valid_q[0] <= trunc_valid;
      init_done_q[0] <= init_done;
      corrected_sum_q <= 4'(corrected_q[0]) + 4'(corrected_q[1]);
      uncorrectable_sum_q <= 4'(uncorrectable_q[0]) + 4'(uncorrectable_q[1]);
      lane_error_sum_q <= lane_error_sum;
      trunc_valid_q[1] <= trunc_valid_q[0];
      init_done_q[1] <= init_done_q[0];
    end
  end

  always_ff @(posedge clk) begin
    trunc_queue_q[0] <= trunc_queue;
    trunc_queue_q[1] <= trunc_queue_q[0];
  end

  // counters, a write wins over a same-cycle increment
  assign clear_corrected = core_start && access_write && access_word == 10'd2;
  assign clear_uncorrectable = core_start && access_write && access_word == 10'd3;
  assign clear_trunc = core_start && access_write && access_word == 10'd4;
  assign clear_lane_errors = core_start && access_write && access_word == 10'd6;

  // each counter is clocked only for a reset, a clear or an increment
  assign counter_load[0] = !rst_n || clear_corrected || corrected_sum_q != '0;
  assign counter_load[1] = !rst_n || clear_uncorrectable || uncorrectable_sum_q != '0;
  assign counter_load[2] = !rst_n || clear_trunc || trunc_valid_q[1];
  assign counter_load[3] = !rst_n || clear_lane_errors || lane_error_sum_q != '0;

  for (genvar counter = 0; counter < 4; counter++) begin : gen_counter_gate
    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_load[counter]),
      .scan_en(scan_en),
      .gated_clk(counter_clk[counter])
    );
  end

  always_ff @(posedge counter_clk[0]) begin
    if (!rst_n || clear_corrected) begin
      corrected_count <= '0;
    end else begin
      corrected_count <= saturating_add(corrected_count, corrected_sum_q);
    end
  end

  always_ff @(posedge counter_clk[1]) begin
    if (!rst_n || clear_uncorrectable) begin
      uncorrectable_count <= '0;
    end else begin
      uncorrectable_count <= saturating_add(uncorrectable_count, uncorrectable_sum_q);
    end
  end

  always_ff @(posedge counter_clk[2]) begin
    if (!rst_n || clear_trunc) begin
      trunc_count <= '0;
    end else begin
      trunc_count <= saturating_add(trunc_count, 4'd1);
    end
  end

  always_ff @(posedge counter_clk[3]) begin
    if (!rst_n || clear_lane_errors) begin
      lane_error_count <= '0;
    end else begin
      lane_error_count <= saturating_add(lane_error_count, lane_error_sum_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated <= 1'b0;
    end else if (clear_trunc) begin
      truncated <= 1'b0;
    end else if (trunc_valid_q[1]) begin
      truncated <= 1'b1;
    end
  end

  clock_gate u_trunc_queue_gate (
    .clk(clk),
    .enable(!rst_n || trunc_valid_q[1]),
    .scan_en(scan_en),
    .gated_clk(trunc_queue_clk)
  );

  always_ff @(posedge trunc_queue_clk) begin
    if (!rst_n) begin
      last_trunc_queue <= '0;
    end else begin
      last_trunc_queue <= trunc_queue_q[1];
    end
  end

  // register bus, two stages out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel_q <= '0;
      cfg_sel <= '0;
    end else begin
      cfg_sel_q <= '0;
      if (core_start && channel_access) begin
        cfg_sel_q[access_word[5:3]] <= 1'b1;
      end
      cfg_sel <= cfg_sel_q;
    end
  end

  assign cfg_start = core_start && channel_access;

  clock_gate u_cfg_first_gate (
    .clk(clk),
    .enable(cfg_start),
    .scan_en(scan_en),
    .gated_clk(cfg_first_clk)
  );

  always_ff @(posedge cfg_first_clk) begin
    cfg_write_q <= access_write;
    cfg_addr_q <= access_word[1:0];
    cfg_wdata_q <= access_wdata;
  end

  clock_gate u_cfg_second_gate (
    .clk(clk),
    .enable(|cfg_sel_q),
    .scan_en(scan_en),
    .gated_clk(cfg_second_clk)
  );

  always_ff @(posedge cfg_second_clk) begin
    cfg_write <= cfg_write_q;
    cfg_addr <= cfg_addr_q;
    cfg_wdata <= cfg_wdata_q;
  end

  // read data, an or chain towards the east with one register per column,
  // each adding its column's selected partition; a partition holds its read
  // data until the next access, so the later columns still see it
  clock_gate u_column_gate (
    .clk(clk),
    .enable(!rst_n || (|cfg_sel)),
    .scan_en(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      column_hit <= '0;
      column_south <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_hit[column] <= cfg_sel[column] || cfg_sel[column + COLUMNS];
        column_south[column] <= cfg_sel[column + COLUMNS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      logic [31:0] selected;
      if (!column_hit[column]) begin
        selected = '0;
      end else if (column_south[column]) begin
        selected = cfg_rdata[column + COLUMNS];
      end else begin
        selected = cfg_rdata[column];
      end
      if (column == 0) begin
        chain[column] <= selected;
      end else begin
        chain[column] <= chain[column - 1] | selected;
      end
    end
  end

endmodule
