module frame_table_check;
  import cba_tb_pkg::*;

  logic [7:0]  code;
  logic        valid;
  logic        dummy;
  logic [15:0] length;

  cba_frame_table u_table (
    .code   (code),
    .valid  (valid),
    .dummy  (dummy),
    .length (length)
  );

  initial begin
    int errors;
    int expected;
    errors = 0;
    for (int value = 0; value < 256; value++) begin
      code = 8'(value);
      #1;
      expected = pl_length(code);
      if (valid != (expected != 0) || dummy != (value < 4) || (expected != 0 && int'(length) != expected)) begin
        $display("ERROR: code %02h gives valid %0d dummy %0d length %0d, expected valid %0d dummy %0d length %0d",
                 value, valid, dummy, length, expected != 0, value < 4, expected);
        errors++;
      end
    end
    if (errors == 0) $display("FRAME TABLE PASS");
    else $display("FRAME TABLE FAIL (%0d codes)", errors);
    $finish;
  end

endmodule
