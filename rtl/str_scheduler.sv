// Frame plan walk, burst contexts per carrier and symbol issue to the window.
module str_scheduler #(
  parameter int NUM_CARRIERS = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          align,
  input  logic                          round_end,
  input  logic [NUM_CARRIERS-1:0]       round_incomplete,
  input  logic                          ev_valid,
  input  logic [4:0]                    ev_carrier,
  input  logic                          ev_second,
  input  logic [9:0]                    ev_round,
  input  logic                          plan_wr_valid,
  input  logic                          plan_wr_select,
  input  logic [7:0]                    plan_wr_addr,
  input  logic [33:0]                   plan_wr_data,
  input  logic                          plan_force_select,
  input  logic [8:0]                    plan_count,
  input  logic                          walk_start,
  input  logic                          walk_restart,
  input  logic [10:0]                   walk_target,
  output logic [NUM_CARRIERS-1:0]       mode_active,
  output logic [NUM_CARRIERS-1:0]       mode_first,
  output logic [NUM_CARRIERS-1:0]       mode_preamble,
  output logic [NUM_CARRIERS-1:0]       mode_estimate,
  output logic [NUM_CARRIERS-1:0][1:0]  mode_slot,
  input  logic                          tau_valid,
  input  logic [6:0]                    tau_tag,       // context slot, carrier
  input  logic [11:0]                   tau_value,
  input  logic [7:0]                    held,
  input  logic                          record_written,
  output logic [NUM_CARRIERS-1:0]       rd_grant,
  output logic [NUM_CARRIERS-1:0][7:0]  rd_addr,
  output logic                          iss_valid,
  output logic [4:0]                    iss_carrier,
  output logic                          iss_symbol,
  output logic                          iss_single,
  output logic [1:0]                    iss_offset,
  output logic [9:0]                    iss_mu,
  output logic [27:0]                   iss_tag        // first, last, k, tau, burst number
);

  localparam int META_W = 1 + 2 + 10 + 28;

  function automatic logic [1:0] wrap3(input logic [2:0] value);
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  // ROUND AND TIMELINE
  logic [9:0] round_q;

  always_ff @(posedge clk) begin
    if (rst | align) begin
      round_q <= '0;
    end else if (round_end) begin
      round_q <= round_q + 10'd1;
    end
  end

  // ESTIMATES AFTER ALIGN
  // An estimate still in the estimator or the CORDIC at an ALIGN belongs to
  // the old timeline, even where ALIGNs follow on consecutive beats, so
  // estimates are ignored for 15 cycles after every ALIGN, longer than that
  // pipeline. The first estimate of a new timeline comes two rounds after its
  // ALIGN at the earliest.
  logic [3:0] quiet;          // cycles left in which estimates are ignored
  logic       tau_accept;

  assign tau_accept = tau_valid & (quiet == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
    end else if (align) begin
      quiet <= 4'd15;
    end else if (quiet != 4'd0) begin
      quiet <= quiet - 4'd1;
    end
  end

  // PLAN MACROS
  logic             walk_on;
  logic [8:0]       walk_next;      // entry to decide next
  logic [8:0]       walk_read;      // entry to read next
  logic             walk_pending;   // read data for walk_next arrive this cycle
  logic             read_select_q;
  logic [8:0]       walk_base;
  logic [8:0]       read_addr;
  logic             write_force;
  logic             read_now;
  logic [1:0][33:0] plan_rdata;

  assign walk_base = walk_restart ? 9'd0 : walk_next;
  assign read_addr = walk_start ? walk_base : walk_read;
  assign write_force = plan_wr_valid & (plan_wr_select == plan_force_select);
  assign read_now = (walk_start | walk_on) & (read_addr < plan_count) & ~read_addr[8] & ~write_force;

  for (genvar m = 0; m < 2; m++) begin : g_plan
    logic write_here;
    logic read_here;

    assign write_here = plan_wr_valid & (plan_wr_select == 1'(m));
    assign read_here = read_now & (plan_force_select == 1'(m));

    str_sram_256x34 u_plan (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (write_here ? plan_wr_addr : read_addr[7:0]),
      .wdata (plan_wr_data),
      .rdata (plan_rdata[m])
    );
  end

  // PLAN WALK
  logic [33:0] entry;
  logic [10:0] entry_start;
  logic        decide;
  logic        entry_below;
  logic        entry_equal;
  logic        walk_stop;
  logic        take_valid;
  logic [4:0]  take_carrier;
  logic [6:0]  take_preamble;
  logic [10:0] take_length;

  assign entry = plan_rdata[read_select_q];
  assign entry_start = entry[33:23];
  assign decide = walk_pending & ~walk_start;
  assign entry_below = entry_start < walk_target;
  assign entry_equal = entry_start == walk_target;
  assign walk_stop = decide & ~entry_below & ~entry_equal;
  assign take_valid = decide & entry_equal & (entry[22:18] < 5'(NUM_CARRIERS));
  assign take_carrier = entry[22:18];
  assign take_preamble = entry[17:11];
  assign take_length = entry[10:0];

  // An ALIGN with L above 1 starts round 0's walk in its own cycle.
  always_ff @(posedge clk) begin
    if (rst | (align & ~walk_start)) begin
      walk_on <= 1'b0;
      walk_next <= '0;
      walk_read <= '0;
      walk_pending <= 1'b0;
    end else if (walk_start) begin
      walk_on <= 1'b1;
      walk_next <= walk_base;
      walk_read <= walk_base + 9'(read_now);
      walk_pending <= read_now;
    end else if (walk_stop) begin
      walk_on <= 1'b0;
      walk_read <= walk_next;
      walk_pending <= 1'b0;
    end else begin
      if (decide) begin
        walk_next <= walk_next + 9'd1;
      end
      walk_read <= walk_read + 9'(read_now);
      walk_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_select_q <= plan_force_select;
  end

  // OUTPUT CREDIT
  // The FIFO's held count takes a record in the cycle after its write, so
  // the record leaves the in-flight count one cycle late, never early.
  logic [7:0]              in_flight;
  logic [7:0]              in_flight_next;
  logic                    written_q;
  logic                    credit_ok;
  logic [NUM_CARRIERS-1:0] ready_q;
  logic [NUM_CARRIERS-1:0] slot_q;
  logic                    symbol_issue;

  assign symbol_issue = |(rd_grant & ~slot_q);
  assign in_flight_next = in_flight + 8'(symbol_issue) - 8'(written_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      written_q <= 1'b0;
      credit_ok <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      written_q <= record_written;
      credit_ok <= (9'(held) + 9'(in_flight_next)) < 9'd128;
    end
  end

  // ROUND ROBIN ISSUE
  logic [NUM_CARRIERS-1:0] eligible;
  logic [NUM_CARRIERS-1:0] masked;
  logic [NUM_CARRIERS-1:0] rr_higher;   // carriers after the last one granted

  assign eligible = ready_q & (slot_q | {NUM_CARRIERS{credit_ok}});
  assign masked = eligible & rr_higher;
  assign rd_grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (eligible & (~eligible + 1'b1));

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_higher <= '1;
    end else if (rd_grant != '0) begin
      rr_higher <= ~(rd_grant | (rd_grant - 1'b1));
    end
  end

  // CARRIERS
  logic [NUM_CARRIERS-1:0][META_W-1:0] meta;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_carrier
    // Context ring
    logic [1:0]       head;
    logic [1:0]       count;
    logic             issue_init;     // issue state holds the head burst
    logic             head_done;      // head burst sent or abandoned
    logic [2:0][1:0]  estimates;      // estimates held per slot
    logic [2:0]       burst_count;

    // Context data
    logic [2:0][9:0]  start_round;
    logic [2:0][6:0]  preamble;
    logic [2:0][10:0] length;
    logic [2:0][2:0]  burst;
    logic [2:0][11:0] tau_a;          // estimate in use
    logic [2:0][11:0] tau_b;          // estimate that follows

    // Issue state of the head burst
    logic [10:0]      k;
    logic [21:0]      position;       // word, sample, fraction of the first of the four samples
    logic [7:0]       countdown;      // symbols left on the estimate in use
    logic [9:0]       previous_word;
    logic             previous_ok;    // previous word read for this burst

    // Words written
    logic [9:0]       newest;
    logic [7:0]       run;            // contiguous words up to the newest, saturating at 128

    // Estimator state
    logic             est_active;
    logic [1:0]       est_slot;
    logic [10:0]      est_rel;        // round in the burst
    logic             pending;        // entry taken, burst starts at the next round
    logic [1:0]       pending_slot;

    // HEAD VIEW
    logic [9:0]  head_start;
    logic [6:0]  head_preamble;
    logic [10:0] head_length;
    logic [2:0]  head_burst;
    logic [11:0] head_tau_a;
    logic [11:0] head_tau_b;
    logic [1:0]  head_estimates;
    logic [1:0]  tail;

    assign head_start = start_round[head];
    assign head_preamble = preamble[head];
    assign head_length = length[head];
    assign head_burst = burst[head];
    assign head_tau_a = tau_a[head];
    assign head_tau_b = tau_b[head];
    assign head_estimates = estimates[head];
    assign tail = wrap3(3'(head) + 3'(count));

    // EVENTS
    logic       take_here;
    logic       take_ok;
    logic [1:0] push_slot;
    logic       push;
    logic       push_head;
    logic       overflow;
    logic       grant_here;
    logic       symbol_here;
    logic       at_switch;
    logic       switch_step;
    logic       pop;
    logic       last;
    logic       overrun;
    logic       done_now;
    logic       estimating_head;
    logic       free;
    logic       init;
    logic       notice;
    logic [2:0] slot_valid;

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        slot_valid[s] = wrap3(3'(s) + 3'd3 - 3'(head)) < count;
      end
    end

    assign take_here = take_valid & (take_carrier == 5'(c));
    assign take_ok = take_here & (count != 2'd3);
    assign push_slot = tau_tag[6:5];
    assign push = tau_accept & (tau_tag[4:0] == 5'(c)) & slot_valid[push_slot];
    assign push_head = push & (push_slot == head);
    assign grant_here = rd_grant[c];
    assign symbol_here = grant_here & ~slot_q[c];
    assign at_switch = countdown == 8'd0;
    assign switch_step = issue_init & ~head_done & at_switch & (head_estimates == 2'd2);
    assign pop = switch_step;
    assign overflow = push & (estimates[push_slot] == 2'd2) & ~(pop & push_head);
    assign last = k == head_length - 11'd1;
    assign done_now = (symbol_here & last) | (issue_init & ~head_done & overrun) | (overflow & push_head);
    assign estimating_head = est_active & (est_slot == head);
    assign free = (count != 2'd0) & (head_done | done_now) & ~estimating_head;
    assign init = (count != 2'd0) & ~issue_init & ~head_done & ~done_now & ((head_estimates != 2'd0) | push_head);
    assign notice = ev_valid & ev_second & (ev_carrier == 5'(c));

    // RING CONTROL
    always_ff @(posedge clk) begin
      if (rst | align) begin
        head <= '0;
        count <= '0;
        issue_init <= 1'b0;
        head_done <= 1'b0;
      end else begin
        count <= count + 2'(take_ok) - 2'(free);
        if (free) begin
          head <= wrap3(3'(head) + 3'd1);
          issue_init <= 1'b0;
          head_done <= 1'b0;
        end else begin
          issue_init <= issue_init | init;
          head_done <= head_done | done_now;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        burst_count <= '0;
      end else if (take_here) begin
        burst_count <= burst_count + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 3; s++) begin
        if (rst) begin
          estimates[s] <= '0;
        end else if (take_ok & (tail == 2'(s))) begin
          estimates[s] <= '0;
        end else if (push & (push_slot == 2'(s)) & ~(pop & (head == 2'(s)))) begin
          if (estimates[s] != 2'd2) begin
            estimates[s] <= estimates[s] + 2'd1;
          end
        end else if (pop & (head == 2'(s)) & ~(push & (push_slot == 2'(s)))) begin
          estimates[s] <= estimates[s] - 2'd1;
        end
      end
    end

    // CONTEXT BANK
    logic context_clk;

    str_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (take_ok | push | pop | rst),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      for (int s = 0; s < 3; s++) begin
        if (take_ok & (tail == 2'(s))) begin
          start_round[s] <= round_q + 10'd1;
          preamble[s] <= take_preamble;
          length[s] <= take_length;
          burst[s] <= burst_count;
        end
        if (pop & (head == 2'(s))) begin
          tau_a[s] <= tau_b[s];
        end else if (push & (push_slot == 2'(s)) & (estimates[s] == 2'd0)) begin
          tau_a[s] <= tau_value;
        end
        if (push & (push_slot == 2'(s)) & ((pop & (head == 2'(s))) | (estimates[s] == 2'd1))) begin
          tau_b[s] <= tau_value;
        end
      end
    end

    // ISSUE STATE
    logic [11:0] first_tau;
    logic [21:0] init_position;
    logic [11:0] delta;
    logic [9:0]  word_low;
    logic [1:0]  offset;
    logic [9:0]  word_high;
    logic        issue_clk;

    assign first_tau = (head_estimates != 2'd0) ? head_tau_a : tau_value;
    assign init_position = {head_start, 12'd0} + 22'($signed({1'b0, first_tau}) - 13'sd1024);
    assign delta = head_tau_b - head_tau_a;
    assign word_low = position[21:12];
    assign offset = position[11:10];
    assign word_high = word_low + 10'(offset != 2'd0);

    str_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (init | switch_step | grant_here | rst),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        previous_ok <= 1'b0;
      end else if (init) begin
        previous_ok <= 1'b0;
      end else if (grant_here) begin
        previous_ok <= 1'b1;
      end
    end

    // The change of estimate moves the symbol at the switch itself, so it is
    // applied in a step of its own before that symbol is issued.
    always_ff @(posedge issue_clk) begin
      if (init) begin
        k <= '0;
        position <= init_position;
        countdown <= 8'(head_preamble) + 8'd127;
      end else if (switch_step) begin
        position <= position + 22'($signed(delta));
        countdown <= 8'd128;
      end else if (slot_q[c]) begin
        previous_word <= word_low;
      end else begin
        previous_word <= word_high;
        k <= k + 11'd1;
        countdown <= countdown - 8'd1;
        position[21:12] <= word_low + 10'd1;
      end
    end

    // WORDS WRITTEN
    always_ff @(posedge clk) begin
      if (rst | align) begin
        run <= '0;
      end else if (notice) begin
        run <= (run == 8'd128) ? run : run + 8'd1;
      end else if (round_end & round_incomplete[c]) begin
        run <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (notice) begin
        newest <= ev_round;
      end
    end

    // READINESS
    // A buffer that ingress writes in the next cycle is left out, so that
    // cycle's grant never meets the write.
    logic [9:0] lag_low;
    logic       words_ok;
    logic       need_slot;

    assign lag_low = newest - word_low;
    assign words_ok = (lag_low < 10'(run)) & ((offset == 2'd0) | (lag_low != 10'd0));
    assign overrun = ~lag_low[9] & (lag_low[8:7] != 2'd0);
    assign need_slot = (offset != 2'd0) & (~previous_ok | (previous_word != word_low));

    always_ff @(posedge clk) begin
      if (rst) begin
        ready_q[c] <= 1'b0;
        slot_q[c] <= 1'b0;
      end else begin
        ready_q[c] <= issue_init & ~head_done & ~done_now & ~at_switch & words_ok & ~notice & ~grant_here & ~align;
        slot_q[c] <= need_slot;
      end
    end

    assign rd_addr[c] = slot_q[c] ? word_low[7:0] : word_high[7:0];
    assign meta[c] = {
      offset == 2'd0,
      offset,
      position[9:0],
      k == 11'd0,
      last,
      k,
      head_tau_a,
      head_burst
    };

    // ESTIMATOR STATE
    logic [6:0]  est_preamble;
    logic [10:0] est_length;
    logic [6:0]  since_preamble;

    assign est_preamble = preamble[est_slot];
    assign est_length = length[est_slot];
    assign since_preamble = 7'(est_rel) + 7'd1 - est_preamble;

    always_ff @(posedge clk) begin
      if (rst | align) begin
        est_active <= 1'b0;
        pending <= 1'b0;
      end else if (round_end) begin
        pending <= 1'b0;
        if (pending | take_ok) begin
          est_active <= 1'b1;
        end else if (est_rel + 11'd1 >= est_length) begin
          est_active <= 1'b0;
        end
      end else if (take_ok) begin
        pending <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (take_ok) begin
        pending_slot <= tail;
      end
      if (round_end) begin
        if (pending | take_ok) begin
          est_slot <= take_ok ? tail : pending_slot;
          est_rel <= '0;
        end else begin
          est_rel <= est_rel + 11'd1;
        end
      end
    end

    assign mode_active[c] = est_active;
    assign mode_first[c] = est_rel == 11'd0;
    assign mode_preamble[c] = est_rel < 11'(est_preamble);
    assign mode_estimate[c] = (est_rel >= 11'(est_preamble) - 11'd1) & (since_preamble == 7'd0);
    assign mode_slot[c] = est_slot;

    // ASSERTIONS
`ifndef SYNTHESIS
    // An entry that finds three contexts is dropped and leaves them as they are.
    assert property (@(posedge clk) disable iff (rst)
      take_here && (count == 2'd3) |=> $stable(start_round) && $stable(preamble) && $stable(length) && $stable(burst))
      else $error("scheduler: entry for full carrier %0d changed a context", c);

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(grant_here && done_now && !symbol_here))
          else $error("scheduler: carrier %0d granted while its burst ends", c);
        assert (!(grant_here && issue_init && overrun))
          else $error("scheduler: carrier %0d granted past the window", c);
      end
    end
`endif
  end

  // ISSUE REGISTER
  logic [META_W-1:0] meta_granted;
  logic [4:0]        carrier_granted;

  always_comb begin
    meta_granted = '0;
    carrier_granted = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      meta_granted = meta_granted | (meta[c] & {META_W{rd_grant[c]}});
      carrier_granted = carrier_granted | (5'(c) & {5{rd_grant[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= rd_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    iss_carrier <= carrier_granted;
    iss_symbol <= symbol_issue;
    {iss_single, iss_offset, iss_mu, iss_tag} <= meta_granted;
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((rd_grant & ~ready_q) == '0)
        else $error("scheduler: grant to a carrier that is not ready");
      assert (!(symbol_issue && !credit_ok))
        else $error("scheduler: symbol issued without output credit");
    end
  end
`endif

endmodule
