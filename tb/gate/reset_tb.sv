`timescale 1ns/1ps

module reset_tb;
  localparam int ACT_CYCLES = 8;           // pin to outputs held low, either clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 600;       // past the SRAM clear and 60 ring_clk cycles
  localparam int CONTROLS = 8;

  // CLOCKS
  // The ring clock starts 333 ps late, which no 1,176 ps core edge meets.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.588 clk = !clk;

  initial begin
    #0.333;
    forever #5 ring_clk = !ring_clk;
  end

  // IDLE INPUTS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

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
    .gnt_valid      (1'b0),
    .gnt_ready      (gnt_ready),
    .gnt_peer       (7'd0),
    .gnt_flow       (10'd0),
    .fst_valid      (1'b0),
    .fst_ready      (fst_ready),
    .fst_peer       (7'd0),
    .fst_flow       (10'd0),
    .fst_status     (1'b0),
    .ftx_valid      (ftx_valid),
    .ftx_ready      (1'b1),
    .ftx_sop        (ftx_sop),
    .ftx_dest       (ftx_dest),
    .ftx_data       (ftx_data),
    .frx_valid      (1'b0),
    .frx_ready      (frx_ready),
    .frx_sop        (1'b0),
    .frx_data       (256'd0),
    .icm_valid      (icm_valid),
    .icm_ready      (1'b1),
    .icm_entry      (icm_entry),
    .esq_valid      (esq_valid),
    .esq_ready      (1'b1),
    .esq_entry      (esq_entry),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [CONTROLS - 1:0] controls = {ring_out_valid, ftx_sop, esq_valid, icm_valid, frx_ready, ftx_valid, fst_ready, gnt_ready};
  wire [CONTROLS - 1:0] held_low = 8'b1011_1111;   // all but ftx_sop
  string names [CONTROLS] = '{"gnt_ready", "fst_ready", "ftx_valid", "frx_ready", "icm_valid", "esq_valid", "ftx_sop", "ring_out_valid"};

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int high_in_reset [CONTROLS];
  int data_unknown [6];
  int released_cycles;
  string data_names [6] = '{"ftx_dest", "ftx_data", "icm_entry", "esq_entry", "ring_out_data", "scan_out"};
  bit core_in_reset;
  bit ring_in_reset;
  bit core_checked;
  bit ring_checked;
  int cycle;

  // RESET SEQUENCE
  // Both pins are low from power-up and rise away from any edge of their
  // clock.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2 ring_rst_n = 1'b1;
  end

  // CHECKS
  // Each output is judged at every falling core edge from ACT_CYCLES edges
  // of its own clock after its reset pin fell.
  initial begin
    foreach (first_unknown[i])
      first_unknown[i] = -1;
    repeat (ACT_CYCLES) @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  always @(negedge clk) begin
    cycle++;
    core_checked = cycle > ACT_CYCLES;
    core_in_reset = !rst_n;
    ring_in_reset = !ring_rst_n;
    for (int i = 0; i < CONTROLS; i++) begin
      if (i == CONTROLS - 1 ? !ring_checked : !core_checked)
        continue;
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        unknown_cycles[i]++;
        if (first_unknown[i] < 0)
          first_unknown[i] = cycle;
      end else if (controls[i] && held_low[i] && (i == CONTROLS - 1 ? ring_in_reset : core_in_reset)) begin
        high_in_reset[i]++;
      end
    end
    if (core_checked && rst_n) begin
      released_cycles++;
      data_unknown[0] += $isunknown(ftx_dest);
      data_unknown[1] += $isunknown(ftx_data);
      data_unknown[2] += $isunknown(icm_entry);
      data_unknown[3] += $isunknown(esq_entry);
      data_unknown[4] += $isunknown(ring_out_data);
      data_unknown[5] += $isunknown(scan_out);
    end
  end

  // REPORT
  initial begin
    int failures;

    wait (rst_n && ring_rst_n);
    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("FAIL %s unknown in %0d cycles, first at core cycle %0d", names[i], unknown_cycles[i], first_unknown[i]);
        failures++;
      end
      if (high_in_reset[i] > 0) begin
        $display("FAIL %s high in %0d cycles of its reset", names[i], high_in_reset[i]);
        failures++;
      end
    end
    foreach (data_unknown[i])
      $display("note: %s has unknown bits in %0d of %0d cycles after reset", data_names[i], data_unknown[i], released_cycles);
    $display("RESULT %s: %0d control outputs over %0d core cycles, core reset released at cycle %0d",
             failures ? "FAIL" : "PASS", CONTROLS, cycle, CORE_RESET_CYCLES);
    $finish;
  end

endmodule
