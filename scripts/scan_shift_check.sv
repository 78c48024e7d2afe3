// Shifts a pseudo-random pattern through each scan chain and checks it at the far end.
module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic [CHAINS-1:0] chain_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  bit [CHAINS-1:0] done = '0;
  bit [CHAINS-1:0] failed = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int length;
    int mismatches = 0;
    int unknowns = 0;
    int found = -1;
    int compared;
    bit same;
    bit pattern [$];
    logic seen [$];
    logic [30:0] state;
    logic bit_in = 1'b0;

    assign scan_in[chain] = bit_in;

    // PATTERN
    // A 31-bit LFSR seeded apart for each chain, so that no two chains carry the same bits.
    initial begin
      state = 31'h1234567 + 31'(chain * 7919);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern.push_back(state[0]);
      end

      // SHIFT
      // Bits enter on falling edges. After the chain's length in rising edges the first
      // bit reaches scan_out, and every bit after it must follow in order.
      for (int shift = 0; shift < 2 * length; shift++) begin
        @(negedge chain_clock[chain]);
        seen.push_back(scan_out[chain]);
        if (shift >= length && scan_out[chain] !== pattern[shift - length]) begin
          unknowns += $isunknown(scan_out[chain]);
          if (mismatches < 3) begin
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                     pattern[shift - length]);
          end
          mismatches++;
        end
        bit_in = shift < length ? pattern[shift] : 1'b0;
      end

      // LENGTH FOUND
      // A failing chain is searched for the delay at which its pattern does come out,
      // which tells a short or long chain from a broken one.
      if (mismatches != 0) begin
        for (int delay = 1; delay < 2 * length && found < 0; delay++) begin
          compared = length < 2 * length - delay ? length : 2 * length - delay;
          same = compared >= (length < 32 ? length : 32);
          for (int bit_index = 0; bit_index < compared && same; bit_index++) begin
            same = seen[delay + bit_index] === pattern[bit_index];
          end
          if (same) begin
            found = delay;
          end
        end
      end

      if (mismatches == 0) begin
        $display("PASS chain %0d length %0d mismatches 0", chain, length);
      end else if (found > 0) begin
        $display("FAIL chain %0d length %0d mismatches %0d unknown %0d, pattern out after %0d shifts", chain,
                 length, mismatches, unknowns, found);
      end else begin
        $display("FAIL chain %0d length %0d mismatches %0d unknown %0d, pattern not found", chain, length,
                 mismatches, unknowns);
      end
      failed[chain] = mismatches != 0;
      done[chain] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    wait (&done);
    $display("chains %0d failed %0d", CHAINS, $countones(failed));
    if (failed != '0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
