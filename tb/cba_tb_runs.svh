  // COMMON STEPS
  localparam int RUN_TIMEOUT = 8000;     // MERGE_TIMEOUT during traffic, above the longest wait of a head

  task automatic wait_until(input int target);
    if (target - cycle > 8) wait_cycles(target - cycle - 4);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic start_lanes();
    for (int k = 0; k < 4; k++) env.lane[k].running = 1;
  endtask

  task automatic stop_lanes();
    for (int k = 0; k < 4; k++) env.lane[k].running = 0;
  endtask

  task automatic set_lock_misses(input int k, input int misses);
    write_register(k, L_SYNC_CFG, 32'h0000_0002 | (32'(misses) << 8));
    env.lane[k].lock_misses = misses;
  endtask

  task automatic set_latencies(input int l0, input int l1, input int l2, input int l3);
    env.lane[0].latency = l0;
    env.lane[1].latency = l1;
    env.lane[2].latency = l2;
    env.lane[3].latency = l3;
  endtask

  // The group's last frames leave only on the time-out. A head may keep the time-out it started with,
  // so the wait runs until no expected word is owed, or in the loose check until every lane queue is
  // empty, rather than for a fixed time. A frame held back by hold_newest_group is sent after the
  // write.
  task automatic flush_group();
    int waited;
    logic [31:0] value;
    bit empty;
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd100);
    env.held = null;
    if (env.loose) begin
      wait_decoders_empty(10000);
      empty = 0;
      waited = 0;
      while (!empty && waited < RUN_TIMEOUT + 10000) begin
        wait_cycles(200);
        waited += 200;
        empty = 1;
        for (int k = 0; k < 4; k++) begin
          read_register(k, L_QUEUE_STATUS, value);
          if (value != 32'h0000_0800) empty = 0;
        end
      end
      wait_output_idle(600, 20000);
      return;
    end
    waited = 0;
    while (env.total_owed() > 0 && waited < RUN_TIMEOUT + 10000) begin
      wait_cycles(50);
      waited += 50;
    end
    wait_output_idle(200, 2000);
  endtask

  task automatic check_lane_status(input int k, ref logic [3:0] locked);
    logic [31:0] value;
    int state;
    int code;
    state = env.predicted_state[k];
    code = env.last_header_code[k];
    read_register(k, L_STATUS, value);
    if (int'(value[1:0]) != state)
      env.fail($sformatf("lane %0d: STATUS.STATE %0d, expected %0d", k, value[1:0], state));
    if (code >= 0 && (value[15:8] != 8'(code) || value[16] != (pl_length(8'(code)) != 0)))
      env.fail($sformatf("lane %0d: STATUS code %02h valid %0d, expected %02h valid %0d", k, value[15:8], value[16],
                         code, pl_length(8'(code)) != 0));
    if (env.last_valid_length[k] > 0)
      expect_register(k, L_FRAME_LEN, env.last_valid_length[k], 32'h1FFFF, "FRAME_LEN");
    locked[k] = (state == 2);
  endtask

  task automatic check_links(input logic [3:0] locked);
    int p;
    int n;
    logic [31:0] expected;
    logic [31:0] mask;
    for (int k = 0; k < 4; k++) begin
      for (int side = 0; side < 2; side++) begin
        n = (side == 0) ? (k + 3) % 4 : (k + 1) % 4;
        mask = 32'h00C0_0000;
        expected = {8'h0, locked[n], env.newest_valid[k] && env.newest_valid[n], 22'h0};
        if (env.newest_valid[k] && env.newest_valid[n]) begin
          mask = 32'h00FF_FFFF;
          expected[21:0] = 22'((env.newest_counter[k] - env.newest_counter[n]) & COUNTER_MASK);
        end
        expect_register(k, (side == 0) ? L_LINK_PREV : L_LINK_NEXT, expected, mask,
                        (side == 0) ? "LINK_PREV" : "LINK_NEXT");
      end
    end
  endtask

  // END OF A RUN
  // The symbols stop away from any header, so every lane keeps its state. Once every returned frame
  // is taken (the merge time-out is lowered for the group's last frames), the registers are compared
  // with the bench's own counts, and with exact set no expected word may remain.
  task automatic settle_and_check(input bit exact, input bit stream_drops_expected);
    logic [31:0] count;
    logic [31:0] drop;
    logic [31:0] value;
    logic [3:0] locked;
    int packets;
    int owed;
    int sync_losses;
    int format_errors;
    int frames;

    wait_safe(0);
    stop_lanes();
    env.ready_mode = 0;
    for (int k = 0; k < 4; k++) env.lane[k].burst = 0;
    if ($countones(env.bond_mask) >= 2) void'(env.hold_newest_group());
    wait_decoders_empty(30000);
    wait_cycles(200);
    if ($countones(env.bond_mask) >= 2) flush_group();
    else wait_output_idle(600, 20000);

    // LANES
    locked = 4'h0;
    for (int k = 0; k < 4; k++) begin
      expect_register(k, L_FWD_FRAMES, 32'(env.forwarded[k]), '1, "FWD_FRAMES");
      expect_register(k, L_RX_FRAMES, 32'(env.rx_frames[k]), '1, "RX_FRAMES");
      expect_register(k, L_RX_CRC_ERR, 32'(env.rx_crc_errors[k]), '1, "RX_CRC_ERR");
      expect_register(k, L_RX_FMT_ERR, 32'h0, '1, "RX_FMT_ERR");
      expect_register(k, L_QUEUE_STATUS, 32'h0000_0800, '1, "QUEUE_STATUS");
      read_register(k, L_SYM_COUNT, count);
      read_register(k, L_SYM_DROP, drop);
      if (int'(count + drop) > env.symbols_sent[k] || int'(count + drop) + 4 < env.symbols_sent[k])
        env.fail($sformatf("lane %0d: SYM_COUNT %0d + SYM_DROP %0d, %0d valid symbols sent", k, count, drop,
                           env.symbols_sent[k]));
      check_lane_status(k, locked);
    end
    check_links(locked);

    // TRANSPORT AND HUB
    packets = env.packets_received[0] + env.packets_received[1] + env.packets_received[2] + env.packets_received[3];
    expect_register(HOP_HUB, H_TS_PACKETS, 32'(packets), '1, "TS_PACKETS");
    expect_register(HOP_HUB, H_TS_CRC_ERR, 32'(env.error_packets), '1, "TS_CRC_ERR");
    if (exact) begin
      sync_losses = 0;
      format_errors = 0;
      frames = 0;
      for (int s = 0; s < 4; s++) begin
        owed = env.words_owed(s);
        if (owed != 0) env.fail($sformatf("stream %0d: %0d expected words were never sent", s, owed));
        sync_losses += env.model[s].sync_losses;
        format_errors += env.model[s].format_errors;
        frames += env.model[s].frames;
      end
      expect_register(HOP_HUB, H_LATE_DROPS, 32'(env.late_drops), '1, "LATE_DROPS");
      expect_register(HOP_HUB, H_TS_SYNC_LOSS, 32'(sync_losses), '1, "TS_SYNC_LOSS");
      expect_register(HOP_HUB, H_TS_FMT_ERR, 32'(format_errors), '1, "TS_FMT_ERR");
      expect_register(HOP_HUB, H_FRAMES_TAKEN, 32'(frames - format_errors), '1, "FRAMES_TAKEN");
      expect_register(HOP_HUB, H_GROUP_STATUS,
                      {4'h0, locked, 1'b0, env.group_last_valid, 22'(env.group_last_counter)},
                      env.group_last_valid ? 32'h0F7F_FFFF : 32'h0F40_0000, "GROUP_STATUS");
    end
    read_register(HOP_HUB, H_STREAM_DROPS, value);
    if (stream_drops_expected ? (value == 0) : (value != 0))
      env.fail($sformatf("STREAM_DROPS is %0d", value));
    $display("run %s: %0d packets (%0d with ts_err), %0d words, late drops %0d, stream drops %0d, forwarded %0d %0d %0d %0d",
             env.test, packets, env.error_packets, env.words_received, env.late_drops, value, env.forwarded[0],
             env.forwarded[1], env.forwarded[2], env.forwarded[3]);
    if (exact)
      $display("run %s: sync losses %0d %0d %0d %0d", env.test, env.model[0].sync_losses, env.model[1].sync_losses,
               env.model[2].sync_losses, env.model[3].sync_losses);
  endtask

  // Three lanes bonded, one alone, with skewed decoder latencies and random back-pressure.
  task automatic traffic_settings();
    set_latencies(200, 900, 1700, 400);
    for (int k = 0; k < 4; k++) begin
      env.lane[k].jitter = 100;
      env.lane[k].dfl_min = 1500;
      env.lane[k].dfl_max = 5000;
    end
    env.ready_mode = 1;
    env.ready_low_percent = 15;
  endtask

  task automatic start_traffic();
    start_lanes();
    set_bond_mask(4'h7);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, RUN_TIMEOUT);
  endtask

  task automatic traffic_setup();
    traffic_settings();
    power_on();
    start_traffic();
  endtask

  // WORKLOAD
  task automatic run_workload();
    int available;
    int figure;
    traffic_setup();
    wait_until(22000);

    // drain window with the lanes still feeding
    env.ready_mode = 2;
    wait_cycles(3000);
    available = env.available_words(cycle - 500);
    if (available < 1024)
      env.fail($sformatf("output buffer not full by the bench's rule: %0d words available", available));
    env.window_words = 0;
    env.burst_words = 0;
    env.burst_open = 1;
    env.window_armed = 1;
    env.ready_mode = 0;
    wait_cycles(600);
    figure = env.window_words * 1000 / 400;
    if (env.window_words != 400)
      env.fail($sformatf("a full output buffer sent %0d words in 400 cycles, not one per cycle", env.window_words));

    // The 512 words of the full SRAM, the 3 of the prefetch stage and those of the ts_* and skid
    // registers leave on consecutive edges, whatever the packer supplies behind them. The staging
    // FIFO's words may follow a cycle later, because a bypass waits until no read is in flight.
    if (env.burst_words < 517)
      env.fail($sformatf("a full output buffer sent %0d words back to back, not the 517 behind its SRAM",
                         env.burst_words));
    $display("drain window: %0d words available, %0d words sent in 400 cycles, %0d back to back", available,
             env.window_words, env.burst_words);
    $display("FIGURE out_words_per_kcycle %0d", figure);

    env.ready_mode = 1;
    wait_until(34000);
    settle_and_check(1, 0);
  endtask

  // MAIN RESET IN MID-TRAFFIC
  task automatic register_reset_check(input int hub_scratch_status);
    logic [31:0] expected;
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < LANE_REGISTERS; a++) begin
        expected = lane_reset_value(8'(a), env.corr_terms);
        if (a == L_RX_FRAMES) expected = 1;
        expect_register(k, 8'(a), expected, '1, $sformatf("lane register %02h after reset", a));
      end
    end
    for (int a = 0; a < HUB_REGISTERS; a++) begin
      expected = hub_reset_value(8'(a));
      if (a == H_TS_FMT_ERR) expected = 4;
      if (a == H_SCRATCH && hub_scratch_status == STATUS_DONE) expected = 32'hC0DE_0001;
      expect_register(HOP_HUB, 8'(a), expected, '1, $sformatf("hub register %02h after reset", a));
    end
  endtask

  // All ones, then alternate bits, then the value to keep. Fields not listed must read as 0.
  task automatic register_write_check(input int hop, input logic [7:0] address, input logic [31:0] mask,
                                      input logic [31:0] restore);
    write_register(hop, address, 32'hFFFF_FFFF);
    expect_register(hop, address, mask, '1, $sformatf("register %02h after writing all ones", address));
    write_register(hop, address, 32'h5555_5555);
    expect_register(hop, address, 32'h5555_5555 & mask, '1, $sformatf("register %02h after writing 55555555", address));
    write_register(hop, address, restore);
  endtask

  task automatic register_access_check();
    int status;
    logic [31:0] value;

    // read-write fields
    for (int k = 0; k < 4; k++) begin
      register_write_check(k, L_SCRATCH, lane_write_mask(L_SCRATCH), 32'h0);
      register_write_check(k, L_SYNC_THRESH, lane_write_mask(L_SYNC_THRESH), 32'(416 * env.corr_terms));
      register_write_check(k, L_SYNC_CFG, lane_write_mask(L_SYNC_CFG), 32'h0000_0302);
      register_write_check(k, L_CTRL, lane_write_mask(L_CTRL), 32'h0000_0081);
    end
    register_write_check(HOP_HUB, H_BOND_MASK, hub_write_mask(H_BOND_MASK), 32'h0);
    register_write_check(HOP_HUB, H_MERGE_TIMEOUT, hub_write_mask(H_MERGE_TIMEOUT), 32'd20000);
    register_write_check(HOP_HUB, H_MERGE_GAP, hub_write_mask(H_MERGE_GAP), 32'd1000000);
    register_write_check(HOP_HUB, H_SCRATCH, hub_write_mask(H_SCRATCH), 32'h0);

    // read-only registers ignore writes with status 0x00
    write_register(1, L_ID, 32'h0);
    expect_register(1, L_ID, lane_reset_value(L_ID, env.corr_terms), '1, "ID after a write");
    write_register(2, L_SYM_COUNT, 32'h1234);
    expect_register(2, L_SYM_COUNT, 32'h0, '1, "SYM_COUNT after a write");
    write_register(HOP_HUB, H_TS_PACKETS, 32'd77);
    expect_register(HOP_HUB, H_TS_PACKETS, 32'h0, '1, "TS_PACKETS after a write");

    // status codes
    u_ring.access(0, 8'h05, L_SCRATCH, 32'h0, status, value);
    if (status != STATUS_BAD_COMMAND) env.fail($sformatf("ring: command 05 got status %0d", status));
    u_ring.access(HOP_HUB, 8'h80, H_SCRATCH, 32'h0, status, value);
    if (status != STATUS_BAD_COMMAND) env.fail($sformatf("ring: command 80 at the hub got status %0d", status));
    u_ring.read(3, 8'h10, value, status);
    if (status != STATUS_NO_REGISTER) env.fail($sformatf("ring: lane address 10 got status %0d", status));
    u_ring.read(HOP_HUB, 8'h0D, value, status);
    if (status != STATUS_NO_REGISTER) env.fail($sformatf("ring: hub address 0D got status %0d", status));
    u_ring.write(1, 8'hFF, 32'h1, status);
    if (status != STATUS_NO_REGISTER) env.fail($sformatf("ring: lane address FF got status %0d", status));

    // bytes after the seventh, ignored by the node that takes the request
    u_ring.access(0, 8'h05, L_SCRATCH, 32'h0, status, value, 3);
    if (status != STATUS_BAD_COMMAND) env.fail($sformatf("ring: command 05 in 10 bytes got status %0d", status));
    u_ring.access(2, CMD_WRITE, L_SCRATCH, 32'h1234_5678, status, value, 2);
    if (status != STATUS_DONE) env.fail($sformatf("ring: write of 9 bytes got status %0d", status));
    expect_register(2, L_SCRATCH, 32'h1234_5678, '1, "SCRATCH after a write of 9 bytes");
    write_register(2, L_SCRATCH, 32'h0);

    // packets that no node takes
    u_ring.pass_through(5);
    u_ring.pass_through(77);
    u_ring.truncated(0, 4);
    u_ring.truncated(HOP_HUB, 6);
    expect_register(0, L_SCRATCH, 32'h0, '1, "SCRATCH after a cut-off packet");
    expect_register(HOP_HUB, H_SCRATCH, 32'h0, '1, "hub SCRATCH after a cut-off packet");

    // a request for a node that is still busy
    u_ring.busy_request(0);
    u_ring.busy_request(HOP_HUB);
  endtask

  // A write is in flight when a short rst_n pulse comes, at points swept over its handshake. A refused
  // write must leave SCRATCH at its reset value, and a request still high at the release must not be
  // taken afterwards.
  task automatic reset_during_access();
    int status;
    int refused;
    logic [31:0] value;
    logic [7:0] address;
    refused = 0;
    for (int hop = 0; hop <= HOP_HUB; hop++) begin
      address = (hop == HOP_HUB) ? H_SCRATCH : L_SCRATCH;
      for (int offset = 0; offset < 8; offset++) begin
        fork
          u_ring.write(hop, address, 32'hB00C_0000 | 32'(16 * hop + offset), status);
          begin
            repeat (hop + 7 + offset / 2) @(posedge ring_clk);
            repeat (2 * (offset % 2)) @(posedge clk);
            #3;
            rst_n = 1'b0;
            repeat (3) @(posedge clk);
            #1;
            rst_n = 1'b1;
            check_ready_after_release();
          end
        join
        if (status != STATUS_DONE && status != STATUS_REFUSED)
          env.fail($sformatf("ring: write to node %0d cut by rst_n got status %0d", hop, status));
        if (status == STATUS_REFUSED) refused++;
        wait_cycles(20);
        read_register(hop, address, value);
        if (value != 0 && (status != STATUS_DONE || value != (32'hB00C_0000 | 32'(16 * hop + offset))))
          env.fail($sformatf("SCRATCH of node %0d is %08h after a write with status %0d met by rst_n", hop, value,
                             status));
      end
    end
    $display("reset_main: %0d of 40 writes met by rst_n were refused", refused);
  endtask

  task automatic run_reset_main();
    localparam int RESET_CYCLES = 800;
    int pending_status;
    int refused_status;
    int first_status;
    BbFrame injected[4];

    traffic_settings();
    power_on();
    reset_during_access();
    start_traffic();
    wait_until(cycle + 15000);
    if (env.words_received == 0) env.fail("no transport output before the first main reset");

    // A short rst_n pulse in mid-traffic, so that the hub's FIFO pointers are met at two arbitrary
    // points rather than one. Registers written since power-on go back to their reset values.
    wait_safe(300);
    #1;
    rst_n = 1'b0;
    env.main_reset();
    wait_cycles(40);
    #1;
    rst_n = 1'b1;
    check_ready_after_release();
    set_bond_mask(4'h7);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, RUN_TIMEOUT);
    wait_until(cycle + 13000);
    if (env.words_received == 0) env.fail("no transport output after the first main reset");

    // a write in flight when rst_n falls, one to every node during the reset
    wait_safe(RESET_CYCLES + 80);
    fork
      u_ring.write(0, L_SCRATCH, 32'h1111_2222, pending_status);
    join_none
    wait_cycles(56);
    env.ready_mode = 0;
    #1;
    rst_n = 1'b0;
    env.main_reset();
    fork
      begin
        wait_cycles(60);
        for (int hop = 0; hop <= HOP_HUB; hop++) begin
          u_ring.write(hop, (hop == HOP_HUB) ? H_SCRATCH : L_SCRATCH, 32'h5555_AAAA, refused_status);
          if (refused_status != STATUS_REFUSED)
            env.fail($sformatf("ring: write to node %0d during the main reset got status %0d, not 01", hop,
                               refused_status));
        end
      end
    join_none
    wait_cycles(RESET_CYCLES - 2);

    // accesses in the first cycle after the release: a frame on every drx port, a ring write, ts_ready
    for (int k = 0; k < 4; k++) begin
      injected[k] = generic_frame(100 + 24 * k, env.rng);
      env.inject[k] = injected[k];
    end
    @(negedge clk);
    stop_lanes();
    env.release_access = 1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    env.release_access = 0;
    for (int k = 0; k < 4; k++) env.accept(k, injected[k], k);
    fork
      u_ring.write(HOP_HUB, H_SCRATCH, 32'hC0DE_0001, first_status);
      check_ready_after_release();
    join
    if (pending_status != STATUS_DONE && pending_status != STATUS_REFUSED)
      env.fail($sformatf("ring: write pending at the reset got status %0d", pending_status));
    if (first_status != STATUS_DONE && first_status != STATUS_REFUSED)
      env.fail($sformatf("ring: write just after the main reset got status %0d", first_status));
    $display("reset_main: pending write status %0d, write after release status %0d", pending_status, first_status);

    // registers back at reset values, then every kind of access
    wait_cycles(300);
    register_reset_check(first_status);
    write_register(HOP_HUB, H_SCRATCH, 32'h0);
    register_access_check();

    // lanes acquire again
    set_bond_mask(4'h7);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, RUN_TIMEOUT);
    env.ready_mode = 1;
    start_lanes();
    wait_until(cycle + 15000);
    if (env.words_received == 0) env.fail("no transport output after the main reset");
    settle_and_check(1, 0);
  endtask

  // RING RESET DURING A REGISTER WRITE
  task automatic run_reset_ring();
    int hops[8] = '{0, 4, 2, 4, 1, 4, 3, 4};
    int delays[8] = '{4, 8, 10, 12, 14, 16, 20, 26};
    int write_status;
    int first_status;
    int status;
    int took_effect;
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    logic [31:0] value;

    traffic_setup();
    wait_until(13000);
    took_effect = 0;
    for (int i = 0; i < 8; i++) begin
      address = (hops[i] == HOP_HUB) ? H_SCRATCH : L_SCRATCH;
      old_value = 32'h0100_1111 * 32'(i + 1);
      new_value = ~old_value;
      write_register(hops[i], address, old_value);
      fork
        u_ring.write(hops[i], address, new_value, write_status);
        begin
          repeat (delays[i]) @(posedge ring_clk);
          #3;
          ring_rst_n = 1'b0;
          repeat (5) @(posedge ring_clk);
        end
      join
      if (write_status != STATUS_DONE && write_status != STATUS_LOST)
        env.fail($sformatf("ring: write cut by the ring reset got status %0d", write_status));
      @(negedge ring_clk);
      ring_rst_n = 1'b1;

      // This read enters u_lane0 at the edge that releases its synchronizer, so the packet is under way
      // there and is discarded whole.
      u_ring.read(hops[i], address, first_value, first_status);
      u_ring.read(hops[i], address, value, status);
      if (first_status != STATUS_LOST)
        env.fail($sformatf("ring: read started at the first ring_clk edge after the ring reset got status %0d",
                           first_status));
      if (status != STATUS_DONE) env.fail($sformatf("ring: read after the ring reset got status %0d", status));
      else if (value != old_value && value != new_value)
        env.fail($sformatf("ring: write cut by the ring reset left %08h in node %0d, not %08h or %08h", value,
                           hops[i], old_value, new_value));
      if (status == STATUS_DONE && value == new_value) took_effect++;
    end
    $display("reset_ring: %0d of 8 writes cut by the ring reset took effect", took_effect);

    // no other register moved
    for (int k = 0; k < 4; k++) begin
      expect_register(k, L_CTRL, 32'h81, '1, "CTRL after the ring resets");
      expect_register(k, L_SYNC_THRESH, 32'(416 * env.corr_terms), '1, "SYNC_THRESH after the ring resets");
      expect_register(k, L_SYNC_CFG, 32'h302, '1, "SYNC_CFG after the ring resets");
    end
    expect_register(HOP_HUB, H_BOND_MASK, 32'h7, '1, "BOND_MASK after the ring resets");
    expect_register(HOP_HUB, H_MERGE_TIMEOUT, RUN_TIMEOUT, '1, "MERGE_TIMEOUT after the ring resets");
    expect_register(HOP_HUB, H_MERGE_GAP, 32'd1000000, '1, "MERGE_GAP after the ring resets");
    u_ring.pass_through(6);
    wait_until(cycle + 3000);
    settle_and_check(1, 0);
  endtask

  // ACQUISITION
  task automatic run_acq();
    logic [31:0] value;
    int start;
    env.strict_start = 1;
    env.lane[0].codes = '{CODE_S2_SHORT};
    env.lane[1].codes = '{CODE_S2X_SHORT, CODE_S2X_SHORT_PILOTS};
    env.lane[2].codes = '{CODE_S2_SHORT_PILOTS, CODE_DUMMY, CODE_S2_SHORT, CODE_S2X_SHORT, CODE_DUMMY};
    env.lane[3].codes = '{CODE_S2_SHORT_PILOTS, CODE_S2X_SHORT_PILOTS, CODE_S2_SHORT};
    env.lane[3].idle_percent = 10;
    env.lane[3].lead_in = 4000;
    env.lane[2].amplitude = AMPLITUDE / 2;
    for (int k = 0; k < 4; k++) begin
      env.lane[k].dfl_max = 2500;
      env.lane[k].phase = 0;
      env.lane[k].noise = 0;
    end
    env.ready_mode = 1;
    env.ready_low_percent = 10;
    power_on();

    // Lane 1 needs 3 hits and meets a reserved code in SEARCH and in VERIFY. Lane 3 has both
    // SYNC_CFG fields at 0, which act as 1.
    write_register(1, L_SYNC_CFG, 32'h0000_0303);
    env.lane[1].verify_hits = 3;
    env.lane[1].lead_codes = '{CODE_RESERVED, CODE_S2X_SHORT, CODE_RESERVED};
    write_register(3, L_SYNC_CFG, 32'h0000_0000);
    env.lane[3].verify_hits = 0;
    env.lane[3].lock_misses = 0;
    start_lanes();

    // A clean header gives exactly 512 per term, so a threshold one below it still finds every header,
    // and on lane 2 a threshold equal to it finds none of the first two. Lane 2 runs at half the
    // amplitude with QSHIFT 7.
    env.lane[2].hidden_headers = 2;
    for (int k = 0; k < 4; k++)
      write_register(k, L_SYNC_THRESH, 32'(512 * env.corr_terms - ((k == 2) ? 0 : 1)));
    write_register(2, L_CTRL, 32'h71);

    // symbols dropped while ACQ_EN is 0
    write_register(3, L_CTRL, 32'h80);
    wait_cycles(1500);
    write_register(3, L_CTRL, 32'h81);

    while (env.frames_started[2] < 2 || env.position[2] < 300) @(posedge clk);
    write_register(2, L_SYNC_THRESH, 32'(512 * env.corr_terms - 1));

    // one data symbol skipped, then one extra, in LOCKED
    while (env.forwarded[0] < 2) @(posedge clk);
    env.lane[0].drop_next = 1;
    while (env.forwarded[0] < 4) @(posedge clk);
    env.lane[0].insert_next = 1;

    // the same with a reserved code on the slipped header, which is a miss and keeps the old timing
    while (env.forwarded[0] < 6) @(posedge clk);
    env.lane[0].drop_next = 1;
    start = env.frames_started[0];
    while (env.frames_started[0] == start) @(posedge clk);
    env.lane[0].lead_codes = '{CODE_RESERVED};
    while (env.forwarded[0] < 8) @(posedge clk);
    env.lane[0].insert_next = 1;
    start = env.frames_started[0];
    while (env.frames_started[0] == start) @(posedge clk);
    env.lane[0].lead_codes = '{CODE_RESERVED};
    while (env.forwarded[0] < 10) @(posedge clk);

    // a reserved code on time in LOCKED is a miss
    env.lane[0].lead_codes = '{CODE_RESERVED};
    while (env.forwarded[0] < 11) @(posedge clk);

    read_register(3, L_SYM_DROP, value);
    if (value == 0) env.fail("lane 3: SYM_DROP is 0 after symbols with ACQ_EN = 0");

    acquire_erased();
    settle_and_check(1, 0);
  endtask

  // Dummy frames whose PLS symbols are all zero give every code the score 0, so the tie rule must
  // decode them as code 00 and the lanes must lock on them. Each lane first loses lock on
  // LOCK_MISSES headers sent as data. In the unmodulated body of the last of them, QSHIFT goes up by
  // 2 (headers at 4 after the quantizer) and SYNC_THRESH to 81% of the SOF part of the peak, 26 per
  // term. The lane then acquires from SEARCH and decodes from the PLS line, where at this amplitude
  // one wrong bit is as large as a symbol.
  task automatic acquire_erased();
    int first[4];
    int blanks[4];
    logic [3:0] verify_miss;
    logic [3:0] lowered;
    logic [3:0] settled;
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      blanks[k] = (env.lane[k].lock_misses == 0) ? 1 : env.lane[k].lock_misses;
      verify_miss[k] = env.lane[k].verify_hits > 1;
      env.lane[k].codes = '{CODE_DUMMY};
      env.lane[k].code_index = 0;
      env.lane[k].erase_pls = 1;
      env.lane[k].blank_headers = blanks[k];
      first[k] = env.frames_started[k];
    end

    // Lanes that pass through VERIFY also miss one header there.
    lowered = 4'h0;
    settled = 4'h0;
    while (settled != 4'hF) begin
      @(posedge clk);
      for (int k = 0; k < 4; k++) begin
        if (!lowered[k] && env.frames_started[k] == first[k] + blanks[k] && env.position[k] >= 300) begin
          read_register(k, L_STATUS, value);
          if (value[1:0] != 2'd0)
            env.fail($sformatf("lane %0d: STATUS.STATE %0d after %0d headers sent as data", k, value[1:0], blanks[k]));
          write_register(k, L_CTRL, (k == 2) ? 32'h91 : 32'hA1);
          wait_cycles(200);
          write_register(k, L_SYNC_THRESH, 32'(26 * 25));
          lowered[k] = 1'b1;
          if (env.frames_started[k] != first[k] + blanks[k])
            env.fail($sformatf("bench: lane %0d threshold lowered after its last header sent as data", k));
        end
        if (lowered[k] && verify_miss[k] && env.predicted_state[k] == 1) begin
          env.lane[k].blank_headers = 1;
          verify_miss[k] = 1'b0;
        end
        if (lowered[k] && !verify_miss[k] && env.predicted_state[k] == 2 && env.position[k] >= 300) settled[k] = 1'b1;
      end
    end
  endtask

  // PLS DECODER CORNERS
  // Each lane meets a header that a clean channel at the usual level never shows:
  // - lane 0 alternates 32APSK with QPSK 2/3 short (code 1A, b1 to b4 = 0011), and its PLS symbols
  //   are turned by 22.5 degrees against the SOF, so b0 = 1 scores above b7 = 1 but below b0 = 0;
  // - lane 1 runs at twice the usual amplitude, so every header symbol is clipped at 31;
  // - lane 2 sends the odd PLS symbols as zero, so b7 cannot be told and codes 62 and 63 score the
  //   same, and the tie must go to 62;
  // - lane 3 sends dummy frames whose PLS symbols carry code 62 at 1/16 of the SOF level, where every
  //   soft value rounds to 0, so the lane must still decode 00 and lock on dummy frames.
  // Lane 0 also takes frames whose counter field ends on the data field's last byte. Lanes 2 and 3
  // are bonded, and lane 3 never has a head, so lane 2's queue fills to its last word before the
  // group takes a frame on the time-out.
  task automatic run_decode();
    logic [31:0] value;
    env.strict_start = 1;
    for (int k = 0; k < 4; k++) begin
      env.lane[k].phase = 0;
      env.lane[k].noise = 0;
      env.lane[k].dfl_max = 2500;
    end
    env.lane[0].codes = '{CODE_S2_SHORT, CODE_S2_QPSK_SHORT};
    env.lane[0].pls_turn = 4;
    env.lane[0].edge_fields = 1;
    env.lane[1].amplitude = 2 * AMPLITUDE;

    // At half level every soft value is 1, so the tied scores are 32 rather than 64.
    env.lane[2].blank_odd_pls = 1;
    env.lane[2].pls_amplitude = AMPLITUDE / 2;
    env.lane[3].codes = '{CODE_DUMMY};
    env.lane[3].erase_pls = 1;
    env.lane[3].faint_code = CODE_S2_SHORT;
    env.lane[3].faint_amplitude = AMPLITUDE / 16;

    // 569 + 569 + 910 words, so the third frame is taken with exactly 910 words free
    env.lane[2].lengths = '{4542, 4542, 7264};
    env.ready_mode = 1;
    env.ready_low_percent = 10;
    power_on();

    // 81% of the clipped header's peak, 2 x 31 x 31 per term
    write_register(1, L_SYNC_THRESH, 32'(1557 * env.corr_terms));
    set_bond_mask(4'hC);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd11000);
    start_lanes();

    // The first head keeps its long time-out. Every later one leaves after 100 cycles. Lane 2 holds
    // 2,048 words in 3 frames until the first is released, and then 569 words are free until the
    // second is.
    while (env.forwarded[2] < 4) @(posedge clk);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd100);
    expect_register(2, L_QUEUE_STATUS, 32'h0003_0000, '1, "QUEUE_STATUS with the queue full");
    value = 32'h0003_0000;
    while (value == 32'h0003_0000 && cycle < 40000) read_register(2, L_QUEUE_STATUS, value);
    if (value != 32'h0002_0239)
      env.fail($sformatf("lane 2: QUEUE_STATUS %08h after the first release from a full queue, not 00020239", value));
    wait_until(36000);
    settle_and_check(1, 0);
  endtask

  // MERGE
  // The bench sees a take only from outside. The group's newest frame is taken after its last word on
  // drx and before the end of the first read of GROUP_STATUS that shows its counter.
  localparam int GAP_MARGIN = 200;       // cycles kept from either bound of the take

  task automatic wait_group_take(output int earliest, output int latest);
    logic [31:0] value;
    BbFrame f;
    f = env.newest_group;
    value = 32'h0;
    for (int reads = 0; reads < 200 && !(value[22] && value[21:0] == 22'(f.counter)); reads++)
      read_register(HOP_HUB, H_GROUP_STATUS, value);
    latest = cycle;
    earliest = f.delivered ? f.delivered_cycle : latest;
    if (!(value[22] && value[21:0] == 22'(f.counter)))
      env.fail("merge: GROUP_STATUS never showed the counter of the newest group frame");
    $display("merge: group take between cycles %0d and %0d", earliest, latest);
  endtask

  task automatic run_merge();
    logic [31:0] value;
    int start;
    int earliest;
    int latest;
    env.group = new(7, 1, COUNTER_MASK - 20000, 32'h4D45_5247);
    set_latencies(100, 1800, 900, 300);
    for (int k = 0; k < 4; k++) begin
      env.lane[k].jitter = 200;
      env.lane[k].dfl_min = 1000;
      env.lane[k].dfl_max = 4000;
    end
    env.ready_mode = 1;
    env.ready_low_percent = 10;
    power_on();
    start_lanes();
    set_bond_mask(4'h7);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd12000);
    write_register(HOP_HUB, H_MERGE_GAP, 32'd3000);
    for (int k = 0; k < 3; k++) set_lock_misses(k, 1);

    // skew, a lost frame, a bad header and a late repeat
    wait_until(11000);
    env.lane[1].lose_next = 1;
    wait_until(13000);
    env.lane[2].bad_header_next = 1;
    wait_until(15000);
    env.lane[0].late_next = 1;
    wait_until(17000);
    env.lane[0].no_counter_next = 1;
    wait_until(19000);

    // a gap beyond half the counter range, with MERGE_GAP raised from 3,000 to 6,000 after the take:
    // the last counter must outlast the old value and go void after the new one
    $display("merge: gap from cycle %0d", cycle);
    for (int k = 0; k < 3; k++) env.lane[k].returns = 0;
    void'(env.hold_newest_group());
    wait_decoders_empty(10000);
    wait_cycles(200);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd100);
    env.held = null;
    wait_group_take(earliest, latest);
    write_register(HOP_HUB, H_MERGE_GAP, 32'd6000);
    if (cycle + GAP_MARGIN > earliest + 3000)
      env.fail($sformatf("merge: MERGE_GAP raised up to %0d cycles after the take, too late for the test",
                         cycle - earliest));
    flush_group();
    if (env.words_owed(0) != 0) env.fail("group frames not taken before the gap");
    wait_until(latest + 3000 + GAP_MARGIN);
    expect_register(HOP_HUB, H_GROUP_STATUS, {9'h0, 1'b1, 22'(env.group_last_counter)}, 32'h007F_FFFF,
                    "GROUP_STATUS past the old MERGE_GAP");
    if (cycle + GAP_MARGIN > earliest + 6000)
      env.fail($sformatf("merge: GROUP_STATUS read up to %0d cycles after the take, too late for the test",
                         cycle - earliest));
    wait_until(latest + 6000 + GAP_MARGIN);
    expect_register(HOP_HUB, H_GROUP_STATUS, 32'h0, 32'h0040_0000, "GROUP_STATUS after the raised MERGE_GAP");
    env.jump_group(HALF_RANGE + 12345);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd12000);
    $display("merge: group frames again from cycle %0d", cycle);
    for (int k = 0; k < 3; k++) env.lane[k].returns = 1;
    wait_until(cycle + 9000);

    // every bonded lane loses lock, lane 0 last holding one frame that must be dropped as late
    $display("merge: lock loss from cycle %0d", cycle);
    write_register(HOP_HUB, H_MERGE_GAP, 32'd200000);
    for (int k = 0; k < 3; k++) env.lane[k].returns = 0;
    void'(env.hold_newest_group());
    wait_decoders_empty(10000);
    wait_cycles(200);
    flush_group();

    // MERGE_GAP lowered from 200,000 to 1,000 when more than 1,000 cycles have passed since the take:
    // the last counter must be void at once
    expect_register(HOP_HUB, H_GROUP_STATUS, {9'h0, 1'b1, 22'(env.group_last_counter)}, 32'h007F_FFFF,
                    "GROUP_STATUS before lowering MERGE_GAP");
    wait_cycles(1000 + GAP_MARGIN);
    write_register(HOP_HUB, H_MERGE_GAP, 32'd1000);
    expect_register(HOP_HUB, H_GROUP_STATUS, 32'h0, 32'h0040_0000, "GROUP_STATUS after lowering MERGE_GAP");
    write_register(HOP_HUB, H_MERGE_GAP, 32'd3000);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd12000);
    start = env.forwarded[0];
    env.lane[0].returns = 1;
    while (env.forwarded[0] == start) @(posedge clk);
    env.lane[0].returns = 0;
    env.drop_newest_group_frame();
    wait_decoders_empty(10000);
    env.lane[0].blank_headers = 1;
    while (env.predicted_state[0] != 0) @(posedge clk);
    wait_cycles(200);
    env.lane[1].blank_headers = 1;
    env.lane[2].blank_headers = 1;
    while (env.predicted_state[1] != 0 || env.predicted_state[2] != 0) @(posedge clk);
    wait_cycles(200);
    env.jump_group(int'(env.rng.next() & COUNTER_MASK));
    for (int k = 0; k < 3; k++) env.lane[k].returns = 1;
    $display("merge: every bonded lane out of lock at cycle %0d", cycle);
    while (env.forwarded[0] <= start + 1) @(posedge clk);
    wait_until(cycle + 7000);
    write_register(HOP_HUB, H_MERGE_GAP, 32'd1000000);
    settle_and_check(1, 0);
  endtask

  // PACKER
  task automatic run_pack();
    env.group.crc_error_percent = 4;
    set_latencies(100, 1500, 700, 200);
    for (int k = 0; k < 3; k++) begin
      env.lane[k].dfl_min = 191;
      env.lane[k].dfl_max = 1100;
      env.lane[k].boundary_percent = 40;
      env.lane[k].pad_max = 6;
    end
    env.lane[3].dfl_min = 40;
    env.lane[3].dfl_max = 90;
    env.lane[3].pad_max = 20;
    env.ready_mode = 1;
    env.ready_low_percent = 30;

    // lane 3 starts inside a packet, so its first frame has no packet start and no stream to continue
    env.source[3].start_inside(20);
    power_on();
    start_lanes();
    set_bond_mask(4'h7);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, RUN_TIMEOUT);

    // long stalls while packets wait for the CRC byte in the next frame
    wait_until(14000);
    env.ready_mode = 2;
    wait_cycles(2500);
    env.ready_mode = 1;
    wait_until(22000);
    env.ready_mode = 2;
    wait_cycles(2500);
    env.ready_mode = 1;
    wait_until(32000);
    settle_and_check(1, 0);
    if (env.boundary_frames == 0) env.fail("pack: no group frame ended on a packet boundary");
    if (env.spanned_frames == 0) env.fail("pack: no frame on lane 3 lay inside one packet");
    if (env.error_packets == 0) env.fail("pack: no packet with a bad CRC-8 was sent");
    $display("pack: %0d group frames end on a packet boundary, %0d lane 3 frames hold no packet start",
             env.boundary_frames, env.spanned_frames);
  endtask

  // BONDING MASK CHANGE
  task automatic run_mask();
    logic [31:0] value;
    env.loose = 1;
    traffic_setup();
    set_bond_mask(4'h3);
    wait_until(16000);
    if (env.loose_count[0][7] == 0) env.fail("mask: no group packets on lanes 0 and 1");
    if (env.loose_count[2][2] == 0) env.fail("mask: lane 2 alone sent no packets");

    // lane 2 joins, so streams 0 and 2 end
    set_bond_mask(4'h7);
    wait_until(28000);
    read_register(HOP_HUB, H_STREAM_DROPS, value);
    if (value != 2) env.fail($sformatf("mask: STREAM_DROPS is %0d after streams 0 and 2 ended, not 2", value));

    // lane 0 leaves and lane 3 joins, so stream 3 ends and the group becomes stream 1
    set_bond_mask(4'hE);
    wait_until(42000);
    if (env.loose_count[0][0] == 0) env.fail("mask: lane 0 alone sent no packets of its own stream");
    if (env.loose_count[1][7] == 0) env.fail("mask: the group on lanes 1 to 3 sent no packets");
    read_register(HOP_HUB, H_STREAM_DROPS, value);
    if (value != 4) env.fail($sformatf("mask: STREAM_DROPS is %0d after streams 0 and 3 ended, not 4", value));

    // lane 1 leaves, so the group becomes stream 2 and stream 1 ends
    set_bond_mask(4'hC);
    wait_until(54000);
    if (env.loose_count[1][1] == 0) env.fail("mask: lane 1 alone sent no packets of its own stream");
    if (env.loose_count[2][7] == 0) env.fail("mask: the group on lanes 2 and 3 sent no packets");
    for (int s = 0; s < 4; s++)
      $display("mask: stream %0d packets by source %0d %0d %0d %0d %0d", s, env.loose_count[s][0],
               env.loose_count[s][1], env.loose_count[s][2], env.loose_count[s][3], env.loose_count[s][7]);
    settle_and_check(0, 1);
    read_register(HOP_HUB, H_STREAM_DROPS, value);
    if (value != 5) env.fail($sformatf("mask: STREAM_DROPS is %0d after five streams ended, not 5", value));
  endtask

  // CASES FROM THE PROTOCOL NOTES
  task automatic run_protocol();
    logic [31:0] value;
    int start;
    set_latencies(200, 200, 300, 100);
    env.lane[0].dfl_min = 2000;
    env.lane[0].dfl_max = 5000;
    env.lane[1].blank_headers = 1000000;
    env.lane[0].lead_in = 16000;
    env.lane[2].dfl_min = 40;
    env.lane[2].dfl_max = 90;
    env.lane[3].dfl_min = 40;
    env.lane[3].dfl_max = 90;
    env.lane[3].pad_max = 4;
    env.lane[3].frames_per_forward = 16;
    env.ready_mode = 1;
    env.ready_low_percent = 10;
    power_on();
    start_lanes();
    set_bond_mask(4'h3);
    write_register(HOP_HUB, H_MERGE_TIMEOUT, RUN_TIMEOUT);
    set_lock_misses(0, 1);

    // stream 2 ends while lane 2 joins the group, before the group has a frame, and starts again from a
    // new point of its source
    while (env.forwarded[2] < 2) @(posedge clk);
    env.lane[2].returns = 0;
    wait_cycles(2000);
    set_bond_mask(4'h7);
    env.end_stream(2);
    wait_cycles(200);
    set_bond_mask(4'h3);
    env.source[2].jump_counter(0);
    env.lane[2].returns = 1;
    env.lane[2].burst = 3;
    if (env.forwarded[0] != 0) env.fail("protocol: lane 0 forwarded before the stream 2 change");

    // late_order: lane 0 delivers while lane 1 of the group never locks
    while (env.forwarded[0] < 3) @(posedge clk);
    wait_cycles(3000);
    expect_register(HOP_HUB, H_LATE_DROPS, 32'h0, '1, "LATE_DROPS with one bonded lane locked");

    // queue_wrap: lane 3 fills its 32 descriptors behind a stalled output, twice
    for (int round = 0; round < 2; round++) begin
      env.ready_mode = 2;
      wait_cycles(12000);
      read_register(3, L_QUEUE_STATUS, value);
      if (value[21:16] != 6'd32)
        env.fail($sformatf("lane 3 has %0d frames outstanding behind a stalled output, not 32", value[21:16]));
      env.ready_mode = 1;
      wait_cycles(5000);
    end

    // stale_arrival: lane 0, the only locked member, loses lock before its last frame arrives
    env.lane[0].latency = 4500;
    start = env.forwarded[0];
    while (env.forwarded[0] == start) @(posedge clk);
    env.lane[0].latency = 200;
    env.lane[0].blank_headers = 1;
    env.drop_newest_group_frame();
    while (env.forwarded[0] < start + 3) @(posedge clk);
    wait_cycles(3000);

    settle_and_check(1, 1);
    $display("protocol: %0d frames on lane 3 in bursts of 16", env.rx_frames[3]);
  endtask

  // VECTOR CASES
  logic [64:0] case_drx [65536];
  logic [75:0] case_ts [65536];
  logic [7:0]  case_pls [256];

  task automatic load_case(input string name, output int meta[16]);
    BbFrame f;
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    env.case_dir = {folder, "/", name};
    $readmemh({env.case_dir, "/meta.hex"}, meta);
    for (int k = 0; k < 4; k++) begin
      $readmemh($sformatf("%s/drx%0d.hex", env.case_dir, k), case_drx);
      f = new;
      for (int i = 0; i < meta[2 + k]; i++) begin
        f.words.push_back(case_drx[i]);
        if (case_drx[i][64]) begin
          env.vector_frames[k].push_back(f);
          f = new;
        end
      end
      if (meta[6 + k] > 0) begin
        $readmemh($sformatf("%s/ts%0d.hex", env.case_dir, k), case_ts);
        for (int i = 0; i < meta[6 + k]; i++) env.vector_words[k].push_back(case_ts[i]);
      end
      if (meta[10 + k] > 0) begin
        $readmemh($sformatf("%s/pls%0d.hex", env.case_dir, k), case_pls);
        for (int i = 0; i < meta[10 + k]; i++) env.pls_expected[k].push_back(case_pls[i]);
      end
    end
  endtask

  task automatic run_vectors(input string name);
    int meta[16];
    int rx_crc[4];
    int rx_fmt[4];
    int hub[6];                // LATE_DROPS, TS_PACKETS, TS_CRC_ERR, TS_SYNC_LOSS, TS_FMT_ERR, FRAMES_TAKEN
    int start;

    // counts from the case notes
    case (name)
      "acq_s2_s2x": begin
        rx_crc = '{0, 0, 0, 0};
        rx_fmt = '{0, 0, 0, 0};
        hub = '{0, 103, 0, 0, 0, 25};
      end
      "bonded3": begin
        rx_crc = '{0, 0, 0, 0};
        rx_fmt = '{0, 0, 0, 0};
        hub = '{0, 122, 0, 0, 0, 29};
      end
      "stream_errors": begin
        rx_crc = '{0, 0, 1, 0};
        rx_fmt = '{0, 0, 0, 1};
        hub = '{1, 63, 1, 1, 1, 20};
      end
      default: begin
        env.fail($sformatf("no vector case named %s", name));
        return;
      end
    endcase

    env.vector_mode = 1;
    load_case(name, meta);
    set_latencies(200, 200, 200, 330);
    for (int k = 0; k < 4; k++) begin
      env.lane[k].jitter = 0;
      env.lane[k].bubble_percent = 3;
    end
    env.ready_mode = 1;
    env.ready_low_percent = 10;
    env.vector_cycles = meta[0];
    power_on();
    if (meta[14] >= 512 * env.corr_terms)
      env.fail($sformatf("case %s: SYNC_THRESH %0d is above the noiseless peak at %0d terms, so the case was written for another CORR_TERMS",
                         name, meta[14], env.corr_terms));

    for (int k = 0; k < 4; k++) begin
      write_register(k, L_SYNC_THRESH, 32'(meta[14]));
      write_register(k, L_CTRL, 32'h1 | (32'(meta[15]) << 4));
    end
    write_register(HOP_HUB, H_BOND_MASK, 32'(meta[1]));
    env.bond_mask = 4'(meta[1]);

    // above the case's longest wait of a bonded head (4,202 cycles), so the last frames leave soon
    if ($countones(env.bond_mask) >= 2) write_register(HOP_HUB, H_MERGE_TIMEOUT, 32'd5000);

    @(posedge clk);
    start = cycle;
    start_lanes();
    wait_until(start + meta[0] + 100);
    stop_lanes();
    env.ready_mode = 0;
    wait_decoders_empty(30000);
    wait_cycles(300);
    if ($countones(env.bond_mask) >= 2) flush_group();
    else wait_output_idle(600, 20000);

    for (int k = 0; k < 4; k++) begin
      if (env.vector_words[k].size() != 0)
        env.fail($sformatf("stream %0d: %0d expected words were never sent", k, env.vector_words[k].size()));
      if (env.pls_expected[k].size() != 0)
        env.fail($sformatf("lane %0d: %0d expected frames were not forwarded", k, env.pls_expected[k].size()));
      if (env.vector_frames[k].size() != 0)
        env.fail($sformatf("lane %0d: %0d returned frames left over", k, env.vector_frames[k].size()));
      expect_register(k, L_FWD_FRAMES, 32'(meta[10 + k]), '1, "FWD_FRAMES");
      expect_register(k, L_RX_FRAMES, 32'(meta[10 + k] - rx_crc[k] - rx_fmt[k]), '1, "RX_FRAMES");
      expect_register(k, L_RX_CRC_ERR, 32'(rx_crc[k]), '1, "RX_CRC_ERR");
      expect_register(k, L_RX_FMT_ERR, 32'(rx_fmt[k]), '1, "RX_FMT_ERR");
      expect_register(k, L_SYM_COUNT, 32'(env.symbols_sent[k]), '1, "SYM_COUNT");
      expect_register(k, L_QUEUE_STATUS, 32'h0000_0800, '1, "QUEUE_STATUS");
    end
    expect_register(HOP_HUB, H_LATE_DROPS, 32'(hub[0]), '1, "LATE_DROPS");
    expect_register(HOP_HUB, H_TS_PACKETS, 32'(hub[1]), '1, "TS_PACKETS");
    expect_register(HOP_HUB, H_TS_CRC_ERR, 32'(hub[2]), '1, "TS_CRC_ERR");
    expect_register(HOP_HUB, H_TS_SYNC_LOSS, 32'(hub[3]), '1, "TS_SYNC_LOSS");
    expect_register(HOP_HUB, H_TS_FMT_ERR, 32'(hub[4]), '1, "TS_FMT_ERR");
    expect_register(HOP_HUB, H_FRAMES_TAKEN, 32'(hub[5]), '1, "FRAMES_TAKEN");
    expect_register(HOP_HUB, H_STREAM_DROPS, 32'h0, '1, "STREAM_DROPS");
    $display("vectors %s: %0d words, %0d packets, forwarded %0d %0d %0d %0d", name, env.words_received,
             env.packets_received[0] + env.packets_received[1] + env.packets_received[2] + env.packets_received[3],
             env.forwarded[0], env.forwarded[1], env.forwarded[2], env.forwarded[3]);
  endtask
