// Four-state bench that reports any control output of cba_top left unknown by reset.
`timescale 1ns / 10ps

module xcheck_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // INPUTS
  // Every input is held at a known value, with the transport sink ready and both
  // test controls low, as in functional operation.
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        sym0_valid = 1'b0;
  logic [15:0] sym0_i = '0;
  logic [15:0] sym0_q = '0;
  logic        sym1_valid = 1'b0;
  logic [15:0] sym1_i = '0;
  logic [15:0] sym1_q = '0;
  logic        sym2_valid = 1'b0;
  logic [15:0] sym2_i = '0;
  logic [15:0] sym2_q = '0;
  logic        sym3_valid = 1'b0;
  logic [15:0] sym3_i = '0;
  logic [15:0] sym3_q = '0;
  logic        drx0_valid = 1'b0;
  logic [63:0] drx0_data = '0;
  logic        drx0_last = 1'b0;
  logic        drx1_valid = 1'b0;
  logic [63:0] drx1_data = '0;
  logic        drx1_last = 1'b0;
  logic        drx2_valid = 1'b0;
  logic [63:0] drx2_data = '0;
  logic        drx2_last = 1'b0;
  logic        drx3_valid = 1'b0;
  logic [63:0] drx3_data = '0;
  logic        drx3_last = 1'b0;
  logic        ts_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;

  // OUTPUTS
  wire        dtx0_valid;
  wire [15:0] dtx0_i;
  wire [15:0] dtx0_q;
  wire        dtx0_sof;
  wire [7:0]  dtx0_pls;
  wire        dtx1_valid;
  wire [15:0] dtx1_i;
  wire [15:0] dtx1_q;
  wire        dtx1_sof;
  wire [7:0]  dtx1_pls;
  wire        dtx2_valid;
  wire [15:0] dtx2_i;
  wire [15:0] dtx2_q;
  wire        dtx2_sof;
  wire [7:0]  dtx2_pls;
  wire        dtx3_valid;
  wire [15:0] dtx3_i;
  wire [15:0] dtx3_q;
  wire        dtx3_sof;
  wire [7:0]  dtx3_pls;
  wire        drx0_ready;
  wire        drx1_ready;
  wire        drx2_ready;
  wire        drx3_ready;
  wire        ts_valid;
  wire [63:0] ts_data;
  wire [7:0]  ts_keep;
  wire        ts_sop;
  wire        ts_eop;
  wire [1:0]  ts_stream;
  wire        ts_err;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [19:0] scan_out;

  cba_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sym0_valid     (sym0_valid),
    .sym0_i         (sym0_i),
    .sym0_q         (sym0_q),
    .sym1_valid     (sym1_valid),
    .sym1_i         (sym1_i),
    .sym1_q         (sym1_q),
    .sym2_valid     (sym2_valid),
    .sym2_i         (sym2_i),
    .sym2_q         (sym2_q),
    .sym3_valid     (sym3_valid),
    .sym3_i         (sym3_i),
    .sym3_q         (sym3_q),
    .dtx0_valid     (dtx0_valid),
    .dtx0_i         (dtx0_i),
    .dtx0_q         (dtx0_q),
    .dtx0_sof       (dtx0_sof),
    .dtx0_pls       (dtx0_pls),
    .dtx1_valid     (dtx1_valid),
    .dtx1_i         (dtx1_i),
    .dtx1_q         (dtx1_q),
    .dtx1_sof       (dtx1_sof),
    .dtx1_pls       (dtx1_pls),
    .dtx2_valid     (dtx2_valid),
    .dtx2_i         (dtx2_i),
    .dtx2_q         (dtx2_q),
    .dtx2_sof       (dtx2_sof),
    .dtx2_pls       (dtx2_pls),
    .dtx3_valid     (dtx3_valid),
    .dtx3_i         (dtx3_i),
    .dtx3_q         (dtx3_q),
    .dtx3_sof       (dtx3_sof),
    .dtx3_pls       (dtx3_pls),
    .drx0_valid     (drx0_valid),
    .drx0_data      (drx0_data),
    .drx0_last      (drx0_last),
    .drx0_ready     (drx0_ready),
    .drx1_valid     (drx1_valid),
    .drx1_data      (drx1_data),
    .drx1_last      (drx1_last),
    .drx1_ready     (drx1_ready),
    .drx2_valid     (drx2_valid),
    .drx2_data      (drx2_data),
    .drx2_last      (drx2_last),
    .drx2_ready     (drx2_ready),
    .drx3_valid     (drx3_valid),
    .drx3_data      (drx3_data),
    .drx3_last      (drx3_last),
    .drx3_ready     (drx3_ready),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // The data buses (dtx*_i, dtx*_q, dtx*_pls, ts_data, ring_out_data) and the scan
  // outputs are left out. Every other output is a control and must be 0 or 1.
  int samples = 0;
  int unknowns = 0;
  string phase = "before reset";

  task automatic check(input string name, input logic [7:0] value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= 50) begin
        $display("XCHECK UNKNOWN %s = %b at %0.1f ns, %s", name, value, $realtime, phase);
      end
    end
  endtask

  task automatic check_all();
    samples++;
    check("dtx0_valid", {7'd0, dtx0_valid});
    check("dtx0_sof", {7'd0, dtx0_sof});
    check("dtx1_valid", {7'd0, dtx1_valid});
    check("dtx1_sof", {7'd0, dtx1_sof});
    check("dtx2_valid", {7'd0, dtx2_valid});
    check("dtx2_sof", {7'd0, dtx2_sof});
    check("dtx3_valid", {7'd0, dtx3_valid});
    check("dtx3_sof", {7'd0, dtx3_sof});
    check("drx0_ready", {7'd0, drx0_ready});
    check("drx1_ready", {7'd0, drx1_ready});
    check("drx2_ready", {7'd0, drx2_ready});
    check("drx3_ready", {7'd0, drx3_ready});
    check("ts_valid", {7'd0, ts_valid});
    check("ts_keep", ts_keep);
    check("ts_sop", {7'd0, ts_sop});
    check("ts_eop", {7'd0, ts_eop});
    check("ts_stream", {6'd0, ts_stream});
    check("ts_err", {7'd0, ts_err});
    check("ring_out_valid", {7'd0, ring_out_valid});
  endtask

  // SEQUENCE
  // The design starts unknown, both resets are asserted together for 32 clk cycles
  // and released together. Outputs are sampled at every falling edge of clk from
  // the fourth cycle of reset to the end of the run.
  int cycles = 400;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("XCHECK running %0d cycles after reset", cycles);
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    phase = "in reset";
    repeat (4) @(negedge clk);
    repeat (28) begin
      check_all();
      @(negedge clk);
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after reset";
    repeat (cycles) begin
      check_all();
      @(negedge clk);
    end
    $display("XCHECK STATE drx_ready %b%b%b%b dtx_valid %b%b%b%b ts_valid %b ring_out_valid %b", drx3_ready, drx2_ready,
             drx1_ready, drx0_ready, dtx3_valid, dtx2_valid, dtx1_valid, dtx0_valid, ts_valid, ring_out_valid);
    $display("XCHECK DONE %0d samples of 19 control outputs, %0d unknown readings", samples, unknowns);
    $finish;
  end

endmodule
