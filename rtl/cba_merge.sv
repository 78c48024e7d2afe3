// Chooses the next frame of each stream and serves the streams in turn.
module cba_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       lane_locked,

  input  logic [3:0]       bond_mask,
  input  logic             bond_mask_write,
  input  logic [19:0]      merge_timeout,
  input  logic [23:0]      merge_gap,

  output logic [3:0]       head_valid,
  input  logic [3:0]       head_load,
  input  logic [3:0][21:0] head_counter,
  input  logic [3:0]       head_has_counter,
  input  logic [3:0][9:0]  head_words,
  input  logic [3:0][5:0]  queued,
  input  logic [3:0]       dsc_taken,

  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [1:0]       cmd_lane,
  output logic             cmd_drop,
  output logic [9:0]       cmd_words,
  output logic [1:0]       cmd_stream,
  input  logic             fetch_idle,

  output logic             stream_flush,
  output logic [1:0]       stream_flush_id,
  output logic             late_drop_event,
  output logic [21:0]      last_counter,
  output logic             last_counter_valid,
  output logic [3:0]       locked_lanes
);

  // Lanes of stream number s when the bonded lanes are members.
  function automatic logic [3:0] stream_lanes(input logic [3:0] members, input int s);
    logic [3:0] lowest;
    lowest = members & (~members + 4'd1);
    if (!members[s]) begin
      return 4'(1 << s);
    end else if (lowest[s]) begin
      return members;
    end else begin
      return 4'd0;
    end
  endfunction

  function automatic logic [1:0] lowest_lane(input logic [3:0] lanes);
    logic [1:0] lane;
    lane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (lanes[k]) begin
        lane = 2'(k);
      end
    end
    return lane;
  endfunction

  // LOCK PORT REGISTERS
  logic [3:0] locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
    end else begin
      locked <= lane_locked;
    end
  end

  assign locked_lanes = locked;

  // HEADS
  logic [3:0][21:0] counter;
  logic [3:0]       has_counter;
  logic [3:0][9:0]  words;
  logic [3:0][19:0] wait_left;
  logic [3:0]       expired;
  logic [3:0]       gated_head_clk;
  logic [3:0]       pop;

  for (genvar k = 0; k < 4; k++) begin : g_head
    cba_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load[k]),
      .test_enable (test_enable),
      .gated_clk   (gated_head_clk[k])
    );

    logic [32:0] entry;

    always_ff @(posedge gated_head_clk[k]) begin
      entry <= {head_has_counter[k], head_counter[k], head_words[k]};
    end

    assign {has_counter[k], counter[k], words[k]} = entry;

    // The wait counter starts when the head is loaded and stops at zero.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        wait_left[k] <= '0;
      end else begin
        if (head_load[k]) begin
          head_valid[k] <= 1'b1;
          wait_left[k] <= merge_timeout;
        end else begin
          if (pop[k]) begin
            head_valid[k] <= 1'b0;
          end
          if (wait_left[k] != 20'd0) begin
            wait_left[k] <= wait_left[k] - 20'd1;
          end
        end
      end
    end

    assign expired[k] = head_valid[k] && (wait_left[k] == 20'd0);
  end

  // MEMBERSHIP
  logic [3:0] member;
  logic [3:0] target;
  logic       change_pending;
  logic       apply;
  logic [3:0] flush_pending;
  logic [3:0] flush_set;
  logic [1:0] group_stream;

  logic [2:0] bond_count;

  assign bond_count = 3'(bond_mask[0]) + 3'(bond_mask[1]) + 3'(bond_mask[2]) + 3'(bond_mask[3]);
  assign target = ((bond_count == 3'd2) || (bond_count == 3'd3)) ? bond_mask : 4'd0;

  assign change_pending = member != target;
  assign group_stream = lowest_lane(member);

  // A stream ends when its number no longer names the same lanes.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flush_set[s] = (stream_lanes(member, s) != stream_lanes(target, s)) && (stream_lanes(member, s) != 4'd0);
    end
  end

  // Lanes move only while nothing is in the fetch unit or the packer's input
  // FIFO, so every lane is at a frame boundary and the flush follows the last
  // word of the old stream.
  assign apply = change_pending && fetch_idle && !cmd_valid && (flush_pending == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
      flush_pending <= '0;
      stream_flush <= 1'b0;
      stream_flush_id <= 2'd0;
    end else begin
      stream_flush <= 1'b0;
      if (apply) begin
        member <= target;
        flush_pending <= flush_set;
      end else if (flush_pending != 4'd0) begin
        stream_flush <= 1'b1;
        stream_flush_id <= lowest_lane(flush_pending);
        flush_pending[lowest_lane(flush_pending)] <= 1'b0;
      end
    end
  end

  // COUNTER COMPARE
  // The pairwise order and the late flags are registered from the heads and
  // the last counter. A decision waits one cycle after either changes.
  logic [3:0][3:0] earlier;      // earlier[i][j]: counter j is after counter i
  logic [3:0]      late;
  logic [21:0]     last;
  logic            last_valid;
  logic            changed;
  logic            settled;

  logic [3:0][3:0][21:0] difference;   // counter j less counter i, for i below j
  logic [3:0][21:0]      distance;     // counter k less the last counter

  always_comb begin
    difference = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        difference[i][j] = counter[j] - counter[i];
      end
      distance[i] = counter[i] - last;
    end
  end

  // One difference gives both directions: j is after i below half the range,
  // and i is after j above it, with exactly half the range in neither.
  always_ff @(posedge clk) begin
    earlier <= '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        earlier[i][j] <= (difference[i][j] != 22'd0) && !difference[i][j][21];
        earlier[j][i] <= difference[i][j][21] && (difference[i][j][20:0] != 21'd0);
      end
      late[i] <= last_valid && ((distance[i] == 22'd0) || distance[i][21]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= !changed;
    end
  end

  // GROUP STATE
  logic [3:0][5:0] stale;
  logic [3:0]      stale_left;
  logic [3:0]      outage;       // member lanes not locked since the group last had none locked
  logic [3:0]      enter;
  logic [3:0]      bad;
  logic [3:0]      good;
  logic [3:0]      winner;
  logic            group_locked;
  logic            group_drop;
  logic            group_take;
  logic [1:0]      drop_lane;
  logic [1:0]      take_lane;

  logic [3:0]      held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stale_left[k] = stale[k] != 6'd0;
      held[k] = queued[k] != 6'd0;
    end
  end

  assign group_locked = |(member & locked);
  assign enter = member & ~outage & {4{!group_locked}};

  // The smallest counter wins, and the lower lane wins a tie. If the heads
  // span half the range there may be no smallest one, and the lowest lane is
  // taken. A member whose next descriptor is still on its way to the head
  // register is waited for even after the time-out, because that descriptor
  // may hold the smallest counter.
  always_comb begin
    bad = member & head_valid & (stale_left | ~has_counter | late);
    good = member & head_valid & ~bad;
    for (int i = 0; i < 4; i++) begin
      winner[i] = good[i];
      for (int j = 0; j < 4; j++) begin
        if ((j < i) && good[j] && !earlier[i][j]) begin
          winner[i] = 1'b0;
        end
        if ((j > i) && good[j] && earlier[j][i]) begin
          winner[i] = 1'b0;
        end
      end
    end
    drop_lane = lowest_lane(bad);
    take_lane = (winner != 4'd0) ? lowest_lane(winner) : lowest_lane(good);
    group_drop = bad != 4'd0;
    group_take = !group_drop && (good != 4'd0) && group_locked && !(|(member & stale_left))
              && ((member & ~head_valid & held) == 4'd0)
              && (((member & locked & ~head_valid) == 4'd0) || (|(member & expired)));
  end

  // STREAM CHOICE
  logic [3:0] stream_ready;
  logic [1:0] served;
  logic       decide;
  logic [1:0] choice;
  logic       choice_found;
  logic [1:0] chosen_lane;
  logic       chosen_drop;
  logic       chosen_group;
  logic       issue;
  logic       take_group;
  logic       gap_void;
  logic       void_now;
  logic [23:0] since_take;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (!member[s]) begin
        stream_ready[s] = head_valid[s];
      end else if (group_stream == 2'(s)) begin
        stream_ready[s] = group_drop || group_take;
      end else begin
        stream_ready[s] = 1'b0;
      end
    end
  end

  always_comb begin
    choice = 2'd0;
    choice_found = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (stream_ready[2'(served + 2'(step))]) begin
        choice = served + 2'(step);
        choice_found = 1'b1;
      end
    end
    chosen_group = member[choice];
    chosen_drop = chosen_group && group_drop;
    if (!chosen_group) begin
      chosen_lane = choice;
    end else if (group_drop) begin
      chosen_lane = drop_lane;
    end else begin
      chosen_lane = take_lane;
    end
  end

  assign decide = settled && !cmd_valid && !change_pending && (flush_pending == 4'd0);
  assign issue = decide && choice_found;
  assign take_group = issue && chosen_group && !chosen_drop;

  always_comb begin
    pop = '0;
    if (issue) begin
      pop[chosen_lane] = 1'b1;
    end
  end

  // COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_lane <= 2'd0;
      cmd_drop <= 1'b0;
      cmd_words <= '0;
      cmd_stream <= 2'd0;
      served <= 2'd3;
      late_drop_event <= 1'b0;
    end else begin
      late_drop_event <= issue && chosen_drop;
      if (issue) begin
        cmd_valid <= 1'b1;
        cmd_lane <= chosen_lane;
        cmd_drop <= chosen_drop;
        cmd_words <= words[chosen_lane];
        cmd_stream <= choice;
        served <= choice;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // LAST COUNTER
  // since_take counts the cycles after the group's last take while the last
  // counter is valid. The last counter is void once that count reaches the
  // present value of MERGE_GAP, which also ends the count before it can wrap.
  assign gap_void = last_valid && (since_take >= merge_gap);
  assign void_now = bond_mask_write || (enter != 4'd0) || apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      last_valid <= 1'b0;
      since_take <= '0;
    end else begin
      if (void_now) begin
        last_valid <= 1'b0;
      end else if (take_group) begin
        last <= counter[chosen_lane];
        last_valid <= 1'b1;
      end else if (gap_void) begin
        last_valid <= 1'b0;
      end
      if (take_group) begin
        since_take <= '0;
      end else if (last_valid) begin
        since_take <= since_take + 24'd1;
      end
    end
  end

  assign last_counter = last;
  assign last_counter_valid = last_valid;
  assign changed = (head_load != 4'd0) || issue || void_now || gap_void;

  // OUTAGE AND STALE FRAMES
  // A lane entering an outage counts its descriptors in the hub at the end of
  // the cycle, and every descriptor it hands over until it locks again. That
  // many heads are then dropped as late, because the lane may have forwarded
  // frames before the outage that reach the hub only after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outage <= '0;
      stale <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (apply && !target[k]) begin
          outage[k] <= 1'b0;
          stale[k] <= 6'd0;
        end else if (enter[k]) begin
          outage[k] <= 1'b1;
          stale[k] <= queued[k] + 6'(head_valid[k]) + 6'(dsc_taken[k]) - 6'(pop[k]);
        end else begin
          if (locked[k]) begin
            outage[k] <= 1'b0;
          end
          stale[k] <= stale[k] + 6'(outage[k] && !locked[k] && dsc_taken[k]) - 6'(pop[k] && stale_left[k]);
        end
      end
    end
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rst_n || !issue || head_valid[chosen_lane]);
  assert property (@(posedge clk) !rst_n || ((head_load & head_valid) == 4'd0));
  assert property (@(posedge clk) !rst_n || !take_group || group_locked);
  assert property (@(posedge clk) !rst_n || !take_group || !last_valid || !late[chosen_lane]);
  assert property (@(posedge clk) !rst_n || !stream_flush || fetch_idle);
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) !rst_n || (stale[k] <= queued[k] + 6'(head_valid[k])));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
