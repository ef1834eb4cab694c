// Configuration words, plan staging and commit, and the superframe count.
module str_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_word,
  input  logic        round_end,
  input  logic        beat_counted,
  output logic [7:0]  leak_select,        // one-hot leak shift, bit i-1 for x = i
  output logic [4:0]  threshold,
  output logic [31:0] unique_word,
  output logic        plan_wr_valid,
  output logic        plan_wr_select,     // macro that holds the next plan
  output logic [7:0]  plan_wr_addr,
  output logic [33:0] plan_wr_data,
  output logic        plan_force_select,  // macro that holds the plan in force
  output logic [8:0]  plan_count,         // entries of the plan in force
  output logic        walk_start,
  output logic        walk_restart,
  output logic [10:0] walk_target         // superframe symbol whose entries are taken
);

  // OPCODE DECODE
  logic [3:0] opcode;
  logic       op_low;
  logic       op_write;
  logic       op_commit;
  logic       op_align;
  logic       op_uw_low;
  logic       op_uw_high;
  logic       op_params;

  assign opcode = cfg_word[31:28];
  assign op_low = cfg_valid & (opcode == 4'h1);
  assign op_write = cfg_valid & (opcode == 4'h2);
  assign op_commit = cfg_valid & (opcode == 4'h3);
  assign op_align = cfg_valid & (opcode == 4'h4);
  assign op_uw_low = cfg_valid & (opcode == 4'h5);
  assign op_uw_high = cfg_valid & (opcode == 4'h6);
  assign op_params = cfg_valid & (opcode == 4'h7);

  // PARAMETERS
  logic [7:0] leak_decoded;

  always_comb begin
    leak_decoded = '0;
    if (cfg_word[3:0] > 4'd8) begin
      leak_decoded[7] = 1'b1;
    end else if (cfg_word[3:0] != 4'd0) begin
      leak_decoded[cfg_word[2:0] - 3'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leak_select <= '0;
      threshold <= '0;
      unique_word <= '0;
    end else begin
      if (op_params) begin
        leak_select <= leak_decoded;
        threshold <= cfg_word[8:4];
      end
      if (op_uw_low) begin
        unique_word[15:0] <= cfg_word[15:0];
      end
      if (op_uw_high) begin
        unique_word[31:16] <= cfg_word[15:0];
      end
    end
  end

  // PLAN STAGING
  logic [27:0] staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
    end else if (op_low) begin
      staging <= cfg_word[27:0];
    end
  end

  // SUPERFRAME AND SWITCH POINT
  // A round starts with its first counted beat. The switch and the walk of
  // each round happen there, ahead of that beat's own configuration word, so
  // a word that arrives between two rounds counts for the round before.
  logic [10:0] length_m1;
  logic [10:0] symbol;
  logic        round_open;
  logic        timeline_new;    // no round started since the ALIGN
  logic        round_start;
  logic        last_symbol;
  logic        committed;
  logic [8:0]  next_count;
  logic        swap;
  logic        force_select;
  logic [8:0]  force_count;
  logic        round_walk;
  logic        round_restart;

  assign round_start = beat_counted & ~round_open;
  assign last_symbol = symbol == length_m1;
  assign swap = (op_align | (round_start & last_symbol)) & committed;

  // WALK AFTER ALIGN
  // Round 0 may skip N entries of start 0 and take N of start 1, which only
  // fits before the round ends if the walk starts in the ALIGN's own cycle.
  // The plan that the ALIGN brings into force is therefore passed on at once.
  // With L = 1 round 0 is a switch point, and its walk waits for the round.
  logic align_walk;
  logic align_swap;

  assign align_walk = op_align & (cfg_word[10:0] != 11'd0);
  assign align_swap = op_align & committed;
  assign plan_force_select = force_select ^ align_swap;
  assign plan_count = align_swap ? next_count : force_count;
  assign walk_start = align_walk | (round_walk & ~op_align);
  assign walk_restart = align_walk | round_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      length_m1 <= '0;
      symbol <= '0;
      round_open <= 1'b0;
      timeline_new <= 1'b0;
      committed <= 1'b0;
      next_count <= '0;
      force_select <= 1'b0;
      force_count <= '0;
      round_walk <= 1'b0;
      round_restart <= 1'b0;
      walk_target <= '0;
    end else begin
      round_walk <= round_start & (last_symbol | ~timeline_new);
      round_restart <= last_symbol;
      if (op_align) begin
        walk_target <= 11'd1;
      end else begin
        walk_target <= last_symbol ? 11'd0 : symbol + 11'd1;
      end
      if (op_align) begin
        length_m1 <= cfg_word[10:0];
        symbol <= '0;
        round_open <= 1'b0;
        timeline_new <= 1'b1;
      end else if (round_end) begin
        symbol <= last_symbol ? 11'd0 : symbol + 11'd1;
        round_open <= 1'b0;
      end else if (round_start) begin
        round_open <= 1'b1;
        timeline_new <= 1'b0;
      end
      if (swap) begin
        force_select <= ~force_select;
        force_count <= next_count;
      end
      if (op_commit) begin
        committed <= 1'b1;
        next_count <= cfg_word[8:0];
      end else if (swap) begin
        committed <= 1'b0;
      end
    end
  end

  // PLAN WRITE
  // The write reaches the macro in the cycle of its word, so that a write
  // just before an ALIGN never meets the walk that the ALIGN starts. A write
  // in the beat that swaps goes to the plan that is next after it.
  assign plan_wr_valid = op_write;
  assign plan_wr_select = force_select ^ ~swap;
  assign plan_wr_addr = cfg_word[15:8];
  assign plan_wr_data = {cfg_word[5:0], staging};

endmodule
