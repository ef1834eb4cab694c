// Cubic Farrow interpolator on the I and Q rails of a symbol.
module str_farrow #(
  parameter int TAG_W = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [63:0]         in_word_lo,
  input  logic [63:0]         in_word_hi,
  input  logic [1:0]          in_offset,
  input  logic [9:0]          in_mu,
  output logic                out_valid,
  output logic [TAG_W-1:0]    out_tag,
  output logic signed [13:0]  out_i,
  output logic signed [13:0]  out_q
);

  localparam int STAGES = 6;  // coefficients, three Horner steps, two output delays

  // The interpolant stays within +-962 for 8-bit samples (extremes at the
  // corners of the sample range, plus the floor of each step), so the
  // steps keep 12 bits and y keeps 11 bits, sign-extended at the port.
  logic              valid [STAGES-1];
  logic [TAG_W-1:0]  tag   [STAGES-1];
  logic [9:0]        mu    [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    mu[1] <= in_mu;
  end

  for (genvar s = 1; s < STAGES - 1; s++) begin : g_control
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      tag[s] <= tag[s-1];
    end
  end

  always_ff @(posedge clk) begin
    mu[2] <= mu[1];
    mu[3] <= mu[2];
  end

  logic signed [11:0] mu_signed [1:3];

  for (genvar s = 1; s <= 3; s++) begin : g_mu
    assign mu_signed[s] = $signed({2'b00, mu[s]});
  end

  // RAILS
  logic signed [10:0] rail_out [2];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    // Sample select, rail 0 is I and rail 1 is Q
    logic signed [7:0]  sample [8];
    logic signed [11:0] tap    [4];

    for (genvar k = 0; k < 4; k++) begin : g_sample
      assign sample[k] = in_word_lo[63 - 16 * k - 8 * r -: 8];
      assign sample[k + 4] = in_word_hi[63 - 16 * k - 8 * r -: 8];
    end

    always_comb begin
      for (int t = 0; t < 4; t++) begin
        tap[t] = 12'(sample[3'(in_offset) + 3'(t)]);
      end
    end

    // Coefficients
    logic signed [10:0] a3;
    logic signed [11:0] a2;
    logic signed [11:0] a1;
    logic signed [7:0]  x0 [1:3];

    always_ff @(posedge clk) begin
      a3 <= 11'(tap[3] - tap[0] + 12'sd3 * (tap[1] - tap[2]));
      a2 <= 12'sd3 * (tap[0] - 12'sd2 * tap[1] + tap[2]);
      a1 <= 12'sd3 * (12'sd2 * tap[2] - tap[1]) - 12'sd2 * tap[0] - tap[3];
      x0[1] <= 8'(tap[1]);
    end

    always_ff @(posedge clk) begin
      x0[2] <= x0[1];
      x0[3] <= x0[2];
    end

    // First step, h1 = a2 + (a3 * mu) >>> 10
    logic signed [21:0] product_1;
    logic signed [11:0] h1;
    logic signed [11:0] a1_delayed;

    assign product_1 = a3 * mu_signed[1];

    always_ff @(posedge clk) begin
      h1 <= 12'(($signed({a2, 10'd0}) + product_1) >>> 10);
      a1_delayed <= a1;
    end

    // Second step, h2 = a1 + (h1 * mu) >>> 10
    logic signed [22:0] product_2;
    logic signed [11:0] h2;

    assign product_2 = h1 * mu_signed[2];

    always_ff @(posedge clk) begin
      h2 <= 12'((23'($signed({a1_delayed, 10'd0})) + product_2) >>> 10);
    end

    // Third step, y = 6 * x0 + (h2 * mu) >>> 10
    logic signed [22:0] product_3;
    logic signed [10:0] a0;
    logic signed [10:0] y [4:5];

    assign product_3 = h2 * mu_signed[3];
    assign a0 = 11'sd6 * 11'(x0[3]);

    always_ff @(posedge clk) begin
      y[4] <= 11'((23'($signed({a0, 10'd0})) + product_3) >>> 10);
      y[5] <= y[4];
    end

    assign rail_out[r] = y[5];
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-2];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag[STAGES-2];
    out_i <= 14'(rail_out[0]);
    out_q <= 14'(rail_out[1]);
  end

endmodule
