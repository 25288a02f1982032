// Round-robin peer choice, cell slots and bank reads of the transmit path.
module cce_packer
  import cce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 core_reset,
  input  logic                                 tx_enable,
  input  logic [PEERS - 1:0]                   present,
  input  logic                                 token_available,
  output logic                                 token_spend,
  input  logic [BANKS - 1:0][PEERS_PER_BANK - 1:0] nonempty,
  output logic [BANKS - 1:0]                   read_valid,
  output logic [LOCAL_BITS - 1:0]              read_peer,
  input  logic [BANKS - 1:0]                   bus_valid,
  input  logic [BANKS - 1:0]                   bus_sop,
  input  logic [BANKS - 1:0][255:0]            bus_data,
  input  logic                                 ftx_ready,
  output logic                                 ftx_valid,
  output logic                                 ftx_sop,
  output logic [PEER_BITS - 1:0]               ftx_dest,
  output logic [255:0]                         ftx_data,
  output logic                                 busy
);

  localparam int SEARCH_WIDTH = 1 << PEER_BITS;
  localparam int MASK_STAGES = 3;

  logic [MASK_STAGES - 1:0]                   pick_valid;
  logic [MASK_STAGES - 1:0][PEER_BITS - 1:0]  pick_peer;
  logic [PEER_BITS - 1:0]                     last_peer;
  logic [1:0]                                 cells_in_flight;

  // REQUESTS
  // A picked peer stays masked for three cycles, until its bank's flag shows
  // the read's clears. The mask is registered from the first two pick
  // stages, which are the last two of the next cycle, so no peer decode lies
  // ahead of the arbiter. The newest pick needs no mask bit, because no pick
  // is made in the cycle after a pick.
  logic [SEARCH_WIDTH - 1:0] request;
  logic [PEERS - 1:0]        in_flight;
  logic [PEERS - 1:0]        in_flight_next;

  always_comb begin
    in_flight_next = '0;
    for (int stage = 0; stage < MASK_STAGES - 1; stage++) begin
      if (pick_valid[stage]) begin
        in_flight_next[pick_peer[stage]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  for (genvar peer = 0; peer < SEARCH_WIDTH; peer++) begin : g_request
    if (peer < PEERS) begin : g_peer
      assign request[peer] = nonempty[peer % BANKS][peer / BANKS] && present[peer] && !in_flight[peer];
    end else begin : g_absent
      assign request[peer] = 1'b0;
    end
  end

  // PEER CHOICE
  logic                   grant_valid;
  logic [PEER_BITS - 1:0] grant_index;
  logic                   pick;

  cce_arbiter #(
    .INDEX_BITS (PEER_BITS)
  ) u_arbiter (
    .request     (request),
    .last        (last_peer),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign pick = grant_valid && tx_enable && token_available && cells_in_flight != 2'd2 && !pick_valid[0] && !core_reset;

  // PICK REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= '0;
      last_peer <= '1;
    end else begin
      pick_valid <= {pick_valid[MASK_STAGES - 2:0], pick};
      if (pick) begin
        last_peer <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_peer <= {pick_peer[MASK_STAGES - 2:0], grant_index};
  end

  assign token_spend = pick_valid[0];

  // BANK READ
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_valid[bank] <= pick && grant_index[1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_peer <= grant_index[LOCAL_BITS + 1:2];
    end
  end

  // CELL SLOTS
  logic beat_one_sent;

  assign beat_one_sent = ftx_valid && ftx_ready && !ftx_sop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cells_in_flight <= 2'd0;
    end else begin
      cells_in_flight <= cells_in_flight + {1'b0, pick} - {1'b0, beat_one_sent};
    end
  end

  assign busy = cells_in_flight != 2'd0;

  // CELL BUILDER
  cce_cell_builder u_cell_builder (
    .clk        (gated_clk),
    .core_reset (core_reset),
    .bus_valid  (bus_valid),
    .bus_sop    (bus_sop),
    .bus_data   (bus_data),
    .dest_push  (pick_valid[0]),
    .dest_peer  (pick_peer[0]),
    .ftx_ready  (ftx_ready),
    .ftx_valid  (ftx_valid),
    .ftx_sop    (ftx_sop),
    .ftx_dest   (ftx_dest),
    .ftx_data   (ftx_data)
  );

  // ASSERTIONS
  // The properties are plain expressions, because the simulators in use accept
  // neither sequence delays nor implication in every form. A check whose
  // window spans a core reset is skipped, and the reset history below exists
  // for that alone. Nothing is checked before the first core reset, since the
  // reset synchronizer and the banks' bus registers start unknown.
  logic [9:0] reset_history;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[8:0], core_reset};
    if (core_reset)
      reset_seen <= 1'b1;
  end

  // A pick made while no other cell is in flight finds the beat registers
  // free, so its first beat is presented exactly eight cycles after the pick
  // register is loaded.
  pick_to_first_beat: assert property (
    @(posedge clk) disable iff (core_reset || |reset_history || !reset_seen)
      !$past(pick && cells_in_flight == 2'd0, 9) || ftx_valid && ftx_sop && ftx_dest == $past(grant_index, 9)
  );

  // A peer is never picked again while an earlier pick of it is in any of
  // the three mask stages.
  for (genvar stage = 0; stage < MASK_STAGES; stage++) begin : g_mask_check
    no_pick_in_flight: assert property (
      @(posedge clk) disable iff (core_reset || !reset_seen)
        !(pick && pick_valid[stage] && pick_peer[stage] == grant_index)
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bus_check
    first_half_on_time: assert property (
      @(posedge clk) disable iff (core_reset || |reset_history || !reset_seen)
        $past(read_valid[bank], 6) == (bus_valid[bank] && bus_sop[bank])
    );

    second_half_on_time: assert property (
      @(posedge clk) disable iff (core_reset || |reset_history || !reset_seen)
        $past(read_valid[bank], 7) == (bus_valid[bank] && !bus_sop[bank])
    );

    idle_bus_zero: assert property (
      @(posedge clk) disable iff (core_reset || |reset_history || !reset_seen)
        bus_valid[bank] || bus_data[bank] == '0
    );
  end

endmodule
