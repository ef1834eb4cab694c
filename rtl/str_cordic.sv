// Vectoring CORDIC that turns an Oerder-Meyr sum into a timing offset.
module str_cordic #(
  parameter int TAG_W = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic signed [23:0]      in_re,
  input  logic signed [23:0]      in_im,
  output logic                    out_valid,
  output logic [TAG_W-1:0]        out_tag,
  output logic [11:0]             out_tau
);

  localparam int STAGES = 7;       // quadrant step, six double iterations
  localparam int WIDTH = 26;       // arithmetic width
  localparam int STORE = 25;       // register width

  // Angle steps in units of 2^-16 turn
  localparam logic [15:0] ANGLE [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // |re| is at most 2^23, x stays below 1.17 * 2^24 (gain 1.647 on a magnitude of at most
  // 1.415 * 2^23) and |y| below 2^24, so 25-bit registers hold the 26-bit
  // results exactly.
  logic                     valid [STAGES-1];
  logic [TAG_W-1:0]         tag   [STAGES-1];
  logic [23:0]              x_first;
  logic [STORE-1:0]         x     [1:STAGES-2];
  logic signed [STORE-1:0]  y     [STAGES-1];

  // The negated angle -z equals -sum(A) + 2 * (0x4000 for a negated X plus
  // every A[i] taken with y < 0). Only that second sum is carried, modulo
  // 2^15, and for the first two stages only as its decision bits, which
  // avoids constant and duplicate register bits.
  logic [2:0]               decided_1;
  logic [4:0]               decided_2;
  logic [14:0]              angle_sum [3:STAGES-2];

  function automatic logic [15:0] angle_total();
    logic [15:0] total;
    total = 16'd0;
    for (int i = 0; i < 12; i++) begin
      total = total + ANGLE[i];
    end
    return total;
  endfunction

  localparam logic [15:0] ANGLE_BASE = -angle_total();

  // QUADRANT STEP
  logic signed [STORE-1:0] re_wide;
  logic signed [STORE-1:0] im_wide;
  logic                    half_turn;

  assign re_wide = STORE'(in_re);
  assign im_wide = STORE'(in_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    half_turn <= in_re[23];
    if (in_re[23]) begin
      x_first <= 24'(-re_wide);
      y[0] <= -im_wide;
    end else begin
      x_first <= 24'(re_wide);
      y[0] <= im_wide;
    end
  end

  // DOUBLE ITERATIONS
  for (genvar s = 1; s < STAGES - 1; s++) begin : g_stage
    localparam int I0 = 2 * (s - 1);
    localparam int I1 = I0 + 1;

    logic signed [WIDTH-1:0] x_in;
    logic signed [WIDTH-1:0] y_in;
    logic signed [WIDTH-1:0] x_mid;
    logic signed [WIDTH-1:0] y_mid;
    logic [STORE-1:0]        x_next;
    logic signed [STORE-1:0] y_next;
    logic                    negative_in;
    logic                    negative_mid;

    if (s == 1) begin : g_x_first
      assign x_in = WIDTH'(x_first);
    end else begin : g_x_later
      assign x_in = WIDTH'(x[s-1]);
    end
    assign y_in = WIDTH'(y[s-1]);
    assign negative_in = y[s-1][STORE-1];
    assign negative_mid = y_mid[WIDTH-1];

    always_comb begin
      if (negative_in) begin
        x_mid = x_in - (y_in >>> I0);
        y_mid = y_in + (x_in >>> I0);
      end else begin
        x_mid = x_in + (y_in >>> I0);
        y_mid = y_in - (x_in >>> I0);
      end
    end

    always_comb begin
      if (negative_mid) begin
        x_next = STORE'(x_mid - (y_mid >>> I1));
        y_next = STORE'(y_mid + (x_mid >>> I1));
      end else begin
        x_next = STORE'(x_mid + (y_mid >>> I1));
        y_next = STORE'(y_mid - (x_mid >>> I1));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      tag[s] <= tag[s-1];
      x[s] <= x_next;
      y[s] <= y_next;
    end

    // Angle of the iterations taken so far
    if (s == 1) begin : g_decide_1
      always_ff @(posedge clk) begin
        decided_1 <= {half_turn, negative_in, negative_mid};
      end
    end else if (s == 2) begin : g_decide_2
      always_ff @(posedge clk) begin
        decided_2 <= {decided_1, negative_in, negative_mid};
      end
    end else if (s == 3) begin : g_sum_first
      logic [14:0] sum;

      always_comb begin
        sum = {decided_2[4], 14'd0};
        for (int i = 0; i < 4; i++) begin
          if (decided_2[3-i]) begin
            sum = sum + ANGLE[i][14:0];
          end
        end
        if (negative_in) begin
          sum = sum + ANGLE[I0][14:0];
        end
        if (negative_mid) begin
          sum = sum + ANGLE[I1][14:0];
        end
      end

      always_ff @(posedge clk) begin
        angle_sum[s] <= sum;
      end
    end else begin : g_sum_next
      logic [14:0] sum;

      always_comb begin
        sum = angle_sum[s-1];
        if (negative_in) begin
          sum = sum + ANGLE[I0][14:0];
        end
        if (negative_mid) begin
          sum = sum + ANGLE[I1][14:0];
        end
      end

      always_ff @(posedge clk) begin
        angle_sum[s] <= sum;
      end
    end
  end

  // LAST STAGE
  // Iterations 10 and 11 need only the sign of y, so x is not updated.
  logic signed [WIDTH-1:0] x_last;
  logic signed [WIDTH-1:0] y_last;
  logic signed [WIDTH-1:0] y_final;
  logic [14:0]             sum_last;

  assign x_last = WIDTH'(x[STAGES-2]);
  assign y_last = WIDTH'(y[STAGES-2]);

  always_comb begin
    sum_last = angle_sum[STAGES-2];
    if (y_last < 0) begin
      y_final = y_last + (x_last >>> 10);
      sum_last = sum_last + ANGLE[10][14:0];
    end else begin
      y_final = y_last - (x_last >>> 10);
    end
    if (y_final < 0) begin
      sum_last = sum_last + ANGLE[11][14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-2];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag[STAGES-2];
    out_tau <= 12'((ANGLE_BASE + {sum_last, 1'b0}) >> 4);
  end

endmodule
