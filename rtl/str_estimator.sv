// Oerder-Meyr accumulators per carrier with the leaky integrator after the preamble.
module str_estimator #(
  parameter int NUM_CARRIERS = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        ev_valid,
  input  logic [4:0]                  ev_carrier,
  input  logic                        ev_second,
  input  logic [31:0]                 ev_samples,
  input  logic [NUM_CARRIERS-1:0]     mode_active,
  input  logic [NUM_CARRIERS-1:0]     mode_first,
  input  logic [NUM_CARRIERS-1:0]     mode_preamble,
  input  logic [NUM_CARRIERS-1:0]     mode_estimate,
  input  logic [NUM_CARRIERS-1:0][1:0] mode_slot,
  input  logic [7:0]                  leak_select,
  output logic                        est_valid,
  output logic [6:0]                  est_tag,     // context slot, carrier
  output logic signed [23:0]          est_re,
  output logic signed [23:0]          est_im
);

  localparam int INDEX_W = $clog2(NUM_CARRIERS);

  logic [INDEX_W-1:0] index;

  assign index = ev_carrier[INDEX_W-1:0];

  // SQUARES AND ROTATION
  logic signed [7:0]  i_a;
  logic signed [7:0]  q_a;
  logic signed [7:0]  i_b;
  logic signed [7:0]  q_b;
  logic [15:0]        energy_a;
  logic [15:0]        energy_b;
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;

  assign i_a = ev_samples[31:24];
  assign q_a = ev_samples[23:16];
  assign i_b = ev_samples[15:8];
  assign q_b = ev_samples[7:0];
  assign energy_a = 16'(i_a * i_a) + 16'(q_a * q_a);
  assign energy_b = 16'(i_b * i_b) + 16'(q_b * q_b);
  assign term_re = ev_second ? -24'(energy_a) : 24'(energy_a);
  assign term_im = ev_second ? 24'(energy_b) : -24'(energy_b);

  // ACCUMULATOR READ
  // The bank is read from the registered tag a stage ahead of the update,
  // and the update of the beat just before is bypassed in.
  logic [NUM_CARRIERS-1:0][23:0] bank_re;
  logic [NUM_CARRIERS-1:0][23:0] bank_im;
  logic                          update_2;
  logic [4:0]                    carrier_2;
  logic                          hit_2;

  assign hit_2 = update_2 & (carrier_2 == ev_carrier);

  // STAGE 2 REGISTERS
  logic               start_2;
  logic               leak_2;
  logic [7:0]         leak_select_2;
  logic               estimate_2;
  logic [1:0]         slot_2;
  logic               bypass_2;
  logic signed [23:0] term_re_2;
  logic signed [23:0] term_im_2;
  logic signed [23:0] read_re_2;
  logic signed [23:0] read_im_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_2 <= 1'b0;
    end else begin
      update_2 <= ev_valid & mode_active[index];
    end
  end

  always_ff @(posedge clk) begin
    carrier_2 <= ev_carrier;
    start_2 <= mode_first[index] & ~ev_second;
    leak_2 <= ~mode_preamble[index] & (leak_select != 8'd0);
    leak_select_2 <= leak_select;
    estimate_2 <= ev_valid & mode_active[index] & mode_estimate[index] & ev_second;
    slot_2 <= mode_slot[index];
    bypass_2 <= hit_2;
    term_re_2 <= term_re;
    term_im_2 <= term_im;
    read_re_2 <= bank_re[index];
    read_im_2 <= bank_im[index];
  end

  // ACCUMULATE WITH LEAK
  // acc - (acc >>> x) + term is acc + ~(acc >>> x) + term + 1, so the leak
  // term is one AND-OR level and the carry-in, and the sum one 3:2 and one add.
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic signed [23:0] result_re;
  logic signed [23:0] result_im;

  function automatic logic signed [23:0] accumulate(
    input logic signed [23:0] previous,
    input logic signed [23:0] term,
    input logic               start,
    input logic               leak,
    input logic [7:0]         select
  );
    logic signed [23:0] base;
    logic signed [23:0] shifted;
    logic [23:0]        leak_term;
    base = start ? 24'sd0 : previous;
    leak_term = '0;
    for (int i = 1; i <= 8; i++) begin
      shifted = base >>> i;
      leak_term = leak_term | ({24{leak & select[i-1]}} & ~shifted);
    end
    return base + $signed(leak_term) + term + 24'(leak);
  endfunction

  assign sum_re = accumulate(bypass_2 ? result_re : read_re_2, term_re_2, start_2, leak_2, leak_select_2);
  assign sum_im = accumulate(bypass_2 ? result_im : read_im_2, term_im_2, start_2, leak_2, leak_select_2);

  always_ff @(posedge clk) begin
    result_re <= sum_re;
    result_im <= sum_im;
  end

  // ACCUMULATOR BANKS
  logic [NUM_CARRIERS-1:0] bank_clk;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_bank
    str_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update_2 & (carrier_2 == 5'(c))) | rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[c])
    );

    logic [23:0] acc_re;
    logic [23:0] acc_im;

    always_ff @(posedge bank_clk[c]) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end

    assign bank_re[c] = acc_re;
    assign bank_im[c] = acc_im;
  end

  // ESTIMATE HAND-OFF
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= update_2 & estimate_2;
    end
  end

  always_ff @(posedge clk) begin
    est_tag <= {slot_2, carrier_2};
  end

  assign est_re = result_re;
  assign est_im = result_im;

endmodule
