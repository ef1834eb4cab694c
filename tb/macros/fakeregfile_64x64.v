// Simulation model of the fakeregfile_64x64 two-clock register file macro.
module fakeregfile_64x64 (
  input wire          wclk,
  input wire          wen_in,
  input wire  [5:0]   waddr_in,
  input wire  [63:0]  wdata_in,
  input wire  [63:0]  wmask_in,
  input wire          rclk,
  input wire          ren_in,
  input wire  [5:0]   raddr_in,
  output reg  [63:0]  rdata_out
);

  reg [63:0] mem [0:63];

  // True when an address with unknown bits may name the word
  function may_name;
    input [5:0] address;
    input integer word;
    integer bit_index;
    begin
      may_name = 1'b1;
      for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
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

  // WRITE PORT
  // Masked bits keep their value, and an unknown mask bit makes the bit unknown.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // Unknown enable or address: every word the address may name is lost
      for (word = 0; word < 64; word = word + 1) begin
        if (may_name(waddr_in, word)) begin
          mem[word] <= {64{1'bx}};
        end
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
