// Dirty vectors, sequence numbers and resync flags of the bank's peers.
module cce_peer_state
  import cce_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      grant_valid,
  input  logic [LOCAL_BITS-1:0]     grant_peer,
  input  logic [5:0]                grant_word,
  input  logic                      status_valid,
  input  logic [LOCAL_BITS-1:0]     status_peer,
  input  logic [3:0]                status_word,
  input  logic                      resync_valid,
  input  logic                      resync_mark,
  input  logic                      resync_request,
  input  logic [LOCAL_BITS-1:0]     resync_peer,
  input  logic                      refresh,
  input  logic [PEERS_PER_BANK-1:0] read_select,    // one-hot read peer
  input  logic                      read_choice,    // the coming edge registers the read's choice
  output logic [WORDS-1:0]          read_dirty,
  output logic [SEQ_BITS-1:0]       read_sequence,
  output logic                      read_request,
  output logic                      read_start,
  input  logic                      clear_valid,
  input  logic [WORDS-1:0]          clear_words,
  input  logic                      clear_request,
  input  logic                      clear_start,
  input  logic [SEQ_BITS-1:0]       clear_sequence, // the advanced sequence number
  input  logic                      nonempty_enable,
  output logic [PEERS_PER_BANK-1:0] nonempty
);

  localparam logic [WORDS-1:0] STATUS_MASK = WORDS'({STATUS_WORDS{1'b1}});

  logic [PEERS_PER_BANK-1:0][WORDS-1:0]    dirty;
  logic [PEERS_PER_BANK-1:0][SEQ_BITS-1:0] sequence_number;
  logic [PEERS_PER_BANK-1:0]               request_flag;
  logic [PEERS_PER_BANK-1:0]               start_flag;
  logic [PEERS_PER_BANK-1:0][WORDS-1:0]    dirty_kept;     // after the read's clear
  logic [PEERS_PER_BANK-1:0][WORDS-1:0]    dirty_next;
  logic [PEERS_PER_BANK-1:0]               request_next;
  logic [PEERS_PER_BANK-1:0]               start_next;
  logic [PEERS_PER_BANK-1:0]               clear_hit;
  logic [PEERS_PER_BANK-1:0]               set_hit;
  logic [PEERS_PER_BANK-1:0][WORDS-1:0]    set_words;
  logic [WORDS-1:0]                        read_sets;
  logic [WORDS-1:0]                        unseen_words;   // set at the choice's edge
  logic [WORDS-1:0]                        grant_mask;
  logic [WORDS-1:0]                        status_mask;

  // READ PEER
  always_comb begin
    read_dirty = '0;
    read_sequence = '0;
    for (int q = 0; q < PEERS_PER_BANK; q++) begin
      if (read_select[q]) begin
        read_dirty = read_dirty | dirty[q];
        read_sequence = read_sequence | sequence_number[q];
      end
    end
  end

  assign read_request = |(request_flag & read_select);
  assign read_start = |(start_flag & read_select);

  // SETS AND CLEARS
  // The read's clear comes one edge after its choice and takes only what the
  // cell carries. A set and a clear of one bit at the same edge leave it set.
  assign grant_mask = WORDS'(1) << grant_word;
  assign status_mask = WORDS'(1) << status_word;

  always_comb begin
    for (int q = 0; q < PEERS_PER_BANK; q++) begin
      set_words[q] = '0;
      if (grant_valid && grant_peer == LOCAL_BITS'(q)) begin
        set_words[q] = set_words[q] | grant_mask;
      end
      if (status_valid && status_peer == LOCAL_BITS'(q)) begin
        set_words[q] = set_words[q] | status_mask;
      end
      if (resync_valid && resync_mark && resync_peer == LOCAL_BITS'(q)) begin
        set_words[q] = set_words[q] | STATUS_MASK;
      end
      if (refresh) begin
        set_words[q] = set_words[q] | WORDS'(1);
      end
    end
  end

  // SETS THE CHOICE MISSED
  // The choice is registered from the state before its edge, so a set of the
  // read peer at that same edge is not in the cell. Such a bit is kept through
  // the read's clear and goes in a later cell. A resync mark would otherwise
  // lose a status word that left in the cell before the resync start.
  always_comb begin
    read_sets = '0;
    if (grant_valid && read_select[grant_peer]) begin
      read_sets = read_sets | grant_mask;
    end
    if (status_valid && read_select[status_peer]) begin
      read_sets = read_sets | status_mask;
    end
    if (resync_valid && resync_mark && read_select[resync_peer]) begin
      read_sets = read_sets | STATUS_MASK;
    end
    if (refresh) begin
      read_sets = read_sets | WORDS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_choice) begin
      unseen_words <= read_sets;
    end
  end

  always_comb begin
    for (int q = 0; q < PEERS_PER_BANK; q++) begin
      clear_hit[q] = clear_valid & read_select[q];
      set_hit[q] = (grant_valid && grant_peer == LOCAL_BITS'(q))
                 | (status_valid && status_peer == LOCAL_BITS'(q))
                 | (resync_valid && resync_mark && resync_peer == LOCAL_BITS'(q))
                 | refresh;
      dirty_kept[q] = dirty[q] & ~(clear_hit[q] ? clear_words & ~unseen_words : '0);
      dirty_next[q] = dirty_kept[q] | set_words[q];
      request_next[q] = (request_flag[q] & ~(clear_hit[q] & clear_request)) | (resync_valid && resync_request && resync_peer == LOCAL_BITS'(q));
      start_next[q] = (start_flag[q] & ~(clear_hit[q] & clear_start)) | (resync_valid && resync_mark && resync_peer == LOCAL_BITS'(q));
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < PEERS_PER_BANK; q++) begin
        dirty[q] <= STATUS_MASK;
      end
      request_flag <= '1;
      start_flag <= '1;
    end else begin
      dirty <= dirty_next;
      request_flag <= request_next;
      start_flag <= start_next;
    end
  end

  // SEQUENCE NUMBERS
  // Core reset leaves them alone. A device reset twice in quick succession
  // would otherwise send a second cell 0 that a peer still holding the first
  // one takes as in sequence, and the peer would keep stale words.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PEERS_PER_BANK; q++) begin
      if (!reset && clear_hit[q]) begin
        sequence_number[q] <= clear_sequence;
      end
    end
  end

  // NON-EMPTY FLAGS
  // Taken from the next state, so a flag falls at the edge of the read's clear.
  // Any set makes the peer non-empty, whichever word it hits.
  always_ff @(posedge clk) begin
    if (reset) begin
      nonempty <= '0;
    end else begin
      for (int q = 0; q < PEERS_PER_BANK; q++) begin
        nonempty[q] <= nonempty_enable & ((|dirty_kept[q]) | set_hit[q] | request_next[q] | start_next[q]);
      end
    end
  end

endmodule
