`timescale 1ns / 1ps

package cba_tb_env_pkg;
  import cba_tb_pkg::*;

  class LaneSetup;
    // front end
    bit running;
    int phase;                   // rotation in steps of 360/64 degrees
    int noise;                   // standard deviation on I and Q, before rounding
    int amplitude;               // header I and Q
    int idle_percent;
    int lead_in;
    logic [7:0] codes[$];        // frame codes, used in turn
    logic [7:0] lead_codes[$];   // codes used once, before the list
    int code_index;
    int blank_headers;           // next headers sent as data, so no peak is found
    int hidden_headers;          // next headers sent whole but below SYNC_THRESH
    bit erase_pls;               // PLS symbols of the next headers sent as zero
    int faint_amplitude;         // or, when not 0, as faint_code at this amplitude
    logic [7:0] faint_code;
    int pls_amplitude;           // PLS I and Q, 0 for the header amplitude
    bit blank_odd_pls;           // PLS symbols 1, 3 to 63 sent as zero
    int pls_turn;                // PLS symbols turned against the SOF, in steps of 360/64 degrees
    bit drop_next;               // skip one data symbol in the next frame
    bit insert_next;             // one extra data symbol in the next frame
    int verify_hits;
    int lock_misses;

    // decoder
    bit returns;
    int latency;
    int jitter;
    int bubble_percent;
    int lost_percent;
    int bad_header_percent;
    int lose_next;               // frames made and never returned
    int bad_header_next;
    int late_next;               // return copies of old group frames instead of new ones
    int no_counter_next;         // return frames without an ISSY counter to the group
    int dfl_min;
    int dfl_max;
    int pad_max;
    int boundary_percent;        // frames ending on a packet boundary or up to 3 bytes before it
    bit edge_fields;             // frames of 190 and 192 bytes in turn, see make_frame
    int lengths[$];              // data field bytes of the next frames, used once before dfl_min to dfl_max
    int frames_per_forward;
    int burst;                   // frames held back and then sent back to back
    int source;

    function new(int number);
      running = 0;
      phase = 7 * number + 3;
      noise = 120;
      amplitude = AMPLITUDE;
      idle_percent = 0;
      lead_in = 700 + 311 * number;
      codes.push_back(CODE_S2_SHORT);
      code_index = 0;
      blank_headers = 0;
      hidden_headers = 0;
      erase_pls = 0;
      faint_amplitude = 0;
      faint_code = 8'h00;
      pls_amplitude = 0;
      blank_odd_pls = 0;
      pls_turn = 0;
      drop_next = 0;
      insert_next = 0;
      verify_hits = 2;
      lock_misses = 3;
      returns = 1;
      latency = 300 + 200 * number;
      jitter = 50;
      bubble_percent = 5;
      lost_percent = 0;
      bad_header_percent = 0;
      lose_next = 0;
      bad_header_next = 0;
      late_next = 0;
      no_counter_next = 0;
      dfl_min = 600;
      dfl_max = 4000;
      pad_max = 2;
      boundary_percent = 0;
      edge_fields = 0;
      frames_per_forward = 1;
      burst = 0;
      source = number;
    endfunction

    function logic [7:0] next_code();
      logic [7:0] code;
      if (lead_codes.size() > 0) return lead_codes.pop_front();
      code = codes[code_index % codes.size()];
      code_index++;
      return code;
    endfunction
  endclass

  class Env;
    Rng rng;
    string test;
    bit vector_mode;
    bit loose;
    LaneSetup lane[4];
    TsSource source[8];
    TsSource group;
    TsSource plain;              // no ISSY, for group frames without a counter
    logic [3:0] bond_mask;
    BbFrame stream_frames[4][$];
    BbFrame group_history[$];
    BbFrame newest_group;        // newest group frame that a lane will queue
    BbFrame held;                // kept back by the decoder emulators until released
    PackerModel model[4];

    // vector case
    BbFrame vector_frames[4][$];
    logic [75:0] vector_words[4][$];
    logic [7:0] pls_expected[4][$];

    // counts since the last main reset
    int forwarded[4];
    int rx_frames[4];
    int rx_crc_errors[4];
    int late_drops;
    bit newest_valid[4];
    int newest_counter[4];
    bit group_last_valid;
    int group_last_counter;

    // transport sink
    int ready_mode;              // 0 always ready, 1 random, 2 held low
    int ready_low_percent;
    int packets_received[4];
    int error_packets;
    int words_received;
    bit window_armed;            // the next rise of ts_ready opens the window
    int window_start;            // cycle of the first window edge, 0 when no window is set
    int window_words;
    bit burst_open;              // words still taken on every edge since the window opened
    int burst_words;
    int boundary_frames;         // group frames whose last packet ends exactly at the frame's end
    int spanned_frames;          // unbonded frames that hold no packet start

    // loose checking after a bonding mask change
    int loose_last[4][8];
    bit loose_seen[8][int];
    int loose_count[4][8];

    // first-cycle accesses after a main reset
    bit release_access;
    BbFrame inject[4];

    // front end and decoder state seen by the runs
    int position[4];
    int frame_length[4];
    int frames_started[4];
    int predicted_state[4];
    int last_header_code[4];
    int last_valid_length[4];    // FRAME_LEN, from the last valid code decoded
    int decoder_pending[4];
    int symbols_sent[4];         // valid symbols sampled with rst_n high, since the last main reset
    int cycle;

    // vector case
    string case_dir;
    int vector_cycles;

    int errors;
    string first_error;
    bit trace;
    bit strict_start;            // the first frames after a reset must follow the lock prediction
    bit resets_acted;            // both resets have fallen since the synchronizers released
    int corr_terms;

    function new(string name, int seed);
      test = name;
      rng = new(seed);
      vector_mode = 0;
      loose = 0;
      bond_mask = 4'h0;
      newest_group = null;
      held = null;
      for (int k = 0; k < 4; k++) begin
        lane[k] = new(k);
        model[k] = new(k);
        source[k] = new(k, k != 3, 32'(rng.next()), 32'(rng.next()));
        inject[k] = null;
        position[k] = 0;
        frame_length[k] = 0;
        frames_started[k] = 0;
        predicted_state[k] = 0;
        last_header_code[k] = -1;
        last_valid_length[k] = 0;
        decoder_pending[k] = 0;
        symbols_sent[k] = 0;
      end
      for (int k = 4; k < 8; k++) source[k] = new(k, 1, 32'(rng.next()), 32'(rng.next()));
      group = new(7, 1, 32'(rng.next()), 32'(rng.next()));
      plain = new(6, 0, 0, 32'(rng.next()));
      ready_mode = 0;
      ready_low_percent = 0;
      window_armed = 0;
      window_start = 0;
      window_words = 0;
      burst_open = 0;
      burst_words = 0;
      boundary_frames = 0;
      spanned_frames = 0;
      release_access = 0;
      errors = 0;
      first_error = "";
      trace = $test$plusargs("trace");
      strict_start = 0;
      resets_acted = 0;
      corr_terms = 0;
      counts_clear();
    endfunction

    // Up to 8 messages are printed for each source (the text before the first colon).
    int printed[string];

    function void fail(string message);
      string source;
      source = message;
      for (int i = 0; i < message.len(); i++)
        if (message[i] == ":") begin
          source = message.substr(0, i - 1);
          break;
        end
      if (!printed.exists(source)) printed[source] = 0;
      if (printed[source] < 8) $display("ERROR at cycle %0d: %s", cycle, message);
      printed[source]++;
      if (errors == 0) first_error = message;
      errors++;
    endfunction

    function void counts_clear();
      for (int k = 0; k < 4; k++) begin
        forwarded[k] = 0;
        rx_frames[k] = 0;
        rx_crc_errors[k] = 0;
        newest_valid[k] = 0;
        packets_received[k] = 0;
        for (int s = 0; s < 8; s++) begin
          loose_last[k][s] = -1;
          loose_count[k][s] = 0;
        end
      end
      late_drops = 0;
      group_last_valid = 0;
      error_packets = 0;
      words_received = 0;
    endfunction

    // A main reset empties every queue and table in the design, so the expected streams start again.
    function void main_reset();
      for (int s = 0; s < 4; s++) begin
        stream_frames[s].delete();
        model[s].clear();
      end
      group_history.delete();
      newest_group = null;
      held = null;
      bond_mask = 4'h0;
      counts_clear();
    endfunction

    function bit bonded(int k);
      return ($countones(bond_mask) >= 2) && bond_mask[k];
    endfunction

    function int stream_of(int k);
      if (!bonded(k)) return k;
      for (int j = 0; j < 4; j++) if (bond_mask[j]) return j;
      return k;
    endfunction

    // DECODER RETURN
    // Called for every dtx_sof. The frame for it is made here, so frames leave in forwarding order
    // and a bonded stream's counters rise in that order.
    function BbFrame on_forward(int k, logic [7:0] code);
      forwarded[k]++;
      if (vector_mode) begin
        if (vector_frames[k].size() == 0) begin
          fail($sformatf("lane %0d forwarded more frames than the case returns", k));
          return null;
        end
        return vector_frames[k].pop_front();
      end
      if (!lane[k].returns) return null;
      return make_frame(k);
    endfunction

    function BbFrame make_frame(int k);
      BbFrame f;
      TsSource s;
      int length;
      int tail;
      int stream;
      stream = stream_of(k);
      if (bonded(k) && lane[k].late_next > 0 && group_history.size() >= 4) begin
        lane[k].late_next--;
        late_drops++;
        f = group_history[group_history.size() - 4].copy();
        rx_frames[k]++;
        newest_valid[k] = 1;
        newest_counter[k] = f.counter;
        return f;
      end
      if (bonded(k) && lane[k].no_counter_next > 0) begin
        lane[k].no_counter_next--;
        late_drops++;
        f = plain.make(rng.range(lane[k].dfl_min, lane[k].dfl_max), 0, 0, rng);
        rx_frames[k]++;
        return f;
      end
      s = bonded(k) ? group : source[lane[k].source];
      length = rng.range(lane[k].dfl_min, lane[k].dfl_max);
      if (lane[k].lengths.size() > 0) length = lane[k].lengths.pop_front();
      if (rng.chance(lane[k].boundary_percent)) begin
        tail = s.tail_bytes();
        length = tail + s.packet_bytes() * ((length - tail) / s.packet_bytes() + 1) - rng.range(0, 3);
      end

      // A frame that stops one byte short of a packet start is followed by one of 192 bytes with SYNCD
      // 8. The ISSY field of that frame's first packet then ends on the last byte of the data field.
      if (lane[k].edge_fields) begin
        tail = s.tail_bytes();
        length = (tail == 1) ? 192 : tail + s.packet_bytes() - 1;
      end
      f = s.make(length, rng.range(0, lane[k].pad_max), bonded(k), rng);
      if (bonded(k) && !f.has_counter) fail($sformatf("bench made a group frame without a counter (dfl %0d)", f.dfl));
      if (bonded(k) && s.tail_bytes() == 0) boundary_frames++;
      if (!bonded(k) && f.syncd == NO_SYNCD) spanned_frames++;
      if (lane[k].lose_next > 0 || rng.chance(lane[k].lost_percent)) begin
        if (lane[k].lose_next > 0) lane[k].lose_next--;
        return null;
      end
      if (lane[k].bad_header_next > 0 || rng.chance(lane[k].bad_header_percent)) begin
        if (lane[k].bad_header_next > 0) lane[k].bad_header_next--;
        f.words[1][55:48] = f.words[1][55:48] ^ 8'h24;
        rx_crc_errors[k]++;
        return f;
      end
      accept(k, f, stream);
      if (bonded(k)) begin
        group_history.push_back(f);
        newest_group = f;
      end
      return f;
    endfunction

    // The group's last heads keep the MERGE_TIMEOUT of the traffic, which can run for thousands of
    // cycles. Keeping the newest group frame back until the time-out is lowered gives the group a
    // head with the short time-out. Every other frame has a smaller counter, so taking them first
    // is the merge order.
    function bit hold_newest_group();
      if (newest_group == null || newest_group.started) return 0;
      held = newest_group;
      return 1;
    endfunction

    // a frame that the lane will write to its queue and the hub will take for this stream
    function void accept(int k, BbFrame f, int stream);
      rx_frames[k]++;
      if (f.has_counter) begin
        newest_valid[k] = 1;
        newest_counter[k] = f.counter;
      end
      stream_frames[stream].push_back(f);
    endfunction

    function void jump_group(int amount);
      group.jump_counter(amount);
      group_history.delete();
    endfunction

    // A stream that ends loses its pending bytes, and the same number starts again unsynchronized.
    function void end_stream(int s);
      while (stream_frames[s].size() > 0) feed(s);
      model[s].synced = 0;
      model[s].pending.delete();
    endfunction

    // The newest group frame will be dropped as late, because every bonded lane loses lock before the
    // group can take it.
    function void drop_newest_group_frame();
      int s;
      s = stream_of(0);
      for (int k = 0; k < 4; k++) if (bonded(k)) begin
        s = k;
        break;
      end
      if (stream_frames[s].size() == 0) begin
        fail("bench: no group frame to drop");
        return;
      end
      void'(stream_frames[s].pop_back());
      late_drops++;
    endfunction

    // EXPECTED TRANSPORT WORDS
    function void feed(int s);
      BbFrame f;
      f = stream_frames[s].pop_front();
      if (bonded(s) && s == stream_of(s) && f.has_counter) begin
        group_last_valid = 1;
        group_last_counter = f.counter;
      end
      model[s].take(f);
    endfunction

    function bit next_expected(int s, output logic [75:0] word);
      word = '0;
      if (vector_mode) begin
        if (vector_words[s].size() == 0) return 0;
        word = vector_words[s].pop_front();
        return 1;
      end
      while (model[s].expected.size() == 0 && stream_frames[s].size() > 0) feed(s);
      if (model[s].expected.size() == 0) return 0;
      word = model[s].expected.pop_front();
      return 1;
    endfunction

    // words of checked packets in frames that the lanes had accepted by cycle limit
    function int available_words(int limit);
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) begin
        while (stream_frames[s].size() > 0 && stream_frames[s][0].delivered
               && stream_frames[s][0].delivered_cycle <= limit)
          feed(s);
        total += model[s].expected.size();
      end
      return total;
    endfunction

    // words still owed at the end of a run, once every frame has been taken
    function int words_owed(int s);
      if (vector_mode) return vector_words[s].size();
      while (stream_frames[s].size() > 0) feed(s);
      return model[s].expected.size();
    endfunction

    function int total_owed();
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) total += words_owed(s);
      return total;
    endfunction

    // LOOSE CHECK
    // Used while lanes change streams: every packet without ts_err must be a whole source packet,
    // each source packet is sent at most once, and on one output stream a source's packets rise.
    function void loose_packet(int s, logic [63:0] words[24], bit err);
      logic [7:0] bytes[188];
      int src;
      int number;
      for (int i = 0; i < 188; i++) bytes[i] = words[i / 8][63 - 8 * (i % 8) -: 8];
      if (err) return;
      src = int'(bytes[1] & 8'h0F);
      number = int'({bytes[2], bytes[3], bytes[4]});
      if (bytes[1][7:4] != 4'hA || src > 7) begin
        fail($sformatf("stream %0d: packet that no source sent (byte 1 = %02h)", s, bytes[1]));
        return;
      end
      for (int i = 0; i < 188; i++) begin
        if (bytes[i] != packet_byte(src, number, i)) begin
          fail($sformatf("stream %0d: packet %0d of source %0d corrupt at byte %0d", s, number, src, i));
          return;
        end
      end
      if (loose_seen[src].exists(number)) fail($sformatf("stream %0d: packet %0d of source %0d sent twice", s, number, src));
      loose_seen[src][number] = 1;
      if (number <= loose_last[s][src])
        fail($sformatf("stream %0d: packet %0d of source %0d after packet %0d", s, number, src, loose_last[s][src]));
      loose_last[s][src] = number;
      loose_count[s][src]++;
    endfunction
  endclass

  Env env;

endpackage
