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

  // PLAN STAGING AND WRITE
  logic [27:0] staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
      plan_wr_valid <= 1'b0;
    end else begin
      if (op_low) begin
        staging <= cfg_word[27:0];
      end
      plan_wr_valid <= op_write;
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

  assign round_start = beat_counted & ~round_open;
  assign last_symbol = symbol == length_m1;
  assign swap = (op_align | (round_start & last_symbol)) & committed;

  always_ff @(posedge clk) begin
    if (rst) begin
      length_m1 <= '0;
      symbol <= '0;
      round_open <= 1'b0;
      timeline_new <= 1'b0;
      committed <= 1'b0;
      next_count <= '0;
      plan_force_select <= 1'b0;
      plan_count <= '0;
      walk_start <= 1'b0;
      walk_restart <= 1'b0;
      walk_target <= '0;
    end else begin
      walk_start <= round_start;
      walk_restart <= last_symbol | timeline_new;
      walk_target <= last_symbol ? 11'd0 : symbol + 11'd1;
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
        plan_force_select <= ~plan_force_select;
        plan_count <= next_count;
      end
      if (op_commit) begin
        committed <= 1'b1;
        next_count <= cfg_word[8:0];
      end else if (swap) begin
        committed <= 1'b0;
      end
    end
  end

  // A write in the beat that swaps goes to the plan that is next after it.
  always_ff @(posedge clk) begin
    plan_wr_select <= plan_force_select ^ ~swap;
    plan_wr_addr <= cfg_word[15:8];
    plan_wr_data <= {cfg_word[5:0], staging};
  end

endmodule
