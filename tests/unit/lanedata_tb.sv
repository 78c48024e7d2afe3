// Unit testbench of the lane's decoder return, queue, release, ring node and registers.
module lanedata_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_WORDS = 2048;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SYNC_THRESH = 8'h02;
  localparam logic [7:0] ADDR_SYNC_CFG = 8'h03;
  localparam logic [7:0] ADDR_SYM_COUNT = 8'h06;
  localparam logic [7:0] ADDR_RX_FRAMES = 8'h09;
  localparam logic [7:0] ADDR_RX_CRC_ERR = 8'h0A;
  localparam logic [7:0] ADDR_RX_FMT_ERR = 8'h0B;
  localparam logic [7:0] ADDR_QUEUE_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_LINK_PREV = 8'h0D;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0F;

  // CLOCKS AND RESETS
  // The ring clock is kept off a whole multiple of the main clock so that the crossings see every phase.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;
  always #19.7 ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        drx_valid = 1'b0;
  logic [63:0] drx_data = '0;
  logic        drx_last = 1'b0;
  logic        drx_ready;
  logic        qrd_req = 1'b0;
  logic [10:0] qrd_addr = '0;
  logic        qrd_valid;
  logic [63:0] qrd_data;
  logic        dsc_valid;
  logic [21:0] dsc_counter;
  logic        dsc_has_counter;
  logic [9:0]  dsc_words;
  logic        dsc_ready = 1'b1;
  logic        rel_valid = 1'b0;
  logic [9:0]  rel_words = '0;
  logic        lane_locked;
  logic [23:0] link_out;
  logic [23:0] link_prev_in = '0;
  logic [23:0] link_next_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        dtx_valid;
  logic [15:0] dtx_i;
  logic [15:0] dtx_q;
  logic        dtx_sof;
  logic [7:0]  dtx_pls;
  logic [3:0]  scan_out;

  cba_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .sym_valid       (1'b0),
    .sym_i           (16'd0),
    .sym_q           (16'd0),
    .dtx_valid       (dtx_valid),
    .dtx_i           (dtx_i),
    .dtx_q           (dtx_q),
    .dtx_sof         (dtx_sof),
    .dtx_pls         (dtx_pls),
    .drx_valid       (drx_valid),
    .drx_data        (drx_data),
    .drx_last        (drx_last),
    .drx_ready       (drx_ready),
    .qrd_req         (qrd_req),
    .qrd_addr        (qrd_addr),
    .qrd_valid       (qrd_valid),
    .qrd_data        (qrd_data),
    .dsc_valid       (dsc_valid),
    .dsc_counter     (dsc_counter),
    .dsc_has_counter (dsc_has_counter),
    .dsc_words       (dsc_words),
    .dsc_ready       (dsc_ready),
    .rel_valid       (rel_valid),
    .rel_words       (rel_words),
    .lane_locked     (lane_locked),
    .link_out        (link_out),
    .link_prev_in    (link_prev_in),
    .link_next_in    (link_next_in),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  task automatic step(input string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // FRAME BUILDER
  function automatic logic [7:0] crc8(input logic [7:0] bytes [10], input int count);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 0; index < count; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (crc[7] ^ bytes[index][bit_index]) begin
          crc = {crc[6:0], 1'b0} ^ 8'hD5;
        end else begin
          crc = {crc[6:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  logic [63:0] frame [1024];
  int          frame_length;      // words sent, padding included
  int          frame_data_words;  // W

  // Builds a frame with the given header and a byte pattern. An ISSY field with the given counter is
  // placed where the receiver must look for it when issy is set.
  task automatic build_frame(input logic [7:0] matype, input logic [15:0] upl, input logic [15:0] dfl,
                             input logic [15:0] syncd, input logic issy, input logic [21:0] counter,
                             input int padding, input int seed, input logic bad_crc);
    logic [7:0] bytes [8192];
    logic [7:0] header [10];
    int         total;
    int         field;
    total = 10 + dfl / 8;
    frame_data_words = (80 + dfl + 63) / 64;
    frame_length = frame_data_words + padding;
    for (int index = 0; index < 8192; index++) begin
      bytes[index] = 8'(index * 7 + seed * 13 + (index >> 8));
    end
    header[0] = matype;
    header[1] = 8'h00;
    header[2] = upl[15:8];
    header[3] = upl[7:0];
    header[4] = dfl[15:8];
    header[5] = dfl[7:0];
    header[6] = 8'h47;
    header[7] = syncd[15:8];
    header[8] = syncd[7:0];
    header[9] = crc8(header, 9) ^ (bad_crc ? 8'h01 : 8'h00);
    for (int index = 0; index < 10; index++) begin
      bytes[index] = header[index];
    end
    if (issy) begin
      field = (syncd / 8 >= 3) ? 10 + syncd / 8 - 3 : 10 + syncd / 8 + 188;
      bytes[field] = {2'b10, counter[21:16]};
      bytes[field + 1] = counter[15:8];
      bytes[field + 2] = counter[7:0];
    end
    for (int word = 0; word < frame_length; word++) begin
      for (int index = 0; index < 8; index++) begin
        frame[word][63 - 8*index -: 8] = bytes[8*word + index];
      end
    end
    if (total > 8 * frame_length) begin
      fail("frame builder overflow");
    end
  endtask

  // DECODER
  // A frame in progress is abandoned when rst_n falls, as the decoder would do.
  int words_sent = 0;
  int frame_words_sent = 0;
  int ready_low_in_frame = 0;

  task automatic send_frame(input int length, input int gap_every);
    ready_low_in_frame = 0;
    frame_words_sent = 0;
    for (int word = 0; word < length && rst_n; word++) begin
      @(negedge clk);
      if (gap_every != 0 && word % gap_every == gap_every - 1) begin
        drx_valid = 1'b0;
        @(negedge clk);
      end
      drx_valid = 1'b1;
      drx_data = frame[word];
      drx_last = word == length - 1;
      @(posedge clk);
      while (!drx_ready && rst_n) begin
        if (word != 0) begin
          ready_low_in_frame++;
        end
        @(posedge clk);
      end
      if (rst_n) begin
        words_sent++;
        frame_words_sent++;
      end
    end
    @(negedge clk);
    drx_valid = 1'b0;
    drx_last = 1'b0;
  endtask

  // QUEUE MODEL
  logic [63:0] model [QUEUE_WORDS];
  int          write_base = 0;
  int          read_base = 0;
  int          last_base = 0;

  task automatic expect_frame();
    last_base = write_base;
    for (int word = 0; word < frame_data_words; word++) begin
      model[(write_base + word) % QUEUE_WORDS] = frame[word];
    end
    write_base = (write_base + frame_data_words) % QUEUE_WORDS;
  endtask

  // DESCRIPTORS
  logic [32:0] descriptors [$];

  always @(posedge clk) begin
    if (dsc_valid && dsc_ready) begin
      descriptors.push_back({dsc_has_counter, dsc_counter, dsc_words});
    end
  end

  task automatic expect_descriptor(input logic has_counter, input logic [21:0] counter, input int words);
    logic [32:0] seen;
    for (int wait_cycles = 0; wait_cycles < 50 && descriptors.size() == 0; wait_cycles++) begin
      @(posedge clk);
    end
    if (descriptors.size() == 0) begin
      fail("no descriptor");
      return;
    end
    seen = descriptors.pop_front();
    if (seen[32] != has_counter || (has_counter && seen[31:10] != counter) || seen[9:0] != 10'(words)) begin
      fail($sformatf("descriptor %h, expected has %0d counter %h words %0d", seen, has_counter, counter, words));
    end
  endtask

  // LINK COUNTER EDGE
  // A descriptor loaded at edge e (dsc_valid rising, or a new one after a transfer) must show its
  // counter on link_out[22:0] from edge e + 1 and not before. Checked after every edge.
  logic [22:0] link_expected = '0;
  logic        link_valid_before = 1'b0;  // dsc_valid after the previous edge
  logic        link_ready_before = 1'b0;  // dsc_ready at the previous edge
  logic [3:0]  link_loaded = '0;          // idle, back to back, held, no counter
  int          link_edges [4] = '{0, 0, 0, 0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_expected <= '0;
      link_valid_before <= 1'b0;
      link_ready_before <= 1'b0;
      link_loaded <= '0;
    end else begin
      if (link_out[22:0] != link_expected) begin
        fail($sformatf("link_out[22:0] %h, expected %h", link_out[22:0], link_expected));
      end
      for (int kind = 0; kind < 4; kind++) begin
        if (link_loaded[kind]) begin
          link_edges[kind]++;
        end
      end
      link_loaded <= '0;

      if (dsc_valid && (!link_valid_before || link_ready_before)) begin
        if (!dsc_has_counter) begin
          link_loaded[3] <= 1'b1;
        end else if ({1'b1, dsc_counter} != link_expected) begin
          link_expected <= {1'b1, dsc_counter};
          link_loaded[0] <= !link_valid_before;
          link_loaded[1] <= link_valid_before;
          link_loaded[2] <= !dsc_ready;
        end
      end
      link_valid_before <= dsc_valid;
      link_ready_before <= dsc_ready;
    end
  end

  task automatic expect_no_descriptor();
    repeat (20) @(posedge clk);
    if (descriptors.size() != 0) begin
      fail("unexpected descriptor");
      descriptors.delete();
    end
  endtask

  // QUEUE READS
  // A request seen at edge e must come back after edge e + 3, so the checker looks for it at e + 4.
  // The lane takes requests from the third edge after rst_n rises, when its synchronizer has released.
  logic [12:0] request_history [4];
  logic [1:0]  main_alive;
  logic        check_data = 1'b1;
  int          reads_checked = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_alive <= 2'b00;
    end else begin
      main_alive <= {main_alive[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    for (int stage = 3; stage > 0; stage--) begin
      request_history[stage] <= request_history[stage - 1];
    end
    request_history[0] <= {qrd_req & main_alive[1] & rst_n, check_data, qrd_addr};
    if (qrd_valid != request_history[3][12]) begin
      fail($sformatf("qrd_valid %0d where a read of latency 3 expects %0d", qrd_valid, request_history[3][12]));
    end else if (qrd_valid && request_history[3][11]) begin
      reads_checked++;
      if (qrd_data != model[request_history[3][10:0]]) begin
        fail($sformatf("qrd_data %h at word %0d, expected %h", qrd_data, request_history[3][10:0], model[request_history[3][10:0]]));
      end
    end
  end

  task automatic read_frame(input int words);
    for (int word = 0; word < words; word++) begin
      @(negedge clk);
      qrd_req = 1'b1;
      qrd_addr = 11'((read_base + word) % QUEUE_WORDS);
    end
    @(negedge clk);
    qrd_req = 1'b0;
  endtask

  task automatic release_frame(input int words);
    @(negedge clk);
    rel_valid = 1'b1;
    rel_words = 10'(words);
    @(negedge clk);
    rel_valid = 1'b0;
  endtask

  // RING MASTER
  logic [7:0] response [7];

  task automatic ring_send(input logic [7:0] packet [7]);
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_receive(output logic received);
    received = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 60 && !ring_out_valid; wait_cycles++) begin
      @(posedge ring_clk);
    end
    if (ring_out_valid) begin
      received = 1'b1;
      for (int index = 0; index < 7; index++) begin
        if (!ring_out_valid) begin
          fail("ring packet cut short");
        end
        response[index] = ring_out_data;
        @(posedge ring_clk);
      end
      if (ring_out_valid) begin
        fail("ring packet longer than 7 bytes");
      end
    end
  endtask

  task automatic ring_access(input logic [6:0] hops, input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data, output logic [7:0] status, output logic [31:0] read_data);
    logic [7:0] packet [7];
    logic       received;
    packet[0] = {1'b0, hops};
    packet[1] = command;
    packet[2] = address;
    packet[3] = data[31:24];
    packet[4] = data[23:16];
    packet[5] = data[15:8];
    packet[6] = data[7:0];
    fork
      ring_send(packet);
      ring_receive(received);
    join
    if (!received) begin
      fail($sformatf("no ring response to command %h at %h", command, address));
      status = 8'hFF;
      read_data = '0;
    end else begin
      if (response[0] != 8'h80 || response[2] != address) begin
        fail($sformatf("ring response header %h %h %h", response[0], response[1], response[2]));
      end
      status = response[1];
      read_data = {response[3], response[4], response[5], response[6]};
    end
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [7:0]  status;
    logic [31:0] value;
    ring_access(7'd0, 8'h00, address, 32'h0, status, value);
    if (status != 8'h00 || (value & mask) != (expected & mask)) begin
      fail($sformatf("register %h read %h status %h, expected %h", address, value, status, expected));
    end
  endtask

  task automatic ring_write_check(input logic [7:0] address, input logic [31:0] value, input logic [7:0] expected_status);
    logic [7:0]  status;
    logic [31:0] echo;
    ring_access(7'd0, 8'h01, address, value, status, echo);
    if (status != expected_status || echo != value) begin
      fail($sformatf("write %h to %h gave status %h echo %h", value, address, status, echo));
    end
  endtask

  // RESET HELPERS
  task automatic main_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    write_base = 0;
    read_base = 0;
    descriptors.delete();
  endtask

  task automatic wait_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (!drx_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drx_ready) begin
      fail({"drx_ready not high ", what});
    end
  endtask

  // MATYPE-1 of a transport stream, with and without ISSYI
  localparam logic [7:0] MATYPE_ISSY = 8'hF8;
  localparam logic [7:0] MATYPE_PLAIN = 8'hF0;

  // TESTS
  logic [7:0]  status;
  logic [31:0] value;
  int          start_cycle;
  int          low_counts [2];

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    // Register reset values and the ring
    step("register reset values");
    ring_read_check(ADDR_ID, 32'hCBA11901, 32'hFFFFFFFF);
    ring_read_check(ADDR_CTRL, 32'h00000081, 32'hFFFFFFFF);
    ring_read_check(ADDR_SYNC_THRESH, 32'd10400, 32'hFFFFFFFF);
    ring_read_check(ADDR_SYNC_CFG, 32'h00000302, 32'hFFFFFFFF);
    ring_read_check(ADDR_QUEUE_STATUS, 32'h00000800, 32'hFFFFFFFF);
    ring_write_check(ADDR_SCRATCH, 32'hA5C3_0F96, 8'h00);
    ring_read_check(ADDR_SCRATCH, 32'hA5C3_0F96, 32'hFFFFFFFF);
    ring_write_check(ADDR_SYM_COUNT, 32'h1234_5678, 8'h00);
    ring_read_check(ADDR_SYM_COUNT, 32'h0, 32'hFFFFFFFF);
    ring_write_check(8'h40, 32'h0000_0001, 8'h03);
    ring_access(7'd0, 8'h05, ADDR_SCRATCH, 32'h0, status, value);
    if (status != 8'h02) begin
      fail("bad command not answered with 0x02");
    end

    // A request with hops left passes with its count less one, and a response passes unchanged.
    step("ring forwarding");
    begin
      logic [7:0] packet [7];
      logic       received;
      packet = '{8'h03, 8'h01, ADDR_SCRATCH, 8'h11, 8'h22, 8'h33, 8'h44};
      fork
        ring_send(packet);
        ring_receive(received);
      join
      if (!received || response[0] != 8'h02 || response[1] != 8'h01 || response[6] != 8'h44) begin
        fail("request with hops not forwarded");
      end
      packet = '{8'h80, 8'h00, 8'h05, 8'h01, 8'h02, 8'h03, 8'h04};
      fork
        ring_send(packet);
        ring_receive(received);
      join
      if (!received || response[0] != 8'h80 || response[2] != 8'h05 || response[6] != 8'h04) begin
        fail("response not forwarded unchanged");
      end
    end

    // Good frame with a counter, read back at latency 3
    step("good frame");
    build_frame(MATYPE_ISSY, 16'd1528, 16'd2400, 16'd80, 1'b1, 22'h2A5A5A, 2, 1, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b1, 22'h2A5A5A, frame_data_words);
    if (link_out[22] != 1'b1 || link_out[21:0] != 22'h2A5A5A) begin
      fail("link_out does not carry the newest counter");
    end
    read_frame(frame_data_words);
    release_frame(frame_data_words);
    read_base = write_base;

    // ISSY field straddling two words, one starting in word 1, and one wrapping to SYNCD/8 + 188
    step("ISSY positions");
    build_frame(MATYPE_ISSY, 16'd1528, 16'd8000, 16'd120, 1'b1, 22'h012345, 0, 2, 1'b0);
    expect_frame();
    send_frame(frame_length, 3);
    expect_descriptor(1'b1, 22'h012345, frame_data_words);
    build_frame(MATYPE_ISSY, 16'd1528, 16'd48, 16'd24, 1'b1, 22'h3FFFFF, 1, 3, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b1, 22'h3FFFFF, frame_data_words);
    build_frame(MATYPE_ISSY, 16'd1528, 16'd1600, 16'd8, 1'b1, 22'h000777, 0, 4, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b1, 22'h000777, frame_data_words);

    // Frames without a counter: field not marked as a long ISCR, ISSYI clear, field outside the data field, SYNCD 0xFFFF
    step("frames without a counter");
    build_frame(MATYPE_ISSY, 16'd1528, 16'd640, 16'd80, 1'b1, 22'h1, 0, 13, 1'b0);
    frame[2][55:54] = 2'b11;
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, frame_data_words);
    build_frame(MATYPE_PLAIN, 16'd1528, 16'd640, 16'd80, 1'b1, 22'h1, 0, 5, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, frame_data_words);
    build_frame(MATYPE_ISSY, 16'd1528, 16'd64, 16'd200, 1'b1, 22'h1, 3, 6, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, frame_data_words);
    build_frame(MATYPE_ISSY, 16'd1528, 16'd640, 16'hFFFF, 1'b0, 22'h1, 0, 7, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, frame_data_words);

    // CRC error, short frame, bad DFL, one-word frame: all dropped and counted
    step("dropped frames");
    build_frame(MATYPE_ISSY, 16'd1528, 16'd800, 16'd80, 1'b1, 22'h5, 0, 8, 1'b1);
    send_frame(frame_length, 0);
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd800, 16'd80, 1'b0, 22'h5, 0, 9, 1'b0);
    send_frame(frame_data_words - 3, 0);
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd804, 16'd80, 1'b0, 22'h5, 0, 10, 1'b0);
    send_frame(frame_length, 0);
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd64, 16'd80, 1'b0, 22'h5, 0, 11, 1'b0);
    send_frame(1, 0);
    expect_no_descriptor();
    ring_read_check(ADDR_RX_CRC_ERR, 32'd1, 32'hFFFFFFFF);
    ring_read_check(ADDR_RX_FMT_ERR, 32'd3, 32'hFFFFFFFF);
    ring_read_check(ADDR_RX_FRAMES, 32'd8, 32'hFFFFFFFF);

    // A dropped frame leaves no hole: the next good frame follows the last good one
    step("frame after drops");
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd3200, 16'd80, 1'b0, 22'h5, 0, 12, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, frame_data_words);
    read_base = last_base;
    read_frame(frame_data_words);

    // Bank conflicts: a frame streams in while an earlier one is read at one word per cycle, once
    step("bank conflicts");
    // in each phase. The read never waits and the write gives up at most one cycle per conflict.
    read_base = last_base;
    for (int phase = 0; phase < 2; phase++) begin
      build_frame(MATYPE_PLAIN, 16'd1504, 16'd4000, 16'd80, 1'b0, 22'h5, 0, 20 + phase, 1'b0);
      expect_frame();
      fork
        send_frame(frame_length, 0);
        begin
          repeat (phase + 4) @(negedge clk);
          read_frame(40);
        end
      join
      low_counts[phase] = ready_low_in_frame;
      $display("conflict phase %0d: drx_ready low %0d cycles", phase, ready_low_in_frame);
      expect_descriptor(1'b0, 22'h0, frame_data_words);
    end
    if (low_counts[0] + low_counts[1] == 0 || low_counts[0] > 1 || low_counts[1] > 1) begin
      fail($sformatf("drx_ready low for %0d and %0d cycles in the conflict frames", low_counts[0], low_counts[1]));
    end

    // Releases: a wrong count sets REL_ERR and frees nothing
    step("release errors");
    ring_read_check(ADDR_QUEUE_STATUS, 32'h0, 32'h8000_0000);
    release_frame(3);
    ring_read_check(ADDR_QUEUE_STATUS, 32'h8000_0000, 32'h8000_0000);

    // Main reset alone, in mid-frame, with a ring access pending and one arriving during it
    step("main reset alone");
    fork
      begin
        build_frame(MATYPE_PLAIN, 16'd1504, 16'd9600, 16'd80, 1'b0, 22'h5, 0, 30, 1'b0);
        send_frame(frame_length, 0);
      end
      begin
        repeat (60) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        if (drx_ready || dsc_valid || qrd_valid || lane_locked) begin
          fail("ports not idle in main reset");
        end
      end
      begin
        repeat (40) @(negedge clk);
        ring_access(7'd0, 8'h01, ADDR_SCRATCH, 32'h5555_AAAA, status, value);
        if (status != 8'h00 && status != 8'h01) begin
          fail("pending access across main reset gave a bad status");
        end
      end
    join
    ring_access(7'd0, 8'h00, ADDR_SCRATCH, 32'h0, status, value);
    if (status != 8'h01) begin
      fail($sformatf("access in main reset answered %h", status));
    end
    write_base = 0;
    read_base = 0;
    descriptors.delete();
    @(negedge clk);
    rst_n = 1'b1;
    start_cycle = cycle;
    fork
      begin
        @(negedge clk);
        qrd_req = 1'b1;
        check_data = 1'b0;
        repeat (2) @(negedge clk);
        qrd_req = 1'b0;
        check_data = 1'b1;
      end
    join_none
    build_frame(MATYPE_ISSY, 16'd1528, 16'd800, 16'd80, 1'b1, 22'h0ABCDE, 0, 31, 1'b0);
    expect_frame();
    drx_valid = 1'b1;
    drx_data = frame[0];
    @(posedge clk);
    while (!drx_ready) begin
      @(posedge clk);
    end
    $display("first word after main reset taken %0d cycles after release", cycle - start_cycle);
    if (cycle - start_cycle > 6) begin
      fail($sformatf("first word after main reset took %0d cycles", cycle - start_cycle));
    end
    for (int word = 1; word < frame_length; word++) begin
      @(negedge clk);
      drx_data = frame[word];
      drx_last = word == frame_length - 1;
      @(posedge clk);
      while (!drx_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    drx_valid = 1'b0;
    drx_last = 1'b0;
    expect_descriptor(1'b1, 22'h0ABCDE, frame_data_words);
    read_frame(frame_data_words);
    ring_read_check(ADDR_SCRATCH, 32'h0, 32'hFFFFFFFF);
    ring_read_check(ADDR_QUEUE_STATUS, 32'h0001_0000 | (32'(QUEUE_WORDS - frame_data_words)), 32'hFFFFFFFF);
    release_frame(frame_data_words);
    read_base = write_base;
    ring_read_check(ADDR_QUEUE_STATUS, 32'h0000_0800, 32'hFFFFFFFF);

    // Ring reset alone, in mid-write: the main domain keeps its values, the write may land whole
    step("ring reset alone");
    ring_write_check(ADDR_SCRATCH, 32'h1111_2222, 8'h00);
    fork
      begin
        logic [7:0] packet [7];
        packet = '{8'h00, 8'h01, ADDR_SCRATCH, 8'h33, 8'h33, 8'h44, 8'h44};
        ring_send(packet);
      end
      begin
        repeat (9) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        if (ring_out_valid) begin
          fail("ring output valid in ring reset");
        end
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    // A packet that starts before the node's synchronizer releases is dropped whole.
    step("packet cut by ring reset");
    begin
      logic [7:0] packet [7];
      logic       received;
      packet = '{8'h00, 8'h00, ADDR_SCRATCH, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      fork
        ring_send(packet);
        ring_receive(received);
      join
      if (received) begin
        fail("packet cut by the ring reset was answered");
      end
      repeat (2) @(negedge ring_clk);
    end
    ring_access(7'd0, 8'h00, ADDR_SCRATCH, 32'h0, status, value);
    if (status != 8'h00 || (value != 32'h1111_2222 && value != 32'h3333_4444)) begin
      fail($sformatf("SCRATCH after ring reset is %h", value));
    end
    ring_read_check(ADDR_SYNC_THRESH, 32'd10400, 32'hFFFFFFFF);

    // Ring access right after its reset ends: from the third ring edge the node takes packets.
    step("ring access after reset");
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_read_check(ADDR_ID, 32'hCBA11901, 32'hFFFFFFFF);

    // Queue full: two largest frames fill it, the third waits for a release
    step("queue full");
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd58112, 16'd80, 1'b0, 22'h5, 0, 40, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, 910);
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd58112, 16'd80, 1'b0, 22'h5, 0, 41, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, 910);
    ring_read_check(ADDR_QUEUE_STATUS, 32'h0002_0000 | 32'd228, 32'hFFFFFFFF);
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd640, 16'd80, 1'b0, 22'h5, 0, 42, 1'b0);
    fork
      send_frame(frame_length, 0);
      begin
        repeat (30) @(negedge clk);
        if (frame_words_sent != 0 || drx_ready) begin
          fail("first word taken with 228 words free");
        end
        read_frame(910);
        release_frame(910);
        read_base = read_base + 910;
      end
    join
    expect_frame();
    expect_descriptor(1'b0, 22'h0, frame_data_words);
    release_frame(910);
    release_frame(frame_data_words);
    read_base = write_base;

    // Thirty-two outstanding frames: the next one waits for a release
    step("32 outstanding frames");
    for (int index = 0; index < 32; index++) begin
      build_frame(MATYPE_PLAIN, 16'd1504, 16'd0, 16'd80, 1'b0, 22'h5, 1, 50 + index, 1'b0);
      expect_frame();
      send_frame(frame_length, 0);
    end
    repeat (20) @(posedge clk);
    if (drx_ready) begin
      fail("drx_ready high with 32 frames outstanding");
    end
    for (int index = 0; index < 32; index++) begin
      expect_descriptor(1'b0, 22'h0, 2);
    end
    release_frame(2);
    wait_ready(10, "after a release at 32 frames");
    for (int index = 0; index < 31; index++) begin
      release_frame(2);
    end
    release_frame(2);
    ring_read_check(ADDR_QUEUE_STATUS, 32'h8000_0800, 32'hFFFFFFFF);

    // Link skew against the neighbours
    step("link skew");
    link_prev_in = {1'b1, 1'b1, 22'h2A5A00};
    repeat (4) @(negedge clk);
    ring_read_check(ADDR_LINK_PREV, {8'h0, 1'b1, 1'b1, 22'(22'h0ABCDE - 22'h2A5A00)}, 32'hFFFFFFFF);

    // Link counter edge: one descriptor held with dsc_ready low, the next following it back to back
    step("link counter edge");
    @(negedge clk);
    dsc_ready = 1'b0;
    build_frame(MATYPE_ISSY, 16'd1528, 16'd48, 16'd24, 1'b1, 22'h155555, 0, 60, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    build_frame(MATYPE_ISSY, 16'd1528, 16'd48, 16'd24, 1'b1, 22'h2AAAAA, 0, 61, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    repeat (10) @(negedge clk);
    dsc_ready = 1'b1;
    expect_descriptor(1'b1, 22'h155555, 2);
    expect_descriptor(1'b1, 22'h2AAAAA, 2);
    build_frame(MATYPE_PLAIN, 16'd1504, 16'd48, 16'd80, 1'b0, 22'h5, 0, 62, 1'b0);
    expect_frame();
    send_frame(frame_length, 0);
    expect_descriptor(1'b0, 22'h0, 2);
    repeat (2) @(negedge clk);
    if (link_out[22:0] != {1'b1, 22'h2AAAAA}) begin
      fail("descriptor without a counter changed link_out");
    end

    // Main reset between the load edge and the next one: the counter never shows
    step("main reset on the link edge");
    build_frame(MATYPE_ISSY, 16'd1528, 16'd48, 16'd24, 1'b1, 22'h0F0F0F, 0, 63, 1'b0);
    fork
      send_frame(frame_length, 0);
      begin
        for (int wait_cycles = 0; wait_cycles < 50 && !dsc_valid; wait_cycles++) begin
          @(negedge clk);
        end
        if (!dsc_valid) begin
          fail("no descriptor for the reset case");
        end
        rst_n = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    if (link_out[22:0] != '0) begin
      fail($sformatf("link_out[22:0] %h in main reset", link_out[22:0]));
    end
    rst_n = 1'b1;
    write_base = 0;
    read_base = 0;
    descriptors.delete();
    repeat (10) @(negedge clk);
    if (link_out[22:0] != '0) begin
      fail($sformatf("link_out[22:0] %h after a reset on the link edge", link_out[22:0]));
    end
    $display("link edges checked: after idle %0d, back to back %0d, held %0d, without counter %0d",
             link_edges[0], link_edges[1], link_edges[2], link_edges[3]);
    for (int kind = 0; kind < 4; kind++) begin
      if (link_edges[kind] == 0) begin
        fail($sformatf("no link edge of kind %0d checked", kind));
      end
    end

    repeat (20) @(negedge clk);
    if (reads_checked == 0) begin
      fail("no reads checked");
    end
    if (errors == 0) begin
      $display("reads checked %0d, words sent %0d", reads_checked, words_sent);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
