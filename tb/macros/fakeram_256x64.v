// Simulation model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input wire          clk,
  input wire          ce_in,
  input wire          we_in,
  input wire  [7:0]   addr_in,
  input wire  [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  reg [63:0] mem [0:255];

  // A write replaces the word. Read data are valid only after a read and
  // are X after a write or an idle cycle.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

  // True when an address with unknown bits may name the word
  function may_name;
    input [7:0] address;
    input integer word;
    integer bit_index;
    begin
      may_name = 1'b1;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (address[bit_index] === 1'b0 && word[bit_index] === 1'b1) begin
          may_name = 1'b0;
        end
        if (address[bit_index] === 1'b1 && word[bit_index] === 1'b0) begin
          may_name = 1'b0;
        end
      end
    end
  endfunction

  integer word;

  // WRITE AND X CORRUPTION
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // Unknown enable or address: every word the address may name is lost
      for (word = 0; word < 256; word = word + 1) begin
        if (may_name(addr_in, word)) begin
          mem[word] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
