// Scan flop model that ignores its reset, so the four-state check must report unknown outputs.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK) begin
    Q <= #0.1 SCE ? SCD : D;
  end
endmodule
