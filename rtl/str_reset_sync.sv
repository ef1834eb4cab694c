// Reset synchronizer giving an active-high synchronous reset.
module str_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The kit's scan flops have no reset pin, so reset both asserts and
  // releases two edges after the port.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
