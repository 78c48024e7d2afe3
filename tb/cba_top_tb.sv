`timescale 1ns / 1ps

module cba_top_tb;
  import cba_tb_pkg::*;
  import cba_tb_env_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period = 10.0;
  real  ring_period = 40.3;              // asynchronous to clk, within 1% of 40 ns
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;                    // falls at 1 ns in power_on
  logic ring_rst_n = 1'b1;

  always #(clk_period / 2.0) clk = ~clk;

  initial begin
    #7.1;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN PORTS
  logic        sym_valid [4];
  logic [15:0] sym_i [4];
  logic [15:0] sym_q [4];
  logic        dtx_valid [4];
  logic [15:0] dtx_i [4];
  logic [15:0] dtx_q [4];
  logic        dtx_sof [4];
  logic [7:0]  dtx_pls [4];
  logic        drx_valid [4];
  logic [63:0] drx_data [4];
  logic        drx_last [4];
  logic        drx_ready [4];
  logic        ts_valid;
  logic        ts_ready;
  logic [63:0] ts_data;
  logic [7:0]  ts_keep;
  logic        ts_sop;
  logic        ts_eop;
  logic [1:0]  ts_stream;
  logic        ts_err;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [19:0] scan_out;

  cba_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sym0_valid     (sym_valid[0]),
    .sym0_i         (sym_i[0]),
    .sym0_q         (sym_q[0]),
    .sym1_valid     (sym_valid[1]),
    .sym1_i         (sym_i[1]),
    .sym1_q         (sym_q[1]),
    .sym2_valid     (sym_valid[2]),
    .sym2_i         (sym_i[2]),
    .sym2_q         (sym_q[2]),
    .sym3_valid     (sym_valid[3]),
    .sym3_i         (sym_i[3]),
    .sym3_q         (sym_q[3]),
    .dtx0_valid     (dtx_valid[0]),
    .dtx0_i         (dtx_i[0]),
    .dtx0_q         (dtx_q[0]),
    .dtx0_sof       (dtx_sof[0]),
    .dtx0_pls       (dtx_pls[0]),
    .dtx1_valid     (dtx_valid[1]),
    .dtx1_i         (dtx_i[1]),
    .dtx1_q         (dtx_q[1]),
    .dtx1_sof       (dtx_sof[1]),
    .dtx1_pls       (dtx_pls[1]),
    .dtx2_valid     (dtx_valid[2]),
    .dtx2_i         (dtx_i[2]),
    .dtx2_q         (dtx_q[2]),
    .dtx2_sof       (dtx_sof[2]),
    .dtx2_pls       (dtx_pls[2]),
    .dtx3_valid     (dtx_valid[3]),
    .dtx3_i         (dtx_i[3]),
    .dtx3_q         (dtx_q[3]),
    .dtx3_sof       (dtx_sof[3]),
    .dtx3_pls       (dtx_pls[3]),
    .drx0_valid     (drx_valid[0]),
    .drx0_data      (drx_data[0]),
    .drx0_last      (drx_last[0]),
    .drx0_ready     (drx_ready[0]),
    .drx1_valid     (drx_valid[1]),
    .drx1_data      (drx_data[1]),
    .drx1_last      (drx_last[1]),
    .drx1_ready     (drx_ready[1]),
    .drx2_valid     (drx_valid[2]),
    .drx2_data      (drx_data[2]),
    .drx2_last      (drx_last[2]),
    .drx2_ready     (drx_ready[2]),
    .drx3_valid     (drx_valid[3]),
    .drx3_data      (drx_data[3]),
    .drx3_last      (drx_last[3]),
    .drx3_ready     (drx_ready[3]),
    .ts_valid       (ts_valid),
    .ts_ready       (ts_ready),
    .ts_data        (ts_data),
    .ts_keep        (ts_keep),
    .ts_sop         (ts_sop),
    .ts_eop         (ts_eop),
    .ts_stream      (ts_stream),
    .ts_err         (ts_err),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // EMULATED NEIGHBOURS
  for (genvar k = 0; k < 4; k++) begin : g_lane
    cba_frontend #(.LANE(k)) u_frontend (
      .clk       (clk),
      .rst_n     (rst_n),
      .sym_valid (sym_valid[k]),
      .sym_i     (sym_i[k]),
      .sym_q     (sym_q[k]),
      .dtx_valid (dtx_valid[k]),
      .dtx_i     (dtx_i[k]),
      .dtx_q     (dtx_q[k]),
      .dtx_sof   (dtx_sof[k]),
      .dtx_pls   (dtx_pls[k])
    );

    cba_decoder #(.LANE(k)) u_decoder (
      .clk       (clk),
      .rst_n     (rst_n),
      .dtx_valid (dtx_valid[k]),
      .dtx_sof   (dtx_sof[k]),
      .dtx_pls   (dtx_pls[k]),
      .drx_valid (drx_valid[k]),
      .drx_data  (drx_data[k]),
      .drx_last  (drx_last[k]),
      .drx_ready (drx_ready[k])
    );
  end

  cba_ts_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .ts_valid  (ts_valid),
    .ts_ready  (ts_ready),
    .ts_data   (ts_data),
    .ts_keep   (ts_keep),
    .ts_sop    (ts_sop),
    .ts_eop    (ts_eop),
    .ts_stream (ts_stream),
    .ts_err    (ts_err)
  );

  cba_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RESET RULES
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (env != null && env.resets_acted && !rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (drx_ready[k]) env.fail($sformatf("drx%0d_ready high during the main reset", k));
        if (dtx_valid[k]) env.fail($sformatf("dtx%0d_valid high during the main reset", k));
      end
    end
  end

  // REGISTER ACCESS
  task automatic write_register(input int hop, input logic [7:0] address, input logic [31:0] value);
    int status;
    u_ring.write(hop, address, value, status);
    if (status != STATUS_DONE)
      env.fail($sformatf("ring: write of %08h to node %0d address %02h got status %0d", value, hop, address, status));
  endtask

  task automatic read_register(input int hop, input logic [7:0] address, output logic [31:0] value);
    int status;
    u_ring.read(hop, address, value, status);
    if (status != STATUS_DONE)
      env.fail($sformatf("ring: read of node %0d address %02h got status %0d", hop, address, status));
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] value;
    read_register(hop, address, value);
    if ((value & mask) != (expected & mask))
      env.fail($sformatf("%s of node %0d is %08h, expected %08h", name, hop, value & mask, expected & mask));
  endtask

  task automatic set_bond_mask(input logic [3:0] mask);
    write_register(HOP_HUB, H_BOND_MASK, 32'(mask));
    env.bond_mask = mask;
  endtask

  // TIMING HELPERS
  // A long wait sleeps from the first edge to a quarter period before the last one, so the process
  // is not resumed at every edge in between.
  task automatic wait_cycles(input int count);
    if (count < 4) begin
      repeat (count) @(posedge clk);
      return;
    end
    @(posedge clk);
    #(real'(count - 2) * clk_period + 0.75 * clk_period);
    @(posedge clk);
  endtask

  // A lane is safe when no header is within margin symbols, so a reset or a pause there leaves the
  // frame synchronizer's outcome clear.
  function automatic bit lanes_safe(input int ahead);
    int p;
    for (int k = 0; k < 4; k++) begin
      if (!env.lane[k].running || env.position[k] < 0) continue;
      p = (env.position[k] + ahead) % env.frame_length[k];
      if (p < 300 || p > env.frame_length[k] - 300) return 0;
    end
    return 1;
  endfunction

  task automatic wait_safe(input int ahead);
    int waited;
    waited = 0;
    while (!lanes_safe(ahead) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_output_idle(input int quiet, input int limit);
    int last_words;
    int still;
    int waited;
    last_words = env.words_received;
    still = 0;
    waited = 0;
    while (still < quiet && waited < limit) begin
      @(posedge clk);
      waited++;
      if (env.words_received != last_words || ts_valid) still = 0;
      else still++;
      last_words = env.words_received;
    end
  endtask

  task automatic wait_decoders_empty(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (env.decoder_pending[0] + env.decoder_pending[1] + env.decoder_pending[2]
                              + env.decoder_pending[3]) != 0) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) env.fail("decoder emulator still holds frames that the lanes did not take");
  endtask

  // Every drx_ready must rise within 8 cycles of the release, 4 after the synchronizer at most.
  task automatic check_ready_after_release();
    logic [3:0] seen;
    seen = 4'h0;
    for (int c = 0; c < 8; c++) begin
      @(posedge clk);
      for (int k = 0; k < 4; k++) if (drx_ready[k]) seen[k] = 1'b1;
    end
    if (seen != 4'hF) env.fail($sformatf("drx_ready not high within 8 cycles of the reset release (%b)", seen));
  endtask

  // The simulator resets a flop on the falling edge of its reset, not on the level, so the resets
  // fall at 1 ns and the synchronizers are cleared before the first clock edge. They are then pulsed
  // a second time, because flops with a gated clock reset only on a falling edge of their
  // synchronized reset, which needs the synchronizer to have released once. A netlist started from
  // random values is therefore judged from the second pulse on. A master may start a packet from the
  // third ring_clk edge after the ring reset.
  task automatic power_on();
    logic [31:0] id;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    env.resets_acted = 1;
    repeat (20) @(posedge clk);
    #1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    check_ready_after_release();
    repeat (3) @(posedge ring_clk);
    read_register(0, L_ID, id);
    env.corr_terms = int'(id[15:8]);
    if (id[31:16] != 16'hCBA1 || id[7:0] != 8'h01 || env.corr_terms < 25 || env.corr_terms > 57)
      env.fail($sformatf("lane 0 ID is %08h", id));
    for (int k = 1; k < 4; k++) expect_register(k, L_ID, id, '1, "ID");
  endtask

  `include "cba_tb_runs.svh"

  // RUN SELECTION
  localparam int WATCHDOG_CYCLES = 160000;

  function automatic void report();
    $display("FIGURE cycles %0d", cycle);
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", env.first_error, env.errors);
  endfunction

  initial begin
    string test;
    string case_name;
    int seed;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "bonded3";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    env = new(test, 32'(seed) * 32'h9E37_79B9 + 32'h1234);

    case (test)
      "workload":   run_workload();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "acq":        run_acq();
      "decode":     run_decode();
      "merge":      run_merge();
      "pack":       run_pack();
      "mask":       run_mask();
      "protocol":   run_protocol();
      "vectors":    run_vectors(case_name);
      default:      env.fail($sformatf("no run named %s", test));
    endcase
    report();
    $finish;
  end

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    env.fail($sformatf("watchdog: run %s still going after %0d cycles", env.test, WATCHDOG_CYCLES));
    report();
    $finish;
  end

endmodule
