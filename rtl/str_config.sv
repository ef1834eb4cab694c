// Configuration words, plan staging and commit, and the superframe count.
module str_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_word,
  input  logic        round_end,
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

  always_ff @(posedge clk) begin
    plan_wr_select <= ~plan_force_select;
    plan_wr_addr <= cfg_word[15:8];
    plan_wr_data <= {cfg_word[5:0], staging};
  end

  // SUPERFRAME AND SWITCH POINT
  // A commit carried by the last beat before the switch point still counts
  // for the coming superframe, so the swap looks at this beat's commit too.
  logic [10:0] length_m1;
  logic [10:0] symbol;
  logic [10:0] symbol_next;
  logic        committed;
  logic [8:0]  next_count;
  logic        committed_now;
  logic [8:0]  next_count_now;
  logic        switch_now;

  assign symbol_next = (symbol == length_m1) ? 11'd0 : symbol + 11'd1;
  assign committed_now = committed | op_commit;
  assign next_count_now = op_commit ? cfg_word[8:0] : next_count;
  assign switch_now = op_align | (round_end & (symbol_next == length_m1));

  always_ff @(posedge clk) begin
    if (rst) begin
      length_m1 <= '0;
      symbol <= '0;
      committed <= 1'b0;
      next_count <= '0;
      plan_force_select <= 1'b0;
      plan_count <= '0;
      walk_start <= 1'b0;
      walk_restart <= 1'b0;
      walk_target <= '0;
    end else begin
      walk_start <= op_align | round_end;
      walk_restart <= switch_now;
      if (op_align) begin
        length_m1 <= cfg_word[10:0];
        symbol <= '0;
        walk_target <= (cfg_word[10:0] == 11'd0) ? 11'd0 : 11'd1;
      end else if (round_end) begin
        symbol <= symbol_next;
        walk_target <= (symbol_next == length_m1) ? 11'd0 : symbol_next + 11'd1;
      end
      if (switch_now & committed_now) begin
        committed <= 1'b0;
        plan_force_select <= ~plan_force_select;
        plan_count <= next_count_now;
      end else if (op_commit) begin
        committed <= 1'b1;
        next_count <= cfg_word[8:0];
      end
    end
  end

endmodule
