module rsp_merge
  import celestite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    north_valid,
  output logic                    north_ready,
  input  logic [TAG_BITS-1:0]     north_tag,
  input  logic [CELL_BITS-1:0]    north_data,
  input  logic [POINTER_BITS-1:0] north_next,
  input  logic                    north_corrected,
  input  logic                    north_uncorrectable,

  input  logic                    south_valid,
  output logic                    south_ready,
  input  logic [TAG_BITS-1:0]     south_tag,
  input  logic [CELL_BITS-1:0]    south_data,
  input  logic [POINTER_BITS-1:0] south_next,
  input  logic                    south_corrected,
  input  logic                    south_uncorrectable,

  output logic                    column_valid,
  output logic [TAG_BITS:0]       column_word,
  output logic [CELL_BITS-1:0]    column_data_n,
  output logic [POINTER_BITS-1:0] column_next,
  output logic                    column_corrected,
  output logic                    column_uncorrectable,
  output logic                    column_valid_next,
  output logic [1:0]              column_wait_next,
  input  logic                    column_take
);

  // refusal counts, index 0 north and 1 south
  logic [1:0] refused [2];
  logic [1:0] refused_next [2];
  logic       south_longer;
  logic       refused_tie;
  logic       south_first;
  logic       free;
  logic       load;
  logic       load_south;
  logic       column_clk;
  logic [CELL_BITS-1:0] column_data;

  // the partition refused for longest goes first, then they alternate
  always_comb begin
    if (north_valid && south_valid) begin
      load_south = refused_tie ? south_first : south_longer;
    end else begin
      load_south = south_valid;
    end
  end

  assign free = !column_valid || column_take;
  assign load = free && (north_valid || south_valid);

  // ready also while idle, so a quiet partition never counts as stalled
  assign north_ready = !north_valid || (free && !load_south);
  assign south_ready = !south_valid || (free && load_south);

  // refusal counts
  assign refused_next[0] = (north_valid && !north_ready) ? refused[0] + (refused[0] != 2'd3 ? 2'd1 : 2'd0) : 2'd0;
  assign refused_next[1] = (south_valid && !south_ready) ? refused[1] + (refused[1] != 2'd3 ? 2'd1 : 2'd0) : 2'd0;

  // a count is non-zero only while its partition still presents, so the
  // higher count tells the bank selection who waits behind the register;
  // the reorder buffer registers its selection from these next values, and
  // the load choice starts from registered comparisons
  assign column_valid_next = load || (column_valid && !column_take);
  assign column_wait_next = (refused_next[1] > refused_next[0]) ? refused_next[1] : refused_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      refused[0] <= '0;
      refused[1] <= '0;
      south_longer <= 1'b0;
      refused_tie <= 1'b1;
      south_first <= 1'b0;
    end else begin
      column_valid <= column_valid_next;
      refused[0] <= refused_next[0];
      refused[1] <= refused_next[1];
      south_longer <= refused_next[1] > refused_next[0];
      refused_tie <= refused_next[1] == refused_next[0];
      if (load && north_valid && south_valid) begin
        south_first <= !load_south;
      end
    end
  end

  // column register; the word field {south, tag} is the bank's word address
  // less the column bit, so the bank write needs no lookup
  clock_gate u_column_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (load_south) begin
      column_word <= {1'b1, south_tag};
      column_data <= south_data;
      column_next <= south_next;
      column_corrected <= south_corrected;
      column_uncorrectable <= south_uncorrectable;
    end else begin
      column_word <= {1'b0, north_tag};
      column_data <= north_data;
      column_next <= north_next;
      column_corrected <= north_corrected;
      column_uncorrectable <= north_uncorrectable;
    end
  end

  // the cell leaves inverted, straight from the flip-flops' inverted outputs;
  // the reorder banks store it that way
  assign column_data_n = ~column_data;

  // the checks hold from the first reset on, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // the partitions rely on ready being low for at most two cycles in a row
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && $past(rst_n, 3)) begin
      assert (north_ready || $past(north_ready) || $past(north_ready, 2))
        else $error("rsp_merge: north rsp_ready low for three cycles");
      assert (south_ready || $past(south_ready) || $past(south_ready, 2))
        else $error("rsp_merge: south rsp_ready low for three cycles");
      assert (!column_take || column_valid)
        else $error("rsp_merge: take without a response");
    end
  end

endmodule
