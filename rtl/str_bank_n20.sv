// Twenty-carrier derivative of the bank, with the same ports.
module str_bank_n20 (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [37:0] in_data,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  str_bank #(
    .NUM_CARRIERS (20)
  ) u_bank (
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
