// Burst symbol-timing recovery bank for NUM_CARRIERS return carriers.
module str_bank #(
  parameter int NUM_CARRIERS = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [37:0] in_data,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int RECORD_TAG_W = 28;                  // first, last, k, tau, burst number
  localparam int SYMBOL_TAG_W = 5 + RECORD_TAG_W;    // carrier and record tag
  localparam int EST_TAG_W = 7;                      // context slot, carrier

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic dec_rst;

  str_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  str_reset_sync u_dec_reset (
    .clk         (dec_clk),
    .rst_n_async (dec_rst_n),
    .rst         (dec_rst)
  );

  // INGRESS
  logic                    ev_valid;
  logic [4:0]              ev_carrier;
  logic                    ev_second;
  logic [9:0]              ev_round;
  logic [31:0]             ev_samples;
  logic                    round_end;
  logic [NUM_CARRIERS-1:0] round_incomplete;
  logic                    cfg_valid;
  logic [31:0]             cfg_word;
  logic                    align;
  logic                    wr_valid;
  logic [4:0]              wr_carrier;
  logic [7:0]              wr_addr;
  logic [63:0]             wr_data;

  str_ingress #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_ingress (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .ev_valid         (ev_valid),
    .ev_carrier       (ev_carrier),
    .ev_second        (ev_second),
    .ev_round         (ev_round),
    .ev_samples       (ev_samples),
    .round_end        (round_end),
    .round_incomplete (round_incomplete),
    .cfg_valid        (cfg_valid),
    .cfg_word         (cfg_word),
    .align            (align),
    .wr_valid         (wr_valid),
    .wr_carrier       (wr_carrier),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data)
  );

  // CONFIGURATION
  logic [7:0]  leak_select;
  logic [4:0]  threshold;
  logic [31:0] unique_word;
  logic        plan_wr_valid;
  logic        plan_wr_select;
  logic [7:0]  plan_wr_addr;
  logic [33:0] plan_wr_data;
  logic        plan_force_select;
  logic [8:0]  plan_count;
  logic        walk_start;
  logic        walk_restart;
  logic [10:0] walk_target;

  str_config u_config (
    .clk               (core_clk),
    .rst               (core_rst),
    .cfg_valid         (cfg_valid),
    .cfg_word          (cfg_word),
    .round_end         (round_end),
    .beat_counted      (ev_valid),
    .leak_select       (leak_select),
    .threshold         (threshold),
    .unique_word       (unique_word),
    .plan_wr_valid     (plan_wr_valid),
    .plan_wr_select    (plan_wr_select),
    .plan_wr_addr      (plan_wr_addr),
    .plan_wr_data      (plan_wr_data),
    .plan_force_select (plan_force_select),
    .plan_count        (plan_count),
    .walk_start        (walk_start),
    .walk_restart      (walk_restart),
    .walk_target       (walk_target)
  );

  // ESTIMATOR
  logic [NUM_CARRIERS-1:0]      mode_active;
  logic [NUM_CARRIERS-1:0]      mode_first;
  logic [NUM_CARRIERS-1:0]      mode_preamble;
  logic [NUM_CARRIERS-1:0]      mode_estimate;
  logic [NUM_CARRIERS-1:0][1:0] mode_slot;
  logic                         est_valid;
  logic [EST_TAG_W-1:0]         est_tag;
  logic signed [23:0]           est_re;
  logic signed [23:0]           est_im;

  str_estimator #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_estimator (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ev_valid      (ev_valid),
    .ev_carrier    (ev_carrier),
    .ev_second     (ev_second),
    .ev_samples    (ev_samples),
    .mode_active   (mode_active),
    .mode_first    (mode_first),
    .mode_preamble (mode_preamble),
    .mode_estimate (mode_estimate),
    .mode_slot     (mode_slot),
    .leak_select   (leak_select),
    .est_valid     (est_valid),
    .est_tag       (est_tag),
    .est_re        (est_re),
    .est_im        (est_im)
  );

  // CORDIC
  logic                 tau_valid;
  logic [EST_TAG_W-1:0] tau_tag;
  logic [11:0]          tau_value;

  str_cordic #(
    .TAG_W (EST_TAG_W)
  ) u_cordic (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (est_valid),
    .in_tag    (est_tag),
    .in_re     (est_re),
    .in_im     (est_im),
    .out_valid (tau_valid),
    .out_tag   (tau_tag),
    .out_tau   (tau_value)
  );

  // SCHEDULER
  logic [7:0]                   held;
  logic                         record_valid;
  logic [NUM_CARRIERS-1:0]      rd_grant;
  logic [NUM_CARRIERS-1:0][7:0] rd_addr;
  logic                         iss_valid;
  logic [4:0]                   iss_carrier;
  logic                         iss_symbol;
  logic                         iss_single;
  logic [1:0]                   iss_offset;
  logic [9:0]                   iss_mu;
  logic [RECORD_TAG_W-1:0]      iss_tag;

  str_scheduler #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_scheduler (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .align             (align),
    .round_end         (round_end),
    .round_incomplete  (round_incomplete),
    .ev_valid          (ev_valid),
    .ev_carrier        (ev_carrier),
    .ev_second         (ev_second),
    .ev_round          (ev_round),
    .plan_wr_valid     (plan_wr_valid),
    .plan_wr_select    (plan_wr_select),
    .plan_wr_addr      (plan_wr_addr),
    .plan_wr_data      (plan_wr_data),
    .plan_force_select (plan_force_select),
    .plan_count        (plan_count),
    .walk_start        (walk_start),
    .walk_restart      (walk_restart),
    .walk_target       (walk_target),
    .mode_active       (mode_active),
    .mode_first        (mode_first),
    .mode_preamble     (mode_preamble),
    .mode_estimate     (mode_estimate),
    .mode_slot         (mode_slot),
    .tau_valid         (tau_valid),
    .tau_tag           (tau_tag),
    .tau_value         (tau_value),
    .held              (held),
    .record_written    (record_valid),
    .rd_grant          (rd_grant),
    .rd_addr           (rd_addr),
    .iss_valid         (iss_valid),
    .iss_carrier       (iss_carrier),
    .iss_symbol        (iss_symbol),
    .iss_single        (iss_single),
    .iss_offset        (iss_offset),
    .iss_mu            (iss_mu),
    .iss_tag           (iss_tag)
  );

  // WINDOW
  logic                    word_valid;
  logic [4:0]              word_carrier;
  logic [63:0]             word_lo;
  logic [63:0]             word_hi;
  logic [1:0]              word_offset;
  logic [9:0]              word_mu;
  logic [RECORD_TAG_W-1:0] word_tag;

  str_window #(
    .NUM_CARRIERS (NUM_CARRIERS),
    .TAG_W        (RECORD_TAG_W)
  ) u_window (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_carrier  (wr_carrier),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_grant    (rd_grant),
    .rd_addr     (rd_addr),
    .iss_valid   (iss_valid),
    .iss_carrier (iss_carrier),
    .iss_symbol  (iss_symbol),
    .iss_single  (iss_single),
    .iss_offset  (iss_offset),
    .iss_mu      (iss_mu),
    .iss_tag     (iss_tag),
    .out_valid   (word_valid),
    .out_carrier (word_carrier),
    .out_word_lo (word_lo),
    .out_word_hi (word_hi),
    .out_offset  (word_offset),
    .out_mu      (word_mu),
    .out_tag     (word_tag)
  );

  // INTERPOLATOR
  logic                    symbol_valid;
  logic [SYMBOL_TAG_W-1:0] symbol_tag;
  logic signed [13:0]      symbol_i;
  logic signed [13:0]      symbol_q;

  str_farrow #(
    .TAG_W (SYMBOL_TAG_W)
  ) u_farrow (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (word_valid),
    .in_tag      ({word_carrier, word_tag}),
    .in_word_lo  (word_lo),
    .in_word_hi  (word_hi),
    .in_offset   (word_offset),
    .in_mu       (word_mu),
    .out_valid   (symbol_valid),
    .out_tag     (symbol_tag),
    .out_i       (symbol_i),
    .out_q       (symbol_q)
  );

  // UNIQUE-WORD CORRELATOR
  logic [4:0]              record_carrier;
  logic [RECORD_TAG_W-1:0] record_tag;
  logic signed [13:0]      record_i;
  logic signed [13:0]      record_q;
  logic [1:0]              record_decision;
  logic                    record_hit;

  str_uw_correlator #(
    .NUM_CARRIERS (NUM_CARRIERS),
    .TAG_W        (RECORD_TAG_W)
  ) u_correlator (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .uw           (unique_word),
    .threshold    (threshold),
    .in_valid     (symbol_valid),
    .in_carrier   (symbol_tag[SYMBOL_TAG_W-1 -: 5]),
    .in_first     (symbol_tag[RECORD_TAG_W-1]),
    .in_tag       (symbol_tag[RECORD_TAG_W-1:0]),
    .in_i         (symbol_i),
    .in_q         (symbol_q),
    .out_valid    (record_valid),
    .out_carrier  (record_carrier),
    .out_tag      (record_tag),
    .out_i        (record_i),
    .out_q        (record_q),
    .out_decision (record_decision),
    .out_hit      (record_hit)
  );

  // EGRESS
  logic [63:0] record;

  assign record = {
    record_carrier,
    record_tag[27:26],
    record_hit,
    record_tag[25:0],
    record_decision,
    record_i,
    record_q
  };

  str_egress u_egress (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (record_valid),
    .wr_data   (record),
    .held      (held),
    .dec_clk   (dec_clk),
    .dec_rst   (dec_rst),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
