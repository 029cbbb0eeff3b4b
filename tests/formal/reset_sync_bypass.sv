module reset_sync_bypass (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode
);

  logic rst_out_n;

  reset_sync u_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n)
  );

  always @* begin
    if (test_mode) begin
      assert (rst_out_n == rst_in_n);
    end
  end

endmodule
