`timescale 1ns / 1ps

module cba_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import cba_tb_pkg::*;
  import cba_tb_env_pkg::*;

  localparam int RESPONSE_TIMEOUT = 48;    // ring cycles, 18 at most seen

  logic [7:0] collected[$];
  logic [55:0] received[$];
  int          received_length[$];
  bit          busy = 0;
  int          accesses = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // RESPONSES
  always @(posedge ring_clk) begin
    logic [55:0] packet;
    bit armed;
    armed = env != null && env.resets_acted;
    if (!ring_rst_n || !armed) begin
      if (!ring_rst_n && armed && ring_out_valid) env.fail("ring_out_valid high during the ring reset");
      collected.delete();
    end else if (ring_out_valid) begin
      if (env != null && env.trace) $display("ring out %02h at %0t", ring_out_data, $time);
      collected.push_back(ring_out_data);
    end else if (collected.size() > 0) begin
      packet = '0;
      foreach (collected[b]) if (b < 7) packet[55 - 8 * b -: 8] = collected[b];
      received.push_back(packet);
      received_length.push_back(collected.size());
      collected.delete();
      if (!busy) env.fail($sformatf("ring: packet %014h on ring_out with no request outstanding", packet));
    end
  end

  // Sends bytes, one per ring cycle. A ring reset cuts the packet off, as it would reset a master on
  // ring_clk. Inputs change 2 ns after the edge, because a task woken by the edge can otherwise win
  // the race against the design's flops in Verilator.
  task automatic send(input logic [7:0] bytes[7], input int count, output bit cut, input int extra = 0);
    cut = 0;
    for (int b = 0; b < count + extra && !cut; b++) begin
      @(posedge ring_clk);
      #2;
      if (!ring_rst_n) begin
        cut = 1;
        ring_in_valid = 1'b0;
      end else begin
        ring_in_valid = 1'b1;
        ring_in_data = (b < 7) ? bytes[b] : 8'hA5;
        if (env.trace) $display("ring in %02h at %0t", ring_in_data, $time);
      end
    end
    @(posedge ring_clk);
    #2;
    if (!ring_rst_n) cut = 1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic wait_packet(output bit got, output logic [55:0] packet, output int length);
    int waited;
    waited = 0;
    got = 0;
    packet = '0;
    length = 0;
    while (received.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
      if (!ring_rst_n) return;
    end
    if (received.size() == 0) return;
    got = 1;
    packet = received.pop_front();
    length = received_length.pop_front();
  endtask

  // One register access. status is the response's status, or STATUS_LOST when none came back.
  // extra bytes follow the seventh, for the node to ignore.
  task automatic access(input int hop, input logic [7:0] command, input logic [7:0] address,
                        input logic [31:0] data, output int status, output logic [31:0] value, input int extra = 0);
    logic [7:0] bytes[7];
    logic [55:0] packet;
    int length;
    bit got;
    bit cut;
    while (busy) @(posedge ring_clk);
    busy = 1;
    received.delete();
    received_length.delete();
    bytes = '{8'(hop) & 8'h7F, command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    send(bytes, 7, cut, extra);
    got = 0;
    if (!cut) wait_packet(got, packet, length);
    status = STATUS_LOST;
    value = 32'h0;
    if (got) begin
      if (length != 7) begin
        env.fail($sformatf("ring: response of %0d bytes to a request for hop %0d address %02h", length, hop, address));
      end else if (packet[55:48] != 8'h80) begin
        env.fail($sformatf("ring: response starts with %02h, not 80 (hop %0d address %02h)", packet[55:48], hop,
                           address));
      end else begin
        status = int'(packet[47:40]);
        value = packet[31:0];
        if (packet[39:32] != address)
          env.fail($sformatf("ring: response for address %02h to a request for %02h", packet[39:32], address));
        if (status == STATUS_DONE && command == CMD_WRITE && value != data)
          env.fail($sformatf("ring: write response data %08h, written %08h", value, data));
      end
    end
    accesses++;
    busy = 0;
  endtask

  task automatic read(input int hop, input logic [7:0] address, output logic [31:0] value, output int status);
    access(hop, CMD_READ, address, 32'h0, status, value);
  endtask

  task automatic write(input int hop, input logic [7:0] address, input logic [31:0] data, output int status);
    logic [31:0] echo;
    access(hop, CMD_WRITE, address, data, status, echo);
  endtask

  // A request beyond the last node comes back unchanged except for its count.
  task automatic pass_through(input int hop);
    logic [7:0] bytes[7];
    logic [55:0] packet;
    logic [55:0] sent;
    int length;
    bit got;
    bit cut;
    while (busy) @(posedge ring_clk);
    busy = 1;
    received.delete();
    received_length.delete();
    bytes = '{8'(hop), CMD_WRITE, L_SCRATCH, 8'hDE, 8'hAD, 8'hBE, 8'hEF};
    send(bytes, 7, cut);
    wait_packet(got, packet, length);
    sent = {8'(hop - 5), CMD_WRITE, L_SCRATCH, 32'hDEADBEEF};
    if (!got) env.fail($sformatf("ring: request for hop %0d did not come back", hop));
    else if (length != 7 || packet != sent)
      env.fail($sformatf("ring: request for hop %0d came back as %014h (%0d bytes), expected %014h", hop, packet,
                         length, sent));
    busy = 0;
  endtask

  // A packet whose valid falls early must be dropped by the node.
  task automatic truncated(input int hop, input int count);
    logic [7:0] bytes[7];
    logic [55:0] packet;
    int length;
    bit got;
    bit cut;
    while (busy) @(posedge ring_clk);
    busy = 1;
    received.delete();
    received_length.delete();
    bytes = '{8'(hop), CMD_WRITE, L_SCRATCH, 8'h11, 8'h22, 8'h33, 8'h44};
    send(bytes, count, cut);
    wait_packet(got, packet, length);
    if (got) env.fail($sformatf("ring: a %0d-byte packet for hop %0d was answered (%014h)", count, hop, packet));
    busy = 0;
  endtask

  // A second request that reaches a node still busy with the first is dropped whole, so only the
  // first is answered and nothing of the second leaves the ring.
  task automatic busy_request(input int hop);
    logic [7:0] first[7];
    logic [7:0] second[7];
    logic [55:0] packet;
    int length;
    bit got;
    bit cut;
    while (busy) @(posedge ring_clk);
    busy = 1;
    received.delete();
    received_length.delete();
    first = '{8'(hop), CMD_READ, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    second = '{8'(hop), 8'h05, 8'h0F, 8'h12, 8'h34, 8'h56, 8'h78};
    send(first, 7, cut);
    send(second, 7, cut);
    wait_packet(got, packet, length);
    if (!got || length != 7 || packet[55:32] != {8'h80, 8'(STATUS_DONE), 8'h00})
      env.fail($sformatf("ring: read of node %0d followed by a second request got %014h (%0d bytes)", hop, packet,
                         length));
    wait_packet(got, packet, length);
    if (got)
      env.fail($sformatf("ring: request for busy node %0d came out as %014h (%0d bytes)", hop, packet, length));
    busy = 0;
  endtask

endmodule
