// Two-flop synchronizer for signals entering a clock domain.
module str_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;  // metastable stage, feeds only stage 2

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
