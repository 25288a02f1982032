`timescale 1ns/10ps

module scan_shift_tb;
  parameter int CHAINS = 2;
  parameter int CYCLES = 16;

  // SHIFT CLOCK
  logic shift_clk = 1'b0;

  always #5 shift_clk = !shift_clk;

  // DESIGN
  logic scan_en = 1'b1;
  logic [CHAINS - 1:0] scan_in;
  wire  [CHAINS - 1:0] scan_out;

  `include "scan_dut.svh"

  // STIMULUS AND RESPONSE
  // scan_in takes the next bit at each falling edge, after scan_out has been
  // written for the rising edge before it.
  logic [CHAINS - 1:0] stimulus [0:CYCLES];
  string stimulus_file;
  string response_file;
  int response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "+stimulus= and +response= are needed");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle + 1];
    end
    $fclose(response);
    $display("shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
