`timescale 1ns/1ps

`ifndef STR_TOP
`define STR_TOP str_bank
`endif

module str_scan_tb;

  localparam int CHAINS       = 16;
  localparam int PATTERN_BITS = 128;

  // CLOCKS
  // Both clocks run at the shift period and in phase, because no chain
  // mixes the two domains.
  real  period_ns = 10.0;
  logic core_clk  = 1'b0;
  logic dec_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      core_clk = !core_clk;
      dec_clk  = !dec_clk;
    end
  end

  // DESIGN
  logic        in_valid   = 1'b0;
  logic [37:0] in_data    = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  `STR_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .dec_clk    (dec_clk),
    .dec_rst_n  (1'b1),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN TABLE
  logic [31:0] chain_table [CHAINS];
  int          length      [CHAINS];
  logic        invert      [CHAINS];
  int          checked     [CHAINS];
  int          wrong       [CHAINS];
  int          longest;

  // PATTERN
  // One xorshift stream a chain, so each chain gets its own sequence.
  logic [CHAINS-1:0] sent [];
  logic [31:0]       state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    string path;
    int    cycles;
    int    failures;
    logic  expected;
    logic [CHAINS-1:0] word;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains=FILE given");
      $display("SHIFT FAIL");
      $finish;
    end
    foreach (chain_table[i]) chain_table[i] = '0;
    $readmemh(path, chain_table);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i]  = int'(chain_table[i][30:0]);
      invert[i]  = chain_table[i][31];
      checked[i] = 0;
      wrong[i]   = 0;
      state[i]   = 32'h9E37_79B9 ^ (32'(i) << 20) ^ 32'(i);
      if (length[i] == 0) begin
        $display("chain %0d has no length in %s", i, path);
        $display("SHIFT FAIL");
        $finish;
      end
      if (length[i] > longest) longest = length[i];
    end

    // The last flop of chain i holds the bit sent at cycle n - length + 1
    // after the rising edge of cycle n, so scan_out is read at the falling edge.
    cycles = longest + PATTERN_BITS;
    sent = new[cycles + 1];
    for (int n = 0; n <= cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) word[i] = next_bit(i);
      sent[n] = word;
    end

    scan_in = sent[0];
    for (int n = 0; n < cycles; n++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n - length[i] + 1 < 0) continue;
        word = sent[n - length[i] + 1];
        expected = word[i] ^ invert[i];
        checked[i]++;
        if (scan_out[i] !== expected) begin
          wrong[i]++;
          if (wrong[i] <= 3)
            $display("MISMATCH chain %0d at shift %0d: scan_out %b, expected %b", i, n, scan_out[i], expected);
        end
      end
      scan_in = sent[n + 1];
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %5d flops, %0d bits compared, %0d wrong", i, length[i], checked[i], wrong[i]);
      if (wrong[i] != 0 || checked[i] < PATTERN_BITS) failures++;
    end
    if (failures == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL");
    $finish;
  end

endmodule
