// Stand-in bank whose output valid flag is never reset, for the four-state check to fail on.
module str_bank (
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

  logic dec_rst;

  str_reset_sync u_dec_reset (
    .clk         (dec_clk),
    .rst_n_async (dec_rst_n),
    .rst         (dec_rst)
  );

  // The data register is reset, the valid flag is not.
  always_ff @(posedge dec_clk) begin
    if (dec_rst) begin
      out_data <= '0;
    end
    out_valid <= out_valid & !out_ready;
  end

  assign scan_out = '0;

endmodule
