// ============================================================================
// ring_master.sv : register ring master for the testbench
// ============================================================================

`timescale 1ns / 1ps

module ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] CMD_READ     = 8'h01;
  localparam logic [7:0] CMD_WRITE    = 8'h02;
  localparam logic [7:0] HOP_RESPONSE = 8'hFF;
  localparam int         TIMEOUT      = 1000;
  localparam int         RESET_GUARD  = 4;
  localparam int         REPORT_LIMIT = 20;

  // ==========================================================================
  // State
  // ==========================================================================

  int unsigned ring_cycle  = 0;
  int          errors      = 0;
  int          accesses    = 0;

  // Packets seen on ring_out, with the ring cycle of their first byte
  logic [63:0] packets [$];
  int unsigned packet_cycles [$];

  logic [7:0]  receive_bytes [0:7];
  int          receive_count  = 0;
  int unsigned receive_start  = 0;
  bit          receive_spoilt = 1'b0;
  int unsigned quiet_until    = 0;
  bit          shifted        = 1'b0;

  initial begin
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    for (int i = 0; i < 8; i++) begin
      receive_bytes[i] = 8'h00;
    end
  end

  // ==========================================================================
  // Error report
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR ring cycle %0d: %s", ring_cycle, message);
    end
  endtask

  // ==========================================================================
  // Cycle count and reset guard
  // ==========================================================================

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  // A frame cut by a ring reset is dropped without complaint, because the
  // client may finish a byte or two before its synchronized reset lands.
  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      quiet_until <= ring_cycle + RESET_GUARD;
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  // A shift loads the client's registers from its chain, so ring_out is
  // ignored from the first shift until a ring reset taken outside shift.
  // Capture mode keeps clk_ring at the root, so that reset may come before
  // test_mode falls. scan_en alone, with test_mode low, is left to the run,
  // which raises it only where no chain is stitched.
  always @(negedge clk_ring) begin
    bit guarded;
    if (scan_en && test_mode) begin
      shifted = 1'b1;
    end else if (!rst_ring_n) begin
      shifted = 1'b0;
    end
    guarded = shifted || !rst_ring_n || (ring_cycle <= quiet_until);

    if (ring_out_frame) begin
      if (receive_count == 0) begin
        receive_start  = ring_cycle;
        receive_spoilt = guarded;
      end
      if (guarded) begin
        receive_spoilt = 1'b1;
      end
      if (receive_count < 8) begin
        receive_bytes[receive_count] = ring_out_data;
      end
      receive_count++;
      if (receive_count == 9 && !receive_spoilt) begin
        fail("ring_out_frame high for more than 8 cycles");
      end
      if (receive_count == 8 && !receive_spoilt) begin
        packets.push_back({receive_bytes[0], receive_bytes[1], receive_bytes[2], receive_bytes[3],
                           receive_bytes[4], receive_bytes[5], receive_bytes[6], receive_bytes[7]});
        packet_cycles.push_back(receive_start);
      end
    end else begin
      if (receive_count != 0 && receive_count < 8 && !receive_spoilt && !guarded) begin
        fail($sformatf("ring_out_frame high for %0d cycles", receive_count));
      end
      receive_count = 0;
    end
  end

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  // Bytes change on the falling edge, half a ring period ahead of capture
  task automatic send(input logic [63:0] packet, output int unsigned start);
    @(negedge clk_ring);
    start = ring_cycle;
    for (int i = 0; i < 8; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data  = packet[63 - 8 * i -: 8];
      if (i < 7) begin
        @(negedge clk_ring);
      end
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  function automatic logic [63:0] request(input logic [7:0] hop, input logic [7:0] command,
                                          input logic [15:0] address, input logic [31:0] data);
    return {hop, command, address, data};
  endfunction

  // ==========================================================================
  // Wait for the next packet
  // ==========================================================================

  task automatic receive(input int limit, output logic [63:0] packet, output int unsigned start,
                         output bit found);
    int waited;
    waited = 0;
    found  = 1'b0;
    packet = '0;
    start  = 0;
    while (packets.size() == 0 && waited < limit && rst_ring_n) begin
      @(negedge clk_ring);
      waited++;
    end
    if (packets.size() != 0) begin
      packet = packets.pop_front();
      start  = packet_cycles.pop_front();
      found  = 1'b1;
    end
  endtask

  // ==========================================================================
  // Stray packets
  // ==========================================================================

  task automatic expect_quiet();
    while (packets.size() != 0) begin
      fail($sformatf("unexpected packet %016h", packets.pop_front()));
      void'(packet_cycles.pop_front());
    end
  endtask

  task automatic flush();
    packets.delete();
    packet_cycles.delete();
  endtask

  // ==========================================================================
  // One access with hop count 0
  // ==========================================================================

  // Returns done = 0 only when a ring reset cut the access short; a missing
  // response outside a reset is a time-out and fails the run.
  task automatic access(input logic [7:0] command, input logic [15:0] address,
                        input logic [31:0] data, output logic [7:0] status,
                        output logic [31:0] read_data, output bit done);
    logic [63:0] packet;
    int unsigned sent;
    int unsigned seen;
    bit          found;

    status    = 8'h00;
    read_data = 32'h0;
    done      = 1'b0;
    accesses++;
    if (shifted) begin
      fail($sformatf("command %02h at %04h sent after a shift, before the ring reset", command,
                     address));
    end
    expect_quiet();
    send(request(8'd0, command, address, data), sent);
    receive(TIMEOUT, packet, seen, found);

    if (!found) begin
      if (rst_ring_n && ring_cycle > quiet_until) begin
        fail($sformatf("no response to command %02h at %04h within %0d ring cycles",
                       command, address, TIMEOUT));
      end
      return;
    end
    if (packet[63:56] != HOP_RESPONSE) begin
      fail($sformatf("expected a response to %02h at %04h, received packet %016h",
                     command, address, packet));
      return;
    end
    if (packet[47:32] != address) begin
      fail($sformatf("response address %04h, expected %04h", packet[47:32], address));
    end
    if (seen < sent + 8) begin
      fail($sformatf("response started %0d cycles after its request", seen - sent));
    end
    status    = packet[55:48];
    read_data = packet[31:0];
    done      = 1'b1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    bit         done;
    access(CMD_READ, address, 32'h0, status, data, done);
    if (done && status != 8'h81) begin
      fail($sformatf("read of %04h gave status %02h", address, status));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] read_data;
    bit          done;
    access(CMD_WRITE, address, data, status, read_data, done);
    if (done && status != 8'h82) begin
      fail($sformatf("write of %04h gave status %02h", address, status));
    end
    if (done && read_data != 32'h0) begin
      fail($sformatf("write of %04h returned data %08h, expected 0", address, read_data));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (%04h) read %08h, expected %08h under mask %08h",
                     name, address, data, expected, mask));
    end
  endtask

  // A read that the domain may refuse while it comes back into service
  task automatic read_either(input logic [15:0] address, output logic [31:0] data,
                             output bit served);
    logic [7:0] status;
    bit         done;
    access(CMD_READ, address, 32'h0, status, data, done);
    served = done && status == 8'h81;
    if (done && status != 8'h81 && status != 8'hC1) begin
      fail($sformatf("read of %04h gave status %02h, expected 81 or C1", address, status));
    end
    if (!done) begin
      fail($sformatf("read of %04h was never answered", address));
    end
  endtask

  task automatic expect_error(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] data, input string name);
    logic [7:0]  status;
    logic [31:0] read_data;
    bit          done;
    access(command, address, data, status, read_data, done);
    if (done && status != (8'hC0 | command)) begin
      fail($sformatf("%s: command %02h at %04h gave status %02h, expected %02h",
                     name, command, address, status, 8'hC0 | command));
    end
  endtask

  // ==========================================================================
  // Memory windows
  // ==========================================================================

  task automatic write_word(input logic [15:0] base, input logic [127:0] word);
    for (int i = 0; i < 4; i++) begin
      write(base + 16'(i), word[32 * i +: 32]);
    end
  endtask

  task automatic read_word(input logic [15:0] base, output logic [127:0] word);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      read(base + 16'(i), data);
      word[32 * i +: 32] = data;
    end
  endtask

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  // A request for a later client must leave with its hop count decreased and
  // nothing else changed, one ring cycle after it entered, with no response.
  task automatic forward(input logic [63:0] packet);
    logic [63:0] expected;
    logic [63:0] seen_packet;
    int unsigned sent;
    int unsigned seen;
    bit          found;

    expected = packet;
    if (packet[63:56] != HOP_RESPONSE) begin
      expected[63:56] = packet[63:56] - 8'd1;
    end
    expect_quiet();
    send(packet, sent);
    receive(TIMEOUT, seen_packet, seen, found);
    if (!found) begin
      fail($sformatf("packet %016h was not forwarded", packet));
      return;
    end
    if (seen_packet != expected) begin
      fail($sformatf("packet %016h left as %016h, expected %016h", packet, seen_packet, expected));
    end
    if (seen != sent + 1) begin
      fail($sformatf("packet %016h forwarded after %0d ring cycles, expected 1",
                     packet, seen - sent));
    end
    receive(40, seen_packet, seen, found);
    if (found) begin
      fail($sformatf("unexpected packet %016h after forwarding %016h", seen_packet, packet));
    end
  endtask

endmodule
