// One bank with its ports brought straight to the top, for timing it in context.
module str_bank_top (
  input         core_clk,
  input         core_rst_n,
  input         in_valid,
  input  [37:0] in_data,
  input         dec_clk,
  input         dec_rst_n,
  output        out_valid,
  input         out_ready,
  output [63:0] out_data,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  str_bank u_block (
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

endmodule
