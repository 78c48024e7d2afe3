// Shift bench of the lane netlist, with its four chains driven from the lane's scan ports.
module scan_shift_sim;

  timeunit 1ns;
  timeprecision 1ps;

  localparam time CLOCK_HALF = 20ns;  // 25 MHz shift clock
  localparam time RING_HALF = 26ns;   // a different period, so a chain on the wrong clock fails

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  always #CLOCK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // Every functional input is held low. The resets stay released, because test_mode
  // takes them straight from the ports.
  cba_lane u_lane (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .sym_valid     (1'b0),
    .sym_i         (16'd0),
    .sym_q         (16'd0),
    .drx_valid     (1'b0),
    .drx_data      (64'd0),
    .drx_last      (1'b0),
    .qrd_req       (1'b0),
    .qrd_addr      (11'd0),
    .dsc_ready     (1'b0),
    .rel_valid     (1'b0),
    .rel_words     (10'd0),
    .link_prev_in  (24'd0),
    .link_next_in  (24'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (4)
  ) u_check (
    .chain_clock ({ring_clk, clk, clk, clk}),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
