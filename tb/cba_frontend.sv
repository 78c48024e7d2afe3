`timescale 1ns / 1ps

module cba_frontend #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sym_valid,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  input  logic        dtx_valid,
  input  logic [15:0] dtx_i,
  input  logic [15:0] dtx_q,
  input  logic        dtx_sof,
  input  logic [7:0]  dtx_pls
);
  import cba_tb_pkg::*;
  import cba_tb_env_pkg::*;

  localparam int LOG_SIZE = 65536;
  localparam int WINDOW = 96;            // symbols searched for a forwarded frame's first symbol
  localparam int LATENCY = 19;

  typedef struct {
    int         start;
    logic [7:0] code;
    int         length;
    int         wanted;                  // 0 never forwarded, 1 forwarded, 2 either
    bit         forwarded;
    int         number;
  } frame_record_t;

  // SYMBOL LOG
  logic [31:0] symbol_log [LOG_SIZE];
  int          cycle_log [LOG_SIZE];
  int          sent = 0;                 // symbols driven with sym_valid, since time 0
  bit          valid_history [32];
  bit          driven_valid = 0;
  int          cycle = 0;

  // FRAME UNDER WAY
  int          position = 0;
  int          length = 0;
  int          drop_at = -1;
  int          insert_at = -1;
  logic [7:0]  code;
  bit          blank;
  bit          hidden;
  bit          erased;
  bit          code_valid;                // the code is not reserved
  bit          header [HEADER_SYMBOLS];
  int          lead_left = -1;
  int          frame_number = 0;
  frame_record_t records[$];

  // LOCK PREDICTION
  int          state = 0;
  int          hits = 0;
  int          misses = 0;
  bit          slipped = 0;               // headers one symbol off the prediction
  bit          seen_lock = 0;            // a frame was forwarded since the last reset

  // CHANNEL
  int          rotation_c;
  int          rotation_s;
  int          turn_c;
  int          turn_s;
  int          point_i [64];
  int          point_q [64];
  Rng          rng;
  LaneSetup    setup;                     // env.lane[LANE], taken once

  // VECTOR PLAYBACK
  logic [32:0] vector_symbols [LOG_SIZE];
  bit          loaded = 0;
  int          vector_index = 0;

  // FORWARDED FRAME CHECK
  bit          in_frame = 0;
  int          frame_count;
  int          frame_target;
  logic [7:0]  frame_code;
  int          candidates [WINDOW];       // symbol numbers that the frame may start on
  int          candidate_count = 0;
  int          sof_cycle;
  bit          continuous;
  bit          mismatch_reported;

  initial begin
    real angle;
    rng = new(32'h5EED_0000 + 32'(LANE) * 32'h1F1F);
    for (int p = 0; p < 64; p++) begin
      angle = 6.283185307 * (real'(p) + 0.5) / 64.0;
      point_i[p] = int'(5793.0 * $cos(angle));
      point_q[p] = int'(5793.0 * $sin(angle));
    end
  end

  function automatic logic [15:0] saturate(input int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int gaussian(input int sigma);
    int sum;
    if (sigma == 0) return 0;
    sum = 0;
    for (int i = 0; i < 4; i++) sum += int'(rng.next() & 32'hFFF);
    return ((sum - 8190) * sigma) / 2365;
  endfunction

  // one channel symbol: rotation, noise and rounding to 16 bits
  function automatic logic [31:0] channel(input int x, input int y);
    int rotated_i;
    int rotated_q;
    rotated_i = (x * rotation_c - y * rotation_s) >>> 14;
    rotated_q = (x * rotation_s + y * rotation_c) >>> 14;
    rotated_i += gaussian(setup.noise);
    rotated_q += gaussian(setup.noise);
    return {saturate(rotated_i), saturate(rotated_q)};
  endfunction

  function automatic logic [31:0] data_symbol();
    int p;
    int a;
    p = int'(rng.next() & 32'h3F);
    a = setup.amplitude;
    return channel(point_i[p] * a / AMPLITUDE, point_q[p] * a / AMPLITUDE);
  endfunction

  function automatic logic [31:0] frame_symbol(input int n);
    int x;
    int y;
    int t;
    int a;
    bit flip;
    logic [7:0] sent_code;
    a = setup.amplitude;
    if (n < HEADER_SYMBOLS && !blank) begin
      flip = header[n];
      sent_code = code;
      if (n >= 26 && setup.pls_amplitude > 0) a = setup.pls_amplitude;
      if (n >= 26 && setup.blank_odd_pls && n % 2 == 1) return channel(0, 0);
      if (erased && n >= 26) begin
        if (setup.faint_amplitude == 0) return channel(0, 0);
        a = setup.faint_amplitude;
        sent_code = setup.faint_code;
        flip = header_bit(n, sent_code);
      end
      x = (n % 2 == 0) ? a : -a;
      y = a;
      if (flip) begin
        x = -x;
        y = -y;
      end
      if (sent_code[7] && n >= 26) begin
        t = x;
        x = -y;
        y = t;
      end
      if (n >= 26 && setup.pls_turn != 0) begin
        t = (x * turn_c - y * turn_s) >>> 14;
        y = (x * turn_s + y * turn_c) >>> 14;
        x = t;
      end
      return channel(x, y);
    end
    // A dummy frame's body is unmodulated, like a pilot block.
    if (n >= HEADER_SYMBOLS && (pl_pilot(code, n) || code < 4)) return channel(a, a);
    return data_symbol();
  endfunction

  // LOCK PREDICTION
  function automatic int predict(input bit seen);
    int verify_hits;
    int lock_misses;
    int result;
    verify_hits = (setup.verify_hits == 0) ? 1 : setup.verify_hits;
    lock_misses = (setup.lock_misses == 0) ? 1 : setup.lock_misses;
    result = 0;
    case (state)
      0: if (seen) begin
        hits = 1;
        state = 1;
        if (hits >= verify_hits) state = 2;
        misses = 0;
      end
      1: if (seen && !slipped) begin
        hits++;
        if (hits >= verify_hits) state = 2;
      end else begin
        state = 0;
      end
      default: if (!seen) begin
        misses++;
        if (misses >= lock_misses) state = 0;
      end else begin
        misses = 0;
        if (!slipped && code >= 4) result = 1;
      end
    endcase
    return result;
  endfunction

  function automatic void check_records();
    while (records.size() > 0 && records[0].start + records[0].length + 200 < sent) begin
      if (records[0].wanted == 1 && !records[0].forwarded)
        env.fail($sformatf("lane %0d: frame %0d (code %02h) was not forwarded", LANE, records[0].number,
                           records[0].code));
      void'(records.pop_front());
    end
  endfunction

  function automatic void start_frame();
    frame_record_t record;
    code = setup.next_code();
    code_valid = pl_length(code) != 0;

    // A reserved code is a miss in LOCKED, so its frame keeps the previous length.
    if (code_valid) length = pl_length(code);
    else if (length == 0) length = 3330;
    blank = 0;
    erased = setup.erase_pls;
    if (setup.blank_headers > 0) begin
      setup.blank_headers--;
      blank = 1;
    end
    drop_at = -1;
    if (setup.drop_next) begin
      setup.drop_next = 0;
      drop_at = 1500;
    end
    insert_at = -1;
    if (setup.insert_next) begin
      setup.insert_next = 0;
      insert_at = 1500;
    end
    for (int n = 0; n < HEADER_SYMBOLS; n++) header[n] = header_bit(n, code);
    check_records();
    record.start = sent;
    record.code = code;
    record.length = length;
    hidden = 0;
    if (setup.hidden_headers > 0) begin
      setup.hidden_headers--;
      hidden = 1;
    end
    record.wanted = predict(!blank && !hidden && code_valid);
    if (!seen_lock && !env.strict_start && record.wanted == 1) record.wanted = 2;
    if (env.trace) $display("lane %0d: frame %0d code %02h blank %0d starts at symbol %0d cycle %0d, state %0d, forward %0d",
                            LANE, frame_number, code, blank, sent, cycle, state, record.wanted);
    record.forwarded = 0;
    record.number = frame_number;
    records.push_back(record);
    if (!blank && !hidden) env.last_header_code[LANE] = int'(code);
    if (!blank && !hidden && code_valid) env.last_valid_length[LANE] = length;
    env.predicted_state[LANE] = state;

    // A slipped header that is missed, or whose code is reserved, leaves the timing one symbol off.
    slipped = (drop_at >= 0) || (insert_at >= 0) || (slipped && state != 0 && (blank || hidden || !code_valid));
    frame_number++;
    env.frames_started[LANE] = frame_number;
  endfunction

  // FORWARDED FRAME CHECK
  function automatic void end_forwarded_frame();
    int n0;
    int found;
    logic [7:0] wanted;
    in_frame = 0;
    if (candidate_count == 0) return;
    n0 = candidates[0];
    if (env.vector_mode) begin
      if (env.pls_expected[LANE].size() == 0) begin
        env.fail($sformatf("lane %0d: frame with code %02h forwarded beyond the case's frames", LANE, frame_code));
        return;
      end
      wanted = env.pls_expected[LANE].pop_front();
      if (wanted != frame_code)
        env.fail($sformatf("lane %0d: forwarded code %02h, expected %02h", LANE, frame_code, wanted));
      return;
    end
    found = -1;
    for (int c = 0; c < candidate_count; c++)
      foreach (records[r])
        if (found < 0 && records[r].start + HEADER_SYMBOLS == candidates[c]) begin
          found = r;
          n0 = candidates[c];
        end
    if (found < 0) begin
      env.fail($sformatf("lane %0d: forwarded frame does not start on a frame's first data symbol", LANE));
      return;
    end
    if (records[found].code != frame_code)
      env.fail($sformatf("lane %0d: frame %0d forwarded with code %02h, sent with %02h", LANE,
                         records[found].number, frame_code, records[found].code));
    if (records[found].wanted == 0)
      env.fail($sformatf("lane %0d: frame %0d (code %02h) forwarded, but the lane should not forward it", LANE,
                         records[found].number, records[found].code));
    records[found].forwarded = 1;
    if (!seen_lock) begin
      seen_lock = 1;
      state = 2;
      misses = 0;
      env.predicted_state[LANE] = 2;
    end
    if (env.trace) $display("lane %0d: frame %0d code %02h forwarded at cycle %0d", LANE, records[found].number,
                            frame_code, sof_cycle);
    if (continuous && cycle_log[n0 % LOG_SIZE] + LATENCY != sof_cycle)
      env.fail($sformatf("lane %0d: first data symbol of frame %0d on dtx after %0d cycles, not %0d", LANE,
                         records[found].number, sof_cycle - cycle_log[n0 % LOG_SIZE], LATENCY));
  endfunction

  function automatic void check_dtx();
    logic [31:0] value;
    int kept;
    value = {dtx_i, dtx_q};
    if (dtx_sof) begin
      if (in_frame)
        env.fail($sformatf("lane %0d: dtx_sof after %0d of %0d symbols of the previous frame", LANE, frame_count,
                           frame_target));
      in_frame = 1;
      frame_code = dtx_pls;
      frame_target = pl_length(dtx_pls) - HEADER_SYMBOLS;
      if (dtx_pls < 4 || frame_target <= 0) begin
        env.fail($sformatf("lane %0d: frame forwarded with code %02h", LANE, dtx_pls));
        frame_target = 1;
      end
      frame_count = 0;
      sof_cycle = cycle;
      mismatch_reported = 0;
      continuous = recent_valid(24);
      candidate_count = 0;
      for (int n = sent - 1; n >= 0 && n >= sent - WINDOW; n--)
        if (symbol_log[n % LOG_SIZE] == value) candidates[candidate_count++] = n;
    end else begin
      if (!in_frame) begin
        env.fail($sformatf("lane %0d: dtx_valid outside a forwarded frame", LANE));
        return;
      end
      if (dtx_pls != frame_code)
        env.fail($sformatf("lane %0d: dtx_pls changed from %02h to %02h inside a frame", LANE, frame_code, dtx_pls));
      kept = 0;
      for (int c = 0; c < candidate_count; c++)
        if (candidates[c] + frame_count < sent && symbol_log[(candidates[c] + frame_count) % LOG_SIZE] == value)
          candidates[kept++] = candidates[c];
      candidate_count = kept;
    end
    if (candidate_count == 0 && !mismatch_reported) begin
      mismatch_reported = 1;
      env.fail($sformatf("lane %0d: forwarded symbol %0d of a frame (code %02h) is not the symbol sent", LANE,
                         frame_count, frame_code));
    end
    frame_count++;
    if (frame_count == frame_target) end_forwarded_frame();
  endfunction

  function automatic bit recent_valid(input int edges);
    for (int c = 0; c < edges; c++) if (!valid_history[(cycle - c) & 31]) return 0;
    return 1;
  endfunction

  // SYMBOL SOURCE
  function automatic bit next_symbol(output logic [31:0] value);
    value = {rng.next()};
    if (env.vector_mode) begin
      if (!setup.running || vector_index >= env.vector_cycles) return 0;
      value = vector_symbols[vector_index][31:0];
      vector_index++;
      return vector_symbols[vector_index - 1][32];
    end
    if (!setup.running) return 0;
    if (setup.idle_percent > 0 && rng.chance(setup.idle_percent)) return 0;
    if (lead_left < 0) lead_left = setup.lead_in;
    if (lead_left > 0) begin
      lead_left--;
      value = data_symbol();
      return 1;
    end
    if (position == 0) start_frame();
    if (position == drop_at) position++;
    if (position == insert_at) begin
      insert_at = -1;
      value = frame_symbol(position);
      return 1;
    end
    value = frame_symbol(position);
    position++;
    if (position >= length) position = 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    logic [31:0] value;
    bit valid;
    cycle++;
    if (env != null) begin
      if (!loaded) begin
        loaded = 1;
        setup = env.lane[LANE];
        rotation_c = int'(16384.0 * $cos(6.283185307 * real'(setup.phase) / 64.0));
        rotation_s = int'(16384.0 * $sin(6.283185307 * real'(setup.phase) / 64.0));
        turn_c = int'(16384.0 * $cos(6.283185307 * real'(setup.pls_turn) / 64.0));
        turn_s = int'(16384.0 * $sin(6.283185307 * real'(setup.pls_turn) / 64.0));
        if (env.vector_mode) $readmemh($sformatf("%s/sym%0d.hex", env.case_dir, LANE), vector_symbols);
      end

      // symbol sampled at this edge
      valid_history[cycle & 31] = driven_valid && rst_n;
      if (driven_valid && rst_n) env.symbols_sent[LANE]++;

      if (!rst_n || !env.resets_acted) begin
        if (in_frame || state != 0) begin
          foreach (records[r]) if (records[r].wanted == 1) records[r].wanted = 2;
        end
        in_frame = 0;
        state = 0;
        hits = 0;
        misses = 0;
        seen_lock = 0;
        env.symbols_sent[LANE] = 0;
        env.predicted_state[LANE] = 0;
      end else if (dtx_valid) begin
        check_dtx();
      end else if (in_frame && !env.vector_mode && setup.idle_percent == 0 && continuous
                   && recent_valid(LATENCY)) begin
        env.fail($sformatf("lane %0d: gap on dtx_valid inside a frame", LANE));
        in_frame = 0;
      end

      // symbol for the next edge
      valid = next_symbol(value);
      if (valid) begin
        symbol_log[sent % LOG_SIZE] = value;
        cycle_log[sent % LOG_SIZE] = cycle + 1;
        sent++;
      end
      driven_valid <= valid;
      sym_valid <= valid;
      sym_i <= value[31:16];
      sym_q <= value[15:0];
      env.position[LANE] = (lead_left != 0) ? -1 : position;
      env.frame_length[LANE] = length;
    end else begin
      sym_valid <= 1'b0;
      sym_i <= 16'h0;
      sym_q <= 16'h0;
    end
  end

endmodule
