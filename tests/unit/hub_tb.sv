// Unit testbench of the hub's descriptor table, merge, fetch and register bank.
module hub_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAMES = 4096;
  localparam int QUEUE_WORDS = 2048;
  localparam int MAX_OUTSTANDING = 32;
  localparam logic [7:0] ADDR_BOND_MASK = 8'h01;
  localparam logic [7:0] ADDR_MERGE_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_MERGE_GAP = 8'h03;
  localparam logic [7:0] ADDR_LATE_DROPS = 8'h04;
  localparam logic [7:0] ADDR_FRAMES_TAKEN = 8'h0A;
  localparam logic [7:0] ADDR_GROUP_STATUS = 8'h0B;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [3:0]       dsc_valid;
  logic [3:0][21:0] dsc_counter;
  logic [3:0]       dsc_has_counter;
  logic [3:0][9:0]  dsc_words;
  logic [3:0]       dsc_ready;
  logic [3:0]       head_valid;
  logic [3:0]       head_load;
  logic [3:0][21:0] head_counter;
  logic [3:0]       head_has_counter;
  logic [3:0][9:0]  head_words;
  logic [3:0][5:0]  queued;
  logic [3:0]       dsc_taken;
  logic             region_req;
  logic             region_write;
  logic [7:0]       region_addr;
  logic [63:0]      region_wdata;
  logic             region_grant;
  logic             region_rvalid;
  logic [63:0]      region_rdata;
  logic [3:0]       lane_locked;
  logic [3:0]       bond_mask;
  logic             bond_mask_write;
  logic [19:0]      merge_timeout;
  logic [23:0]      merge_gap;
  logic             cmd_valid;
  logic             cmd_ready;
  logic [1:0]       cmd_lane;
  logic             cmd_drop;
  logic [9:0]       cmd_words;
  logic [1:0]       cmd_stream;
  logic             fetch_idle;
  logic             stream_flush;
  logic [1:0]       stream_flush_id;
  logic             late_drop_event;
  logic [21:0]      last_counter;
  logic             last_counter_valid;
  logic [3:0]       locked_lanes;
  logic [3:0]       qrd_req;
  logic [3:0][10:0] qrd_addr;
  logic [3:0]       qrd_valid;
  logic [3:0][63:0] qrd_data;
  logic [3:0]       rel_valid;
  logic [3:0][9:0]  rel_words;
  logic             fw_valid;
  logic [63:0]      fw_data;
  logic             fw_first;
  logic             fw_last;
  logic [1:0]       fw_stream;
  logic             pack_credit;
  logic             frame_taken_event;
  logic             reg_req;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_known;

  cba_desc u_desc (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsc_valid        (dsc_valid),
    .dsc_counter      (dsc_counter),
    .dsc_has_counter  (dsc_has_counter),
    .dsc_words        (dsc_words),
    .dsc_ready        (dsc_ready),
    .head_valid       (head_valid),
    .head_load        (head_load),
    .head_counter     (head_counter),
    .head_has_counter (head_has_counter),
    .head_words       (head_words),
    .queued           (queued),
    .dsc_taken        (dsc_taken),
    .region_req       (region_req),
    .region_write     (region_write),
    .region_addr      (region_addr),
    .region_wdata     (region_wdata),
    .region_grant     (region_grant),
    .region_rvalid    (region_rvalid),
    .region_rdata     (region_rdata)
  );

  cba_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .lane_locked        (lane_locked),
    .bond_mask          (bond_mask),
    .bond_mask_write    (bond_mask_write),
    .merge_timeout      (merge_timeout),
    .merge_gap          (merge_gap),
    .head_valid         (head_valid),
    .head_load          (head_load),
    .head_counter       (head_counter),
    .head_has_counter   (head_has_counter),
    .head_words         (head_words),
    .queued             (queued),
    .dsc_taken          (dsc_taken),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_lane           (cmd_lane),
    .cmd_drop           (cmd_drop),
    .cmd_words          (cmd_words),
    .cmd_stream         (cmd_stream),
    .fetch_idle         (fetch_idle),
    .stream_flush       (stream_flush),
    .stream_flush_id    (stream_flush_id),
    .late_drop_event    (late_drop_event),
    .last_counter       (last_counter),
    .last_counter_valid (last_counter_valid),
    .locked_lanes       (locked_lanes)
  );

  cba_fetch u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_lane    (cmd_lane),
    .cmd_drop    (cmd_drop),
    .cmd_words   (cmd_words),
    .cmd_stream  (cmd_stream),
    .idle        (fetch_idle),
    .qrd_req     (qrd_req),
    .qrd_addr    (qrd_addr),
    .qrd_valid   (qrd_valid),
    .qrd_data    (qrd_data),
    .rel_valid   (rel_valid),
    .rel_words   (rel_words),
    .fw_valid    (fw_valid),
    .fw_data     (fw_data),
    .fw_first    (fw_first),
    .fw_last     (fw_last),
    .fw_stream   (fw_stream),
    .pack_credit (pack_credit)
  );

  cba_hub_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_known          (reg_known),
    .bond_mask          (bond_mask),
    .bond_mask_write    (bond_mask_write),
    .merge_timeout      (merge_timeout),
    .merge_gap          (merge_gap),
    .late_drop_event    (late_drop_event),
    .stream_drop_event  (1'b0),
    .ts_packet_event    (1'b0),
    .ts_crc_err_event   (1'b0),
    .ts_sync_loss_event (1'b0),
    .ts_fmt_err_event   (1'b0),
    .frame_taken_event  (frame_taken_event),
    .last_counter       (last_counter),
    .last_counter_valid (last_counter_valid),
    .locked_lanes       (locked_lanes)
  );

  // FRAME TABLE
  // Every frame of a test has an id. A lane sends the descriptors of its own
  // frames in order, each not before its ready cycle.
  int frame_count;
  int frame_lane [MAX_FRAMES];
  int frame_counter [MAX_FRAMES];
  bit frame_has [MAX_FRAMES];
  int frame_words [MAX_FRAMES];
  int frame_ready_cycle [MAX_FRAMES];
  int frame_described_cycle [MAX_FRAMES];
  int frame_reads [MAX_FRAMES];
  bit frame_outstanding [MAX_FRAMES];
  bit frame_released [MAX_FRAMES];
  bit frame_dropped [MAX_FRAMES];
  bit frame_taken [MAX_FRAMES];
  int frame_stream [MAX_FRAMES];
  int frame_fetch_cycle [MAX_FRAMES];
  int frame_end_cycle [MAX_FRAMES];
  int frame_read_cycle [MAX_FRAMES];
  int taken_order [$];
  int dropped_order [$];

  task automatic error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic int add_frame(input int lane, input int counter, input bit has, input int words, input int ready_cycle);
    int id;
    id = frame_count;
    frame_count++;
    frame_lane[id] = lane;
    frame_counter[id] = counter & 32'h3F_FFFF;
    frame_has[id] = has;
    frame_words[id] = words;
    frame_ready_cycle[id] = ready_cycle;
    frame_described_cycle[id] = -1;
    frame_reads[id] = 0;
    frame_outstanding[id] = 1'b0;
    frame_released[id] = 1'b0;
    frame_dropped[id] = 1'b0;
    frame_taken[id] = 1'b0;
    frame_stream[id] = -1;
    frame_fetch_cycle[id] = -1;
    frame_end_cycle[id] = -1;
    frame_read_cycle[id] = -1;
    return id;
  endfunction

  // LANE MODELS
  int          send_queue [4][$];
  int          release_queue [4][$];
  int          write_ptr [4];
  int          used_words [4];
  int          word_frame [4][QUEUE_WORDS];
  int          word_index [4][QUEUE_WORDS];
  logic [3:0]  read_stage0;
  logic [3:0]  read_stage1;
  logic [3:0]  read_stage2;
  logic [10:0] read_addr0 [4];
  logic [10:0] read_addr1 [4];
  logic [10:0] read_addr2 [4];
  bit          echo_enable = 1'b0;
  bit          echo [4];
  int          command_lane [$];

  function automatic logic [63:0] word_tag(input int lane, input int id, input int index);
    return {8'hC0 + 8'(lane), 8'h00, 16'(id), 16'(index), 16'h5A5A};
  endfunction

  task automatic lane_reset();
    for (int k = 0; k < 4; k++) begin
      send_queue[k].delete();
      release_queue[k].delete();
      write_ptr[k] = 0;
      used_words[k] = 0;
    end
    frame_count = 0;
    taken_order.delete();
    dropped_order.delete();
    command_lane.delete();
  endtask

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(posedge clk) begin
      int id;
      if (!rst_n) begin
        dsc_valid[k] <= 1'b0;
        echo[k] = 1'b0;
        read_stage0[k] <= 1'b0;
        read_stage1[k] <= 1'b0;
        read_stage2[k] <= 1'b0;
        qrd_valid[k] <= 1'b0;
        qrd_data[k] <= '0;
      end else begin
        // descriptor handshake
        // With echo_enable the lane sees dsc_ready a cycle late, as through
        // a port register, and shows each descriptor once more after its
        // hand-off.
        if (echo[k]) begin
          if (dsc_ready[k]) begin
            error($sformatf("lane %0d descriptor taken twice", k));
          end
          echo[k] = 1'b0;
          dsc_valid[k] <= 1'b0;
        end else if (dsc_valid[k] && dsc_ready[k]) begin
          id = send_queue[k].pop_front();
          frame_outstanding[id] = 1'b1;
          frame_described_cycle[id] = cycle;
          release_queue[k].push_back(id);
          for (int w = 0; w < frame_words[id]; w++) begin
            word_frame[k][(write_ptr[k] + w) % QUEUE_WORDS] = id;
            word_index[k][(write_ptr[k] + w) % QUEUE_WORDS] = w;
          end
          write_ptr[k] = (write_ptr[k] + frame_words[id]) % QUEUE_WORDS;
          used_words[k] += frame_words[id];
          echo[k] = echo_enable;
        end
        if (!echo[k]) begin
          dsc_valid[k] <= 1'b0;
        end
        if (!echo[k] && (send_queue[k].size() != 0)) begin
          id = send_queue[k][0];
          if ((frame_ready_cycle[id] <= cycle) && (release_queue[k].size() < MAX_OUTSTANDING)
              && (used_words[k] + frame_words[id] <= QUEUE_WORDS)
              && !(dsc_valid[k] && dsc_ready[k])) begin
            dsc_valid[k] <= 1'b1;
            dsc_counter[k] <= 22'(frame_counter[id]);
            dsc_has_counter[k] <= frame_has[id];
            dsc_words[k] <= 10'(frame_words[id]);
          end
        end

        // queue reads, returned four edges after the port samples them
        read_stage0[k] <= qrd_req[k];
        read_addr0[k] <= qrd_addr[k];
        read_stage1[k] <= read_stage0[k];
        read_addr1[k] <= read_addr0[k];
        read_stage2[k] <= read_stage1[k];
        read_addr2[k] <= read_addr1[k];
        qrd_valid[k] <= read_stage2[k];
        qrd_data[k] <= read_stage2[k] ? word_tag(k, word_frame[k][read_addr2[k]], word_index[k][read_addr2[k]]) : 64'hDEAD_BEEF_DEAD_BEEF;
        if (qrd_req[k]) begin
          id = word_frame[k][qrd_addr[k]];
          if (!frame_outstanding[id] || (frame_lane[id] != k)) begin
            error($sformatf("lane %0d read of address %0d outside an outstanding frame", k, qrd_addr[k]));
          end else begin
            frame_reads[id]++;
            frame_read_cycle[id] = cycle;
          end
        end

        // release of the oldest frame
        if (rel_valid[k]) begin
          if (release_queue[k].size() == 0) begin
            error($sformatf("lane %0d release with nothing outstanding", k));
          end else begin
            id = release_queue[k].pop_front();
            if (int'(rel_words[k]) != frame_words[id]) begin
              error($sformatf("lane %0d release of frame %0d with %0d words, expected %0d", k, id, rel_words[k], frame_words[id]));
            end
            if ((frame_reads[id] != 0) && (frame_reads[id] != frame_words[id])) begin
              error($sformatf("frame %0d released after %0d of %0d reads", id, frame_reads[id], frame_words[id]));
            end
            if (frame_reads[id] == 0) begin
              frame_dropped[id] = 1'b1;
              dropped_order.push_back(id);
            end else if (frame_read_cycle[id] >= cycle) begin
              error($sformatf("frame %0d released in the cycle of its last read", id));
            end
            if (command_lane.size() == 0) begin
              error($sformatf("lane %0d release without a command", k));
            end else begin
              if (command_lane[0] != k) begin
                error($sformatf("lane %0d release ahead of a release of lane %0d", k, command_lane[0]));
              end
              void'(command_lane.pop_front());
            end
            frame_outstanding[id] = 1'b0;
            frame_released[id] = 1'b1;
            used_words[k] -= frame_words[id];
          end
        end
      end
    end
  end

  // PACKER MODEL
  // The input FIFO pops at a programmable rate and returns a credit per word.
  logic [63:0] pack_fifo [$];
  logic [3:0]  pack_tags [$];
  int          pack_rate = 100;
  bit          pack_stall = 1'b0;
  int          assembling = -1;
  int          assembled_words = 0;
  int          assembled_stream = 0;

  always @(posedge clk) begin
    logic [63:0] word;
    logic [3:0]  tag;
    int          id;
    int          index;
    if (!rst_n) begin
      pack_credit <= 1'b0;
      frame_taken_event <= 1'b0;
      pack_fifo.delete();
      pack_tags.delete();
      assembling = -1;
    end else begin
      pack_credit <= 1'b0;
      frame_taken_event <= 1'b0;
      if (!pack_stall && (pack_fifo.size() != 0) && ($urandom_range(99) < pack_rate)) begin
        word = pack_fifo.pop_front();
        tag = pack_tags.pop_front();
        pack_credit <= 1'b1;
        id = int'(word[47:32]);
        index = int'(word[31:16]);
        if (tag[3]) begin
          if (assembling != -1) begin
            error($sformatf("frame %0d started before frame %0d ended", id, assembling));
          end
          assembling = id;
          assembled_words = 0;
          assembled_stream = int'(tag[1:0]);
          frame_taken[id] = 1'b1;
          frame_stream[id] = assembled_stream;
          taken_order.push_back(id);
        end
        if ((id != assembling) || (index != assembled_words) || (int'(tag[1:0]) != assembled_stream) || (word[15:0] != 16'h5A5A)) begin
          error($sformatf("word %0d of frame %0d out of place (expected word %0d of frame %0d)", index, id, assembled_words, assembling));
        end
        assembled_words++;
        if (tag[2] != (assembled_words == frame_words[id])) begin
          error($sformatf("frame %0d last flag on word %0d", id, index));
        end
        if (tag[2]) begin
          assembling = -1;
          frame_taken_event <= 1'b1;
        end
      end
      if (fw_valid) begin
        pack_fifo.push_back(fw_data);
        pack_tags.push_back({fw_first, fw_last, fw_stream});
      end
      if (pack_fifo.size() > 8) begin
        error("packer input FIFO overrun");
      end
    end
  end

  // REGION TRAFFIC
  // Random reads and writes of the stream regions check the shared port and
  // the read latency of two cycles after the grant.
  bit          region_enable = 1'b0;
  int          region_rate = 25;
  logic [63:0] region_model [96];
  bit          region_written [96];
  bit          region_checked [$];
  logic [63:0] region_expect [$];
  int          region_expect_cycle [$];
  int          region_reads = 0;

  always @(posedge clk) begin
    int slot;
    if (!rst_n) begin
      region_req <= 1'b0;
      region_write <= 1'b0;
      region_addr <= 8'd128;
      region_wdata <= '0;
      region_expect.delete();
      region_expect_cycle.delete();
      region_checked.delete();
      for (int i = 0; i < 96; i++) begin
        region_written[i] = 1'b0;
      end
    end else begin
      if (region_req && region_grant) begin
        slot = int'(region_addr) - 128;
        if (region_write) begin
          region_model[slot] = region_wdata;
          region_written[slot] = 1'b1;
        end else begin
          region_checked.push_back(region_written[slot]);
          region_expect.push_back(region_model[slot]);
          region_expect_cycle.push_back(cycle + 2);
        end
      end
      if (region_rvalid) begin
        if ((region_expect.size() == 0) || (region_expect_cycle[0] != cycle)) begin
          error("region data at the wrong cycle");
        end else begin
          if (region_checked[0] && (region_rdata != region_expect[0])) begin
            error($sformatf("region data %h, expected %h", region_rdata, region_expect[0]));
          end
          void'(region_expect.pop_front());
          void'(region_checked.pop_front());
          void'(region_expect_cycle.pop_front());
          region_reads++;
        end
      end else if ((region_expect.size() != 0) && (region_expect_cycle[0] == cycle)) begin
        error("region data missing");
      end
      if (!region_req || region_grant) begin
        region_req <= region_enable && ($urandom_range(99) < region_rate);
        region_write <= $urandom_range(1) == 1;
        region_addr <= 8'(128 + $urandom_range(95));
        region_wdata <= {$urandom, $urandom};
      end
    end
  end

  // PORT MONITOR
  // Every request for the descriptor SRAM is granted within 12 cycles, a
  // region request within 3, and dsc_ready is low in the cycle after every
  // hand-off and low for at most 12 cycles after it. A refill granted in
  // cycle n loads the head at the end of cycle n + 2.
  int refill_wait [4];
  int refill_due [4];
  int write_wait [4];
  int ready_low [4];
  int region_wait;
  int longest_refill_wait;
  int longest_write_wait;
  int longest_ready_low;
  int queue_writes [4];
  int refill_at_loss;
  bit group_was_locked;
  logic [3:0] handed_off;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_wait = '{default: 0};
      write_wait = '{default: 0};
      ready_low = '{default: 0};
      refill_due = '{default: -1};
      region_wait = 0;
      queue_writes = '{default: 0};
      group_was_locked = 1'b0;
      handed_off <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        refill_wait[k] = (u_desc.want_refill[k] && !u_desc.grant_refill[k]) ? refill_wait[k] + 1 : 0;
        write_wait[k] = (u_desc.want_write[k] && !u_desc.grant_write[k]) ? write_wait[k] + 1 : 0;
        if (refill_wait[k] > longest_refill_wait) longest_refill_wait = refill_wait[k];
        if (write_wait[k] > longest_write_wait) longest_write_wait = write_wait[k];
        if ((refill_wait[k] == 12) || (write_wait[k] == 12)) begin
          error($sformatf("lane %0d waits more than 11 cycles for the descriptor port", k));
        end
        if (handed_off[k] && dsc_ready[k]) begin
          error($sformatf("lane %0d dsc_ready high in the cycle after a hand-off", k));
        end
        if (handed_off[k] || (ready_low[k] != 0)) begin
          ready_low[k] = dsc_ready[k] ? 0 : ready_low[k] + 1;
        end
        if (ready_low[k] > longest_ready_low) longest_ready_low = ready_low[k];
        if (ready_low[k] == 13) begin
          error($sformatf("lane %0d dsc_ready low for more than 12 cycles after a hand-off", k));
        end
        if (u_desc.grant_write[k]) begin
          queue_writes[k]++;
        end
        if ((refill_due[k] == cycle) && !(head_load[k] && !u_desc.bypass[k])) begin
          error($sformatf("lane %0d refill not loaded 2 cycles after its grant", k));
        end
        if (u_desc.grant_refill[k]) begin
          refill_due[k] = cycle + 2;
        end
      end

      // lanes 0 and 1 bonded: the first cycle without either locked
      if ((u_merge.locked[1:0] == 2'b00) && group_was_locked && u_desc.refill_busy[0]) begin
        refill_at_loss++;
      end
      group_was_locked = u_merge.locked[1:0] != 2'b00;
      handed_off <= dsc_valid & dsc_ready;
      region_wait = (region_req && !region_grant) ? region_wait + 1 : 0;
      if (region_wait == 3) begin
        error("region request waits more than 2 cycles");
      end
      if (cmd_valid && cmd_ready) begin
        command_lane.push_back(int'(cmd_lane));
      end
    end
  end

  // FLUSH LOG
  int flush_ids [$];

  always @(posedge clk) begin
    if (rst_n && stream_flush) begin
      flush_ids.push_back(int'(stream_flush_id));
    end
  end

  // REGISTER ACCESS
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    #1;
    data = reg_rdata;
    if (!reg_known) begin
      error($sformatf("register %h unknown", address));
    end
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  // HELPERS
  task automatic start(input string name);
    rst_n = 1'b0;
    lane_locked = 4'b1111;
    pack_rate = 100;
    pack_stall = 1'b0;
    region_enable = 1'b1;
    region_rate = 25;
    echo_enable = 1'b0;
    flush_ids.delete();
    lane_reset();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("TEST %s", name);
  endtask

  function automatic int send(input int lane, input int counter, input bit has, input int words, input int ready_cycle);
    int id;
    id = add_frame(lane, counter, has, words, ready_cycle);
    send_queue[lane].push_back(id);
    return id;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if ((send_queue[k].size() != 0) || (release_queue[k].size() != 0)) begin
          busy = 1'b1;
        end
      end
    end while (busy && (waited < limit));
    repeat (20) @(posedge clk);
    if (busy) begin
      error("traffic did not drain");
      for (int k = 0; k < 4; k++) begin
        $display("  lane %0d: %0d to send, %0d outstanding", k, send_queue[k].size(), release_queue[k].size());
      end
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != value) begin
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  function automatic bit counter_after(input int a, input int b);
    int difference;
    difference = (a - b) & 32'h3F_FFFF;
    return (difference >= 1) && (difference < 32'h20_0000);
  endfunction

  // Checks that the frames of one stream were taken in the order of ids given.
  task automatic expect_order(input int expected [$], input string what);
    int position;
    position = 0;
    foreach (taken_order[i]) begin
      if ((position < expected.size()) && (taken_order[i] == expected[position])) begin
        position++;
      end else begin
        foreach (expected[j]) begin
          if (expected[j] == taken_order[i]) begin
            error($sformatf("%s: frame %0d taken out of order", what, taken_order[i]));
          end
        end
      end
    end
    if (position != expected.size()) begin
      error($sformatf("%s: %0d of %0d frames taken in order", what, position, expected.size()));
    end
  endtask

  // TESTS
  always @(posedge clk) begin
    if (rst_n && fw_valid && fw_first) begin
      frame_fetch_cycle[int'(fw_data[47:32])] = cycle;
    end
    if (rst_n && fw_valid && fw_last) begin
      frame_end_cycle[int'(fw_data[47:32])] = cycle;
    end
  end

  task automatic expect_dropped(input int id, input string what);
    if (!frame_dropped[id] || frame_taken[id]) begin
      error($sformatf("%s: frame %0d not dropped", what, id));
    end
  endtask

  task automatic expect_taken(input int id, input int stream, input string what);
    if (!frame_taken[id] || frame_dropped[id]) begin
      error($sformatf("%s: frame %0d not taken", what, id));
    end else if (frame_stream[id] != stream) begin
      error($sformatf("%s: frame %0d on stream %0d, expected %0d", what, id, frame_stream[id], stream));
    end
  endtask

  // Unbonded lanes keep queue order, with or without a counter, and the
  // streams are served in turn while every lane has frames waiting.
  task automatic case_unbonded();
    int expected [4][$];
    int id;
    int streams [$];
    logic [3:0] seen;
    start("unbonded order");
    pack_stall = 1'b1;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) begin
        id = send(k, int'($urandom), (n % 3) != 0, 2 + $urandom_range(40), 0);
        expected[k].push_back(id);
      end
    end
    repeat (300) @(posedge clk);
    pack_stall = 1'b0;
    wait_quiet(20000);
    for (int k = 0; k < 4; k++) begin
      expect_order(expected[k], $sformatf("lane %0d", k));
      foreach (expected[k][i]) begin
        expect_taken(expected[k][i], k, "unbonded");
      end
    end
    foreach (taken_order[i]) begin
      streams.push_back(frame_stream[taken_order[i]]);
    end
    for (int i = 1; i + 4 <= 25; i += 4) begin
      seen = 4'd0;
      for (int j = 0; j < 4; j++) begin
        seen[streams[i + j]] = 1'b1;
      end
      if (seen != 4'b1111) begin
        error($sformatf("streams not served in turn from take %0d", i));
      end
    end
    expect_register(ADDR_FRAMES_TAKEN, 32'hFFFF_FFFF, 32'd32, "frames taken");
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd0, "late drops");
  endtask

  // One lane fills its 32 descriptors while the packer is stalled, drains,
  // and repeats until the queue pointers have wrapped twice.
  task automatic case_full_queue();
    int expected [$];
    start("full descriptor queue and pointer wrap");
    for (int round = 0; round < 4; round++) begin
      pack_stall = 1'b1;
      for (int n = 0; n < 40; n++) begin
        expected.push_back(send(2, 40 * round + n, 1'b1, 2 + $urandom_range(20), 0));
      end
      repeat (600) @(posedge clk);
      if (release_queue[2].size() != MAX_OUTSTANDING) begin
        error($sformatf("%0d descriptors taken by the hub, expected %0d", release_queue[2].size(), MAX_OUTSTANDING));
      end
      pack_stall = 1'b0;
      wait_quiet(20000);
    end
    if (queue_writes[2] < 128) begin
      error($sformatf("%0d queue writes of lane 2, too few to wrap its pointers twice", queue_writes[2]));
    end
    expect_order(expected, "lane 2");
  endtask

  // Bonded lanes with skew, varying counter steps and a wrap at 2**22.
  task automatic case_bonded_order(input int wrap_start);
    int group [$];
    int other [$];
    int counter;
    int lane;
    int skew [3] = '{0, 300, 150};
    start("bonded order with skew and wrap");
    write_register(ADDR_MERGE_TIMEOUT, 32'd3000);
    write_register(ADDR_BOND_MASK, 32'h7);
    counter = wrap_start;
    for (int n = 0; n < 60; n++) begin
      counter = (counter + 1 + $urandom_range(399)) & 32'h3F_FFFF;
      lane = $urandom_range(2);
      group.push_back(send(lane, counter, 1'b1, 2 + $urandom_range(40), cycle + 100 + 40 * n + skew[lane]));
    end
    for (int n = 0; n < 10; n++) begin
      other.push_back(send(3, int'($urandom), 1'b1, 2 + $urandom_range(40), cycle + 200 * n));
    end
    wait_quiet(50000);
    expect_order(group, "bonded group");
    expect_order(other, "lane 3");
    foreach (group[i]) begin
      if (frame_end_cycle[group[i]] - frame_fetch_cycle[group[i]] != frame_words[group[i]] - 1) begin
        error($sformatf("frame %0d of %0d words read in %0d cycles", group[i], frame_words[group[i]],
                        frame_end_cycle[group[i]] - frame_fetch_cycle[group[i]] + 1));
      end
    end
    foreach (group[i]) begin
      expect_taken(group[i], 0, "bonded");
    end
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd0, "late drops");
    expect_register(ADDR_GROUP_STATUS, 32'h007F_FFFF, {9'd1, 22'(frame_counter[group[59]])}, "last counter");
  endtask

  // A head not after the last counter, or without a counter, is dropped
  // without being read, counted and released in order.
  task automatic case_late_drop();
    int a, b, c, d, e, f, g;
    int expected [$];
    start("late drop");
    write_register(ADDR_MERGE_TIMEOUT, 32'd100);
    write_register(ADDR_BOND_MASK, 32'h3);
    a = send(0, 1000, 1'b1, 10, cycle);
    b = send(1, 1100, 1'b1, 10, cycle);
    c = send(0, 1050, 1'b1, 10, cycle + 400);
    d = send(1, 0, 1'b0, 8, cycle + 400);
    e = send(0, 1200, 1'b1, 10, cycle + 600);
    f = send(1, 1300, 1'b1, 10, cycle + 600);
    g = send(0, 1300, 1'b1, 10, cycle + 900);
    wait_quiet(5000);
    expected = '{a, b, e, f};
    expect_order(expected, "late drop");
    expect_dropped(c, "counter before last");
    expect_dropped(d, "no counter");
    expect_dropped(g, "counter equal to last");
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd3, "late drops");
  endtask

  // The group waits for a locked lane without a head until the oldest head
  // has waited MERGE_TIMEOUT cycles, and never waits for an unlocked lane.
  task automatic case_timeout();
    int a, b, c, d;
    int waited;
    start("time-out");
    write_register(ADDR_MERGE_TIMEOUT, 32'd500);
    write_register(ADDR_BOND_MASK, 32'h7);
    a = send(0, 10, 1'b1, 5, cycle);
    b = send(1, 20, 1'b1, 5, cycle + 50);
    wait_quiet(5000);
    waited = frame_fetch_cycle[a] - frame_described_cycle[a];
    if ((waited < 500) || (waited > 520)) begin
      error($sformatf("first frame read %0d cycles after its descriptor, expected 500 to 520", waited));
    end
    lane_locked = 4'b1011;
    repeat (5) @(posedge clk);
    c = send(0, 30, 1'b1, 5, cycle);
    d = send(1, 40, 1'b1, 5, cycle);
    wait_quiet(5000);
    waited = frame_fetch_cycle[c] - frame_described_cycle[c];
    if (waited > 20) begin
      error($sformatf("group waited %0d cycles for an unlocked lane", waited));
    end
    expect_taken(d, 0, "unlocked lane not waited for");
  endtask

  // A head takes MERGE_TIMEOUT when it becomes the head, so a write while it
  // waits applies only to the heads after it.
  task automatic case_timeout_write();
    int a, b;
    int waited;
    start("time-out written while a head waits");
    write_register(ADDR_MERGE_TIMEOUT, 32'd500);
    write_register(ADDR_BOND_MASK, 32'h7);
    a = send(0, 10, 1'b1, 5, cycle);
    repeat (200) @(posedge clk);
    write_register(ADDR_MERGE_TIMEOUT, 32'd2000);
    wait_quiet(5000);
    waited = frame_fetch_cycle[a] - frame_described_cycle[a];
    if ((waited < 500) || (waited > 520)) begin
      error($sformatf("waiting head read %0d cycles after its descriptor, expected 500 to 520", waited));
    end
    b = send(0, 20, 1'b1, 5, cycle);
    wait_quiet(5000);
    waited = frame_fetch_cycle[b] - frame_described_cycle[b];
    if ((waited < 2000) || (waited > 2020)) begin
      error($sformatf("later head read %0d cycles after its descriptor, expected 2000 to 2020", waited));
    end
  endtask

  // After the time-out the group still waits for a head that is being
  // refilled from the table, because it may hold the smallest counter.
  task automatic case_timeout_refill();
    int x, y1, y2, y3;
    int expected [$];
    start("time-out with a refill");
    write_register(ADDR_MERGE_TIMEOUT, 32'd300);
    write_register(ADDR_BOND_MASK, 32'h7);
    x = send(0, 400, 1'b1, 6, cycle);
    y1 = send(1, 100, 1'b1, 6, cycle + 20);
    y2 = send(1, 200, 1'b1, 6, cycle + 20);
    y3 = send(1, 300, 1'b1, 6, cycle + 20);
    wait_quiet(5000);
    expected = '{y1, y2, y3, x};
    expect_order(expected, "time-out with a refill");
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd0, "late drops");
  endtask

  // Frames queued before every bonded lane lost lock, and those that reach
  // the hub before their lane locks again, are dropped as late. The last
  // counter is void, and nothing is taken until a lane locks again.
  task automatic case_lock_loss();
    int a, b, c, d, e, f, g, h, i, j;
    int expected [$];
    start("lock loss");
    write_register(ADDR_MERGE_TIMEOUT, 32'd200);
    write_register(ADDR_BOND_MASK, 32'h3);
    a = send(0, 5000, 1'b1, 10, cycle);
    b = send(1, 5100, 1'b1, 10, cycle);
    repeat (400) @(posedge clk);
    pack_stall = 1'b1;
    c = send(0, 5200, 1'b1, 30, cycle);
    d = send(1, 5300, 1'b1, 10, cycle);
    e = send(0, 5400, 1'b1, 10, cycle);
    h = send(1, 5500, 1'b1, 10, cycle);
    repeat (100) @(posedge clk);
    lane_locked = 4'b1100;
    repeat (10) @(posedge clk);
    expect_register(ADDR_GROUP_STATUS, 32'h0F40_0000, 32'h0C00_0000, "void after lock loss");
    pack_stall = 1'b0;
    f = send(0, 100, 1'b1, 10, cycle);
    g = send(1, 200, 1'b1, 10, cycle);
    repeat (400) @(posedge clk);
    if (frame_taken[f] || frame_taken[g]) begin
      error("frame taken while no bonded lane is locked");
    end
    lane_locked = 4'b1111;
    repeat (20) @(posedge clk);
    i = send(0, 300, 1'b1, 10, cycle);
    j = send(1, 400, 1'b1, 10, cycle);
    wait_quiet(5000);
    // The fetch unit holds c and the merge has already taken d.
    expected = '{a, b, c, d, i, j};
    expect_order(expected, "lock loss");
    expect_dropped(e, "queued before lock loss");
    expect_dropped(h, "queued before lock loss");
    expect_dropped(f, "arrived during the outage");
    expect_dropped(g, "arrived during the outage");
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd4, "late drops");
    expect_register(ADDR_GROUP_STATUS, 32'h007F_FFFF, {9'd1, 22'd400}, "last counter after relock");
  endtask

  // Bonding mask change in traffic: lane 0 leaves the group and lane 2 joins.
  task automatic case_mask_change();
    int counter;
    int lane;
    int change_cycle;
    int id;
    int ids [$];
    bit moved [4];
    int zero_flushes;
    int two_flushes;
    start("mask change in traffic");
    write_register(ADDR_MERGE_TIMEOUT, 32'd300);
    write_register(ADDR_BOND_MASK, 32'h3);
    counter = 1000;
    for (int n = 0; n < 80; n++) begin
      counter += 1 + $urandom_range(200);
      lane = $urandom_range(3);
      ids.push_back(send(lane, counter, 1'b1, 2 + $urandom_range(60), cycle + 30 * n));
    end
    repeat (1200) @(posedge clk);
    flush_ids.delete();
    change_cycle = cycle;
    write_register(ADDR_BOND_MASK, 32'h6);
    expect_register(ADDR_GROUP_STATUS, 32'h0040_0000, 32'h0, "void after mask write");
    wait_quiet(50000);
    moved = '{default: 1'b0};
    foreach (ids[i]) begin
      id = ids[i];
      lane = frame_lane[id];
      if (!frame_taken[id]) begin
        continue;
      end
      case (lane)
        0: if (frame_stream[id] != 0) error($sformatf("lane 0 frame %0d on stream %0d", id, frame_stream[id]));
        1: begin
          if ((frame_stream[id] == 1) && !moved[1]) moved[1] = 1'b1;
          if ((frame_stream[id] != 1) && ((frame_stream[id] != 0) || moved[1])) error($sformatf("lane 1 frame %0d on stream %0d", id, frame_stream[id]));
        end
        2: begin
          if ((frame_stream[id] == 1) && !moved[2]) moved[2] = 1'b1;
          if ((frame_stream[id] != 1) && ((frame_stream[id] != 2) || moved[2])) error($sformatf("lane 2 frame %0d on stream %0d", id, frame_stream[id]));
        end
        default: if (frame_stream[id] != 3) error($sformatf("lane 3 frame %0d on stream %0d", id, frame_stream[id]));
      endcase
      if ((frame_fetch_cycle[id] > change_cycle + 200) && (lane != 3) && (frame_stream[id] != ((lane == 0) ? 0 : 1))) begin
        error($sformatf("frame %0d of lane %0d read long after the change on stream %0d", id, lane, frame_stream[id]));
      end
    end
    zero_flushes = 0;
    two_flushes = 0;
    foreach (flush_ids[i]) begin
      if (flush_ids[i] == 0) zero_flushes++;
      else if (flush_ids[i] == 2) two_flushes++;
      else error($sformatf("stream %0d flushed", flush_ids[i]));
    end
    if ((zero_flushes != 1) || (two_flushes != 1)) begin
      error($sformatf("flushes of streams 0 and 2: %0d and %0d, expected one each", zero_flushes, two_flushes));
    end
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd0, "late drops");
  endtask

  // The last counter is void after MERGE_GAP cycles without a take.
  task automatic case_merge_gap();
    int a, b, c;
    start("merge gap");
    write_register(ADDR_MERGE_GAP, 32'd300);
    write_register(ADDR_MERGE_TIMEOUT, 32'd50);
    write_register(ADDR_BOND_MASK, 32'h3);
    a = send(0, 1000, 1'b1, 5, cycle);
    repeat (150) @(posedge clk);
    expect_register(ADDR_GROUP_STATUS, 32'h007F_FFFF, {9'd1, 22'd1000}, "last counter set");
    repeat (250) @(posedge clk);
    expect_register(ADDR_GROUP_STATUS, 32'h0040_0000, 32'h0, "void after the gap");
    b = send(1, 500, 1'b1, 5, cycle);
    c = send(0, 400, 1'b1, 5, cycle + 150);
    wait_quiet(5000);
    expect_taken(a, 0, "merge gap");
    expect_taken(b, 0, "counter before a void last");
    expect_dropped(c, "late after the new last");
  endtask

  // GAP LOG
  // last_counter_valid, which GROUP_STATUS shows as bit 22, and merge_gap as
  // they stand in each cycle
  bit gap_logging = 1'b0;
  bit gap_valid_log [int];
  int gap_value_log [int];

  always @(negedge clk) begin
    if (rst_n && gap_logging) begin
      gap_valid_log[cycle] = last_counter_valid;
      gap_value_log[cycle] = int'(merge_gap);
    end
  end

  task automatic wait_negedge_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // A write that write_register starts at the falling edge of cycle n - 2
  // lands in cycle n.
  task automatic write_gap_in(input int landing, input int value);
    @(negedge clk);
    if (cycle > landing - 2) begin
      error($sformatf("MERGE_GAP write for cycle %0d asked in cycle %0d", landing, cycle));
    end
    wait_negedge_cycle(landing - 2);
    write_register(ADDR_MERGE_GAP, 32'(value));
  endtask

  // MERGE_GAP acts with its present value while a gap runs. Cycle 0 of the
  // gap is the first with the last counter valid, and the counter goes void
  // at the end of the first cycle k with k >= MERGE_GAP. A value written at
  // or below the cycles passed therefore voids it in the cycle it lands in.
  task automatic case_merge_gap_write();
    int gap_before [6] = '{0, 300, 1000000, 1000000, 1000000, 200};
    int gap_after [6] = '{-1, -1, 120, 150, 250, 600};      // -1: no write
    int write_cycle [6] = '{0, 0, 200, 150, 100, 100};
    int last_valid [6] = '{0, 300, 200, 150, 250, 600};
    string label;
    int a;
    int waited;
    int gap_start;
    int first_void;
    for (int i = 0; i < 6; i++) begin
      if (gap_after[i] < 0) begin
        label = $sformatf("merge gap of %0d", gap_before[i]);
      end else begin
        label = $sformatf("merge gap of %0d written as %0d in cycle %0d", gap_before[i], gap_after[i], write_cycle[i]);
      end
      start(label);
      write_register(ADDR_MERGE_GAP, 32'(gap_before[i]));
      write_register(ADDR_MERGE_TIMEOUT, 32'd50);
      write_register(ADDR_BOND_MASK, 32'h3);
      gap_valid_log.delete();
      gap_value_log.delete();
      gap_logging = 1'b1;
      a = send(0, 1000, 1'b1, 5, cycle);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!last_counter_valid && (waited < 1000));
      if (!last_counter_valid) begin
        error($sformatf("%s: the group took no frame", label));
      end
      gap_start = cycle;
      if (gap_after[i] >= 0) begin
        write_gap_in(gap_start + write_cycle[i], gap_after[i]);
      end
      wait_negedge_cycle(gap_start + last_valid[i] + 21);
      gap_logging = 1'b0;

      // the write's own cycle
      if ((gap_after[i] >= 0) && ((gap_value_log[gap_start + write_cycle[i] - 1] != gap_before[i])
                                  || (gap_value_log[gap_start + write_cycle[i]] != gap_after[i]))) begin
        error($sformatf("%s: write not seen first in cycle %0d of the gap", label, write_cycle[i]));
      end

      // bit 22 in every cycle of the gap
      first_void = -1;
      for (int c = gap_start; (c <= gap_start + last_valid[i] + 20) && (first_void < 0); c++) begin
        if (!gap_valid_log[c]) begin
          first_void = c - gap_start;
        end
      end
      if (first_void < 0) begin
        error($sformatf("%s: last counter still valid in cycle %0d of the gap, expected void from cycle %0d",
                        label, last_valid[i] + 20, last_valid[i] + 1));
      end else if (first_void != last_valid[i] + 1) begin
        error($sformatf("%s: last counter void from cycle %0d of the gap, expected %0d", label, first_void,
                        last_valid[i] + 1));
      end
      expect_register(ADDR_GROUP_STATUS, 32'h0040_0000, 32'h0, {label, ", after the gap"});
      wait_quiet(5000);
      expect_taken(a, 0, label);
    end
  endtask

  // A reset in mid-traffic empties the tables, and a descriptor offered in
  // the first cycle after the reset ends is taken.
  task automatic case_reset();
    int a;
    int release_cycle;
    int expected [$];
    start("reset in traffic");
    for (int n = 0; n < 40; n++) begin
      void'(send(n % 4, n, 1'b1, 2 + $urandom_range(60), cycle + 10 * n));
    end
    repeat (250) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if ((dsc_ready != 4'd0) || (rel_valid != 4'd0) || (qrd_req != 4'd0) || fw_valid || cmd_valid) begin
      error("port active in reset");
    end
    lane_reset();
    repeat (3) @(posedge clk);
    if ((dsc_ready != 4'd0) || (rel_valid != 4'd0) || (qrd_req != 4'd0)) begin
      error("port active in reset");
    end
    a = send(1, 77, 1'b1, 9, 0);
    expected.push_back(a);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    expect_register(ADDR_GROUP_STATUS, 32'h0040_0000, 32'h0, "void after reset");
    wait_quiet(5000);
    expect_order(expected, "after reset");
    if (frame_described_cycle[a] > release_cycle + 2) begin
      error("first descriptor after reset not taken at once");
    end
    expect_register(ADDR_FRAMES_TAKEN, 32'hFFFF_FFFF, 32'd1, "frames taken after reset");
  endtask

  task automatic set_locked(input logic [3:0] lanes);
    @(negedge clk);
    lane_locked = lanes;
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // Four lanes send one- and two-word frames back to back while the packer
  // asks for the port in every cycle. The packer drains slowly, so the heads
  // stay full and descriptors go through the queues. Each lane sees
  // dsc_ready a cycle late and shows every descriptor once more after its
  // hand-off.
  task automatic case_port_contention();
    int expected [4][$];
    start("descriptor port contention");
    region_rate = 100;
    pack_rate = 30;
    echo_enable = 1'b1;
    longest_refill_wait = 0;
    longest_write_wait = 0;
    longest_ready_low = 0;
    for (int n = 0; n < 60; n++) begin
      for (int k = 0; k < 4; k++) begin
        expected[k].push_back(send(k, int'($urandom), 1'b1, 1 + $urandom_range(1), 0));
      end
    end
    repeat (2000) @(posedge clk);
    pack_rate = 100;
    wait_quiet(20000);
    for (int k = 0; k < 4; k++) begin
      expect_order(expected[k], $sformatf("lane %0d", k));
    end
    $display("  longest waits: refill %0d, write %0d, dsc_ready low %0d cycles, %0d region reads",
             longest_refill_wait, longest_write_wait, longest_ready_low, region_reads);
  endtask

  // The only locked bonded lane loses lock while the descriptor of its last
  // decoded frame is on its way, handed off from 4 cycles before to 4 cycles
  // after the group's first cycle without a locked lane.
  task automatic case_stale_arrival();
    int a, b, c, d;
    int expected [$];
    int ready_cycle;
    for (int offset = -4; offset <= 4; offset++) begin
      start($sformatf("stale arrival, lock lost %0d cycles after the descriptor is offered", offset));
      write_register(ADDR_MERGE_TIMEOUT, 32'd200);
      write_register(ADDR_BOND_MASK, 32'h3);
      a = send(0, 1000, 1'b1, 8, cycle);
      repeat (400) @(posedge clk);
      ready_cycle = cycle + 20;
      b = send(0, 2000, 1'b1, 8, ready_cycle);
      wait_cycle(ready_cycle + offset);
      set_locked(4'b1100);
      repeat (300) @(posedge clk);
      if (frame_taken[b]) begin
        error("frame taken while no bonded lane is locked");
      end
      set_locked(4'b1101);
      repeat (20) @(posedge clk);
      c = send(0, 500, 1'b1, 8, cycle);
      d = send(0, 600, 1'b1, 8, cycle);
      wait_quiet(5000);
      expected = '{a, c, d};
      expect_order(expected, "stale arrival");
      expect_dropped(b, "forwarded before the outage");
      expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd1, "late drops");
      expect_register(ADDR_GROUP_STATUS, 32'h007F_FFFF, {9'd1, 22'd600}, "last counter after relock");
    end
  endtask

  // A bonded lane relocks with two stale descriptors while the fetch unit
  // holds the merge off. The first is dropped, and every bonded lane loses
  // lock again while the second is refilled.
  task automatic case_stale_refill();
    int x1, x2, y, z, u1, u2;
    int expected [$];
    refill_at_loss = 0;
    for (int offset = 0; offset < 6; offset++) begin
      start($sformatf("stale refill, lock lost %0d cycles after the drop", offset));
      region_enable = 1'b0;
      write_register(ADDR_MERGE_TIMEOUT, 32'd5000);
      write_register(ADDR_BOND_MASK, 32'h3);
      pack_stall = 1'b1;
      u1 = send(3, 1, 1'b1, 12, cycle);
      u2 = send(3, 2, 1'b1, 6, cycle);
      x1 = send(0, 100, 1'b1, 6, cycle + 20);
      x2 = send(0, 200, 1'b1, 6, cycle + 20);
      repeat (100) @(posedge clk);
      set_locked(4'b1100);
      repeat (50) @(posedge clk);
      set_locked(4'b1101);
      repeat (20) @(posedge clk);
      pack_stall = 1'b0;
      while (!(cmd_valid && cmd_drop)) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      set_locked(4'b1100);
      repeat (100) @(posedge clk);
      set_locked(4'b1101);
      repeat (20) @(posedge clk);
      y = send(0, 50, 1'b1, 6, cycle);
      z = send(0, 60, 1'b1, 6, cycle);
      wait_quiet(5000);
      expected = '{u1, u2};
      expect_order(expected, "lane 3");
      expected = '{y, z};
      expect_order(expected, "stale refill");
      expect_dropped(x1, "stale head");
      expect_dropped(x2, "stale refill");
      expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd2, "late drops");
    end
    if (refill_at_loss == 0) begin
      error("no lock loss met a refill in flight");
    end
  endtask

  // A BOND_MASK write moves the group to lanes 1 and 2, neither of them
  // locked, so the new group starts in an outage. Lane 1 has a group head
  // and lane 2 a head of its own stream; both are dropped.
  task automatic case_mask_outage();
    int a, b, c1, c2, c3, d, e;
    int expected [$];
    start("outage on a mask change");
    write_register(ADDR_MERGE_TIMEOUT, 32'd20000);
    write_register(ADDR_BOND_MASK, 32'h3);
    set_locked(4'b1001);
    a = send(0, 100, 1'b1, 6, cycle);
    repeat (100) @(posedge clk);
    pack_stall = 1'b1;
    c1 = send(2, 7, 1'b1, 12, cycle);
    c2 = send(2, 8, 1'b1, 6, cycle);
    c3 = send(2, 160, 1'b1, 6, cycle);
    b = send(1, 150, 1'b1, 6, cycle);
    repeat (200) @(posedge clk);
    write_register(ADDR_BOND_MASK, 32'h6);
    pack_stall = 1'b0;
    repeat (300) @(posedge clk);
    if (frame_taken[b] || frame_taken[c3]) begin
      error("frame taken while no bonded lane is locked");
    end
    set_locked(4'b1111);
    write_register(ADDR_MERGE_TIMEOUT, 32'd100);
    d = send(1, 500, 1'b1, 6, cycle);
    e = send(2, 600, 1'b1, 6, cycle + 30);
    wait_quiet(5000);
    expect_taken(a, 0, "before the change");
    expect_taken(c1, 2, "before the change");
    expect_taken(c2, 2, "before the change");
    expect_dropped(b, "group head at the change");
    expect_dropped(c3, "joining lane's head at the change");
    expect_taken(d, 1, "after relock");
    expect_taken(e, 1, "after relock");
    expected = '{d, e};
    expect_order(expected, "after relock");
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd2, "late drops");
  endtask

  // Lane 2 joins the group while no bonded lane is locked, with a frame of
  // its own stream still queued, so that frame is dropped. It then locks,
  // leaves the group with a stale frame queued, which goes out on its own
  // stream, and joins again.
  task automatic case_mask_rejoin();
    int x1, x2, x3, w1, w2, w3, y0, y2, v0, v2, u1, u2;
    int expected [$];
    start("lane joining during an outage");
    write_register(ADDR_MERGE_TIMEOUT, 32'd20000);
    write_register(ADDR_BOND_MASK, 32'h3);
    pack_stall = 1'b1;
    x1 = send(2, 700, 1'b1, 12, cycle);
    x2 = send(2, 710, 1'b1, 6, cycle);
    x3 = send(2, 720, 1'b1, 6, cycle);
    repeat (100) @(posedge clk);
    set_locked(4'b1000);
    repeat (20) @(posedge clk);
    write_register(ADDR_BOND_MASK, 32'h7);
    pack_stall = 1'b0;
    repeat (300) @(posedge clk);
    if (frame_taken[x3]) begin
      error("frame taken while no bonded lane is locked");
    end
    set_locked(4'b1111);
    write_register(ADDR_MERGE_TIMEOUT, 32'd100);
    y0 = send(0, 900, 1'b1, 6, cycle);
    y2 = send(2, 950, 1'b1, 6, cycle + 30);
    wait_quiet(5000);
    expect_taken(x1, 2, "before the join");
    expect_taken(x2, 2, "before the join");
    expect_dropped(x3, "queued when its lane joined");
    expected = '{y0, y2};
    expect_order(expected, "after relock");
    expect_taken(y2, 0, "after relock");

    // Lane 3 holds the fetch unit, so lane 2's frames stay queued and stale
    // through the outage until lane 2 leaves the group.
    pack_stall = 1'b1;
    u1 = send(3, 1, 1'b1, 12, cycle);
    u2 = send(3, 2, 1'b1, 6, cycle);
    repeat (50) @(posedge clk);
    w1 = send(2, 1000, 1'b1, 6, cycle);
    w2 = send(2, 1010, 1'b1, 6, cycle);
    w3 = send(2, 1020, 1'b1, 6, cycle);
    repeat (50) @(posedge clk);
    set_locked(4'b1000);
    repeat (20) @(posedge clk);
    write_register(ADDR_BOND_MASK, 32'h3);
    pack_stall = 1'b0;
    repeat (300) @(posedge clk);
    set_locked(4'b1111);
    repeat (20) @(posedge clk);
    write_register(ADDR_BOND_MASK, 32'h7);
    repeat (50) @(posedge clk);
    v0 = send(0, 1100, 1'b1, 6, cycle);
    v2 = send(2, 1200, 1'b1, 6, cycle + 30);
    wait_quiet(5000);
    expect_taken(w1, 2, "queued when its lane left");
    expect_taken(w2, 2, "queued when its lane left");
    expect_taken(w3, 2, "queued when its lane left");
    expected = '{v0, v2};
    expect_order(expected, "after rejoin");
    expect_taken(v2, 0, "after rejoin");
    expect_register(ADDR_LATE_DROPS, 32'hFFFF_FFFF, 32'd1, "late drops");
  endtask

  task automatic run_cases();
    case_unbonded();
    case_full_queue();
    case_bonded_order(32'h3F_F000);
    case_late_drop();
    case_timeout();
    case_timeout_write();
    case_timeout_refill();
    case_lock_loss();
    case_mask_change();
    case_merge_gap();
    case_merge_gap_write();
    case_reset();
    case_port_contention();
    case_stale_arrival();
    case_stale_refill();
    case_mask_outage();
    case_mask_rejoin();
  endtask

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    lane_locked = 4'b1111;
    run_cases();
    if (errors == 0) begin
      $display("PASS hub_tb");
    end else begin
      $display("FAIL hub_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL hub_tb: watchdog");
    $finish;
  end

endmodule
