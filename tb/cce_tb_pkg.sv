package cce_tb_pkg;

  // CODES
  localparam logic [6:0] WORD_REQUEST = 7'd125;
  localparam logic [6:0] WORD_START = 7'd126;
  localparam logic [6:0] WORD_EMPTY = 7'd127;

  // RING REGISTERS
  localparam logic [7:0] REG_DEVICE_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_TOKEN_DEPTH = 8'h02;
  localparam logic [7:0] REG_REFRESH = 8'h03;
  localparam logic [7:0] REG_PRESENT = 8'h10;
  localparam logic [7:0] REG_GNT_DROPS = 8'h20;
  localparam logic [7:0] REG_FST_DROPS = 8'h21;
  localparam logic [7:0] REG_BANK_STATUS = 8'h00;
  localparam logic [7:0] REG_SATURATED = 8'h01;
  localparam logic [7:0] REG_CRC_DROPS = 8'h00;
  localparam logic [7:0] REG_FORMAT_DROPS = 8'h01;
  localparam logic [7:0] REG_GAPS = 8'h02;
  localparam logic [7:0] REG_BUFFER_LEVEL = 8'h03;
  localparam int NODE_TOP = 0;
  localparam int NODE_RX = 5;

  // STIMULUS ITEMS
  typedef struct packed {
    logic [7:0] gap;
    logic [6:0] peer;
    logic [9:0] flow;
    logic status;
  } event_item_t;

  typedef struct packed {
    logic [7:0] gap;
    logic [6:0] pad;
    logic sop;
    logic [255:0] data;
  } beat_item_t;

  typedef struct packed {
    int dest;
    int beat0;
    int beat1;
    logic request;
    logic start;
    logic [47:0] words;
    logic [11:0] seq;
    logic [511:0] data;
  } sent_cell_t;

  // CELL CRC
  // Bitwise on purpose, so the bench shares no code with the design's parallel CRC.
  function automatic logic [31:0] cell_crc(input logic [511:0] cell_data);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 511; i >= 32; i--) begin
      feedback = crc[31] ^ cell_data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic logic [77:0] make_entry(input logic [6:0] word, input logic [6:0] source, input logic [63:0] data);
    return {word, source, data};
  endfunction

  function automatic logic [77:0] cell_entry(input logic [511:0] cell_data, input int index);
    return cell_data[499 - 78 * index -: 78];
  endfunction

  function automatic logic [511:0] seal_cell(input logic [11:0] seq, input logic [77:0] entries [6]);
    logic [511:0] cell_data;
    cell_data = '0;
    cell_data[511:500] = seq;
    for (int i = 0; i < 6; i++)
      cell_data[499 - 78 * i -: 78] = entries[i];
    cell_data[31:0] = cell_crc(cell_data);
    return cell_data;
  endfunction

endpackage
