// Two-clock output FIFO of 128 records with the reset handshake.
module str_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [7:0]  held,
  input  logic        dec_clk,
  input  logic        dec_rst,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  // Pointers count entries modulo 256, so 128 entries need no full flag.
  // Entry e sits in macro e[0] at address e[7:1] modulo 64.
  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // RESET HANDSHAKE
  // A reset on either side runs a four-phase handshake that the write side
  // sequences, and no reset forces the acknowledge, so every acknowledge
  // that the write side sees answers its own request:
  // - the write side raises its request (after its own reset or a read-side
  //   request) only while it sees the acknowledge low,
  // - the read side acknowledges while it sees the request and never reads
  //   while it acknowledges,
  // - the write side clears its pointer and drops the request,
  // - the read side clears its pointer and drops the acknowledge, and the
  //   write side runs again once it sees the acknowledge low.
  // Each pointer is cleared while the other side ignores it, at the edge of
  // the flag that the other side waits for. That side acts one edge after it
  // sees the flag, when every pointer bit has settled even where two
  // synchronizers differ by a cycle. A reset during a handshake is served by
  // it, because the handshake empties the FIFO anyway.
  logic       write_request;       // core side: flush asked of the read side
  logic       write_waiting;       // core side: pointer cleared, waits for the acknowledge to drop
  logic       read_request;        // decoder side: flush asked of the write side
  logic       read_ack;            // decoder side: reading stopped
  logic       write_request_seen;  // in the decoder domain
  logic       read_request_seen;   // in the core domain
  logic       read_ack_seen;       // in the core domain

  str_sync #(
    .WIDTH (1)
  ) u_sync_write_request (
    .clk (dec_clk),
    .d   (write_request),
    .q   (write_request_seen)
  );

  str_sync #(
    .WIDTH (2)
  ) u_sync_read_flags (
    .clk (clk),
    .d   ({read_request, read_ack}),
    .q   ({read_request_seen, read_ack_seen})
  );

  // WRITE SIDE
  logic       write_stop;
  logic       write_accept;
  logic       write_clear;
  logic [7:0] write_pointer;
  logic [7:0] write_next;
  logic [7:0] write_gray;
  logic [7:0] read_gray;
  logic [7:0] read_gray_seen;
  logic [7:0] read_pointer_seen;

  // With both resets on, the read side is held by its own request and the
  // write side has written nothing since its last clear, so the request can
  // be forced. That gives every flag a known value after a reset of both
  // sides even from an unknown start, and any clear it causes is of a
  // pointer that is already zero.
  always_ff @(posedge clk) begin
    if (rst & read_request_seen) begin
      write_request <= 1'b1;
      write_waiting <= 1'b0;
    end else if (read_ack_seen) begin
      write_request <= 1'b0;
      write_waiting <= rst | write_request | write_waiting;
    end else if (rst | write_request | read_request_seen) begin
      write_request <= 1'b1;
      write_waiting <= 1'b0;
    end else begin
      write_request <= 1'b0;
      write_waiting <= 1'b0;
    end
  end

  assign write_stop = rst | write_request | write_waiting;
  assign write_accept = wr_valid & !write_stop;
  assign write_clear = write_request & read_ack_seen;
  assign write_next = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (write_clear) begin
      write_pointer <= 8'd0;
      write_gray <= 8'd0;
    end else if (write_accept) begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  str_sync #(
    .WIDTH (8)
  ) u_sync_read_pointer (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign read_pointer_seen = from_gray(read_gray_seen);

  // held is registered, so a record counts as held from the cycle after its write
  always_ff @(posedge clk) begin
    if (write_stop) begin
      held <= 8'd0;
    end else begin
      held <= write_pointer + 8'(write_accept) - read_pointer_seen;
    end
  end

  // STORAGE
  logic        read_issue;
  logic [7:0]  read_pointer;
  logic [63:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    str_regfile_64x64 u_ram (
      .wclk  (clk),
      .wen   (write_accept && write_pointer[0] == 1'(m)),
      .waddr (write_pointer[6:1]),
      .wdata (wr_data),
      .rclk  (dec_clk),
      .ren   (read_issue && read_pointer[0] == 1'(m)),
      .raddr (read_pointer[6:1]),
      .rdata (read_data[m])
    );
  end

  // READ SIDE
  logic       read_stop;
  logic       read_clear;
  logic [7:0] read_next;
  logic [7:0] write_gray_seen;

  str_sync #(
    .WIDTH (8)
  ) u_sync_write_pointer (
    .clk (dec_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // A decoder reset holds a request until the write side answers after the
  // reset, so the read side runs again only after a handshake that follows
  // the reset, whatever state it started in.
  always_ff @(posedge dec_clk) begin
    read_ack <= write_request_seen;
    if (dec_rst) begin
      read_request <= 1'b1;
    end else if (write_request_seen) begin
      read_request <= 1'b0;
    end
  end

  assign read_stop = dec_rst | read_request | read_ack;
  assign read_clear = read_ack & !write_request_seen;
  assign read_next = read_pointer + 8'd1;

  always_ff @(posedge dec_clk) begin
    if (read_clear) begin
      read_pointer <= 8'd0;
      read_gray <= 8'd0;
    end else if (read_issue) begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // OUTPUT QUEUE
  // The port register and one spare take the read that is in flight, so a
  // read is issued when both would not be full after this edge.
  logic        port_valid;    // port register holds a record
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        pending;       // read issued last cycle, data at the macro output
  logic        pending_odd;
  logic [63:0] arriving_data;
  logic        transfer;
  logic        port_free;
  logic        room;
  logic        port_load;
  logic        spare_load;

  // The synchronized reset masks the port register, so that no record
  // leaves in a cycle in which the read side is in reset.
  assign out_valid = port_valid & !dec_rst;
  assign transfer = out_valid & out_ready;
  assign port_free = !port_valid | transfer;
  assign arriving_data = read_data[pending_odd];

  always_comb begin
    if (spare_valid) begin
      room = transfer & !pending;
    end else begin
      room = port_free | !pending;
    end
  end

  assign read_issue = !read_stop && (write_gray_seen != read_gray) && room;

  always_ff @(posedge dec_clk) begin
    if (read_stop) begin
      pending <= 1'b0;
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      pending <= read_issue;
      if (port_free) begin
        port_valid <= spare_valid | pending;
        spare_valid <= spare_valid & pending;
      end else begin
        spare_valid <= spare_valid | pending;
      end
    end
  end

  always_ff @(posedge dec_clk) begin
    pending_odd <= read_pointer[0];
  end

  // Data registers on gated clocks
  logic port_clk;
  logic spare_clk;

  assign port_load = port_free & (spare_valid | pending);
  assign spare_load = pending & (spare_valid | !port_free);

  str_clock_gate u_gate_port (
    .clk         (dec_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  str_clock_gate u_gate_spare (
    .clk         (dec_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge port_clk) begin
    if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= arriving_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= arriving_data;
  end

  // CHECKS
  // The scheduler issues against held, so a write never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (wr_valid && !write_stop) begin
      no_write_when_full: assert ((write_pointer - read_pointer_seen) != 8'd128);
    end
  end

  always_ff @(posedge dec_clk) begin
    if (pending && !port_free && !read_stop) begin
      no_queue_overflow: assert (!spare_valid);
    end
  end

endmodule
