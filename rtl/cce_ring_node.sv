// Register ring node with its four-phase crossing into the core clock domain.
module cce_ring_node (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       core_reset,
  input  logic       ring_reset,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       reg_wake,
  output logic       reg_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata,
  input  logic       reg_error
);

  // RING SIDE STATE
  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] frame_byte;          // index of the byte in the input register
  logic       frame_taken;         // current frame is addressed to this node
  logic       frame_accepted;      // and the node was free to take it
  logic       ring_write;
  logic [7:0] ring_addr;
  logic [7:0] ring_wdata;
  logic       ring_wait;           // access captured, request not yet raised
  logic       ring_request;
  logic       ring_acknowledge;
  logic [1:0] respond_byte;
  logic       responding;
  logic       response_error;
  logic [7:0] response_data;

  // CORE SIDE STATE
  logic       core_request;
  logic       request_seen;
  logic       access_start;
  logic       access_wake;
  logic       access_valid;
  logic       access_write;
  logic [7:0] access_addr;
  logic [7:0] access_wdata;
  logic       core_acknowledge;
  logic       core_error;
  logic [7:0] core_rdata;

  // INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
      in_data <= 8'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // FRAME POSITION
  logic byte_first;
  logic is_request;
  logic hop_zero;
  logic node_busy;

  assign byte_first = in_valid && frame_byte == 2'd0;
  assign is_request = !in_data[7];
  assign hop_zero = in_data[5:0] == 6'd0;
  assign node_busy = ring_wait || ring_request || responding;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !in_valid || frame_byte == 2'd2) begin
      frame_byte <= 2'd0;
    end else begin
      frame_byte <= frame_byte + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_taken <= 1'b0;
      frame_accepted <= 1'b0;
    end else if (byte_first) begin
      frame_taken <= is_request && hop_zero;
      frame_accepted <= is_request && hop_zero && !node_busy;
    end else if (!in_valid) begin
      frame_taken <= 1'b0;
      frame_accepted <= 1'b0;
    end
  end

  // ACCESS CAPTURE
  // Address and data stay put from capture until the response is sent, so
  // they are stable whenever the request is high.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_write <= 1'b0;
      ring_addr <= 8'd0;
      ring_wdata <= 8'd0;
    end else if (byte_first && is_request && hop_zero && !node_busy) begin
      ring_write <= in_data[6];
    end else if (in_valid && frame_accepted && frame_byte == 2'd1) begin
      ring_addr <= in_data;
    end else if (in_valid && frame_accepted && frame_byte == 2'd2) begin
      ring_wdata <= in_data;
    end
  end

  // RING HANDSHAKE
  // A new request waits for the acknowledge of the previous one to fall,
  // which also covers an access left in the core by a ring reset.
  cce_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (ring_acknowledge)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_wait <= 1'b0;
      ring_request <= 1'b0;
    end else if (in_valid && frame_accepted && frame_byte == 2'd2) begin
      ring_wait <= 1'b1;
    end else if (ring_wait && !ring_acknowledge) begin
      ring_wait <= 1'b0;
      ring_request <= 1'b1;
    end else if (ring_request && ring_acknowledge) begin
      ring_request <= 1'b0;
    end
  end

  // RESPONSE CAPTURE
  // The core holds its error and data while its acknowledge is high.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_error <= 1'b0;
      response_data <= 8'd0;
    end else if (ring_request && ring_acknowledge) begin
      response_error <= core_error;
      response_data <= core_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      responding <= 1'b0;
      respond_byte <= 2'd0;
    end else if (ring_request && ring_acknowledge) begin
      responding <= 1'b1;
      respond_byte <= 2'd0;
    end else if (responding) begin
      responding <= respond_byte != 2'd2;
      respond_byte <= respond_byte + 2'd1;
    end
  end

  // OUTPUT REGISTER
  logic       forward_valid;
  logic [7:0] forward_data;

  assign forward_valid = in_valid && !(byte_first ? is_request && hop_zero : frame_taken);

  always_comb begin
    forward_data = in_data;
    if (byte_first && is_request) begin
      forward_data[5:0] = in_data[5:0] - 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (responding) begin
      ring_out_valid <= 1'b1;
      case (respond_byte)
        2'd0: ring_out_data <= {1'b1, response_error, 6'd0};
        2'd1: ring_out_data <= ring_addr;
        default: ring_out_data <= response_data;
      endcase
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data <= forward_data;
    end
  end

  // CORE HANDSHAKE
  cce_sync2 u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (core_request)
  );

  assign access_start = core_request && !request_seen && !core_reset;

  always_ff @(posedge clk) begin
    request_seen <= core_request;
  end

  // ACCESS PIPELINE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_wake <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_wake <= access_start;
      access_valid <= access_wake;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= ring_write;
      access_addr <= ring_addr;
      access_wdata <= ring_wdata;
    end
  end

  assign reg_wake = access_wake;
  assign reg_valid = access_valid && !core_reset;
  assign reg_write = access_write;
  assign reg_addr = access_addr;
  assign reg_wdata = access_wdata;

  // ACKNOWLEDGE AND RESPONSE
  // In reset the core answers a raised request with an error and performs
  // nothing. The request is tracked through reset, so a request that is still
  // high when the reset ends is neither replayed nor answered twice. An access
  // whose request fell before it completed (ring reset) is not acknowledged.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      if (core_request && !core_acknowledge) begin
        core_acknowledge <= 1'b1;
        core_error <= 1'b1;
        core_rdata <= 8'd0;
      end else if (!core_request) begin
        core_acknowledge <= 1'b0;
      end
    end else if (reg_valid) begin
      core_acknowledge <= core_request;
      core_error <= reg_error;
      core_rdata <= reg_error ? 8'd0 : reg_write ? reg_wdata : reg_rdata;
    end else if (!core_request) begin
      core_acknowledge <= 1'b0;
    end
  end

  // CROSSING STABILITY
  // The core samples the access fields, and the ring samples the response,
  // two flops after the handshake edge, so both sides must hold them. Nothing
  // is checked before each side's first reset.
  logic ring_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      core_reset_seen <= 1'b1;
  end

  request_fields_held: assert property (
    @(posedge ring_clk) disable iff (ring_reset || !ring_reset_seen)
      !(ring_request && $past(ring_request)) || ring_write == $past(ring_write) && ring_addr == $past(ring_addr) && ring_wdata == $past(ring_wdata)
  );

  response_fields_held: assert property (
    @(posedge clk) disable iff (core_reset || !core_reset_seen)
      !(core_acknowledge && $past(core_acknowledge)) || core_error == $past(core_error) && core_rdata == $past(core_rdata)
  );

endmodule
