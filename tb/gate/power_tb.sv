`timescale 1ps/1ps

module power_tb;
  localparam int INPUT_BITS = 324;
  localparam int OUTPUT_BITS = 435;
  localparam int REPORT_LIMIT = 10;

  // REPLAYED INPUTS
  // Every input of cce_top, clocks included, changes exactly when it changed
  // in the recorded run of the testbench.
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic gnt_valid;
  logic [6:0] gnt_peer;
  logic [9:0] gnt_flow;
  logic fst_valid;
  logic [6:0] fst_peer;
  logic [9:0] fst_flow;
  logic fst_status;
  logic ftx_ready;
  logic frx_valid;
  logic frx_sop;
  logic [255:0] frx_data;
  logic icm_ready;
  logic esq_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic scan_en;
  logic [11:0] scan_in;

  wire gnt_ready;
  wire fst_ready;
  wire ftx_valid;
  wire ftx_sop;
  wire [6:0] ftx_dest;
  wire [255:0] ftx_data;
  wire frx_ready;
  wire icm_valid;
  wire [77:0] icm_entry;
  wire esq_valid;
  wire [77:0] esq_entry;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [11:0] scan_out;

  cce_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_peer       (gnt_peer),
    .gnt_flow       (gnt_flow),
    .fst_valid      (fst_valid),
    .fst_ready      (fst_ready),
    .fst_peer       (fst_peer),
    .fst_flow       (fst_flow),
    .fst_status     (fst_status),
    .ftx_valid      (ftx_valid),
    .ftx_ready      (ftx_ready),
    .ftx_sop        (ftx_sop),
    .ftx_dest       (ftx_dest),
    .ftx_data       (ftx_data),
    .frx_valid      (frx_valid),
    .frx_ready      (frx_ready),
    .frx_sop        (frx_sop),
    .frx_data       (frx_data),
    .icm_valid      (icm_valid),
    .icm_ready      (icm_ready),
    .icm_entry      (icm_entry),
    .esq_valid      (esq_valid),
    .esq_ready      (esq_ready),
    .esq_entry      (esq_entry),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire [OUTPUT_BITS - 1:0] outputs = {gnt_ready, fst_ready, ftx_valid, ftx_sop, frx_ready, icm_valid, esq_valid,
                                      ring_out_valid, ftx_dest, ftx_data, icm_entry, esq_entry, ring_out_data};

  string stimulus_file;
  string expected_file;
  string vcd_file;
  longint load_start_ps;
  longint load_end_ps;
  longint idle_start_ps;
  longint idle_end_ps;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("load_start_ps=%d", load_start_ps) ||
        !$value$plusargs("load_end_ps=%d", load_end_ps) || !$value$plusargs("idle_start_ps=%d", idle_start_ps) ||
        !$value$plusargs("idle_end_ps=%d", idle_end_ps)) begin
      $display("RESULT FAIL missing plusargs");
      $finish;
    end
  end

  // STIMULUS
  initial begin : replay
    int stream;
    longint at_ps;
    logic [INPUT_BITS - 1:0] value;

    #0;
    stream = $fopen(stimulus_file, "r");
    if (stream == 0) begin
      $display("RESULT FAIL cannot open %s", stimulus_file);
      $finish;
    end
    while ($fscanf(stream, "%d %h", at_ps, value) == 2) begin
      #(at_ps - $time);
      {clk, ring_clk, rst_n, ring_rst_n, gnt_valid, gnt_peer, gnt_flow, fst_valid, fst_peer, fst_flow, fst_status,
       ftx_ready, frx_valid, frx_sop, frx_data, icm_ready, esq_ready, ring_in_valid, ring_in_data, scan_en,
       scan_in} = value;
    end
    $fclose(stream);
  end

  // OUTPUT COMPARISON
  // Outputs are sampled where the recording says, with a mask that leaves
  // out data without its valid and ring outputs just after a ring_clk edge.
  int mismatches;
  int samples;

  initial begin : compare
    int stream;
    longint at_ps;
    logic [OUTPUT_BITS - 1:0] mask;
    logic [OUTPUT_BITS - 1:0] expected;

    #0;
    stream = $fopen(expected_file, "r");
    if (stream == 0) begin
      $display("RESULT FAIL cannot open %s", expected_file);
      $finish;
    end
    while ($fscanf(stream, "%d %h %h", at_ps, mask, expected) == 3) begin
      #(at_ps - $time);
      samples++;
      if (((outputs ^ expected) & mask) !== '0) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("MISMATCH at %0d ps: outputs %h, recorded %h, mask %h", at_ps, outputs, expected, mask);
      end
    end
    $fclose(stream);
  end

  // ACTIVITY WINDOWS
  // The VCD holds the nets of each netlist module at one level, from the
  // start of the load window to the end of the idle window, and is off
  // between them.
  initial begin
    #1;
    #(load_start_ps - $time);
    $dumpfile(vcd_file);
    $dumpvars(1, u_dut, u_dut.u_bank0, u_dut.u_bank1, u_dut.u_bank2, u_dut.u_bank3, u_dut.u_rx);
    #(load_end_ps - $time);
    $dumpoff;
    #(idle_start_ps - $time);
    $dumpon;
    #(idle_end_ps - $time);
    $dumpoff;
    $dumpflush;
    $display("RESULT %s %0d samples, %0d mismatches", mismatches ? "FAIL" : "PASS", samples, mismatches);
    $finish;
  end

endmodule
