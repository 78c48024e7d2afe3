// Frame receiver for decoded base-band frames.
module cba_frx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        drx_valid,
  input  logic [63:0] drx_data,
  input  logic        drx_last,
  output logic        drx_ready,

  output logic        dsc_valid,
  output logic [21:0] dsc_counter,
  output logic        dsc_has_counter,
  output logic [9:0]  dsc_words,
  input  logic        dsc_ready,

  output logic        write_valid,
  output logic [10:0] write_address,
  output logic [63:0] write_data,
  output logic        write_end,       // last word of a complete frame
  input  logic        write_pop,
  input  logic [1:0]  write_level,
  input  logic        end_written,

  output logic        close_valid,
  output logic [9:0]  close_words,
  input  logic [11:0] used_words,
  input  logic [5:0]  frames,

  output logic [11:0] free_words,
  output logic [5:0]  outstanding,
  output logic        counter_valid,
  output logic [21:0] counter,
  output logic        frame_event,
  output logic        crc_error_event,
  output logic        format_error_event
);

  localparam logic [11:0] START_LIMIT = 12'd1138;   // 2048 words less the largest frame
  localparam logic [15:0] MAX_DFL = 16'd58112;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (value[7] ^ data[bit_index]) begin
        value = {value[6:0], 1'b0} ^ 8'hD5;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  // The CRC is linear, so each of its bits is taken as the parity of its inputs under a mask
  // built here. This keeps the word-wide CRC a shallow XOR tree instead of an 8-byte chain.
  function automatic logic [511:0] word_masks();
    logic [511:0] masks;
    logic [63:0]  unit;
    logic [7:0]   value;
    masks = '0;
    for (int in_bit = 0; in_bit < 64; in_bit++) begin
      unit = 64'd1 << in_bit;
      value = 8'h00;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        value = crc8_step(value, unit[63 - 8*byte_index -: 8]);
      end
      for (int out_bit = 0; out_bit < 8; out_bit++) begin
        masks[64*out_bit + in_bit] = value[out_bit];
      end
    end
    return masks;
  endfunction

  function automatic logic [127:0] step_masks();
    logic [127:0] masks;
    logic [15:0]  unit;
    logic [7:0]   value;
    masks = '0;
    for (int in_bit = 0; in_bit < 16; in_bit++) begin
      unit = 16'd1 << in_bit;
      value = crc8_step(unit[15:8], unit[7:0]);
      for (int out_bit = 0; out_bit < 8; out_bit++) begin
        masks[16*out_bit + in_bit] = value[out_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] WORD_MASKS = word_masks();
  localparam logic [127:0] STEP_MASKS = step_masks();

  // PORT REGISTERS
  logic        in_valid;
  logic        in_last;
  logic [63:0] in_data;
  logic        ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      drx_ready <= 1'b0;
    end else begin
      in_valid  <= drx_valid & drx_ready;
      drx_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= drx_data;
    in_last <= drx_last;
  end

  // FRAME STATE
  logic        in_frame;      // a frame has started and its last word has not come
  logic        open;          // the frame is still being written
  logic [10:0] word_index;    // index of the next word, saturating
  logic [9:0]  words_left;    // data words still to come
  logic [9:0]  frame_words;
  logic        close;
  logic [10:0] write_pointer;
  logic [10:0] frame_base;

  // HEADER FIELDS
  logic        issy_on;
  logic        upl_issy;
  logic        dfl_bad;
  logic [7:0]  syncd_high;
  logic [7:0]  crc_partial;
  logic [13:0] field_limit;
  logic [13:0] field_position;   // first byte of the ISSY field plus 8
  logic        counter_eligible;
  logic [23:0] field_held;
  logic [63:0] previous_word;

  // WORD 0
  logic [15:0] dfl;
  logic [9:0]  header_words;
  logic [7:0]  crc_word;

  assign dfl = in_data[31:16];
  assign header_words = 10'(({1'b0, dfl} + 17'd143) >> 6);

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc_word
    assign crc_word[crc_bit] = ^(in_data & WORD_MASKS[64*crc_bit +: 64]);
  end

  // WORD 1
  logic [7:0]  crc_header;
  logic        crc_good;
  logic [15:0] syncd;
  logic [13:0] position_next;

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc_header
    assign crc_header[crc_bit] = ^({crc_partial, in_data[63:56]} & STEP_MASKS[16*crc_bit +: 16]);
  end

  assign crc_good = crc_header == in_data[55:48];
  assign syncd = {syncd_high, in_data[63:56]};
  assign position_next = {1'b0, syncd[15:3]} + ((syncd[15:3] >= 13'd3) ? 14'd15 : 14'd206);

  // WORD DECISIONS
  logic first_word;
  logic next_word;
  logic header_word;
  logic short_frame;
  logic crc_error;
  logic format_error;
  logic drop;
  logic commit;
  logic write_word;

  assign first_word = in_valid & ~in_frame;
  assign next_word = in_valid & in_frame;
  assign header_word = next_word & (word_index == 11'd1);
  assign short_frame = in_last & (words_left > 10'd1);
  assign crc_error = header_word & open & ~crc_good;
  assign format_error = (first_word & in_last)
                      | (next_word & open & ~crc_error & ((header_word & dfl_bad) | short_frame));
  assign drop = crc_error | (next_word & format_error);
  assign commit = next_word & open & ~drop & (words_left == 10'd1);
  assign write_word = (first_word & ~in_last) | (next_word & open & ~drop);

  logic        open_next;
  logic [9:0]  words_left_next;

  always_comb begin
    open_next = open;
    words_left_next = words_left;
    if (first_word) begin
      open_next = ~in_last;
      words_left_next = header_words - 10'd1;
    end else if (next_word) begin
      if (drop | commit) begin
        open_next = 1'b0;
      end
      if (write_word) begin
        words_left_next = words_left - 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      open          <= 1'b0;
      word_index    <= '0;
      words_left    <= '0;
      frame_words   <= '0;
      close         <= 1'b0;
      write_pointer <= '0;
      frame_base    <= '0;
    end else begin
      open       <= open_next;
      words_left <= words_left_next;
      close      <= commit;
      if (in_valid) begin
        in_frame <= ~in_last;
      end
      if (in_valid & in_last) begin
        word_index <= '0;
      end else if (in_valid & (word_index != 11'h7FF)) begin
        word_index <= word_index + 11'd1;
      end
      if (first_word) begin
        frame_words <= header_words;
      end
      if (drop) begin
        write_pointer <= frame_base;
      end else if (write_word) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (commit) begin
        frame_base <= write_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_word) begin
      issy_on     <= in_data[59];
      upl_issy    <= in_data[47:32] == 16'd1528;
      dfl_bad     <= (dfl[2:0] != 3'd0) | (dfl > MAX_DFL);
      syncd_high  <= in_data[7:0];
      crc_partial <= crc_word;
      field_limit <= {1'b0, dfl[15:3]} + 14'd15;
    end
    if (header_word) begin
      field_position   <= position_next;
      counter_eligible <= issy_on & upl_issy & (syncd[2:0] == 3'd0);
    end
  end

  // ISSY CAPTURE
  // The field is taken from the word that holds its first byte and the word after it. A field
  // that ends in the frame's last data word is taken in the close cycle, when no later word may come.
  logic         previous_clock;
  logic [127:0] window;
  logic [23:0]  field_now;
  logic         capture_word;
  logic         capture_close;
  logic [23:0]  field;
  logic         fits;
  logic         has_counter_now;

  cba_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_word <= in_data;
  end

  assign window = {previous_word, in_data};
  assign field_now = window[127 - 8*field_position[2:0] -: 24];
  assign capture_word = in_valid & (word_index == field_position[13:3]);
  assign capture_close = close & (field_position[13:3] == {1'b0, frame_words});
  assign field = capture_close ? field_now : field_held;
  assign fits = field_position <= field_limit;
  assign has_counter_now = counter_eligible & fits & (field[23:22] == 2'b10);

  always_ff @(posedge clk) begin
    if (capture_word | capture_close) begin
      field_held <= field_now;
    end
  end

  // DESCRIPTOR QUEUE
  logic [32:0] descriptor [2];
  logic        descriptor_head;
  logic        descriptor_tail;
  logic [1:0]  waiting;
  logic [1:0]  written;
  logic        move;

  assign move = (written != 2'd0) & (~dsc_valid | dsc_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_head <= 1'b0;
      descriptor_tail <= 1'b0;
      waiting         <= '0;
      written         <= '0;
      dsc_valid       <= 1'b0;
    end else begin
      waiting <= waiting + {1'b0, close} - {1'b0, move};
      written <= written + {1'b0, end_written} - {1'b0, move};
      if (close) begin
        descriptor_tail <= ~descriptor_tail;
      end
      if (move) begin
        descriptor_head <= ~descriptor_head;
      end
      if (move) begin
        dsc_valid <= 1'b1;
      end else if (dsc_ready) begin
        dsc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      descriptor[descriptor_tail] <= {has_counter_now, field[21:0], frame_words};
    end
  end

  // The descriptor port is loaded through a clock gate, so dsc_ready drives one enable and not a mux per bit.
  logic port_clock;

  cba_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    {dsc_has_counter, dsc_counter, dsc_words} <= descriptor[descriptor_head];
  end

  // LINK COUNTER
  // The link takes the counter from the port register a cycle after the descriptor is raised, so
  // dsc_ready, which arrives late from the hub, reaches only the queue flops and the port's gate.
  logic counter_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_taken <= 1'b0;
    end else begin
      counter_taken <= move & descriptor[descriptor_head][32];
    end
  end

  assign counter_valid = counter_taken;
  assign counter = dsc_counter;

  // QUEUE WRITES
  assign write_valid = write_word;
  assign write_address = write_pointer;
  assign write_data = in_data;
  assign write_end = commit;
  assign close_valid = close;
  assign close_words = frame_words;

  // READY RULE
  // Ready is set one cycle ahead of the transfer that it admits. That transfer is a first word when
  // the word on the pins now is a last word, or when no word comes and the frame has ended, and only
  // then must the space check pass. Frames still closing count in full, and a frame that has just
  // shown its first word counts as two words, the most it can have if its next word is its last.
  logic [2:0]  level_next;
  logic        buffer_room;
  logic        taking;
  logic        boundary;
  logic        next_first;
  logic        frame_pending;
  logic [12:0] reserved_words;
  logic [6:0]  reserved_frames;
  logic [2:0]  reserved_descriptors;
  logic        room;

  assign level_next = {1'b0, write_level} + {2'b0, write_word} - {2'b0, write_pop};
  assign buffer_room = (level_next + {2'b0, drx_ready}) <= 3'd2;
  assign taking = drx_valid & drx_ready;
  assign boundary = in_valid ? in_last : ~in_frame;
  assign next_first = taking ? drx_last : boundary;
  assign frame_pending = open | close;
  assign reserved_words = {1'b0, used_words} + (frame_pending ? {3'b0, frame_words} : 13'd0) + (first_word ? 13'd2 : 13'd0);
  assign reserved_frames = {1'b0, frames} + {6'b0, frame_pending} + {6'b0, first_word};
  assign reserved_descriptors = {1'b0, waiting} + {2'b0, frame_pending} + {2'b0, first_word};
  assign room = (reserved_words <= {1'b0, START_LIMIT}) & (reserved_frames <= 7'd31) & (reserved_descriptors <= 3'd1);
  assign ready_next = buffer_room & (~next_first | room);

  // STATUS AND EVENTS
  logic        frame_counted;
  logic [11:0] pending_words;

  assign frame_counted = close | (open & (word_index >= 11'd2));
  assign pending_words = frame_counted ? {2'b0, frame_words} : 12'd0;
  assign free_words = 12'd2048 - used_words - pending_words;
  assign outstanding = frames + {5'b0, open | close};
  assign frame_event = close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error_event    <= 1'b0;
      format_error_event <= 1'b0;
    end else begin
      crc_error_event    <= crc_error;
      format_error_event <= format_error;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !$past(dsc_valid & ~dsc_ready) || (dsc_valid && {dsc_counter, dsc_has_counter, dsc_words} == $past({dsc_counter, dsc_has_counter, dsc_words})));
  assert property (@(posedge clk) disable iff (!rst_n) !close || waiting != 2'd2 || move);
  assert property (@(posedge clk) disable iff (!rst_n) written <= waiting);
  assert property (@(posedge clk) disable iff (!rst_n) !(first_word && !in_last) || (pending_words + used_words <= START_LIMIT && outstanding <= 6'd31));

endmodule
