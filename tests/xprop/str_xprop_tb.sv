`timescale 1ns/1ps

`ifndef STR_TOP
`define STR_TOP str_bank
`endif

module str_xprop_tb;

  localparam int STIM_DEPTH  = 65536;
  localparam int DEC_DEPTH   = 4096;
  localparam int PARAMS      = 32;
  localparam int CHAINS      = 16;
  localparam int DRAIN       = 2000;
  localparam int SHIFT_EXTRA = 64;

  // MODE
  // reset: functional run from an unknown state, reset with no beats, then
  // the vectors of one bench case. shift: scan_en high, both clocks at the
  // shift period, every functional input unknown.
  string mode;
  bit    shift;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "reset";
    shift = mode == "shift";
  end

  // CLOCKS
  int   core_period_ps;
  int   dec_period_ps;
  logic core_clk = 1'b0;
  logic dec_clk  = 1'b0;

  initial begin
    #0;
    core_period_ps = shift ? 10000 : 947;
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    #0;
    dec_period_ps = shift ? 10000 : 1333;
    if (!shift) #(291ps);
    forever begin
      #((dec_period_ps - dec_period_ps / 2) * 1ps) dec_clk = 1'b1;
      #((dec_period_ps / 2) * 1ps) dec_clk = 1'b0;
    end
  end

  // DESIGN
  logic        core_rst_n = 1'bx;
  logic        dec_rst_n  = 1'bx;
  logic        in_valid   = 1'bx;
  logic [37:0] in_data    = 'x;
  logic        out_valid;
  logic        out_ready  = 1'bx;
  logic [63:0] out_data;
  logic        scan_en    = 1'bx;
  logic [15:0] scan_in    = 'x;
  logic [15:0] scan_out;

  `STR_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .dec_clk    (dec_clk),
    .dec_rst_n  (dec_rst_n),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $error("%s at %0.3f ns", text, $realtime);
  endfunction

  task automatic finish_run(string summary);
    $display("%s", summary);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  endtask

  // FUNCTIONAL RUN
  logic [39:0] stim       [STIM_DEPTH];
  logic [63:0] dec_script [DEC_DEPTH];
  logic [31:0] params     [PARAMS];
  int          stim_count;
  int          dec_count;
  bit          armed = 1'b0;
  bit          stim_done = 1'b0;
  longint      core_cycle = 0;
  int          checked_edges = 0;
  int          transfers = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // out_valid is checked at every decoder edge and at every change once
  // both resets have ended.
  always @(posedge dec_clk) begin
    if (armed && !shift) begin
      checked_edges++;
      if ($isunknown(out_valid)) fail("out_valid unknown after reset");
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        transfers++;
        if ($isunknown(out_data)) fail($sformatf("out_data %h unknown in a transfer", out_data));
      end
    end
  end

  always @(out_valid) begin
    if (armed && !shift && $isunknown(out_valid)) fail("out_valid unknown after reset");
  end

  task automatic run_reset();
    string case_dir;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/single_burst";
    foreach (params[i]) params[i] = '1;
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/dec.hex"}, dec_script);
    stim_count = int'(params[0]);
    dec_count  = int'(params[1]);
    if (params[0] === 32'hFFFF_FFFF || stim_count <= 0 || stim_count > STIM_DEPTH || dec_count <= 0
        || dec_count > DEC_DEPTH || $isunknown(stim[stim_count - 1]) || stim[0][39] !== 1'b0) begin
      fail($sformatf("vectors in %s missing or not starting in reset", case_dir));
      finish_run("no run");
      return;
    end

    // Functional mode throughout. Input data are unknown while the core is
    // in reset, and no beat is valid then.
    scan_en = 1'b0;
    fork
      begin
        logic [39:0] beat;
        for (int i = 0; i < stim_count; i++) begin
          if (i > 0) @(negedge core_clk);
          beat = stim[i];
          core_rst_n = beat[39];
          in_valid   = beat[39] ? beat[38] : 1'b0;
          in_data    = beat[39] ? beat[37:0] : 'x;
        end
        @(negedge core_clk);
        in_valid  = 1'b0;
        in_data   = '0;
        stim_done = 1'b1;
      end
      begin
        logic [63:0] step;
        for (int i = 0; i < dec_count; i++) begin
          step = dec_script[i];
          while (core_cycle < longint'(step[63:32])) @(negedge dec_clk);
          dec_rst_n = step[1];
          out_ready = step[0];
          repeat (int'(step[31:2])) @(negedge dec_clk);
        end
      end
      begin
        wait (core_rst_n === 1'b0 && dec_rst_n === 1'b0);
        wait (core_rst_n === 1'b1 && dec_rst_n === 1'b1);
        armed = 1'b1;
        if ($isunknown(out_valid)) fail("out_valid unknown as the reset ends");
      end
    join_none

    wait (stim_done);
    repeat (DRAIN) @(posedge core_clk);
    if (!armed) fail("the resets never ended");
    finish_run($sformatf("%0d decoder edges checked after reset, %0d records transferred", checked_edges, transfers));
  endtask

  // SHIFT RUN
  // scan_out[i] is known from the rising edge that has shifted a known bit
  // through all of chain i.
  logic [31:0] chain_table [CHAINS];

  task automatic run_shift();
    string path;
    int    length [CHAINS];
    int    known_checks [CHAINS];
    int    longest;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
      finish_run("no run");
      return;
    end
    foreach (chain_table[i]) chain_table[i] = '0;
    $readmemh(path, chain_table);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = int'(chain_table[i][30:0]);
      known_checks[i] = 0;
      if (length[i] == 0) fail($sformatf("chain %0d has no length in %s", i, path));
      if (length[i] > longest) longest = length[i];
    end
    if (errors > 0) begin
      finish_run("no run");
      return;
    end

    scan_en = 1'b1;
    scan_in = 16'hA5C3;
    for (int n = 0; n < longest + SHIFT_EXTRA; n++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n < length[i] - 1) continue;
        known_checks[i]++;
        if ($isunknown(scan_out[i])) fail($sformatf("scan_out[%0d] unknown after %0d shifts", i, n + 1));
      end
      scan_in = {scan_in[14:0], scan_in[15] ^ scan_in[13] ^ scan_in[12] ^ scan_in[10]};
    end
    for (int i = 0; i < CHAINS; i++)
      $display("chain %2d: %5d flops, scan_out checked at %0d shifts", i, length[i], known_checks[i]);
    finish_run($sformatf("%0d chains shifted from an unknown state", CHAINS));
  endtask

  initial begin
    #1ps;
    if (shift) run_shift();
    else if (mode == "reset") run_reset();
    else begin
      fail($sformatf("unknown mode %s", mode));
      finish_run("no run");
    end
  end

endmodule
