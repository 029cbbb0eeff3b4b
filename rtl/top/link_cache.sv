module link_cache
  import celestite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    clear_valid,
  input  logic [6:0]              clear_word,

  input  logic                    lookup_valid,
  input  logic [POINTER_BITS-1:0] lookup_pointer,
  output logic                    lookup_hit,
  output logic [POINTER_BITS-1:0] lookup_next,

  input  logic                    write_valid,
  input  logic [POINTER_BITS-1:0] write_pointer,
  input  logic [POINTER_BITS-1:0] write_next,

  input  logic                    miss_valid,
  input  logic [ORDER_BITS-1:0]   miss_index,

  input  logic                    ret_valid,
  input  logic [POINTER_BITS-1:0] ret_pointer,
  input  logic [POINTER_BITS-1:0] ret_next,
  input  logic [QUEUE_BITS-1:0]   ret_queue,
  input  logic                    ret_error,
  input  logic [ORDER_BITS-1:0]   ret_index,

  output logic                    release_valid,
  output logic [POINTER_BITS-1:0] release_pointer,

  output logic                    return_valid,
  output logic [QUEUE_BITS-1:0]   return_queue,
  output logic [POINTER_BITS-1:0] return_next,
  output logic                    return_error
);

  localparam int ORDER_DEPTH = 2 ** ORDER_BITS;

  // link memories
  logic [1:0]              link_read;
  logic [1:0]              link_write;
  logic [6:0]              link_write_address;
  logic [63:0]             link_write_data;
  logic [63:0]             link_write_mask;
  logic [63:0]             link_data [2];
  logic [2:0]              lookup_upper;
  logic [1:0]              lookup_position;
  logic [63:0]             lookup_word;
  logic [14:0]             lookup_lane;
  logic                    forward;
  logic [13:0]             forward_lane;

  // miss flags and returns
  logic [ORDER_DEPTH-1:0]  miss_flag;
  logic [ORDER_DEPTH-1:0]  miss_set;
  logic [ORDER_DEPTH-1:0]  miss_clear;
  logic                    match;
  logic                    held_valid;
  logic                    held_clk;
  logic                    return_clk;
  logic [POINTER_BITS-1:0] held_pointer;
  logic [POINTER_BITS-1:0] held_next;
  logic [QUEUE_BITS-1:0]   held_queue;
  logic                    held_error;
  logic [ORDER_BITS-1:0]   held_index;

  // entry i = pointer[9:0] in macro i[9], word i[8:2], lane i[1:0]
  assign link_read[0] = lookup_valid && !lookup_pointer[9];
  assign link_read[1] = lookup_valid && lookup_pointer[9];

  always_comb begin
    if (clear_valid) begin
      link_write = 2'b11;
      link_write_address = clear_word;
      link_write_data = '0;
      link_write_mask = '1;
    end else begin
      link_write[0] = write_valid && !write_pointer[9];
      link_write[1] = write_valid && write_pointer[9];
      link_write_address = write_pointer[8:2];
      link_write_data = {4{1'b0, 1'b1, write_pointer[11:10], write_next}};
      link_write_mask = 64'hFFFF << (16 * write_pointer[1:0]);
    end
  end

  // the lookup takes its own lane from the enqueue's link write in the same cycle, so the wrappers
  // need no forwarding
  for (genvar macro = 0; macro < 2; macro++) begin : g_link
    sram_128x64 #(
      .FORWARD(0)
    ) u_link (
      .clk(clk),
      .read_enable(link_read[macro]),
      .read_address(lookup_pointer[8:2]),
      .read_data(link_data[macro]),
      .write_enable(link_write[macro]),
      .write_address(link_write_address),
      .write_data(link_write_data),
      .write_mask(link_write_mask)
    );
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_upper <= lookup_pointer[11:9];
      lookup_position <= lookup_pointer[1:0];
    end
  end

  // link write forwarding; the result is used only in the cycle after a lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= lookup_valid && write_valid && write_pointer[9:0] == lookup_pointer[9:0];
    end
  end

  always_ff @(posedge clk) begin
    forward_lane <= {write_pointer[11:10], write_next};
  end

  // lookup result in the cycle after the read
  assign lookup_word = lookup_upper[0] ? link_data[1] : link_data[0];
  assign lookup_lane = forward ? {1'b1, forward_lane} : lookup_word[16*lookup_position +: 15];
  assign lookup_hit = lookup_lane[14] && (lookup_lane[13:12] == lookup_upper[2:1]);
  assign lookup_next = lookup_lane[11:0];

  // returns are registered, then matched against the flag of their order index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= ret_valid;
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(ret_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_pointer <= ret_pointer;
    held_next <= ret_next;
    held_queue <= ret_queue;
    held_error <= ret_error;
    held_index <= ret_index;
  end

  // miss flags, one for each order index
  assign match = held_valid && miss_flag[held_index];

  always_comb begin
    for (int index = 0; index < ORDER_DEPTH; index++) begin
      miss_set[index] = miss_valid && miss_index == ORDER_BITS'(index);
      miss_clear[index] = match && held_index == ORDER_BITS'(index);
    end
  end

  assign release_valid = held_valid;
  assign release_pointer = held_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_flag <= '0;
      return_valid <= 1'b0;
    end else begin
      miss_flag <= (miss_flag & ~miss_clear) | miss_set;
      return_valid <= match;
    end
  end

  clock_gate u_return_gate (
    .clk(clk),
    .enable(held_valid),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_queue <= held_queue;
    return_next <= held_next;
    return_error <= held_error;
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
      assert (!miss_valid || !miss_flag[miss_index])
        else $error("link_cache: miss of order index %0d while its flag is set", miss_index);
      assert (!(clear_valid && (write_valid || lookup_valid)))
        else $error("link_cache: access during the clear");
    end
  end

endmodule
