// Top node registers and the refresh timer.
module cce_top_regs
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   core_reset,
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [7:0]             reg_wdata,
  output logic [7:0]             reg_rdata,
  output logic                   reg_error,
  input  logic                   gnt_drop,
  input  logic                   fst_drop,
  output logic [PEER_BITS - 1:0] device_id,
  output logic                   tx_enable,
  output logic [2:0]             token_depth,
  output logic [PEERS - 1:0]     present,
  output logic                   refresh
);

  localparam logic [7:0] ADDR_DEVICE_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_TOKEN_DEPTH = 8'h02;
  localparam logic [7:0] ADDR_REFRESH_INTERVAL = 8'h03;
  localparam logic [3:0] ADDR_PRESENT_BASE = 4'h1;   // 0x10 to 0x1F
  localparam logic [7:0] ADDR_GNT_DROPS = 8'h20;
  localparam logic [7:0] ADDR_FST_DROPS = 8'h21;
  localparam int PRESENT_BITS = 1 << PEER_BITS;

  logic [7:0] refresh_interval;
  logic [7:0] gnt_drops;
  logic [7:0] fst_drops;

  // READ AND DECODE
  logic [PRESENT_BITS - 1:0] present_padded;
  logic                      read_only;

  assign present_padded = PRESENT_BITS'(present);

  always_comb begin
    reg_rdata = 8'd0;
    reg_error = 1'b0;
    read_only = 1'b0;
    if (reg_addr[7:4] == ADDR_PRESENT_BASE) begin
      reg_rdata = present_padded[8 * reg_addr[3:0] +: 8];
    end else begin
      case (reg_addr)
        ADDR_DEVICE_ID: reg_rdata = {1'b0, device_id};
        ADDR_CONTROL: reg_rdata = {7'd0, tx_enable};
        ADDR_TOKEN_DEPTH: reg_rdata = {5'd0, token_depth};
        ADDR_REFRESH_INTERVAL: reg_rdata = refresh_interval;
        ADDR_GNT_DROPS: begin
          reg_rdata = gnt_drops;
          read_only = 1'b1;
        end
        ADDR_FST_DROPS: begin
          reg_rdata = fst_drops;
          read_only = 1'b1;
        end
        default: reg_error = 1'b1;
      endcase
    end
    if (read_only && reg_write) begin
      reg_error = 1'b1;
    end
  end

  // WRITABLE REGISTERS
  logic register_write;

  assign register_write = reg_valid && reg_write && !reg_error;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      device_id <= '0;
      tx_enable <= 1'b0;
      token_depth <= 3'd4;
      refresh_interval <= 8'd64;
    end else if (register_write) begin
      case (reg_addr)
        ADDR_DEVICE_ID: device_id <= reg_wdata[PEER_BITS - 1:0];
        ADDR_CONTROL: tx_enable <= reg_wdata[0];
        ADDR_TOKEN_DEPTH: token_depth <= reg_wdata[2:0];
        ADDR_REFRESH_INTERVAL: refresh_interval <= reg_wdata;
        default: ;
      endcase
    end
  end

  // PRESENT
  for (genvar peer = 0; peer < PEERS; peer++) begin : g_present
    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        present[peer] <= 1'b0;
      end else if (register_write && reg_addr == {ADDR_PRESENT_BASE, 4'(peer / 8)}) begin
        present[peer] <= reg_wdata[peer % 8];
      end
    end
  end

  // DROP COUNTERS
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      gnt_drops <= 8'd0;
      fst_drops <= 8'd0;
    end else begin
      if (gnt_drop && gnt_drops != 8'hFF) begin
        gnt_drops <= gnt_drops + 8'd1;
      end
      if (fst_drop && fst_drops != 8'hFF) begin
        fst_drops <= fst_drops + 8'd1;
      end
    end
  end

  // REFRESH TIMER
  // Runs on the ungated clock. An interval of 0 holds the timer at zero, so
  // the first period after a nonzero write is a whole interval. A lowered
  // interval ends the current period at the next 1024-cycle boundary.
  logic [9:0] prescale;
  logic [7:0] periods;
  logic [7:0] periods_next;

  assign periods_next = periods + 8'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prescale <= 10'd0;
      periods <= 8'd0;
      refresh <= 1'b0;
    end else begin
      refresh <= 1'b0;
      if (refresh_interval == 8'd0) begin
        prescale <= 10'd0;
        periods <= 8'd0;
      end else begin
        prescale <= prescale + 10'd1;
        if (&prescale) begin
          if (periods_next >= refresh_interval) begin
            periods <= 8'd0;
            refresh <= 1'b1;
          end else begin
            periods <= periods_next;
          end
        end
      end
    end
  end

endmodule
