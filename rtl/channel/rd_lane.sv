module rd_lane
  import celestite_pkg::*;
  import lane_code_pkg::*;
(
  input  logic                       rqk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [35:0]                rd_data,
  input  logic                       rd_valid,
  input  logic                       clk,
  input  logic [3:0]                 read_pointer,
  input  logic [LANE_FIFO_DEPTH-1:0] read_select,
  output logic                       empty,
  output logic                       head_gap,
  output logic                       head_first,
  output logic [35:0]                head_data
);

  logic                       lane_rst_n;
  logic                       previous_valid;
  logic [1:0]                 beat_count;
  logic [LANE_FIFO_DEPTH-1:0] write_select;
  logic [3:0]                 write_pointer;
  logic [37:0]                entry [LANE_FIFO_DEPTH];
  logic [3:0]                 crossing_code;
  logic [3:0]                 synchronized_code;
  logic [3:0]                 write_pointer_core;

  // rqk domain
  reset_sync u_reset_sync (
    .clk(rqk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(lane_rst_n)
  );

  always_ff @(posedge rqk) begin
    if (!lane_rst_n) begin
      write_select <= LANE_FIFO_DEPTH'(1);
      write_pointer <= POINTER_RESET;
    end else if (rd_valid) begin
      write_select <= {write_select[LANE_FIFO_DEPTH-2:0], write_select[LANE_FIFO_DEPTH-1]};
      write_pointer <= next_code(write_pointer);
    end
  end

  // the beat count restarts after a cycle without a beat, so a lane that gains or
  // loses a beat marks its next burst start apart from the other lane
  always_ff @(posedge rqk) begin
    if (!lane_rst_n || !rd_valid) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // valid in the previous rqk cycle
  always_ff @(posedge rqk) begin
    if (!lane_rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= rd_valid;
    end
  end

  // entries load through a data enable, because no clock gate may sit in the rqk tree
  always_ff @(posedge rqk) begin
    for (int index = 0; index < LANE_FIFO_DEPTH; index++) begin
      if (rd_valid && write_select[index]) begin
        entry[index] <= {!previous_valid, beat_count == 2'd0, rd_data};
      end
    end
  end

  // bits that reset high cross inverted, so the synchronizer resets to the reset code
  assign crossing_code = write_pointer ^ POINTER_RESET;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(crossing_code[bit_index]),
      .q(synchronized_code[bit_index])
    );
  end

  assign write_pointer_core = synchronized_code ^ POINTER_RESET;

  // clk_core side
  assign empty = write_pointer_core == read_pointer;

  always_comb begin
    {head_gap, head_first, head_data} = '0;
    for (int index = 0; index < LANE_FIFO_DEPTH; index++) begin
      {head_gap, head_first, head_data} = {head_gap, head_first, head_data} | (entry[index] & {38{read_select[index]}});
    end
  end

  // the checks hold from the first reset on, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge rqk) begin
    if (!lane_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // overflow check
  always_ff @(posedge rqk) begin
    if (lane_rst_n && checks_on && rd_valid) begin
      assert ((step_of(write_pointer) - step_of(read_pointer) + POINTER_STATES) % POINTER_STATES < LANE_FIFO_DEPTH) else $error("read lane FIFO overflow");
    end
  end

  // one bit a step, also at the wrap, or the synchronizer can see a wrong count
  always_ff @(posedge rqk) begin
    if (lane_rst_n && checks_on && rd_valid) begin
      assert ($countones(write_pointer ^ next_code(write_pointer)) == 1) else $error("read lane pointer step changes more than one bit");
    end
  end

endmodule
