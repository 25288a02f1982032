// Bank partition: the flow state of its peers in six SRAMs, updated by events and read by the packer.
module cce_bank
  import cce_pkg::*;
(
  input  logic                      clk,
  input  logic                      ring_clk,
  input  logic                      core_reset,
  input  logic                      ring_reset,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,
  input  logic                      gnt_valid,
  output logic                      gnt_ready,
  input  logic [LOCAL_BITS-1:0]     gnt_peer,
  input  logic [FLOW_BITS-1:0]      gnt_flow,
  input  logic                      fst_valid,
  output logic                      fst_ready,
  input  logic [LOCAL_BITS-1:0]     fst_peer,
  input  logic [FLOW_BITS-1:0]      fst_flow,
  input  logic                      fst_status,
  input  logic [PEER_BITS-1:0]      device_id,
  input  logic                      refresh,
  input  logic                      resync_valid,
  input  logic                      resync_mark,
  input  logic                      resync_request,
  input  logic [LOCAL_BITS-1:0]     resync_peer,
  input  logic                      read_valid,
  input  logic [LOCAL_BITS-1:0]     read_peer,
  output logic [PEERS_PER_BANK-1:0] nonempty,
  output logic                      bus_valid,
  output logic                      bus_sop,
  output logic [255:0]              bus_data
);

  logic                      bank_reset;
  logic                      read_slot;        // the coming edge loads SRAM reads
  logic                      read_valid_q;
  logic [LOCAL_BITS-1:0]     read_peer_q;
  logic [PEERS_PER_BANK-1:0] read_select_q;    // read_peer_q, one-hot
  logic                      next_slot_free;
  logic                      gnt_valid_q;
  logic [LOCAL_BITS-1:0]     gnt_peer_q;
  logic [FLOW_BITS-1:0]      gnt_flow_q;
  logic                      gnt_load;
  logic                      gnt_valid_next;
  logic                      grant_issue;
  logic                      fst_valid_q;
  logic [LOCAL_BITS-1:0]     fst_peer_q;
  logic [FLOW_BITS-1:0]      fst_flow_q;
  logic                      fst_status_q;
  logic                      fst_load;
  logic                      fst_valid_next;
  logic                      status_issue;
  logic                      resync_valid_q;
  logic                      resync_mark_q;
  logic                      resync_request_q;
  logic [LOCAL_BITS-1:0]     resync_peer_q;
  logic                      refresh_q;
  logic [PEER_BITS-1:0]      device_id_q;
  logic                      core_enable;
  logic                      core_clk;
  logic                      clearing;
  logic                      clearing_next;
  logic [7:0]                clear_address;
  logic [SRAMS-1:0]          slice_pipe_read;
  logic [SRAMS-1:0]          slice_pipe_write;
  logic [SRAMS-1:0][7:0]     slice_pipe_address;
  logic [SRAMS-1:0][63:0]    slice_pipe_data;
  logic [SRAMS-1:0]          slice_reader_write;
  logic [SRAMS-1:0][7:0]     slice_reader_address;
  logic [SRAMS-1:0][63:0]    slice_read_data;
  logic [SRAMS-1:0]          slice_busy;
  logic [3:0]                grant_sram_read;
  logic [3:0]                grant_sram_write;
  logic [7:0]                grant_sram_address;
  logic [63:0]               grant_write_data;
  logic                      grant_dirty_valid;
  logic [LOCAL_BITS-1:0]     grant_dirty_peer;
  logic [5:0]                grant_dirty_word;
  logic                      grant_saturated;
  logic                      grant_busy;
  logic [1:0]                status_sram_read;
  logic [1:0]                status_sram_write;
  logic [7:0]                status_sram_address;
  logic [63:0]               status_write_data;
  logic                      status_dirty_valid;
  logic [LOCAL_BITS-1:0]     status_dirty_peer;
  logic [3:0]                status_dirty_word;
  logic                      status_busy;
  logic [WORDS-1:0]          peer_dirty;
  logic [SEQ_BITS-1:0]       peer_sequence;
  logic                      peer_request;
  logic                      peer_start;
  logic                      clear_valid;
  logic [WORDS-1:0]          clear_words;
  logic                      clear_request;
  logic                      clear_start;
  logic [SEQ_BITS-1:0]       clear_sequence;
  logic                      slot_taken;
  logic [SRAMS-1:0]          reader_sram_read;
  logic [SRAMS-1:0]          reader_sram_write;
  logic [SRAMS-1:0][7:0]     reader_sram_address;
  logic                      reader_busy;
  logic                      reg_write;
  logic [7:0]                reg_addr;
  logic [7:0]                reg_rdata;
  logic                      reg_error;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // WAKE STAGE
  // Always-clocked registers of the partition's inputs, one cycle ahead of
  // the gated logic. They leave reset with the top and the gated logic one
  // edge later, so an input in the first cycle after reset is kept.
  always_ff @(posedge clk) begin
    bank_reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
      resync_valid_q <= 1'b0;
      refresh_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
      resync_valid_q <= resync_valid;
      refresh_q <= refresh;
    end
  end

  // The read peer is also kept one-hot, so the state select is a plain AND-OR.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_peer_q <= read_peer;
      read_select_q <= PEERS_PER_BANK'(1) << read_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (resync_valid) begin
      resync_mark_q <= resync_mark;
      resync_request_q <= resync_request;
      resync_peer_q <= resync_peer;
    end
  end

  always_ff @(posedge clk) begin
    device_id_q <= device_id;
  end

  // EVENT INPUT REGISTERS
  // An event waits here for a read slot that the packer leaves free. Ready
  // looks one edge ahead, so it stays high while the next slot takes the
  // waiting event.
  assign next_slot_free = ~read_slot & ~read_valid & ~read_valid_q;

  assign grant_issue = gnt_valid_q & read_slot & ~slot_taken;
  assign gnt_load = gnt_valid & gnt_ready;
  assign gnt_valid_next = (gnt_valid_q & ~grant_issue) | gnt_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gnt_valid_q <= 1'b0;
      gnt_ready <= 1'b0;
    end else begin
      gnt_valid_q <= gnt_valid_next;
      gnt_ready <= ~clearing_next & (~gnt_valid_next | next_slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_load) begin
      gnt_peer_q <= gnt_peer;
      gnt_flow_q <= gnt_flow;
    end
  end

  assign status_issue = fst_valid_q & read_slot & ~slot_taken;
  assign fst_load = fst_valid & fst_ready;
  assign fst_valid_next = (fst_valid_q & ~status_issue) | fst_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fst_valid_q <= 1'b0;
      fst_ready <= 1'b0;
    end else begin
      fst_valid_q <= fst_valid_next;
      fst_ready <= ~clearing_next & (~fst_valid_next | next_slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (fst_load) begin
      fst_peer_q <= fst_peer;
      fst_flow_q <= fst_flow;
      fst_status_q <= fst_status;
    end
  end

  // ROOT CLOCK GATE
  assign core_enable = bank_reset | gnt_valid_q | fst_valid_q | read_valid_q | resync_valid_q | refresh_q
                     | clearing | grant_busy | status_busy | reader_busy | (|slice_busy);

  cce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (core_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // SRAM CLEAR
  // One address of all six SRAMs per cycle after reset, in read and write slots alike.
  always_ff @(posedge core_clk) begin
    if (bank_reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clearing_next;
      clear_address <= clear_address + 8'd1;
    end
  end

  assign clearing_next = clearing & ~(&clear_address);

  // UPDATE PIPES
  cce_grant_pipe u_grant_pipe (
    .clk          (core_clk),
    .reset        (bank_reset),
    .issue        (grant_issue),
    .peer         (gnt_peer_q),
    .flow         (gnt_flow_q),
    .read_data    (slice_read_data[5:2]),
    .sram_read    (grant_sram_read),
    .sram_write   (grant_sram_write),
    .sram_address (grant_sram_address),
    .write_data   (grant_write_data),
    .dirty_valid  (grant_dirty_valid),
    .dirty_peer   (grant_dirty_peer),
    .dirty_word   (grant_dirty_word),
    .saturated    (grant_saturated),
    .busy         (grant_busy)
  );

  cce_status_pipe u_status_pipe (
    .clk          (core_clk),
    .reset        (bank_reset),
    .issue        (status_issue),
    .peer         (fst_peer_q),
    .flow         (fst_flow_q),
    .status       (fst_status_q),
    .read_data    (slice_read_data[1:0]),
    .sram_read    (status_sram_read),
    .sram_write   (status_sram_write),
    .sram_address (status_sram_address),
    .write_data   (status_write_data),
    .dirty_valid  (status_dirty_valid),
    .dirty_peer   (status_dirty_peer),
    .dirty_word   (status_dirty_word),
    .busy         (status_busy)
  );

  // PEER STATE
  cce_peer_state u_peer_state (
    .clk             (core_clk),
    .reset           (bank_reset),
    .grant_valid     (grant_dirty_valid),
    .grant_peer      (grant_dirty_peer),
    .grant_word      (grant_dirty_word),
    .status_valid    (status_dirty_valid),
    .status_peer     (status_dirty_peer),
    .status_word     (status_dirty_word),
    .resync_valid    (resync_valid_q),
    .resync_mark     (resync_mark_q),
    .resync_request  (resync_request_q),
    .resync_peer     (resync_peer_q),
    .refresh         (refresh_q),
    .read_select     (read_select_q),
    .read_choice     (read_valid_q),
    .read_dirty      (peer_dirty),
    .read_sequence   (peer_sequence),
    .read_request    (peer_request),
    .read_start      (peer_start),
    .clear_valid     (clear_valid),
    .clear_words     (clear_words),
    .clear_request   (clear_request),
    .clear_start     (clear_start),
    .clear_sequence  (clear_sequence),
    .nonempty_enable (~clearing_next),
    .nonempty        (nonempty)
  );

  // PACKER READ
  cce_bank_reader u_reader (
    .clk            (core_clk),
    .reset          (bank_reset),
    .read_slot      (read_slot),
    .read_valid     (read_valid_q),
    .read_peer      (read_peer_q),
    .device_id      (device_id_q),
    .peer_dirty     (peer_dirty),
    .peer_sequence  (peer_sequence),
    .peer_request   (peer_request),
    .peer_start     (peer_start),
    .clear_valid    (clear_valid),
    .clear_words    (clear_words),
    .clear_request  (clear_request),
    .clear_start    (clear_start),
    .clear_sequence (clear_sequence),
    .slot_taken     (slot_taken),
    .sram_read      (reader_sram_read),
    .sram_write     (reader_sram_write),
    .sram_address   (reader_sram_address),
    .read_data      (slice_read_data),
    .bus_valid      (bus_valid),
    .bus_sop        (bus_sop),
    .bus_data       (bus_data),
    .busy           (reader_busy)
  );

  // SRAM SLICES
  assign slice_pipe_read = {grant_sram_read, status_sram_read};
  assign slice_pipe_write = {grant_sram_write, status_sram_write};
  assign slice_pipe_address = {{4{grant_sram_address}}, {2{status_sram_address}}};
  assign slice_pipe_data = {{4{grant_write_data}}, {2{status_write_data}}};

  for (genvar j = 0; j < SRAMS; j++) begin : g_clear
    assign slice_reader_write[j] = clearing | reader_sram_write[j];
    assign slice_reader_address[j] = clearing ? clear_address : reader_sram_address[j];
  end

  cce_sram_slice u_slice0 (
    .clk            (core_clk),
    .reset          (bank_reset),
    .pipe_read      (slice_pipe_read[0]),
    .pipe_write     (slice_pipe_write[0]),
    .pipe_address   (slice_pipe_address[0]),
    .pipe_data      (slice_pipe_data[0]),
    .reader_slot    (slot_taken),
    .reader_read    (reader_sram_read[0]),
    .reader_write   (slice_reader_write[0]),
    .reader_address (slice_reader_address[0]),
    .read_data      (slice_read_data[0]),
    .busy           (slice_busy[0])
  );

  cce_sram_slice u_slice1 (
    .clk            (core_clk),
    .reset          (bank_reset),
    .pipe_read      (slice_pipe_read[1]),
    .pipe_write     (slice_pipe_write[1]),
    .pipe_address   (slice_pipe_address[1]),
    .pipe_data      (slice_pipe_data[1]),
    .reader_slot    (slot_taken),
    .reader_read    (reader_sram_read[1]),
    .reader_write   (slice_reader_write[1]),
    .reader_address (slice_reader_address[1]),
    .read_data      (slice_read_data[1]),
    .busy           (slice_busy[1])
  );

  cce_sram_slice u_slice2 (
    .clk            (core_clk),
    .reset          (bank_reset),
    .pipe_read      (slice_pipe_read[2]),
    .pipe_write     (slice_pipe_write[2]),
    .pipe_address   (slice_pipe_address[2]),
    .pipe_data      (slice_pipe_data[2]),
    .reader_slot    (slot_taken),
    .reader_read    (reader_sram_read[2]),
    .reader_write   (slice_reader_write[2]),
    .reader_address (slice_reader_address[2]),
    .read_data      (slice_read_data[2]),
    .busy           (slice_busy[2])
  );

  cce_sram_slice u_slice3 (
    .clk            (core_clk),
    .reset          (bank_reset),
    .pipe_read      (slice_pipe_read[3]),
    .pipe_write     (slice_pipe_write[3]),
    .pipe_address   (slice_pipe_address[3]),
    .pipe_data      (slice_pipe_data[3]),
    .reader_slot    (slot_taken),
    .reader_read    (reader_sram_read[3]),
    .reader_write   (slice_reader_write[3]),
    .reader_address (slice_reader_address[3]),
    .read_data      (slice_read_data[3]),
    .busy           (slice_busy[3])
  );

  cce_sram_slice u_slice4 (
    .clk            (core_clk),
    .reset          (bank_reset),
    .pipe_read      (slice_pipe_read[4]),
    .pipe_write     (slice_pipe_write[4]),
    .pipe_address   (slice_pipe_address[4]),
    .pipe_data      (slice_pipe_data[4]),
    .reader_slot    (slot_taken),
    .reader_read    (reader_sram_read[4]),
    .reader_write   (slice_reader_write[4]),
    .reader_address (slice_reader_address[4]),
    .read_data      (slice_read_data[4]),
    .busy           (slice_busy[4])
  );

  cce_sram_slice u_slice5 (
    .clk            (core_clk),
    .reset          (bank_reset),
    .pipe_read      (slice_pipe_read[5]),
    .pipe_write     (slice_pipe_write[5]),
    .pipe_address   (slice_pipe_address[5]),
    .pipe_data      (slice_pipe_data[5]),
    .reader_slot    (slot_taken),
    .reader_read    (reader_sram_read[5]),
    .reader_write   (slice_reader_write[5]),
    .reader_address (slice_reader_address[5]),
    .read_data      (slice_read_data[5]),
    .busy           (slice_busy[5])
  );

  // RING NODE AND REGISTERS
  // The registers are read-only and read without the core clock, so the
  // node's wake, strobe and write data are not needed here.
  cce_ring_node u_ring_node (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_wake       (),
    .reg_valid      (),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  cce_bank_regs u_regs (
    .clk       (core_clk),
    .reset     (bank_reset),
    .cleared   (~clearing),
    .saturated (grant_saturated),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

endmodule
