// Input stream register, round counting and pairing of beats into window words.
module str_ingress #(
  parameter int NUM_CARRIERS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [37:0]             in_data,
  output logic                    ev_valid,          // counted sample or configuration beat
  output logic [4:0]              ev_carrier,
  output logic                    ev_second,         // second beat of the carrier in its round
  output logic [9:0]              ev_round,
  output logic [31:0]             ev_samples,        // zero for a configuration beat
  output logic                    round_end,
  output logic [NUM_CARRIERS-1:0] round_incomplete,  // carriers left without a word, valid with round_end
  output logic                    cfg_valid,
  output logic [31:0]             cfg_word,
  output logic                    align,
  output logic                    wr_valid,
  output logic [4:0]              wr_carrier,
  output logic [7:0]              wr_addr,
  output logic [63:0]             wr_data
);

  localparam int BEATS = 2 * NUM_CARRIERS;
  localparam int INDEX_W = $clog2(NUM_CARRIERS);

  // INPUT REGISTER
  logic        in_valid_q;
  logic [37:0] in_data_q;
  logic        rst_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data;
    rst_q <= rst;
  end

  // BEAT DECODE
  // The beat register has no reset in front of it, so the beat sampled at
  // the edge that ends the reset is masked here with the delayed reset.
  logic       beat_valid;
  logic       is_config;
  logic [4:0] tag;
  logic       tag_in_range;
  logic       is_align;
  logic       counted;

  assign beat_valid = in_valid_q & ~rst_q;
  assign is_config = in_data_q[37];
  assign tag = in_data_q[36:32];
  assign tag_in_range = tag < 5'(NUM_CARRIERS);
  assign is_align = is_config & (in_data_q[31:28] == 4'h4);

  // ROUND AND PAIRING STATE
  logic                         aligned;
  logic [5:0]                   beat_count;
  logic [9:0]                   round;
  logic [NUM_CARRIERS-1:0][1:0] phase;        // beats of each carrier so far in this round
  logic [1:0]                   tag_phase;
  logic                         last_beat;
  logic                         dropped;

  assign counted = beat_valid & aligned & tag_in_range & ~is_align;
  assign tag_phase = tag_in_range ? phase[tag[INDEX_W-1:0]] : 2'd0;
  assign dropped = tag_phase[1];
  assign last_beat = counted & (beat_count == 6'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      beat_count <= '0;
      round <= '0;
      phase <= '0;
    end else if (beat_valid & is_align) begin
      aligned <= 1'b1;
      beat_count <= '0;
      round <= '0;
      phase <= '0;
    end else if (counted) begin
      if (last_beat) begin
        beat_count <= '0;
        round <= round + 10'd1;
        phase <= '0;
      end else begin
        beat_count <= beat_count + 6'd1;
        if (!dropped) begin
          phase[tag[INDEX_W-1:0]] <= tag_phase + 2'd1;
        end
      end
    end
  end

  // Carriers that end the round without their second beat
  logic [NUM_CARRIERS-1:0] incomplete;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      incomplete[c] = ~phase[c][1] & ~((tag == 5'(c)) & (tag_phase == 2'd1));
    end
  end

  // BEAT EVENT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      round_end <= 1'b0;
      cfg_valid <= 1'b0;
      align <= 1'b0;
    end else begin
      ev_valid <= counted & ~dropped;
      round_end <= last_beat;
      cfg_valid <= beat_valid & is_config & ~(counted & dropped);
      align <= beat_valid & is_align;
    end
  end

  always_ff @(posedge clk) begin
    ev_carrier <= tag;
    ev_second <= tag_phase[0];
    ev_round <= round;
    ev_samples <= is_config ? 32'd0 : in_data_q[31:0];
    round_incomplete <= incomplete;
    cfg_word <= in_data_q[31:0];
  end

  // FIRST BEAT HOLDING BANKS
  logic [NUM_CARRIERS-1:0]       hold_clk;
  logic [NUM_CARRIERS-1:0][31:0] hold;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_hold
    logic hold_enable;

    assign hold_enable = ev_valid & ~ev_second & (ev_carrier == 5'(c));

    str_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[c])
    );

    logic [31:0] samples;

    always_ff @(posedge hold_clk[c]) begin
      samples <= ev_samples;
    end

    assign hold[c] = samples;
  end

  // WINDOW WRITE REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= ev_valid & ev_second;
    end
  end

  always_ff @(posedge clk) begin
    wr_carrier <= ev_carrier;
    wr_addr <= ev_round[7:0];
    wr_data <= {hold[ev_carrier[INDEX_W-1:0]], ev_samples};
  end

endmodule
