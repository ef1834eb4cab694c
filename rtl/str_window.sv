// Window buffers of all carriers with the pipelined read select and previous-word registers.
module str_window #(
  parameter int NUM_CARRIERS = 16,
  parameter int TAG_W = 28
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          wr_valid,
  input  logic [4:0]                    wr_carrier,
  input  logic [7:0]                    wr_addr,
  input  logic [63:0]                   wr_data,
  input  logic [NUM_CARRIERS-1:0]       rd_grant,
  input  logic [NUM_CARRIERS-1:0][7:0]  rd_addr,
  input  logic                          iss_valid,
  input  logic [4:0]                    iss_carrier,
  input  logic                          iss_symbol,   // 0 for a read that only loads the previous word
  input  logic                          iss_single,   // all four samples in the new word
  input  logic [1:0]                    iss_offset,
  input  logic [9:0]                    iss_mu,
  input  logic [TAG_W-1:0]              iss_tag,
  output logic                          out_valid,
  output logic [4:0]                    out_carrier,
  output logic [63:0]                   out_word_lo,
  output logic [63:0]                   out_word_hi,
  output logic [1:0]                    out_offset,
  output logic [9:0]                    out_mu,
  output logic [TAG_W-1:0]              out_tag
);

  localparam int GROUPS = (NUM_CARRIERS + 3) / 4;
  localparam int INDEX_W = $clog2(NUM_CARRIERS);
  localparam int GROUP_W = $clog2(GROUPS);

  // MACRO INPUT REGISTERS
  // A write always wins. The scheduler never grants a read to the buffer
  // that ingress writes in the same cycle, so no read is lost.
  logic [NUM_CARRIERS-1:0]      write_now;
  logic [NUM_CARRIERS-1:0]      ce_q;
  logic [NUM_CARRIERS-1:0]      we_q;
  logic [NUM_CARRIERS-1:0][7:0] addr_q;
  logic [63:0]                  wdata_q;

  always_comb begin
    for (int m = 0; m < NUM_CARRIERS; m++) begin
      write_now[m] = wr_valid & (wr_carrier == 5'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
    end else begin
      ce_q <= write_now | rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= write_now;
    wdata_q <= wr_data;
    for (int m = 0; m < NUM_CARRIERS; m++) begin
      addr_q[m] <= write_now[m] ? wr_addr : rd_addr[m];
    end
  end

  // BUFFERS
  logic [NUM_CARRIERS-1:0][63:0] rdata;

  for (genvar m = 0; m < NUM_CARRIERS; m++) begin : g_buffer
    str_sram_256x64 u_buffer (
      .clk   (clk),
      .ce    (ce_q[m]),
      .we    (we_q[m]),
      .addr  (addr_q[m]),
      .wdata (wdata_q),
      .rdata (rdata[m])
    );
  end

  // GROUP REGISTERS
  logic [NUM_CARRIERS-1:0]  read_q;
  logic [GROUPS-1:0][63:0]  group_next;
  logic [GROUPS-1:0][63:0]  group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= ce_q & ~we_q;
    end
  end

  always_comb begin
    group_next = '0;
    for (int m = 0; m < NUM_CARRIERS; m++) begin
      group_next[m / 4] = group_next[m / 4] | (rdata[m] & {64{read_q[m]}});
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_next;
  end

  // READ DESCRIPTION PIPELINE
  logic             valid_2;
  logic [4:0]       carrier_2;
  logic             symbol_2;
  logic             single_2;
  logic [1:0]       offset_2;
  logic [9:0]       mu_2;
  logic [TAG_W-1:0] tag_2;
  logic             valid_3;
  logic [4:0]       carrier_3;
  logic             symbol_3;
  logic             single_3;
  logic [1:0]       offset_3;
  logic [9:0]       mu_3;
  logic [TAG_W-1:0] tag_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_2 <= iss_valid;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    carrier_2 <= iss_carrier;
    symbol_2 <= iss_symbol;
    single_2 <= iss_single;
    offset_2 <= iss_offset;
    mu_2 <= iss_mu;
    tag_2 <= iss_tag;
    carrier_3 <= carrier_2;
    symbol_3 <= symbol_2;
    single_3 <= single_2;
    offset_3 <= offset_2;
    mu_3 <= mu_2;
    tag_3 <= tag_2;
  end

  // FINAL SELECT
  logic [63:0] fresh;

  assign fresh = group_q[carrier_3[2 +: GROUP_W]];

  // PREVIOUS WORD BANKS
  logic [NUM_CARRIERS-1:0]       previous_clk;
  logic [NUM_CARRIERS-1:0][63:0] previous;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_previous
    str_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid_3 & (carrier_3 == 5'(c))) | rst),
      .test_enable (scan_en),
      .gated_clk   (previous_clk[c])
    );

    logic [63:0] word;

    always_ff @(posedge previous_clk[c]) begin
      word <= fresh;
    end

    assign previous[c] = word;
  end

  // INTERPOLATOR INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3 & symbol_3;
    end
  end

  always_ff @(posedge clk) begin
    out_carrier <= carrier_3;
    out_word_hi <= fresh;
    out_word_lo <= single_3 ? fresh : previous[carrier_3[INDEX_W-1:0]];
    out_offset <= offset_3;
    out_mu <= mu_3;
    out_tag <= tag_3;
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(rd_grant))
        else $error("window: two reads granted in one cycle");
      assert (!(wr_valid && ((rd_grant & write_now) != '0)))
        else $error("window: read and write of buffer %0d in one cycle", wr_carrier);
    end
  end
`endif

endmodule
