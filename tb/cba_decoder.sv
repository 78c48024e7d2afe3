`timescale 1ns / 1ps

module cba_decoder #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dtx_valid,
  input  logic        dtx_sof,
  input  logic [7:0]  dtx_pls,
  output logic        drx_valid,
  output logic [63:0] drx_data,
  output logic        drx_last,
  input  logic        drx_ready
);
  import cba_tb_pkg::*;
  import cba_tb_env_pkg::*;

  BbFrame frames[$];
  int     due[$];
  BbFrame current = null;
  int     word_index;
  int     cycle = 0;
  bit     holding = 0;                 // drx_valid is high and waits for drx_ready
  bit     bursting = 0;
  Rng     rng;
  LaneSetup setup;                     // env.lane[LANE], taken once

  initial rng = new(32'hDEC0_0000 + 32'(LANE));

  function automatic void offer();
    drx_valid <= 1'b1;
    drx_data <= current.words[word_index][63:0];
    drx_last <= current.words[word_index][64];
    holding = 1;
  endfunction

  always @(posedge clk) begin
    BbFrame f;
    cycle++;
    if (env != null) begin
      if (setup == null) setup = env.lane[LANE];

      if (!rst_n || !env.resets_acted) begin
        frames.delete();
        due.delete();
        current = null;
        holding = 0;
        drx_valid <= 1'b0;
        drx_last <= 1'b0;
        if (env.release_access && env.inject[LANE] != null) begin
          current = env.inject[LANE];
          env.inject[LANE] = null;
          word_index = 0;
          offer();
        end
      end else begin
        // transfer at this edge
        if (holding && drx_ready) begin
          holding = 0;
          word_index++;
          if (word_index == current.words.size()) begin
            current.delivered = 1;
            current.delivered_cycle = cycle;
            current = null;
          end
        end

        // new forwarded frame
        if (dtx_valid && dtx_sof) begin
          f = env.on_forward(LANE, dtx_pls);
          for (int n = 0; n < setup.frames_per_forward && f != null; n++) begin
            frames.push_back(f);
            due.push_back(cycle + setup.latency + rng.range(0, setup.jitter));
            if (n + 1 < setup.frames_per_forward) f = env.make_frame(LANE);
          end
        end

        // next word
        if (setup.burst > 0 && frames.size() >= setup.burst) bursting = 1;
        if (frames.size() == 0) bursting = 0;
        if (!holding) begin
          if (current == null && frames.size() > 0 && due[0] <= cycle && (setup.burst == 0 || bursting)
              && frames[0] != env.held) begin
            current = frames.pop_front();
            void'(due.pop_front());
            current.started = 1;
            word_index = 0;
          end
          if (current != null && !rng.chance(setup.bubble_percent)) offer();
          else drx_valid <= 1'b0;
        end
      end
      env.decoder_pending[LANE] = frames.size() + ((current != null) ? 1 : 0);
      if (frames.size() > 0 && frames[frames.size() - 1] == env.held) env.decoder_pending[LANE]--;
    end else begin
      drx_valid <= 1'b0;
      drx_data <= 64'h0;
      drx_last <= 1'b0;
    end
  end

endmodule
