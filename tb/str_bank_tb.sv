`timescale 1ns/1ps

// The design top and its carrier count come from defines, because a
// gate-level netlist has no parameter to set.
`ifndef STR_TOP
`define STR_TOP str_bank
`endif
`ifndef NUM_CARRIERS
`define NUM_CARRIERS 16
`endif

module str_bank_tb;

  // SIZES
  localparam int STIM_DEPTH   = 65536;
  localparam int DEC_DEPTH    = 4096;
  localparam int BURST_DEPTH  = 1024;
  localparam int RECORD_DEPTH = 32768;
  localparam int KEYS         = 1024;
  localparam int PARAMS       = 32;
  localparam int SHOWN_ERRORS = 20;
  localparam int CARRIERS     = `NUM_CARRIERS;
  localparam int READ_GROUPS  = (CARRIERS + 3) / 4;

  localparam int MODE_EXACT  = 0;
  localparam int MODE_PREFIX = 1;
  localparam int MODE_SUBSET = 2;
  localparam int MODE_GAP    = 3;

  // CLOCKS
  real core_period_ns = 0.947;
  real dec_period_ns  = 1.333;
  int  core_high_ps;
  int  core_low_ps;
  int  dec_high_ps;
  int  dec_low_ps;
  logic core_clk = 1'b0;
  logic dec_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_low_ps  = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ps = core_low_ps / 2;
    core_low_ps  = core_low_ps - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // The decoder clock starts at an odd offset and stays asynchronous to the core clock.
  initial begin
    dec_low_ps  = $rtoi(dec_period_ns * 1000.0 + 0.5);
    dec_high_ps = dec_low_ps / 2;
    dec_low_ps  = dec_low_ps - dec_high_ps;
    #(291ps);
    forever begin
      #(dec_low_ps * 1ps) dec_clk = 1'b1;
      #(dec_high_ps * 1ps) dec_clk = 1'b0;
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
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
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

  // VECTORS
  string       test_name;
  string       case_dir;
  logic [39:0] stim        [STIM_DEPTH];
  logic [63:0] dec_script  [DEC_DEPTH];
  logic [63:0] burst_table [BURST_DEPTH];
  logic [63:0] expected    [RECORD_DEPTH];
  logic [31:0] params      [PARAMS];
  int          stim_count;
  int          dec_count;
  int          burst_count;
  int          record_count;
  logic        loaded = 1'b0;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("CHECK FAILED at %0.3f ns: %s", $realtime, text);
    if (errors == SHOWN_ERRORS + 1) $display("further failures are counted, not shown");
  endfunction

  // A missing file leaves its array at zero, which the count checks below catch.
  function automatic void load();
    foreach (stim[i]) stim[i] = '0;
    foreach (dec_script[i]) dec_script[i] = '0;
    foreach (burst_table[i]) burst_table[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    foreach (params[i]) params[i] = '0;
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({case_dir, "stim.hex"}, stim);
    $readmemh({case_dir, "dec.hex"}, dec_script);
    $readmemh({case_dir, "bursts.hex"}, burst_table);
    $readmemh({case_dir, "expect.hex"}, expected);
  endfunction

  function automatic bit consistent();
    int total;
    total = 0;
    if (stim_count == 0 || stim_count > STIM_DEPTH || dec_count == 0 || dec_count > DEC_DEPTH
        || burst_count > BURST_DEPTH || record_count > RECORD_DEPTH) return 1'b0;
    for (int b = 0; b < burst_count; b++) begin
      if (int'(burst_table[b][47:24]) != total) return 1'b0;
      total += int'(burst_table[b][23:12]);
    end
    if (total != record_count) return 1'b0;
    if (stim[stim_count - 1] === 40'b0 || dec_script[dec_count - 1] === 64'b0) return 1'b0;
    return 1'b1;
  endfunction

  // BURST BOOKKEEPING
  int key_head    [KEYS];
  int key_current [KEYS];
  int burst_next  [BURST_DEPTH];
  int burst_mode  [BURST_DEPTH];
  int burst_first [BURST_DEPTH];
  int burst_size  [BURST_DEPTH];
  int burst_group [BURST_DEPTH];
  int burst_key   [BURST_DEPTH];
  int last_k      [BURST_DEPTH];
  int received    [BURST_DEPTH];
  int jumps       [BURST_DEPTH];

  function automatic int key_of(int epoch, int carrier, int number);
    return (epoch & 3) << 8 | (carrier & 31) << 3 | (number & 7);
  endfunction

  function automatic void build_keys();
    int tail [KEYS];
    foreach (key_head[i]) begin
      key_head[i] = -1;
      tail[i] = -1;
    end
    for (int b = 0; b < burst_count; b++) begin
      logic [63:0] entry;
      entry = burst_table[b];
      burst_mode[b]  = int'(entry[63:62]);
      burst_key[b]   = key_of(int'(entry[61:60]), int'(entry[59:55]), int'(entry[54:52]));
      burst_group[b] = int'(entry[51:48]);
      burst_first[b] = int'(entry[47:24]);
      burst_size[b]  = int'(entry[23:12]);
      burst_next[b]  = -1;
      last_k[b]      = -1;
      received[b]    = 0;
      jumps[b]       = 0;
      if (tail[burst_key[b]] < 0) key_head[burst_key[b]] = b;
      else burst_next[tail[burst_key[b]]] = b;
      tail[burst_key[b]] = b;
    end
    foreach (key_current[i]) key_current[i] = key_head[i];
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("carrier %0d first %0d last %0d hit %0d k %0d tau %0d burst %0d q %0d I %0d Q %0d",
                     record[63:59], record[58], record[57], record[56], record[55:45], record[44:33],
                     record[32:30], record[29:28], $signed(record[27:14]), $signed(record[13:0]));
  endfunction

  function automatic bit fits(int b, logic [63:0] record);
    int k;
    k = int'(record[55:45]);
    if (k >= burst_size[b]) return 1'b0;
    if (record !== expected[burst_first[b] + k]) return 1'b0;
    if (burst_mode[b] == MODE_EXACT || burst_mode[b] == MODE_PREFIX) return k == last_k[b] + 1;
    return k > last_k[b];
  endfunction

  // OUTPUT CHECK
  int     epoch = -1;
  int     accepted = 0;
  int     exact_left = 0;
  longint last_record_cycle = 0;
  longint core_cycle = 0;
  int     carrier_records [32] = '{default: 0};

  function automatic int accept(logic [63:0] record);
    int key;
    int b;
    int k;
    key = key_of(epoch, int'(record[63:59]), int'(record[32:30]));
    b = key_current[key];
    if (epoch < 0 || b < 0) begin
      fail({"record with no expected burst: ", describe(record)});
      return -1;
    end
    if (!fits(b, record) && burst_mode[b] != MODE_EXACT && burst_next[b] >= 0 && fits(burst_next[b], record)) begin
      b = burst_next[b];
      key_current[key] = b;
    end
    k = int'(record[55:45]);
    if (!fits(b, record)) begin
      int want;
      want = last_k[b] + 1;
      if (want >= burst_size[b]) begin
        fail($sformatf("record beyond the expected ones in epoch %0d: %s", epoch, describe(record)));
        return -1;
      end
      fail($sformatf("record mismatch in epoch %0d\n  got      %s\n  expected %s",
                     epoch, describe(record), describe(expected[burst_first[b] + want])));
      // A record in its place with wrong fields still takes that place, so one bad record gives one failure.
      if (k != want) return -1;
    end
    if (k != last_k[b] + 1) jumps[b]++;
    last_k[b] = k;
    received[b]++;
    if (burst_mode[b] == MODE_EXACT && received[b] == burst_size[b]) exact_left--;
    if (k == burst_size[b] - 1 && burst_next[b] >= 0) key_current[key] = burst_next[b];
    return b;
  endfunction

  // CORE SIDE STIMULUS
  bit     stim_done = 1'b0;
  longint stim_end_cycle = 0;
  int     latency_cycle = -1;
  int     latency_burst = -1;
  realtime latency_beat_time = -1.0;

  always @(posedge core_clk) begin
    if (loaded && latency_cycle >= 0 && core_cycle == longint'(latency_cycle)) latency_beat_time = $realtime;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge core_rst_n) epoch++;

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
    stim_end_cycle = core_cycle;
    stim_done = 1'b1;
  end

  // DECODER SIDE STIMULUS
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

  // OUTPUT PORT
  int      mark_count;
  int      mark_window;
  int      mark_burst     [8];
  realtime mark_time      [8];
  int      mark_accepted  [8];
  realtime previous_edge  = 0.0;
  realtime presented_time = 0.0;
  logic    previous_valid = 1'b0;
  logic [63:0] previous_data = '0;
  logic    previous_taken = 1'b0;
  realtime latency_time = -1.0;
  int      dec_low_edges = 0;
  longint  core_low_edges = 0;
  bit      armed = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_low_edges <= core_low_edges + 1;
    else core_low_edges <= 0;
  end

  always @(posedge dec_clk) begin
    int b;
    if (dec_rst_n === 1'b0) dec_low_edges++;
    else dec_low_edges = 0;
    if (armed && $isunknown(out_valid)) fail("out_valid unknown after reset");
    if (armed && dec_low_edges >= 5 && out_valid !== 1'b0) fail("out_valid high while the decoder side is in reset");
    if (armed && core_low_edges >= 12 && out_valid !== 1'b0) fail("out_valid high while the core is in reset");
    if (out_valid === 1'b1 && (!previous_valid || previous_taken || out_data !== previous_data))
      presented_time = previous_edge;
    previous_taken = 1'b0;
    if (loaded && out_valid === 1'b1 && out_ready === 1'b1) begin
      previous_taken = 1'b1;
      if ($isunknown(out_data)) fail("out_data unknown in a transfer");
      b = accept(out_data);
      if (b >= 0) carrier_records[out_data[63:59]]++;
      if (b >= 0) begin
        if (b == latency_burst && out_data[58] && latency_time < 0.0) latency_time = presented_time;
        for (int m = 0; m < mark_count; m++) begin
          if (b == mark_burst[m] && out_data[58]) begin
            mark_time[m] = $realtime;
            mark_accepted[m] = accepted;
          end
        end
      end
      accepted++;
      last_record_cycle = core_cycle;
    end
    previous_valid = out_valid;
    previous_data  = out_data;
    previous_edge  = $realtime;
  end

  // FIGURES AND FINAL CHECKS
  // Counts of the records checked, by carrier and by read group of four
  // window buffers, show which carriers a case reached.
  function automatic void report_carriers();
    string by_carrier;
    string by_group;
    int    group_records;
    by_carrier = "";
    by_group = "";
    for (int c = 0; c < CARRIERS; c++) by_carrier = {by_carrier, $sformatf(" %0d", carrier_records[c])};
    for (int g = 0; g < READ_GROUPS; g++) begin
      group_records = 0;
      for (int c = 4 * g; c < 4 * g + 4 && c < CARRIERS; c++) group_records += carrier_records[c];
      by_group = {by_group, $sformatf(" %0d", group_records)};
    end
    $display("records by carrier, 0 to %0d:%s", CARRIERS - 1, by_carrier);
    $display("records by read group, 0 to %0d:%s", READ_GROUPS - 1, by_group);
    foreach (carrier_records[c]) carrier_records[c] = 0;
  endfunction

  function automatic void report_figures();
    real cycles;
    real rate;
    report_carriers();
    if (latency_burst >= 0) begin
      if (latency_time < 0.0 || latency_beat_time < 0.0) fail("no latency measured");
      else $display("FIGURE latency_port_cycles %0d",
                    $rtoi($ceil((latency_time - latency_beat_time) / core_period_ns - 1.0e-6)));
    end
    for (int m = 0; m + mark_window < mark_count; m++) begin
      if (mark_time[m] < 0.0 || mark_time[m + mark_window] < 0.0) begin
        fail($sformatf("throughput mark %0d or %0d not seen", m, m + mark_window));
        continue;
      end
      cycles = (mark_time[m + mark_window] - mark_time[m]) / core_period_ns;
      rate = real'(mark_accepted[m + mark_window] - mark_accepted[m]) / cycles;
      if (cycles < 20000.0) fail($sformatf("throughput window of %0.0f core cycles is too short", cycles));
      if (m == 0) $display("FIGURE out_symbols_per_cycle %0.3f", rate);
      $display("window %0d: %0d records in %0.1f core cycles, %0.4f a cycle",
               m, mark_accepted[m + mark_window] - mark_accepted[m], cycles, rate);
    end
  endfunction

  function automatic void final_checks();
    int lost [16];
    foreach (lost[g]) lost[g] = 0;
    for (int b = 0; b < burst_count; b++) begin
      if (burst_mode[b] == MODE_EXACT && received[b] != burst_size[b])
        fail($sformatf("burst %0d (%s) has %0d of %0d records", b,
                       describe(expected[burst_first[b]]), received[b], burst_size[b]));
      if (burst_mode[b] == MODE_GAP && jumps[b] + (last_k[b] != burst_size[b] - 1 && last_k[b] >= 0) > 1)
        fail($sformatf("burst %0d (%s) lost records in more than one run", b, describe(expected[burst_first[b]])));
      lost[burst_group[b]] += burst_size[b] - received[b];
    end
    for (int g = 1; g <= int'(params[16]); g++) begin
      $display("group %0d: %0d records never arrived, at least %0d must not", g, lost[g], params[16 + g]);
      if (lost[g] < int'(params[16 + g])) fail($sformatf("group %0d lost only %0d records", g, lost[g]));
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
      wait (1'b0);
    end
    case_dir = {"tests/cases/", test_name, "/"};
    load();
    stim_count    = int'(params[0]);
    dec_count     = int'(params[1]);
    burst_count   = int'(params[2]);
    record_count  = int'(params[3]);
    latency_cycle = params[4] == 32'hFFFFFFFF ? -1 : int'(params[4]);
    latency_burst = params[5] == 32'hFFFFFFFF ? -1 : int'(params[5]);
    mark_count    = int'(params[8]);
    mark_window   = int'(params[15]);
    for (int m = 0; m < 8; m++) begin
      mark_burst[m] = m < mark_count ? int'(params[9 + m]) : -1;
      mark_time[m] = -1.0;
      mark_accepted[m] = 0;
    end
    if (!consistent()) begin
      $display("vectors in %s missing or inconsistent", case_dir);
      $display("BENCH FAIL");
      $finish;
      wait (1'b0);
    end
    build_keys();
    for (int b = 0; b < burst_count; b++) if (burst_mode[b] == MODE_EXACT) exact_left++;
    $display("run %s: %0d core cycles, %0d bursts, %0d records, core period %0.3f ns",
             test_name, stim_count, burst_count, record_count, core_period_ns);
    loaded = 1'b1;

    // both resets released and settled before the X check is armed
    wait (core_rst_n === 1'b1 && dec_rst_n === 1'b1);
    repeat (30) @(posedge dec_clk);
    armed = 1'b1;

    // drain, then a quiet stretch so late or extra records are seen
    wait (stim_done);
    while (1) begin
      @(posedge core_clk);
      if (exact_left == 0 && core_cycle - last_record_cycle >= longint'(params[7])) break;
      if (core_cycle - stim_end_cycle >= longint'(params[6])) begin
        fail($sformatf("%0d bursts still incomplete %0d core cycles after the last beat", exact_left, params[6]));
        break;
      end
    end
    final_checks();
    report_figures();
    $display("%0d records accepted, %0d check failures", accepted, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((real'(stim_count) + real'(params[6]) + real'(params[7]) + 20000.0) * core_period_ns * 1ns);
    $display("watchdog: run did not end");
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
    wait (1'b0);
  end

endmodule
