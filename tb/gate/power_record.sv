`timescale 1ns/1ps

// Second top beside cce_tb, so that the testbench itself writes no file.
module power_record;
  string vcd_file;

  initial begin
    if (!$value$plusargs("record=%s", vcd_file))
      vcd_file = "ports.vcd";
    $dumpfile(vcd_file);
    $dumpvars(1, cce_tb);
  end

endmodule
