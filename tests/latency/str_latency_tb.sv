`timescale 1ns/1ps

// A top named by STR_TOP is a wrapper that holds the bank as u_bank, so the
// probe reaches its egress one level down.
`ifdef STR_TOP
`ifndef STR_EGRESS
`define STR_EGRESS dut.u_bank.u_egress
`endif
`else
`define STR_TOP str_bank
`define STR_EGRESS dut.u_egress
`endif

module str_latency_tb;

  localparam int STIM_DEPTH   = 65536;
  localparam int DEC_DEPTH    = 4096;
  localparam int BURST_DEPTH  = 1024;
  localparam int RECORD_DEPTH = 32768;
  localparam int PARAMS       = 32;
  localparam int LIMIT_CYCLES = 32;
  localparam int WAIT_CYCLES  = 4000;

  // CLOCKS
  localparam int CORE_PERIOD_PS = 947;
  localparam int DEC_PERIOD_PS  = 1333;

  logic core_clk = 1'b0;
  logic dec_clk  = 1'b0;

  initial begin
    forever begin
      #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) * 1ps) core_clk = 1'b1;
      #((CORE_PERIOD_PS / 2) * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    #(291ps);
    forever begin
      #((DEC_PERIOD_PS - DEC_PERIOD_PS / 2) * 1ps) dec_clk = 1'b1;
      #((DEC_PERIOD_PS / 2) * 1ps) dec_clk = 1'b0;
    end
  end

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        dec_rst_n  = 1'b0;
  logic        in_valid   = 1'b0;
  logic [37:0] in_data    = '0;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  logic [63:0] out_data;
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
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // VECTORS
  logic [39:0] stim        [STIM_DEPTH];
  logic [63:0] dec_script  [DEC_DEPTH];
  logic [63:0] burst_table [BURST_DEPTH];
  logic [63:0] expected    [RECORD_DEPTH];
  logic [31:0] params      [PARAMS];
  int          stim_count;
  int          dec_count;
  logic        loaded = 1'b0;

  // PROBE
  // The last preamble beat is at the port during the cycle that ends at the
  // edge where the input register takes it, and the record is in the FIFO at
  // the edge where the egress write enable is high. Both cycles count, so
  // the input register stage is the first of the latency.
  int          probe_cycle = -1;
  int          probe_burst = -1;
  logic [4:0]  probe_carrier;
  logic [2:0]  probe_number;
  logic [63:0] probe_record;
  longint      core_cycle  = 0;
  longint      beat_cycle  = -1;
  longint      write_cycle = -1;
  int          writes_before = 0;
  int          errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("CHECK FAILED: %s", text);
  endfunction

  always @(posedge core_clk) begin
    if (loaded && core_cycle == longint'(probe_cycle)) begin
      if (in_valid !== 1'b1 || in_data[37] !== 1'b0 || in_data[36:32] !== probe_carrier)
        fail($sformatf("the probe beat at core cycle %0d is not a sample beat of carrier %0d", core_cycle, probe_carrier));
      beat_cycle = core_cycle;
    end
    if (loaded && `STR_EGRESS.write_accept === 1'b1 && write_cycle < 0) begin
      if (`STR_EGRESS.wr_data[58] === 1'b1 && `STR_EGRESS.wr_data[63:59] === probe_carrier
          && `STR_EGRESS.wr_data[32:30] === probe_number) begin
        write_cycle = core_cycle;
        if (`STR_EGRESS.wr_data !== probe_record)
          fail($sformatf("first record %h written, the model gives %h", `STR_EGRESS.wr_data, probe_record));
      end else begin
        writes_before++;
      end
    end
    core_cycle <= core_cycle + 1;
  end

  // STIMULUS
  initial begin
    logic [39:0] beat;
    wait (loaded);
    for (int i = 0; i < stim_count; i++) begin
      if (i > 0) @(negedge core_clk);
      beat = stim[i];
      core_rst_n = beat[39];
      in_valid   = beat[38];
      in_data    = beat[37:0];
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_data  = '0;
  end

  initial begin
    logic [63:0] step;
    wait (loaded);
    for (int i = 0; i < dec_count; i++) begin
      step = dec_script[i];
      while (core_cycle < longint'(step[63:32])) @(negedge dec_clk);
      dec_rst_n = step[1];
      out_ready = step[0];
      repeat (int'(step[31:2])) @(negedge dec_clk);
    end
  end

  // RUN
  initial begin
    string       case_dir;
    logic [63:0] entry;
    longint      latency;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case=DIR given");
      $display("LATENCY FAIL");
      $finish;
      wait (1'b0);
    end
    foreach (params[i]) params[i] = '1;
    foreach (burst_table[i]) burst_table[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/dec.hex"}, dec_script);
    $readmemh({case_dir, "/bursts.hex"}, burst_table);
    $readmemh({case_dir, "/expect.hex"}, expected);

    stim_count  = int'(params[0]);
    dec_count   = int'(params[1]);
    probe_cycle = params[4] === 32'hFFFF_FFFF ? -1 : int'(params[4]);
    probe_burst = params[5] === 32'hFFFF_FFFF ? -1 : int'(params[5]);
    if (params[0] === 32'hFFFF_FFFF || stim_count <= 0 || stim_count > STIM_DEPTH || dec_count <= 0
        || dec_count > DEC_DEPTH || probe_cycle < 0 || probe_cycle >= stim_count
        || probe_burst < 0 || probe_burst >= int'(params[2]) || $isunknown(stim[stim_count - 1])) begin
      $display("vectors in %s missing, inconsistent or without a latency probe", case_dir);
      $display("LATENCY FAIL");
      $finish;
      wait (1'b0);
    end
    entry         = burst_table[probe_burst];
    probe_carrier = entry[59:55];
    probe_number  = entry[54:52];
    probe_record  = expected[int'(entry[47:24])];
    if (probe_record[58] !== 1'b1 || probe_record[63:59] !== probe_carrier) begin
      $display("the first expected record of burst %0d is not its first symbol", probe_burst);
      $display("LATENCY FAIL");
      $finish;
      wait (1'b0);
    end
    $display("case %s: carrier %0d, burst number %0d, last preamble beat at stimulus cycle %0d",
             case_dir, probe_carrier, probe_number, probe_cycle);
    loaded = 1'b1;

    wait (beat_cycle >= 0);
    while (write_cycle < 0 && core_cycle < beat_cycle + WAIT_CYCLES) @(posedge core_clk);
    #1;
    if (write_cycle < 0) begin
      fail($sformatf("no first record written within %0d core cycles of the last preamble beat", WAIT_CYCLES));
      $display("LATENCY FAIL");
      $finish;
      wait (1'b0);
    end
    latency = write_cycle - beat_cycle + 1;
    $display("last preamble beat at core cycle %0d, first record written at core cycle %0d, %0d other records written",
             beat_cycle, write_cycle, writes_before);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LIMIT_CYCLES) fail($sformatf("latency of %0d core cycles, above %0d", latency, LIMIT_CYCLES));
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

endmodule
