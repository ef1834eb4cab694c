// Hard decisions and differential unique-word correlation per carrier.
module str_uw_correlator #(
  parameter int NUM_CARRIERS = 16,
  parameter int TAG_W = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [31:0]         uw,
  input  logic [4:0]          threshold,
  input  logic                in_valid,
  input  logic [4:0]          in_carrier,
  input  logic                in_first,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic signed [13:0]  in_i,
  input  logic signed [13:0]  in_q,
  output logic                out_valid,
  output logic [4:0]          out_carrier,
  output logic [TAG_W-1:0]    out_tag,
  output logic signed [13:0]  out_i,
  output logic signed [13:0]  out_q,
  output logic [1:0]          out_decision,
  output logic                out_hit
);

  localparam int INDEX_W = $clog2(NUM_CARRIERS);

  // HISTORY BANKS
  // A hit needs 16 differential symbols, the current one and 15 stored. The
  // count saturates at 15 stored symbols, which is reached at k = 15, so a
  // symbol with a full count has k >= 16.
  logic [1:0]  decision;
  logic [31:0] window;
  logic [3:0]  next_count;
  logic [1:0]  previous_bank [NUM_CARRIERS];
  logic [29:0] history_bank  [NUM_CARRIERS];
  logic [3:0]  count_bank    [NUM_CARRIERS];

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_bank
    logic        bank_clk;
    logic        bank_write;
    logic [1:0]  previous;  // decision of the last symbol
    logic [29:0] history;   // dd of the last 15 symbols, newest on top
    logic [3:0]  count;     // stored symbols of the burst

    assign bank_write = in_valid && (in_carrier == 5'(c));

    str_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write | rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // Only the count needs a reset, because it masks the stale history.
    always_ff @(posedge bank_clk) begin
      previous <= decision;
      history <= window[31:2];
      if (rst) begin
        count <= 4'd0;
      end else begin
        count <= next_count;
      end
    end

    assign previous_bank[c] = previous;
    assign history_bank[c] = history;
    assign count_bank[c] = count;
  end

  // CORRELATION
  logic [1:0]  previous_read;
  logic [29:0] history_read;
  logic [3:0]  count_read;
  logic [4:0]  agreement;
  logic        hit;

  assign previous_read = previous_bank[in_carrier[INDEX_W-1:0]];
  assign history_read = history_bank[in_carrier[INDEX_W-1:0]];
  assign count_read = count_bank[in_carrier[INDEX_W-1:0]];

  // q is 0, 1, 2, 3 for the first to fourth quadrant
  assign decision = {in_q[13], in_i[13] ^ in_q[13]};
  assign window = {decision - previous_read, history_read};

  always_comb begin
    agreement = 5'd0;
    for (int j = 0; j < 16; j++) begin
      if (window[2*j +: 2] == uw[2*j +: 2]) begin
        agreement = agreement + 5'd1;
      end
    end
  end

  assign hit = !in_first && (count_read == 4'd15) && (agreement >= threshold);

  always_comb begin
    if (in_first) begin
      next_count = 4'd0;
    end else if (count_read == 4'd15) begin
      next_count = 4'd15;
    end else begin
      next_count = count_read + 4'd1;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_carrier <= in_carrier;
    out_tag <= in_tag;
    out_i <= in_i;
    out_q <= in_q;
    out_decision <= decision;
    out_hit <= hit;
  end

endmodule
