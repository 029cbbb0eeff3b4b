module rsp_out
  import celestite_pkg::*;
  import ecc_code_pkg::*;
  import lane_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane0_empty,
  input  logic         lane0_gap,
  input  logic         lane0_first,
  input  logic [35:0]  lane0_data,
  input  logic         lane1_empty,
  input  logic         lane1_gap,
  input  logic         lane1_first,
  input  logic [35:0]  lane1_data,
  output logic [3:0]   read_pointer,
  output logic [LANE_FIFO_DEPTH-1:0] read_select,
  input  logic         read_issued,
  input  logic [4:0]   read_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [4:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic [11:0]  rsp_next,
  output logic [8:0]   rsp_queue,
  output logic         rsp_corrected,
  output logic         rsp_uncorrectable,
  output logic         stat_lane_error
);

  localparam int TAG_DEPTH = 8;
  localparam int BEATS = 4;
  localparam int PAIR_BITS = 72;

  logic                 pop;
  logic [4:0]           pop_count;
  logic                 gap_allowed;
  logic                 beat_valid;
  logic [1:0]           beat_index;
  logic [PAIR_BITS-1:0] beat_data;
  logic                 beat_lane_error;
  logic [BEATS-1:0]     slice_clk;
  logic [DATA_BITS-1:0] stored_data;
  logic                 lane_error;
  logic                 burst_done;
  logic [DATA_BITS-2:0] corrected_data;
  logic                 corrected;
  logic                 uncorrectable;
  logic [3:0]           read_history;
  logic [5:0]           tag_entry [TAG_DEPTH];
  logic [2:0]           tag_write_pointer;
  logic [2:0]           tag_read_pointer;
  logic                 response_clk;

  // common read pointer
  assign pop = !lane0_empty && !lane1_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= POINTER_RESET;
      read_select <= LANE_FIFO_DEPTH'(1);
    end else if (pop) begin
      read_pointer <= next_code(read_pointer);
      read_select <= {read_select[LANE_FIFO_DEPTH-2:0], read_select[LANE_FIFO_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= '0;
      beat_valid <= 1'b0;
    end else begin
      pop_count <= pop_count + {4'd0, pop};
      beat_valid <= pop;
    end
  end

  // a lane may pause only before beat 0 of a burst whose READ was not back to back,
  // and the upper pop count bits name that READ's tag entry
  assign gap_allowed = (pop_count[1:0] == 2'd0) && !tag_entry[pop_count[4:2]][5];

  // beat register, the only register the crossing paths reach
  always_ff @(posedge clk) begin
    if (pop) begin
      beat_data <= {lane1_data, lane0_data};
      beat_lane_error <= (lane0_first != lane1_first) || ((lane0_gap || lane1_gap) && !gap_allowed);
      beat_index <= pop_count[1:0];
    end
  end

  // burst assembly, without the check bits, which only the syndrome needs
  for (genvar slice = 0; slice < BEATS; slice++) begin : g_slice
    localparam int WIDTH = (slice == BEATS - 1) ? DATA_BITS - PAIR_BITS * slice : PAIR_BITS;

    logic [WIDTH-1:0] assembly;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && (beat_index == 2'(slice))),
      .scan_en(scan_en),
      .gated_clk(slice_clk[slice])
    );

    always_ff @(posedge slice_clk[slice]) begin
      assembly <= beat_data[WIDTH-1:0];
    end

    assign stored_data[slice*PAIR_BITS +: WIDTH] = assembly;
  end

  // the lanes are not realigned, so the flag holds until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_error <= 1'b0;
    end else if (beat_valid && beat_lane_error) begin
      lane_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_done <= 1'b0;
    end else begin
      burst_done <= beat_valid && (beat_index == 2'd3);
    end
  end

  // decode
  ecc_dec u_ecc_dec (
    .clk(clk),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .stored_data(stored_data),
    .corrected_data(corrected_data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // reorder tags, each with whether its READ came four cycles after the previous one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_history <= '0;
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
    end else begin
      read_history <= {read_history[2:0], read_issued};
      tag_write_pointer <= tag_write_pointer + {2'd0, read_issued};
      tag_read_pointer <= tag_read_pointer + {2'd0, burst_done};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      tag_entry[tag_write_pointer] <= {read_history[3], read_tag};
    end
  end

  // response register
  clock_gate u_response_gate (
    .clk(clk),
    .enable(burst_done),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_tag <= tag_entry[tag_read_pointer][4:0];
    rsp_data <= corrected_data[255:0];
    rsp_next <= corrected_data[267:256];
    rsp_queue <= corrected_data[276:268];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
      stat_lane_error <= 1'b0;
    end else begin
      rsp_valid <= burst_done || (rsp_valid && !rsp_ready);
      stat_lane_error <= burst_done && lane_error;
      if (burst_done) begin
        rsp_corrected <= corrected && !lane_error;
        rsp_uncorrectable <= uncorrectable || lane_error;
      end
    end
  end

  // response and tag checks
  int outstanding_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_tags <= 0;
    end else begin
      outstanding_tags <= outstanding_tags + int'(read_issued) - int'(burst_done);
    end
  end

  // the checks hold from the first reset on, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(burst_done && rsp_valid && !rsp_ready)) else $error("response register still full");
      assert (!(read_issued && !burst_done && (outstanding_tags == TAG_DEPTH))) else $error("tag FIFO overflow");
      assert (!(burst_done && (outstanding_tags == 0))) else $error("burst without an outstanding READ");
    end
  end

endmodule
