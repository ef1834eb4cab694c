// Simulation model of the ICGx1_ASAP7_75t_L integrated clock gate.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
