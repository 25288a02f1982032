// Merged entry bus, cell CRC and the transmit beat registers.
module cce_cell_builder
  import cce_pkg::*;
(
  input  logic                    clk,              // gated core clock
  input  logic                    core_reset,
  input  logic [BANKS - 1:0]      bus_valid,
  input  logic [BANKS - 1:0]      bus_sop,
  input  logic [BANKS - 1:0][255:0] bus_data,
  input  logic                    dest_push,        // the cycle after a pick
  input  logic [PEER_BITS - 1:0]  dest_peer,
  input  logic                    ftx_ready,
  output logic                    ftx_valid,
  output logic                    ftx_sop,
  output logic [PEER_BITS - 1:0]  ftx_dest,
  output logic [255:0]            ftx_data
);

  localparam int QUEUE_DEPTH = 3;
  localparam int BEAT_BITS = 1 + PEER_BITS + 256;

  // MERGED BUS
  // A bank drives zeros while its bus is idle, so the four buses are ORed.
  // The upper pair (u_bank0, u_bank1) and the lower pair (u_bank2, u_bank3)
  // face each other across the spine at their pin bands, and each pair is
  // merged there first, so that one bus crosses each of u_bank1 and u_bank3.
  // The pair buses are kept through synthesis for that placement.
  logic         merged_valid;
  logic         merged_sop;
  logic [255:0] merged_data;
  logic [255:0] merged_next;

  (* keep *) logic [255:0] upper_bus;
  (* keep *) logic [255:0] lower_bus;

  assign upper_bus = bus_data[0] | bus_data[1];
  assign lower_bus = bus_data[2] | bus_data[3];
  assign merged_next = upper_bus | lower_bus;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merged_valid <= 1'b0;
      merged_sop <= 1'b0;
    end else begin
      merged_valid <= |bus_valid;
      merged_sop <= |(bus_valid & bus_sop);
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= merged_next;
  end

  // CRC OF THE FIRST HALF
  logic [31:0] first_crc;
  logic [31:0] first_crc_next;

  // The cast keeps Icarus from connecting the package constant as one bit.
  cce_crc_stage #(
    .DATA_BITS (256)
  ) u_first_crc (
    .crc_in  (32'(CRC_INIT)),
    .data    (merged_data),
    .crc_out (first_crc_next)
  );

  always_ff @(posedge clk) begin
    if (merged_valid && merged_sop) begin
      first_crc <= first_crc_next;
    end
  end

  // DESTINATIONS
  // At most two cells are in flight, and their halves arrive in pick order.
  logic [1:0][PEER_BITS - 1:0] dest_entry;
  logic                        dest_write;
  logic                        dest_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dest_write <= 1'b0;
      dest_read <= 1'b0;
    end else begin
      if (dest_push) begin
        dest_write <= !dest_write;
      end
      if (merged_valid && !merged_sop) begin
        dest_read <= !dest_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dest_push) begin
      dest_entry[dest_write] <= dest_peer;
    end
  end

  // INCOMING BEAT
  // Beat 0 leaves without waiting for the CRC. Beat 1 finishes the CRC on its
  // way into the beat registers.
  logic [BEAT_BITS - 1:0] incoming;
  logic [31:0]            cell_crc;

  cce_crc_stage #(
    .DATA_BITS (224)
  ) u_cell_crc (
    .crc_in  (first_crc),
    .data    (merged_data[255:32]),
    .crc_out (cell_crc)
  );

  always_comb begin
    if (merged_sop) begin
      incoming = {1'b1, dest_entry[dest_read], merged_data};
    end else begin
      incoming = {1'b0, dest_entry[dest_read], merged_data[255:32], cell_crc};
    end
  end

  // BEAT QUEUE
  // Three beats behind the output register hold the rest of two cells while
  // the fabric stalls.
  logic [QUEUE_DEPTH - 1:0][BEAT_BITS - 1:0] queue_entry;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] queue_count;
  logic [BEAT_BITS - 1:0] queue_head;
  logic       output_free;
  logic       queue_push;
  logic       queue_pop;

  assign queue_head = queue_entry[queue_read];
  assign output_free = !ftx_valid || ftx_ready;
  assign queue_pop = output_free && queue_count != 2'd0;
  assign queue_push = merged_valid && !(output_free && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= incoming;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ftx_valid <= 1'b0;
      ftx_sop <= 1'b0;
    end else if (queue_pop) begin
      ftx_valid <= 1'b1;
      ftx_sop <= queue_head[BEAT_BITS - 1];
    end else if (output_free) begin
      ftx_valid <= merged_valid;
      ftx_sop <= merged_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {ftx_dest, ftx_data} <= queue_head[BEAT_BITS - 2:0];
    end else if (output_free && merged_valid) begin
      {ftx_dest, ftx_data} <= incoming[BEAT_BITS - 2:0];
    end
  end

endmodule
