`timescale 1ns / 1ps

package cba_tb_pkg;

  // PL FRAME
  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;
  localparam int HEADER_SYMBOLS = 90;
  localparam int AMPLITUDE = 4096;         // header I and Q, 16 after the quantizer at QSHIFT 8

  localparam logic [7:0] CODE_DUMMY = 8'h00;
  localparam logic [7:0] CODE_S2_SHORT = 8'h62;          // 32APSK short, 3,330 symbols
  localparam logic [7:0] CODE_S2_SHORT_PILOTS = 8'h63;   // 3,402 symbols
  localparam logic [7:0] CODE_S2_QPSK_SHORT = 8'h1A;     // QPSK 2/3 short, 8,190 symbols
  localparam logic [7:0] CODE_S2X_SHORT = 8'hF6;         // b0 = 1, 3,330 symbols
  localparam logic [7:0] CODE_S2X_SHORT_PILOTS = 8'hF7;
  localparam logic [7:0] CODE_RESERVED = 8'hFF;

  // BASE-BAND FRAME
  localparam int UPL_PLAIN = 1504;
  localparam int UPL_ISSY = 1528;
  localparam int COUNTER_MASK = 32'h003F_FFFF;
  localparam int HALF_RANGE = 1 << 21;
  localparam int NO_SYNCD = 16'hFFFF;

  // RING
  localparam int HOP_HUB = 4;
  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_BAD_COMMAND = 2;
  localparam int STATUS_NO_REGISTER = 3;
  localparam int STATUS_LOST = -1;         // no response came back

  // LANE REGISTERS
  localparam logic [7:0] L_ID = 8'h00;
  localparam logic [7:0] L_CTRL = 8'h01;
  localparam logic [7:0] L_SYNC_THRESH = 8'h02;
  localparam logic [7:0] L_SYNC_CFG = 8'h03;
  localparam logic [7:0] L_STATUS = 8'h04;
  localparam logic [7:0] L_FRAME_LEN = 8'h05;
  localparam logic [7:0] L_SYM_COUNT = 8'h06;
  localparam logic [7:0] L_SYM_DROP = 8'h07;
  localparam logic [7:0] L_FWD_FRAMES = 8'h08;
  localparam logic [7:0] L_RX_FRAMES = 8'h09;
  localparam logic [7:0] L_RX_CRC_ERR = 8'h0A;
  localparam logic [7:0] L_RX_FMT_ERR = 8'h0B;
  localparam logic [7:0] L_QUEUE_STATUS = 8'h0C;
  localparam logic [7:0] L_LINK_PREV = 8'h0D;
  localparam logic [7:0] L_LINK_NEXT = 8'h0E;
  localparam logic [7:0] L_SCRATCH = 8'h0F;
  localparam int LANE_REGISTERS = 16;

  // HUB REGISTERS
  localparam logic [7:0] H_ID = 8'h00;
  localparam logic [7:0] H_BOND_MASK = 8'h01;
  localparam logic [7:0] H_MERGE_TIMEOUT = 8'h02;
  localparam logic [7:0] H_MERGE_GAP = 8'h03;
  localparam logic [7:0] H_LATE_DROPS = 8'h04;
  localparam logic [7:0] H_STREAM_DROPS = 8'h05;
  localparam logic [7:0] H_TS_PACKETS = 8'h06;
  localparam logic [7:0] H_TS_CRC_ERR = 8'h07;
  localparam logic [7:0] H_TS_SYNC_LOSS = 8'h08;
  localparam logic [7:0] H_TS_FMT_ERR = 8'h09;
  localparam logic [7:0] H_FRAMES_TAKEN = 8'h0A;
  localparam logic [7:0] H_GROUP_STATUS = 8'h0B;
  localparam logic [7:0] H_SCRATCH = 8'h0C;
  localparam int HUB_REGISTERS = 13;

  // CORR_TERMS is the lane's own parameter, so the bench takes it from the ID register.
  function automatic logic [31:0] lane_reset_value(input logic [7:0] address, input int corr_terms);
    case (address)
      L_ID:           return 32'hCBA1_0001 | (32'(corr_terms) << 8);
      L_CTRL:         return 32'h0000_0081;
      L_SYNC_THRESH:  return 32'(416 * corr_terms);
      L_SYNC_CFG:     return 32'h0000_0302;
      L_QUEUE_STATUS: return 32'h0000_0800;
      default:        return 32'h0;
    endcase
  endfunction

  // bits that a write can set, 0 for a read-only register
  function automatic logic [31:0] lane_write_mask(input logic [7:0] address);
    case (address)
      L_CTRL:        return 32'h0000_00F1;
      L_SYNC_THRESH: return 32'h000F_FFFF;
      L_SYNC_CFG:    return 32'h0000_0F0F;
      L_SCRATCH:     return 32'hFFFF_FFFF;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] hub_reset_value(input logic [7:0] address);
    case (address)
      H_ID:            return 32'hCBA2_0001;
      H_MERGE_TIMEOUT: return 32'd20000;
      H_MERGE_GAP:     return 32'd1000000;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] hub_write_mask(input logic [7:0] address);
    case (address)
      H_BOND_MASK:     return 32'h0000_000F;
      H_MERGE_TIMEOUT: return 32'h000F_FFFF;
      H_MERGE_GAP:     return 32'h00FF_FFFF;
      H_SCRATCH:       return 32'hFFFF_FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  // HASH AND CRC
  function automatic logic [31:0] mix32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] h;
    h = a ^ 32'h9E37_79B9;
    h = (h ^ (h >> 16)) * 32'h85EB_CA6B;
    h = h ^ b;
    h = (h ^ (h >> 13)) * 32'hC2B2_AE35;
    h = h ^ (c * 32'h27D4_EB2F);
    h = (h ^ (h >> 16)) * 32'h85EB_CA6B;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // x^8 + x^7 + x^6 + x^4 + x^2 + 1, initial 0, most significant bit first
  function automatic logic [7:0] crc8_update(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    logic top;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      top = c[7] ^ data[i];
      c = {c[6:0], 1'b0};
      if (top) c = c ^ 8'hD5;
    end
    return c;
  endfunction

  // PL HEADER AND FRAME TABLE
  function automatic bit header_bit(input int n, input logic [7:0] code);
    int m;
    logic [4:0] i;
    bit c;
    if (n < 26) return SOF_BITS[25 - n];
    m = n - 26;
    i = 5'(m / 2);
    c = (code[6] & i[0]) ^ (code[5] & i[1]) ^ (code[4] & i[2]) ^ (code[3] & i[3]) ^ (code[2] & i[4]) ^ code[1];
    if (m % 2 == 1) c = c ^ code[0];
    return c ^ PLS_SCRAMBLE[63 - m];
  endfunction

  // frame length in symbols, 0 for a reserved code
  function automatic int pl_length(input logic [7:0] code);
    int bits;
    int m;
    int modcod;
    int slots;
    int pilots;
    if (code < 4) return code[0] ? 3402 : 3330;
    if (code < 128) begin
      modcod = int'(code) >> 2;
      if (modcod <= 11) m = 2;
      else if (modcod <= 17) m = 3;
      else if (modcod <= 23) m = 4;
      else if (modcod <= 28) m = 5;
      else return 0;
      bits = code[1] ? 16200 : 64800;
    end else if (code < 132) begin
      return 0;
    end else if (code <= 215) begin
      bits = 64800;
      if (code <= 137) m = 2;
      else if (code <= 147) m = 3;
      else if (code <= 173) m = 4;
      else if (code <= 183) m = 5;
      else if (code <= 199) m = 6;
      else if (code <= 203) m = 7;
      else m = 8;
    end else if (code <= 249) begin
      bits = 16200;
      if (code <= 227) m = 2;
      else if (code <= 235) m = 3;
      else if (code <= 245) m = 4;
      else m = 5;
    end else begin
      return 0;
    end
    slots = (bits + 90 * m - 1) / (90 * m);
    pilots = code[0] ? (slots - 1) / 16 : 0;
    return 90 + 90 * slots + 36 * pilots;
  endfunction

  // pilot symbols follow every 16 slots when the code's pilot bit is set
  function automatic bit pl_pilot(input logic [7:0] code, input int position);
    if (position < HEADER_SYMBOLS || code < 4 || !code[0]) return 0;
    return ((position - HEADER_SYMBOLS) % 1476) >= 1440;
  endfunction

  // "a is after b" modulo 2**22
  function automatic bit counter_after(input int a, input int b);
    int d;
    d = (a - b) & COUNTER_MASK;
    return d >= 1 && d < HALF_RANGE;
  endfunction

  // TRANSPORT PACKET CONTENT
  // Bytes 1 to 4 name the source and the packet number, so any packet can be checked on its own.
  function automatic logic [7:0] packet_byte(input int source, input int number, input int index);
    logic [31:0] h;
    case (index)
      0: return 8'h47;
      1: return 8'hA0 | 8'(source);
      2: return 8'(number >> 16);
      3: return 8'(number >> 8);
      4: return 8'(number);
      default: begin
        h = mix32(32'(source), 32'(number), 32'(index));
        return h[7:0];
      end
    endcase
  endfunction

  // transport word as err << 75 | sop << 74 | eop << 73 | keep << 64 | data, bit 72 unused
  function automatic logic [75:0] ts_word(input bit err, input bit sop, input bit eop, input logic [7:0] keep,
                                          input logic [63:0] data);
    return {err, sop, eop, 1'b0, keep, data};
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] m;
    for (int b = 0; b < 8; b++) m[63 - 8 * b -: 8] = keep[7 - b] ? 8'hFF : 8'h00;
    return m;
  endfunction

  // RANDOM NUMBERS
  class Rng;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5679 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // BASE-BAND FRAME
  class BbFrame;
    logic [64:0] words[$];                  // {drx_last, drx_data}
    int dfl;
    int syncd;
    bit has_counter;
    int counter;
    bit started;                            // the decoder emulator began to send it
    bit delivered;
    int delivered_cycle;

    function void build(logic [7:0] matype1, int upl, logic [7:0] data[$], int padding, Rng rng);
      logic [7:0] bytes[$];
      logic [7:0] crc;
      logic [63:0] word;
      dfl = data.size() * 8;
      bytes.push_back(matype1);
      bytes.push_back(8'h00);
      bytes.push_back(8'(upl >> 8));
      bytes.push_back(8'(upl));
      bytes.push_back(8'(dfl >> 8));
      bytes.push_back(8'(dfl));
      bytes.push_back(8'h47);
      bytes.push_back(8'(syncd >> 8));
      bytes.push_back(8'(syncd));
      crc = 0;
      foreach (bytes[i]) crc = crc8_update(crc, bytes[i]);
      bytes.push_back(crc);
      foreach (data[i]) bytes.push_back(data[i]);
      while (bytes.size() % 8 != 0) bytes.push_back(8'h00);
      words.delete();
      for (int w = 0; w < bytes.size() / 8; w++) begin
        for (int b = 0; b < 8; b++) word[63 - 8 * b -: 8] = bytes[8 * w + b];
        words.push_back({1'b0, word});
      end
      for (int p = 0; p < padding; p++) words.push_back({1'b0, rng.next(), rng.next()});
      words[words.size() - 1][64] = 1'b1;
    endfunction

    function BbFrame copy();
      BbFrame f;
      f = new;
      f.words = words;
      f.dfl = dfl;
      f.syncd = syncd;
      f.has_counter = has_counter;
      f.counter = counter;
      return f;
    endfunction
  endclass

  // TRANSPORT STREAM SOURCE
  // User packets are built ahead of the frames: each is the CRC-8 of the previous packet's bytes after
  // its sync position, 187 bytes, and a 3-byte ISSY when enabled. Bit 8 marks a packet start.
  class TsSource;
    int id;
    bit issy;
    int counter;
    int step_min;
    int step_max;
    int crc_error_percent;
    int number;
    bit have_last;
    int last_counter;
    logic [8:0] ahead[$];
    logic [7:0] previous_crc;
    Rng rng;

    function new(int source_id, bit with_issy, int first_counter, int seed);
      id = source_id;
      issy = with_issy;
      counter = first_counter & COUNTER_MASK;
      step_min = 300;
      step_max = 6000;
      crc_error_percent = 0;
      number = 0;
      have_last = 0;
      previous_crc = 8'h00;
      rng = new(seed);
    endfunction

    function int packet_bytes();
      return issy ? 191 : 188;
    endfunction

    function void add_packet();
      logic [7:0] crc;
      logic [7:0] value;
      logic [23:0] field;
      crc = previous_crc;
      if (number > 0 && rng.chance(crc_error_percent)) crc = crc ^ 8'h5A;
      ahead.push_back({1'b1, crc});
      previous_crc = 8'h00;
      for (int i = 1; i < 188; i++) begin
        value = packet_byte(id, number, i);
        previous_crc = crc8_update(previous_crc, value);
        ahead.push_back({1'b0, value});
      end
      if (issy) begin
        counter = (counter + rng.range(step_min, step_max)) & COUNTER_MASK;
        field = {2'b10, counter[21:0]};
        for (int i = 0; i < 3; i++) begin
          value = field[23 - 8 * i -: 8];
          previous_crc = crc8_update(previous_crc, value);
          ahead.push_back({1'b0, value});
        end
      end
      number++;
    endfunction

    // The packets already built keep their old counters, so they are dropped and the stream restarts
    // at a packet boundary. The packer sees a sync loss there, which its model follows.
    function void jump_counter(int amount);
      ahead.delete();
      counter = (counter + amount) & COUNTER_MASK;
      have_last = 0;
    endfunction

    // The next frame starts this many bytes into the next packet.
    function void start_inside(int bytes);
      while (ahead.size() < bytes) add_packet();
      repeat (bytes) void'(ahead.pop_front());
    endfunction

    function int peek_syncd(int length);
      while (ahead.size() < length) add_packet();
      for (int i = 0; i < length; i++) if (ahead[i][8]) return i * 8;
      return NO_SYNCD;
    endfunction

    // the receiver's counter rule on the next length bytes
    function bit peek_counter(int length, int syncd, output int value);
      int offset;
      int position;
      value = 0;
      if (!issy || syncd == NO_SYNCD) return 0;
      offset = syncd / 8;
      position = (offset >= 3) ? offset - 3 : offset + 188;
      if (position + 3 > length) return 0;
      if (ahead[position][7:6] != 2'b10) return 0;
      value = {ahead[position][5:0], ahead[position + 1][7:0], ahead[position + 2][7:0]};
      return 1;
    endfunction

    // Bytes left in the packet under way when the next frame starts (0 at a packet boundary).
    function int tail_bytes();
      if (ahead.size() == 0) add_packet();
      for (int i = 0; i < ahead.size(); i++) if (ahead[i][8]) return i;
      return ahead.size();
    endfunction

    // A frame of about length bytes. A bonded stream needs a counter after the previous frame's, so
    // the length is moved until the counter rule gives one.
    function BbFrame make(int length, int padding, bit need_counter, Rng frame_rng);
      BbFrame f;
      logic [7:0] data[$];
      int syncd;
      int value;
      bit found;
      int size;
      size = length;
      found = 0;
      for (int attempt = 0; attempt < 64 && !found; attempt++) begin
        size = length + attempt * 7;
        syncd = peek_syncd(size);
        found = 1;
        if (need_counter) begin
          if (!peek_counter(size, syncd, value)) found = 0;
          else if (have_last && !counter_after(value, last_counter)) found = 0;
        end else begin
          void'(peek_counter(size, syncd, value));
        end
      end
      f = new;
      f.syncd = peek_syncd(size);
      f.has_counter = peek_counter(size, f.syncd, f.counter);
      if (f.has_counter) begin
        have_last = 1;
        last_counter = f.counter;
      end
      for (int i = 0; i < size; i++) data.push_back(ahead.pop_front()[7:0]);
      f.build(issy ? 8'hF8 : 8'hF0, issy ? UPL_ISSY : UPL_PLAIN, data, padding, frame_rng);
      return f;
    endfunction
  endclass

  // A frame that the packer must skip for its format (generic continuous stream).
  function automatic BbFrame generic_frame(int length, Rng rng);
    BbFrame f;
    logic [7:0] data[$];
    f = new;
    f.syncd = NO_SYNCD;
    for (int i = 0; i < length; i++) data.push_back(8'(rng.next()));
    f.build(8'h70, 0, data, 0, rng);
    return f;
  endfunction

  // EXPECTED PACKER OUTPUT
  class PackerModel;
    int stream;
    bit synced;
    logic [7:0] pending[$];
    logic [75:0] expected[$];
    int packets;
    int crc_errors;
    int sync_losses;
    int format_errors;
    int frames;

    function new(int number);
      stream = number;
      clear();
    endfunction

    function void clear();
      synced = 0;
      pending.delete();
      expected.delete();
      packets = 0;
      crc_errors = 0;
      sync_losses = 0;
      format_errors = 0;
      frames = 0;
    endfunction

    function void emit(bit err);
      logic [63:0] data;
      for (int w = 0; w < 24; w++) begin
        data = 64'h0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b == 0) data[63 -: 8] = 8'h47;
          else if (8 * w + b < 188) data[63 - 8 * b -: 8] = pending[8 * w + b];
        end
        expected.push_back(ts_word(err, w == 0, w == 23, (w == 23) ? 8'hF0 : 8'hFF, data));
      end
      packets++;
      if (err) crc_errors++;
    endfunction

    function void take(BbFrame f);
      logic [7:0] bytes[$];
      logic [7:0] crc;
      int upl_bytes;
      int dfl;
      int syncd;
      int start;
      int implied;
      for (int w = 0; w < f.words.size(); w++)
        for (int b = 0; b < 8; b++) bytes.push_back(f.words[w][63 - 8 * b -: 8]);
      upl_bytes = {bytes[2], bytes[3]} / 8;
      dfl = {bytes[4], bytes[5]};
      syncd = {bytes[7], bytes[8]};
      frames++;
      if (bytes[0][7:6] != 2'b11 || !({bytes[2], bytes[3]} == UPL_PLAIN || {bytes[2], bytes[3]} == UPL_ISSY)) begin
        format_errors++;
        return;
      end
      if (syncd != NO_SYNCD && (syncd % 8 != 0 || syncd >= dfl)) begin
        format_errors++;
        return;
      end
      start = 0;
      if (!synced) begin
        if (syncd == NO_SYNCD) return;
        synced = 1;
        pending.delete();
        start = syncd / 8;
      end else if (syncd != NO_SYNCD) begin
        implied = (pending.size() == upl_bytes) ? 0 : upl_bytes - pending.size();
        if (syncd / 8 != implied) begin
          sync_losses++;
          pending.delete();
          start = syncd / 8;
        end
      end
      for (int i = start; i < dfl / 8; i++) begin
        if (pending.size() == upl_bytes || pending.size() == 0) begin
          if (pending.size() == upl_bytes) begin
            crc = 0;
            for (int j = 1; j < upl_bytes; j++) crc = crc8_update(crc, pending[j]);
            emit(crc != bytes[10 + i]);
          end
          pending.delete();
        end
        pending.push_back(bytes[10 + i]);
      end
    endfunction
  endclass

endpackage
