// Shift bench of the top netlist, with all twenty chains driven from the top's scan ports.
module scan_shift_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam time CLOCK_HALF = 20ns;  // 25 MHz shift clock
  localparam time RING_HALF = 26ns;   // a different period, so a chain on the wrong clock fails

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  always #CLOCK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // Every functional input is held low and both resets released, as in the lane bench.
  cba_top u_top (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .sym0_valid    (1'b0),
    .sym0_i        (16'd0),
    .sym0_q        (16'd0),
    .sym1_valid    (1'b0),
    .sym1_i        (16'd0),
    .sym1_q        (16'd0),
    .sym2_valid    (1'b0),
    .sym2_i        (16'd0),
    .sym2_q        (16'd0),
    .sym3_valid    (1'b0),
    .sym3_i        (16'd0),
    .sym3_q        (16'd0),
    .drx0_valid    (1'b0),
    .drx0_data     (64'd0),
    .drx0_last     (1'b0),
    .drx1_valid    (1'b0),
    .drx1_data     (64'd0),
    .drx1_last     (1'b0),
    .drx2_valid    (1'b0),
    .drx2_data     (64'd0),
    .drx2_last     (1'b0),
    .drx3_valid    (1'b0),
    .drx3_data     (64'd0),
    .drx3_last     (1'b0),
    .ts_ready      (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chains 4k to 4k + 2 run on clk and 4k + 3 on ring_clk, in each lane and the hub.
  scan_shift_check #(
    .CHAINS (20)
  ) u_check (
    .chain_clock ({5{ring_clk, clk, clk, clk}}),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
