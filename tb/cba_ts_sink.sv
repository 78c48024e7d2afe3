`timescale 1ns / 1ps

module cba_ts_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_valid,
  output logic        ts_ready,
  input  logic [63:0] ts_data,
  input  logic [7:0]  ts_keep,
  input  logic        ts_sop,
  input  logic        ts_eop,
  input  logic [1:0]  ts_stream,
  input  logic        ts_err
);
  import cba_tb_pkg::*;
  import cba_tb_env_pkg::*;

  int          cycle = 0;
  bit          waiting = 0;           // a word was offered and not taken
  logic [75:0] offered;
  logic [1:0]  offered_stream;
  int          word_index = 0;
  logic [1:0]  packet_stream;
  bit          packet_err;
  logic [63:0] packet_words [24];
  int          mismatches = 0;
  Rng          rng;

  initial begin
    rng = new(32'h7517_0001);
    ts_ready = 1'b0;
  end

  function automatic void take_word(input logic [75:0] word, input logic [1:0] stream);
    logic [75:0] expected;
    bit sop;
    bit eop;
    logic [7:0] keep;
    int s;
    s = int'(stream);
    sop = word[74];
    eop = word[73];
    keep = word[71:64];

    // PACKET FRAMING
    if (word_index == 0) begin
      if (!sop) env.fail($sformatf("ts: first word of a packet on stream %0d without ts_sop", s));
      packet_stream = stream;
      packet_err = word[75];
    end else begin
      if (sop) env.fail($sformatf("ts: ts_sop on word %0d of a packet", word_index));
      if (stream != packet_stream)
        env.fail($sformatf("ts: ts_stream changed from %0d to %0d inside a packet", packet_stream, stream));
      if (word[75] != packet_err) env.fail("ts: ts_err changed inside a packet");
    end
    if (eop != (word_index == 23)) env.fail($sformatf("ts: ts_eop = %0d on word %0d of a packet", eop, word_index));
    if (keep != ((word_index == 23) ? 8'hF0 : 8'hFF))
      env.fail($sformatf("ts: ts_keep = %02h on word %0d of a packet", keep, word_index));
    packet_words[word_index] = word[63:0];

    // CONTENTS
    if (!env.loose) begin
      if (!env.next_expected(s, expected)) begin
        if (mismatches++ < 5) env.fail($sformatf("ts: word %0d of a packet on stream %0d, none expected", word_index, s));
      end else if ((word[63:0] & keep_mask(keep)) != (expected[63:0] & keep_mask(expected[71:64]))
                   || word[75:73] != expected[75:73] || keep != expected[71:64]) begin
        if (mismatches++ < 5)
          env.fail($sformatf("ts: stream %0d packet %0d word %0d is %019h, expected %019h", s,
                             env.packets_received[s], word_index, word, expected));
      end
    end

    env.words_received++;
    word_index++;
    if (word_index == 24) begin
      word_index = 0;
      env.packets_received[s]++;
      if (packet_err) env.error_packets++;
      if (env.loose) env.loose_packet(s, packet_words, packet_err);
    end
  endfunction

  always @(posedge clk) begin
    logic [75:0] word;
    bit ready_next;
    cycle++;
    if (env != null) begin
      env.cycle = cycle;
      word = ts_word(ts_err, ts_sop, ts_eop, ts_keep, ts_data);
      if (!rst_n || !env.resets_acted) begin
        if (ts_valid && env.resets_acted) env.fail("ts_valid high during the main reset");
        waiting = 0;
        word_index = 0;
      end else begin
        // a word once offered stays until taken
        if (waiting && (!ts_valid || word != offered || ts_stream != offered_stream))
          env.fail("ts: word withdrawn or changed before ts_ready");
        if (env.window_start != 0 && cycle >= env.window_start && env.burst_open) begin
          if (ts_valid && ts_ready) env.burst_words++;
          else env.burst_open = 0;
        end
        if (ts_valid && ts_ready) begin
          take_word(word, ts_stream);
          if (env.window_start != 0 && cycle >= env.window_start && cycle < env.window_start + 400)
            env.window_words++;
        end
        waiting = ts_valid && !ts_ready;
        offered = word;
        offered_stream = ts_stream;
      end

      case (env.ready_mode)
        0: ready_next = 1'b1;
        1: ready_next = !rng.chance(env.ready_low_percent);
        default: ready_next = 1'b0;
      endcase
      if (ready_next && !ts_ready && env.window_armed) begin
        env.window_armed = 0;
        env.window_start = cycle + 1;
      end
      ts_ready <= ready_next;
    end
  end

endmodule
