module cce_tb;
  import cce_tb_pkg::*;

  localparam int PEERS = cce_pkg::BANKS * cce_pkg::PEERS_PER_BANK;
  localparam int FLOWS = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int RING_TIMEOUT = 400;       // ring_clk cycles for one response
  localparam int RESET_ACT_CYCLES = 8;     // pin to outputs held low
  localparam int RESET_END_RING = 8;       // ring_clk cycles from the pin to a new access
  localparam int ANSWER_CYCLES = 48;       // received request to a cell that can carry its answer
  localparam int EVENT_TO_BEAT_LIMIT = 24;
  localparam int RELEASE_TO_BEAT_LIMIT = 12;
  localparam int QUIET_CYCLES = 100;
  localparam int DRAIN_LIMIT = 12000;
  localparam real WATCHDOG_NS = 150000.0;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int RING_DONE = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_LOST = 2;
  localparam int RING_TIMEOUT_RESULT = 3;

  // CLOCKS
  real period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core's 1 ps grid phase, so no edges of the two clocks meet.
  initial begin
    ring_clk = 1'b0;
    #3.703;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic ring_rst_n;
  logic gnt_valid;
  logic gnt_ready;
  logic [6:0] gnt_peer;
  logic [9:0] gnt_flow;
  logic fst_valid;
  logic fst_ready;
  logic [6:0] fst_peer;
  logic [9:0] fst_flow;
  logic fst_status;
  logic ftx_valid;
  logic ftx_ready;
  logic ftx_sop;
  logic [6:0] ftx_dest;
  logic [255:0] ftx_data;
  logic frx_valid;
  logic frx_ready;
  logic frx_sop;
  logic [255:0] frx_data;
  logic icm_valid;
  logic icm_ready;
  logic [77:0] icm_entry;
  logic esq_valid;
  logic esq_ready;
  logic [77:0] esq_entry;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  cce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_peer(gnt_peer),
    .gnt_flow(gnt_flow),
    .fst_valid(fst_valid),
    .fst_ready(fst_ready),
    .fst_peer(fst_peer),
    .fst_flow(fst_flow),
    .fst_status(fst_status),
    .ftx_valid(ftx_valid),
    .ftx_ready(ftx_ready),
    .ftx_sop(ftx_sop),
    .ftx_dest(ftx_dest),
    .ftx_data(ftx_data),
    .frx_valid(frx_valid),
    .frx_ready(frx_ready),
    .frx_sop(frx_sop),
    .frx_data(frx_data),
    .icm_valid(icm_valid),
    .icm_ready(icm_ready),
    .icm_entry(icm_entry),
    .esq_valid(esq_valid),
    .esq_ready(esq_ready),
    .esq_entry(esq_entry),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  bit model_reset_due;
  string test_name;
  string next_tests[$];                    // a run may name several tests, separated by commas
  int errors;
  int unsigned exact_cells;
  int unsigned esq_checked;
  int unsigned icm_checked;
  int unsigned cycle;
  bit checking;
  bit ring_checking;
  int unsigned reset_fall_cycle;
  int unsigned reset_rise_cycle;
  bit holdoff_reported;
  realtime ring_reset_fall_time;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // REGISTER VIEW
  logic [6:0] device_id;
  bit tx_enabled;
  int unsigned tx_grace_until;
  logic [PEERS-1:0] present;
  int refresh_interval;
  int depth_max;

  // TRANSMIT MODEL
  // Per peer and word, what the design must hold: status bits, grant counts, dirty bits and flags.
  logic [63:0] m_status [PEERS][16];
  logic [63:0] m_grant [PEERS][32];
  logic [47:0] m_dirty [PEERS];
  int unsigned m_owed [PEERS][FLOWS];
  logic [11:0] m_seq [PEERS];
  bit m_seq_known [PEERS];                 // reset keeps the numbers, so the first cell after it sets them
  bit m_req_pending [PEERS];
  bit m_req_extra [PEERS];
  bit m_start_pending [PEERS];
  bit m_start_extra [PEERS];
  logic [15:0] m_resync_words [PEERS];
  bit m_resync_armed [PEERS];
  logic [63:0] m_last_sent [PEERS][16];
  logic [15:0] m_sent_once [PEERS];
  logic [63:0] m_history [PEERS][16][$];
  int unsigned word_sends [PEERS][48];
  int unsigned gnt_drops_expected;
  int unsigned fst_drops_expected;
  bit exact;
  bit check_rr;
  int rr_last;

  // RECEIVE MODEL
  logic [11:0] r_expected [PEERS];
  bit r_dropping [PEERS];
  int unsigned r_crc_drops;
  int unsigned r_format_drops;
  int unsigned r_gaps;
  bit r_have_first;
  logic [255:0] r_first;
  logic [77:0] esq_expect [$];
  logic [77:0] icm_expect [$];
  bit record_outputs;
  logic [77:0] esq_seen [$];
  logic [77:0] icm_seen [$];

  // REMOTE DEVICES
  typedef struct {
    bit beat;
    int source;
    bit request;
    bit start;
    int gap;
    int seq;
    int skip;
    int corrupt;
    bit bad_word;
    int status_words;
    int grant_words;
    logic sop;
    logic [255:0] data;
  } rx_command_t;

  rx_command_t rx_commands [$];
  logic [11:0] remote_seq [PEERS];
  bit remote_started [PEERS];
  int rx_sources [$];
  bit rx_stream_on;
  bit rx_stream_full;

  // EVENT DRIVERS
  event_item_t gnt_queue [$];
  event_item_t fst_queue [$];
  bit gnt_fire;
  bit fst_fire;
  int unsigned gnt_idle;
  int unsigned fst_idle;
  bit load_on;
  int load_pct;
  int load_bank_next [2];
  int load_peers [4][$];
  int load_flows;                          // active flows per peer, spread evenly over the words
  int unsigned gnt_accepted;
  int unsigned fst_accepted;
  int unsigned last_fst_accept_cycle;

  // RECEIVE DRIVER
  beat_item_t frx_queue [$];
  bit frx_fire;
  int unsigned frx_idle;
  int unsigned rx_cells_accepted;
  int unsigned rx_sop_times [$];

  // READY PATTERNS
  int ftx_mode;
  int ftx_pct;
  int ftx_stall_per_mille;
  int ftx_stall_length;
  int ftx_stall_left;
  int out_mode;
  int out_pct;
  int out_stall_per_mille;
  int out_stall_length;
  int out_stall_left;

  // TRANSMIT MONITOR
  bit tx_have_beat0;
  logic [255:0] tx_beat0;
  logic [6:0] tx_dest;
  int unsigned tx_beat0_cycle;
  bit tx_hold;
  logic [263:0] tx_held;
  sent_cell_t tx_log [$];
  int unsigned tx_cells;
  int unsigned tx_times [$];

  // OUTPUT MONITORS
  bit esq_hold;
  logic [77:0] esq_held;
  bit icm_hold;
  logic [77:0] icm_held;
  int unsigned quiet_cycles;

  // RING
  bit ring_busy;
  bit ring_outstanding;

  function automatic void finish_run();
    $display("checked %0d cells (%0d against exact contents), %0d esq and %0d icm entries, %0d received cells", tx_cells,
             exact_cells, esq_checked, icm_checked, rx_cells_accepted);
    if (errors == 0 && next_tests.size() > 0) begin
      $display("test %0s passed, test %0s follows", test_name, next_tests[0]);
      checking = 1'b0;
      ring_checking = 1'b0;
      test_name = next_tests.pop_front();
      return;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  // HELPERS
  function automatic int unsigned count_up(input int unsigned value);
    return (value >= 255) ? 255 : value + 1;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic int bank_of(input int peer);
    return peer % cce_pkg::BANKS;
  endfunction

  // MODEL RESET
  function automatic void model_core_reset();
    for (int p = 0; p < PEERS; p++) begin
      for (int w = 0; w < 16; w++) begin
        m_status[p][w] = '0;
        m_last_sent[p][w] = '0;
        m_history[p][w].delete();
        m_history[p][w].push_back('0);
      end
      for (int w = 0; w < 32; w++)
        m_grant[p][w] = '0;
      for (int f = 0; f < FLOWS; f++)
        m_owed[p][f] = 0;
      for (int w = 0; w < 48; w++)
        word_sends[p][w] = 0;
      m_dirty[p] = 48'h0000_0000_FFFF;
      m_seq[p] = '0;
      m_seq_known[p] = 1'b0;
      m_req_pending[p] = 1'b1;
      m_req_extra[p] = 1'b0;
      m_start_pending[p] = 1'b1;
      m_start_extra[p] = 1'b0;
      m_resync_words[p] = 16'hFFFF;
      m_resync_armed[p] = 1'b1;
      m_sent_once[p] = '0;
      r_expected[p] = '0;
      r_dropping[p] = 1'b1;
    end
    gnt_drops_expected = 0;
    fst_drops_expected = 0;
    device_id = '0;
    tx_enabled = 1'b0;
    tx_grace_until = 0;
    present = '0;
    refresh_interval = 64;
    depth_max = 4;
    r_crc_drops = 0;
    r_format_drops = 0;
    r_gaps = 0;
    r_have_first = 1'b0;
    esq_expect.delete();
    icm_expect.delete();
    tx_have_beat0 = 1'b0;
    tx_hold = 1'b0;
    esq_hold = 1'b0;
    icm_hold = 1'b0;
    tx_times.delete();
    rr_last = PEERS - 1;
  endfunction

  // EVENT MODEL
  function automatic void apply_grant(input int peer, input int flow);
    int word;
    int shift;
    gnt_accepted++;
    if (peer >= PEERS) begin
      gnt_drops_expected = count_up(gnt_drops_expected);
      return;
    end
    word = flow / 32;
    shift = 2 * (flow % 32);
    m_owed[peer][flow]++;
    if (m_grant[peer][word][shift +: 2] != 2'd3)
      m_grant[peer][word][shift +: 2] = m_grant[peer][word][shift +: 2] + 2'd1;
    m_dirty[peer][16 + word] = 1'b1;
  endfunction

  function automatic void apply_status(input int peer, input int flow, input logic value);
    int word;
    int bit_index;
    fst_accepted++;
    last_fst_accept_cycle = cycle;
    if (peer >= PEERS) begin
      fst_drops_expected = count_up(fst_drops_expected);
      return;
    end
    word = flow / 64;
    bit_index = flow % 64;
    if (m_status[peer][word][bit_index] != value) begin
      m_status[peer][word][bit_index] = value;
      m_dirty[peer][word] = 1'b1;
      m_history[peer][word].push_back(m_status[peer][word]);
    end
  endfunction

  // CELL PREDICTION
  // Exact only while no event, mark or request can reach the chosen peer's state before its read.
  function automatic logic [511:0] predict_cell(input int peer);
    logic [77:0] entries [6];
    int count;
    logic [2:0] start_index;
    int word;
    for (int i = 0; i < 6; i++)
      entries[i] = make_entry(WORD_EMPTY, device_id, '0);
    count = 0;
    if (m_req_pending[peer]) begin
      entries[count] = make_entry(WORD_REQUEST, device_id, '0);
      count++;
    end
    if (m_start_pending[peer]) begin
      entries[count] = make_entry(WORD_START, device_id, '0);
      count++;
    end
    start_index = m_seq[peer][2:0];
    for (int sram = 0; sram < 6; sram++) begin
      if (count < 6) begin
        for (int i = 0; i < 8; i++) begin
          word = 8 * sram + int'(3'(start_index + 3'(i)));
          if (m_dirty[peer][word]) begin
            entries[count] = make_entry(7'(word), device_id,
                                        (word < 16) ? m_status[peer][word] : m_grant[peer][word - 16]);
            count++;
            break;
          end
        end
      end
    end
    return seal_cell(m_seq[peer], entries);
  endfunction

  function automatic bit peer_nonempty(input int peer);
    return present[peer] && (m_dirty[peer] != '0 || m_req_pending[peer] || m_start_pending[peer]);
  endfunction

  // CELL CHECKS
  function automatic void check_status_word(input int peer, input int word, input logic [63:0] data, input string where);
    int found;
    found = -1;
    for (int k = 0; k < m_history[peer][word].size(); k++) begin
      if (m_history[peer][word][k] == data) begin
        found = k;
        break;
      end
    end
    if (found < 0)
      fail($sformatf("%s: status word %0d = %h, a value the flows never held since its last send", where, word, data));
    else
      repeat (found) void'(m_history[peer][word].pop_front());
    m_last_sent[peer][word] = data;
    m_sent_once[peer][word] = 1'b1;
    if (m_resync_armed[peer])
      m_resync_words[peer][word] = 1'b0;
  endfunction

  function automatic void check_grant_word(input int peer, input int word, input logic [63:0] data, input string where);
    int flow;
    int unsigned count;
    for (int f = 0; f < 32; f++) begin
      flow = (word - 16) * 32 + f;
      count = data[2 * f +: 2];
      if (count > m_owed[peer][flow]) begin
        fail($sformatf("%s: word %0d carries %0d grants for flow %0d, only %0d given and not yet sent",
                       where, word, count, flow, m_owed[peer][flow]));
        m_owed[peer][flow] = 0;
      end else begin
        m_owed[peer][flow] -= count;
      end
    end
    m_grant[peer][word - 16] = '0;
  endfunction

  function automatic void check_cell(input logic [511:0] cell_data, input int dest, input int unsigned beat0, input int unsigned beat1);
    logic [511:0] predicted;
    logic [77:0] entry;
    logic [6:0] word;
    logic [6:0] source;
    logic [63:0] data;
    logic [11:0] seq;
    int stage;
    int last_sram;
    bit saw_request;
    bit saw_start;
    int expected_rr;
    sent_cell_t record;
    string where;

    tx_cells++;
    seq = cell_data[511:500];
    where = $sformatf("cell %0d to peer %0d, sequence %0d", tx_cells, dest, seq);
    if (cell_crc(cell_data) != cell_data[31:0])
      fail($sformatf("%s: CRC %h, expected %h", where, cell_data[31:0], cell_crc(cell_data)));
    if (dest >= PEERS) begin
      fail($sformatf("%s: destination outside the device's peers", where));
      return;
    end
    if (!present[dest])
      fail($sformatf("%s: the peer is not present", where));
    if (!tx_enabled && cycle > tx_grace_until)
      fail($sformatf("%s: sent while TX_ENABLE is 0", where));
    if (!m_seq_known[dest])
      m_seq[dest] = seq;
    m_seq_known[dest] = 1'b1;
    if (seq != m_seq[dest])
      fail($sformatf("%s: sequence number %0d expected", where, m_seq[dest]));

    if (exact) begin
      exact_cells++;
      predicted = predict_cell(dest);
      if (predicted != cell_data) begin
        fail($sformatf("%s: contents differ from the model", where));
        for (int i = 0; i < 6; i++)
          if (errors <= ERROR_LIMIT)
            $display("  entry %0d sent %h expected %h", i, cell_entry(cell_data, i), cell_entry(predicted, i));
      end
    end
    if (check_rr && rr_last >= 0) begin
      expected_rr = -1;
      for (int step = 1; step <= PEERS; step++) begin
        if (peer_nonempty((rr_last + step) % PEERS)) begin
          expected_rr = (rr_last + step) % PEERS;
          break;
        end
      end
      if (expected_rr != dest)
        fail($sformatf("%s: round-robin order names peer %0d after peer %0d", where, expected_rr, rr_last));
    end
    rr_last = dest;

    stage = 0;
    last_sram = -1;
    saw_request = 1'b0;
    saw_start = 1'b0;
    record.words = '0;
    for (int i = 0; i < 6; i++) begin
      entry = cell_entry(cell_data, i);
      word = entry[77:71];
      source = entry[70:64];
      data = entry[63:0];
      if (source != device_id)
        fail($sformatf("%s: entry %0d source %0d, DEVICE_ID is %0d", where, i, source, device_id));
      if (word == WORD_REQUEST) begin
        if (stage != 0 || saw_request || saw_start || data != '0)
          fail($sformatf("%s: resync request out of place in entry %0d", where, i));
        saw_request = 1'b1;
      end else if (word == WORD_START) begin
        if (stage != 0 || saw_start || data != '0)
          fail($sformatf("%s: resync start out of place in entry %0d", where, i));
        saw_start = 1'b1;
      end else if (word == WORD_EMPTY) begin
        if (i == 0)
          fail($sformatf("%s: entry 0 is empty", where));
        if (data != '0)
          fail($sformatf("%s: empty entry %0d carries data", where, i));
        stage = 2;
      end else if (word < 48) begin
        if (stage == 2)
          fail($sformatf("%s: state word after an empty slot", where));
        if (int'(word) / 8 <= last_sram)
          fail($sformatf("%s: word %0d breaks the SRAM order", where, word));
        last_sram = int'(word) / 8;
        stage = 1;
      end else begin
        fail($sformatf("%s: word index %0d is not a code", where, word));
      end
    end

    if (saw_request) begin
      if (m_req_pending[dest])
        m_req_pending[dest] = 1'b0;
      else if (m_req_extra[dest])
        m_req_extra[dest] = 1'b0;
      else if (!(refresh_interval != 0 && r_dropping[dest]))
        fail($sformatf("%s: resync request with no gap, reset or refresh behind it", where));
    end
    if (saw_start) begin
      if (m_start_pending[dest]) begin
        m_start_pending[dest] = 1'b0;
        m_resync_armed[dest] = 1'b1;
      end else if (m_start_extra[dest]) begin
        m_start_extra[dest] = 1'b0;
        m_resync_armed[dest] = 1'b1;
      end else begin
        fail($sformatf("%s: resync start with no request or reset behind it", where));
      end
    end

    for (int i = 0; i < 6; i++) begin
      entry = cell_entry(cell_data, i);
      word = entry[77:71];
      if (word < 48) begin
        if (word < 16)
          check_status_word(dest, int'(word), entry[63:0], where);
        else
          check_grant_word(dest, int'(word), entry[63:0], where);
        m_dirty[dest][word] = 1'b0;
        word_sends[dest][word]++;
        record.words[word] = 1'b1;
      end
    end
    m_seq[dest] = seq + 12'd1;

    record.dest = dest;
    record.beat0 = int'(beat0);
    record.beat1 = int'(beat1);
    record.request = saw_request;
    record.start = saw_start;
    record.seq = seq;
    record.data = cell_data;
    tx_log.push_back(record);
    check_rate(beat0);
  endfunction

  // At most TOKEN_DEPTH cells plus one every six cycles are chosen, and two chosen cells can wait at the pins.
  function automatic void check_rate(input int unsigned beat0);
    int unsigned span;
    int cells;
    tx_times.push_back(beat0);
    if (tx_times.size() > 64)
      void'(tx_times.pop_front());
    foreach (tx_times[k]) begin
      cells = tx_times.size() - k;
      span = beat0 - tx_times[k];
      if (cells > depth_max + 3 + int'(span / 6)) begin
        fail($sformatf("%0d cells in %0d cycles, more than the token bucket allows", cells, span));
        tx_times.delete();
        tx_times.push_back(beat0);
        break;
      end
    end
  endfunction

  // RECEIVE MODEL
  function automatic void rx_model_cell(input logic [511:0] cell_data);
    logic [77:0] entry;
    logic [6:0] word;
    int source;
    logic [11:0] seq;
    bit bad_format;
    bit has_request;
    bit has_start;
    bit keep;
    if (cell_crc(cell_data) != cell_data[31:0]) begin
      r_crc_drops = count_up(r_crc_drops);
      return;
    end
    entry = cell_entry(cell_data, 0);
    source = int'(entry[70:64]);
    seq = cell_data[511:500];
    bad_format = (source >= PEERS);
    has_request = 1'b0;
    has_start = 1'b0;
    for (int i = 0; i < 6; i++) begin
      word = cell_entry(cell_data, i)[77:71];
      if (word >= 48 && word <= 124)
        bad_format = 1'b1;
      if (word == WORD_REQUEST)
        has_request = 1'b1;
      if (word == WORD_START)
        has_start = 1'b1;
    end
    if (bad_format) begin
      r_format_drops = count_up(r_format_drops);
      return;
    end
    if (has_request) begin
      m_dirty[source][15:0] = 16'hFFFF;
      if (m_start_pending[source])
        m_start_extra[source] = 1'b1;
      m_start_pending[source] = 1'b1;
      m_resync_words[source] = 16'hFFFF;
      m_resync_armed[source] = 1'b0;
    end
    if (has_start) begin
      r_expected[source] = seq + 12'd1;
      if (r_dropping[source] && refresh_interval != 0)
        m_req_extra[source] = 1'b1;
      r_dropping[source] = 1'b0;
      keep = 1'b1;
    end else if (r_dropping[source]) begin
      keep = 1'b0;
    end else if (seq == r_expected[source]) begin
      r_expected[source] = seq + 12'd1;
      keep = 1'b1;
    end else begin
      keep = 1'b0;
      r_dropping[source] = 1'b1;
      r_gaps = count_up(r_gaps);
      if (m_req_pending[source])
        m_req_extra[source] = 1'b1;
      m_req_pending[source] = 1'b1;
    end
    if (keep) begin
      for (int i = 0; i < 6; i++) begin
        entry = cell_entry(cell_data, i);
        if (entry[77:71] < 16)
          esq_expect.push_back(entry);
        else if (entry[77:71] < 48)
          icm_expect.push_back(entry);
      end
    end
  endfunction

  function automatic void rx_model_beat(input logic sop, input logic [255:0] data);
    if (sop) begin
      if (r_have_first)
        r_format_drops = count_up(r_format_drops);
      r_first = data;
      r_have_first = 1'b1;
    end else if (!r_have_first) begin
      r_format_drops = count_up(r_format_drops);
    end else begin
      r_have_first = 1'b0;
      rx_model_cell({r_first, data});
    end
  endfunction

  // REMOTE CELLS
  // A remote device's cell as the design would build it: control entries, then up to one word per SRAM.
  function automatic logic [511:0] remote_cell(input int source, input logic [11:0] seq, input bit request, input bit start,
                                               input int status_words, input int grant_words, input bit bad_word);
    logic [77:0] entries [6];
    int count;
    for (int i = 0; i < 6; i++)
      entries[i] = make_entry(WORD_EMPTY, 7'(source), '0);
    count = 0;
    if (request) begin
      entries[count] = make_entry(WORD_REQUEST, 7'(source), '0);
      count++;
    end
    if (start) begin
      entries[count] = make_entry(WORD_START, 7'(source), '0);
      count++;
    end
    for (int sram = 0; sram < 6; sram++) begin
      if (count < 6 && ((sram < 2 && sram < status_words) || (sram >= 2 && sram - 2 < grant_words))) begin
        entries[count] = make_entry(7'(8 * sram + $urandom_range(7)), 7'(source), random64());
        count++;
      end
    end
    if (count == 0) begin
      entries[0] = make_entry(7'($urandom_range(15)), 7'(source), random64());
      count++;
    end
    if (bad_word)
      entries[(count < 6) ? count : 5] = make_entry(7'(48 + $urandom_range(76)), 7'(source), random64());
    return seal_cell(seq, entries);
  endfunction

  // Tests queue commands; the engine turns them into beats, so the cell builder is written out once.
  function automatic void rx_cell(input int source, input bit request = 1'b0, input bit start = 1'b0, input int gap = 0,
                                  input int seq = -1, input int skip = 0, input int corrupt = -1, input bit bad_word = 1'b0,
                                  input int status_words = -1, input int grant_words = -1);
    rx_command_t command;
    command.beat = 1'b0;
    command.source = source;
    command.request = request;
    command.start = start;
    command.gap = gap;
    command.seq = seq;
    command.skip = skip;
    command.corrupt = corrupt;
    command.bad_word = bad_word;
    command.status_words = status_words;
    command.grant_words = grant_words;
    command.sop = 1'b0;
    command.data = '0;
    rx_commands.push_back(command);
  endfunction

  function automatic void rx_beat(input logic sop, input logic [255:0] data, input int gap);
    rx_command_t command;
    command = '{default: 0};
    command.beat = 1'b1;
    command.sop = sop;
    command.data = data;
    command.gap = gap;
    rx_commands.push_back(command);
  endfunction

  // A remote device with its own status words: control entries, then its words s and 8 + s, where s is bits 2:0 of
  // the cell's number, as the device itself would choose them after a resync.
  logic [63:0] remote_words [16];

  function automatic void remote_state_cell(input int source, input bit request, input bit start, input bit bad_crc);
    logic [77:0] entries [6];
    logic [511:0] cell_data;
    logic [11:0] seq;
    int count;
    seq = remote_seq[source];
    remote_seq[source] = seq + 12'd1;
    for (int i = 0; i < 6; i++)
      entries[i] = make_entry(WORD_EMPTY, 7'(source), '0);
    count = 0;
    if (request) begin
      entries[count] = make_entry(WORD_REQUEST, 7'(source), '0);
      count++;
    end
    if (start) begin
      entries[count] = make_entry(WORD_START, 7'(source), '0);
      count++;
    end
    entries[count] = make_entry(7'(seq[2:0]), 7'(source), remote_words[seq[2:0]]);
    entries[count + 1] = make_entry(7'(8 + seq[2:0]), 7'(source), remote_words[8 + seq[2:0]]);
    cell_data = seal_cell(seq, entries);
    if (bad_crc)
      cell_data[0] = ~cell_data[0];
    rx_beat(1'b1, cell_data[511:256], 2);
    rx_beat(1'b0, cell_data[255:0], 0);
  endfunction

  function automatic void expand_command(input rx_command_t command);
    beat_item_t item;
    logic [11:0] seq;
    logic [511:0] cell_data;
    int status_words;
    int grant_words;
    item.pad = '0;
    if (command.beat) begin
      item.gap = 8'(command.gap);
      item.sop = command.sop;
      item.data = command.data;
      frx_queue.push_back(item);
      return;
    end
    seq = (command.seq >= 0) ? 12'(command.seq) : remote_seq[command.source] + 12'(command.skip);
    remote_seq[command.source] = seq + 12'd1;
    if (command.start)
      remote_started[command.source] = 1'b1;
    status_words = (command.status_words >= 0) ? command.status_words : $urandom_range(2);
    grant_words = (command.grant_words >= 0) ? command.grant_words : $urandom_range(4);
    cell_data = remote_cell(command.source, seq, command.request, command.start, status_words, grant_words,
                            command.bad_word);
    if (command.corrupt >= 0)
      cell_data[command.corrupt] = ~cell_data[command.corrupt];
    item.gap = 8'(command.gap);
    item.sop = 1'b1;
    item.data = cell_data[511:256];
    frx_queue.push_back(item);
    item.gap = '0;
    item.sop = 1'b0;
    item.data = cell_data[255:0];
    frx_queue.push_back(item);
  endfunction

  function automatic void stream_command();
    int source;
    source = rx_sources[$urandom_range(rx_sources.size() - 1)];
    if (rx_stream_full)
      rx_cell(source, 1'b0, !remote_started[source], 0, -1, 0, -1, 1'b0, 2, 4);
    else
      rx_cell(source, 1'b0, !remote_started[source], $urandom_range(8));
    remote_started[source] = 1'b1;
  endfunction

  // DRIVERS
  function automatic event_item_t random_event(input int kind);
    event_item_t item;
    int bank;
    bank = load_bank_next[kind];
    for (int tries = 0; tries < 4 && load_peers[bank].size() == 0; tries++)
      bank = (bank + 1) % cce_pkg::BANKS;
    load_bank_next[kind] = (bank + 1) % cce_pkg::BANKS;
    item.gap = '0;
    item.peer = 7'(load_peers[bank][$urandom_range(load_peers[bank].size() - 1)]);
    item.flow = 10'($urandom_range(load_flows - 1) * (FLOWS / load_flows));
    item.status = 1'($urandom);
    return item;
  endfunction

  function automatic void drive_events();
    event_item_t item;
    bit have;
    if (gnt_fire)
      gnt_valid = 1'b0;
    if (!gnt_valid) begin
      have = 1'b0;
      if (gnt_queue.size() != 0) begin
        if (gnt_idle >= gnt_queue[0].gap) begin
          item = gnt_queue.pop_front();
          have = 1'b1;
        end
      end else if (load_on && $urandom_range(99) < load_pct) begin
        item = random_event(0);
        have = 1'b1;
      end
      if (have) begin
        gnt_valid = 1'b1;
        gnt_peer = item.peer;
        gnt_flow = item.flow;
        gnt_idle = 0;
      end else begin
        gnt_idle++;
      end
    end
    if (fst_fire)
      fst_valid = 1'b0;
    if (!fst_valid) begin
      have = 1'b0;
      if (fst_queue.size() != 0) begin
        if (fst_idle >= fst_queue[0].gap) begin
          item = fst_queue.pop_front();
          have = 1'b1;
        end
      end else if (load_on && $urandom_range(99) < load_pct) begin
        item = random_event(1);
        have = 1'b1;
      end
      if (have) begin
        fst_valid = 1'b1;
        fst_peer = item.peer;
        fst_flow = item.flow;
        fst_status = item.status;
        fst_idle = 0;
      end else begin
        fst_idle++;
      end
    end
  endfunction

  function automatic void drive_receive();
    beat_item_t item;
    if (frx_fire)
      frx_valid = 1'b0;
    if (!frx_valid && frx_queue.size() == 0 && rx_commands.size() == 0 && rx_stream_on && rx_sources.size() != 0)
      stream_command();
    if (!frx_valid && frx_queue.size() == 0 && rx_commands.size() != 0)
      expand_command(rx_commands.pop_front());
    if (!frx_valid) begin
      if (frx_queue.size() != 0 && frx_idle >= frx_queue[0].gap) begin
        item = frx_queue.pop_front();
        frx_valid = 1'b1;
        frx_sop = item.sop;
        frx_data = item.data;
        frx_idle = 0;
      end else begin
        frx_idle++;
      end
    end
  endfunction

  function automatic logic ready_pattern(input int mode, input int pct, input int stall_per_mille, input int stall_length,
                                         inout int stall_left);
    if (mode == READY_LOW)
      return 1'b0;
    if (mode == READY_HIGH)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille) begin
      stall_left = stall_length;
      return 1'b0;
    end
    return ($urandom_range(99) < pct);
  endfunction

  function automatic void drive_readies();
    ftx_ready = ready_pattern(ftx_mode, ftx_pct, ftx_stall_per_mille, ftx_stall_length, ftx_stall_left);
    esq_ready = ready_pattern(out_mode, out_pct, out_stall_per_mille, out_stall_length, out_stall_left);
    if (out_mode == READY_RANDOM)
      icm_ready = (out_stall_left == 0) && ($urandom_range(99) < out_pct);
    else
      icm_ready = esq_ready;
  endfunction

  // MONITORS
  function automatic void check_holdoff();
    if (rst_n || cycle < reset_fall_cycle + RESET_ACT_CYCLES || holdoff_reported)
      return;
    if (gnt_ready !== 1'b0 || fst_ready !== 1'b0 || frx_ready !== 1'b0 || ftx_valid !== 1'b0 || icm_valid !== 1'b0 ||
        esq_valid !== 1'b0) begin
      fail("a port takes or offers a transfer while the core is in reset");
      holdoff_reported = 1'b1;
    end
  endfunction

  function automatic void watch_events();
    gnt_fire = gnt_valid && (gnt_ready === 1'b1);
    if (gnt_fire)
      apply_grant(int'(gnt_peer), int'(gnt_flow));
    fst_fire = fst_valid && (fst_ready === 1'b1);
    if (fst_fire)
      apply_status(int'(fst_peer), int'(fst_flow), fst_status);
  endfunction

  function automatic void watch_transmit();
    if (!rst_n) begin
      tx_hold = 1'b0;
      return;
    end
    if (ftx_valid === 1'b1) begin
      if (tx_hold && {ftx_sop, ftx_dest, ftx_data} !== tx_held)
        fail("ftx beat changed before it was taken");
      if (ftx_ready) begin
        tx_hold = 1'b0;
        if (!tx_have_beat0) begin
          if (ftx_sop !== 1'b1)
            fail("ftx beat without sop where beat 0 was due");
          tx_have_beat0 = 1'b1;
          tx_beat0 = ftx_data;
          tx_dest = ftx_dest;
          tx_beat0_cycle = cycle;
        end else begin
          if (ftx_sop !== 1'b0)
            fail("ftx beat 0 where beat 1 was due");
          tx_have_beat0 = 1'b0;
          check_cell({tx_beat0, ftx_data}, int'(tx_dest), tx_beat0_cycle, cycle);
        end
      end else begin
        tx_hold = 1'b1;
        tx_held = {ftx_sop, ftx_dest, ftx_data};
      end
    end else begin
      if (tx_hold)
        fail("ftx_valid fell before its beat was taken");
      tx_hold = 1'b0;
    end
  endfunction

  function automatic void watch_output(input string name, input logic valid, input logic ready, input logic [77:0] entry,
                                       inout bit hold, inout logic [77:0] held, inout logic [77:0] expect_q [$],
                                       inout logic [77:0] seen_q [$]);
    logic [77:0] expected;
    if (!rst_n) begin
      hold = 1'b0;
      return;
    end
    if (valid === 1'b1) begin
      if (hold && entry !== held)
        fail($sformatf("%s entry changed before it was taken", name));
      if (ready) begin
        hold = 1'b0;
        if (record_outputs)
          seen_q.push_back(entry);
        if (expect_q.size() == 0) begin
          fail($sformatf("%s entry %h with none expected", name, entry));
        end else begin
          expected = expect_q.pop_front();
          if (name == "esq")
            esq_checked++;
          else
            icm_checked++;
          if (entry !== expected)
            fail($sformatf("%s entry %h, expected %h", name, entry, expected));
        end
      end else begin
        hold = 1'b1;
        held = entry;
      end
    end else begin
      if (hold)
        fail($sformatf("%s valid fell before its entry was taken", name));
      hold = 1'b0;
    end
  endfunction

  function automatic void watch_receive();
    frx_fire = frx_valid && (frx_ready === 1'b1);
    if (frx_fire) begin
      if (frx_sop)
        rx_sop_times.push_back(cycle);
      else
        rx_cells_accepted++;
      rx_model_beat(frx_sop, frx_data);
    end
  endfunction

  function automatic void track_quiet();
    if (ftx_valid !== 1'b1 && !tx_have_beat0 && !gnt_valid && !fst_valid && gnt_queue.size() == 0 &&
        fst_queue.size() == 0 && !load_on && !frx_valid && frx_queue.size() == 0 && rx_commands.size() == 0 && !rx_stream_on &&
        esq_expect.size() == 0 && icm_expect.size() == 0)
      quiet_cycles++;
    else
      quiet_cycles = 0;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (model_reset_due) begin
      model_core_reset();
      model_reset_due = 1'b0;
    end
    if (checking) begin
      drive_events();
      drive_receive();
      drive_readies();
      check_holdoff();
      watch_events();
      watch_receive();
      watch_transmit();
      watch_output("esq", esq_valid, esq_ready, esq_entry, esq_hold, esq_held, esq_expect, esq_seen);
      watch_output("icm", icm_valid, icm_ready, icm_entry, icm_hold, icm_held, icm_expect, icm_seen);
      track_quiet();
      if (errors > ERROR_LIMIT)
        finish_run();
    end
  end

  // RING MONITOR
  always @(negedge ring_clk) begin
    if (ring_checking && !ring_outstanding && ring_out_valid !== 1'b0 && ring_rst_n &&
        $realtime > ring_reset_fall_time + 40.0)
      fail("ring response with no request outstanding");
    if (ring_checking && !ring_rst_n && $realtime > ring_reset_fall_time + 40.0 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");
  end

  // RING MASTER
  // One process serves every access, so the frame logic exists once however many places call it.
  localparam int RING_RAW = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;
  localparam int RING_EXPECT = 3;
  localparam int RING_EXPECT_ERROR = 4;

  int ring_request_kind;
  int ring_request_node;
  bit ring_request_write;
  logic [7:0] ring_request_address;
  logic [7:0] ring_request_data;
  int unsigned ring_request_expected;
  string ring_request_name;
  int unsigned ring_request_id;
  int unsigned ring_done_id;
  int ring_done_result;
  logic [7:0] ring_done_data;
  int unsigned ring_sent_cycle;            // the ring has taken the last request byte
  int unsigned ring_answer_cycle;          // the first response byte is on ring_out

  // Register view before the core can see a write: cells it allows may follow at once.
  function automatic void ring_view_before(input logic [7:0] address, input logic [7:0] data);
    int peer;
    if (address == REG_DEVICE_ID)
      device_id = data[6:0];
    if (address == REG_CONTROL && data[0])
      tx_enabled = 1'b1;
    if (address >= REG_PRESENT && address < REG_PRESENT + 8'd16) begin
      for (int b = 0; b < 8; b++) begin
        peer = 8 * int'(address - REG_PRESENT) + b;
        if (peer < PEERS && data[b])
          present[peer] = 1'b1;
        if (peer < PEERS && !data[b] && present[peer])
          fail("the bench never clears a PRESENT bit");
      end
    end
    if (address == REG_REFRESH && data != 0)
      refresh_interval = int'(data);
    if (address == REG_TOKEN_DEPTH && ((data[2:0] == 0) ? 1 : int'(data[2:0])) > depth_max)
      depth_max = (data[2:0] == 0) ? 1 : int'(data[2:0]);
  endfunction

  // Register view once the write is answered: what it stops may still end.
  function automatic void ring_view_after(input logic [7:0] address, input logic [7:0] data);
    if (address == REG_CONTROL && !data[0]) begin
      tx_enabled = 1'b0;
      tx_grace_until = cycle + 60;
    end
    if (address == REG_REFRESH && data == 0)
      refresh_interval = 0;
  endfunction

  initial begin : ring_master
    logic [7:0] response [3];
    int received;
    int waited;
    int result;
    ring_request_id = 0;
    ring_done_id = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_request_id != ring_done_id) begin
        if (ring_request_kind == RING_WRITE && ring_request_node == NODE_TOP)
          ring_view_before(ring_request_address, ring_request_data);
        result = RING_TIMEOUT_RESULT;
        ring_outstanding = 1'b1;
        for (int i = 0; i < 3; i++) begin
          if (!ring_rst_n) begin
            result = RING_LOST;
            break;
          end
          ring_in_valid = 1'b1;
          ring_in_data = (i == 0) ? {ring_request_write ? 2'b01 : 2'b00, 6'(ring_request_node)} :
                         (i == 1) ? ring_request_address : (ring_request_write ? ring_request_data : 8'h00);
          @(negedge ring_clk);
        end
        ring_sent_cycle = cycle;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        received = 0;
        waited = 0;
        while (result != RING_LOST && waited < RING_TIMEOUT) begin
          if (!ring_rst_n) begin
            result = RING_LOST;
            break;
          end
          if (ring_out_valid === 1'b1) begin
            if (received == 0)
              ring_answer_cycle = cycle;
            response[received] = ring_out_data;
            received++;
            if (received == 3)
              break;
          end else if (received != 0) begin
            fail("ring response frame shorter than three bytes");
            received = 0;
          end
          @(negedge ring_clk);
          waited++;
        end
        ring_done_data = '0;
        if (received == 3) begin
          if (response[0][5:0] != 6'd0 || response[0][7:6] < 2'd2)
            fail($sformatf("ring response type byte %h", response[0]));
          if (response[1] != ring_request_address)
            fail($sformatf("ring response address %h for a request to %h", response[1], ring_request_address));
          if (response[0][7:6] == 2'd3) begin
            result = RING_ERROR;
            if (response[2] != 8'h00)
              fail("ring error response carries data");
          end else begin
            result = RING_DONE;
            ring_done_data = response[2];
            if (ring_request_write && response[2] != ring_request_data)
              fail($sformatf("ring write response data %h, written %h", response[2], ring_request_data));
          end
        end else if (result == RING_TIMEOUT_RESULT) begin
          fail($sformatf("no ring response from node %0d address %h", ring_request_node, ring_request_address));
        end
        if (ring_request_kind != RING_RAW && ring_request_kind != RING_EXPECT_ERROR && result != RING_DONE)
          fail($sformatf("ring %s of node %0d address %h answered %0d", ring_request_write ? "write" : "read",
                         ring_request_node, ring_request_address, result));
        if (ring_request_kind == RING_EXPECT_ERROR && result != RING_ERROR)
          fail($sformatf("ring %s of node %0d address %h answered %0d, an error was due",
                         ring_request_write ? "write" : "read", ring_request_node, ring_request_address, result));
        if (ring_request_kind == RING_EXPECT && result == RING_DONE && ring_done_data != 8'(ring_request_expected))
          fail($sformatf("%s reads %0d, expected %0d", ring_request_name, ring_done_data, ring_request_expected));
        if (ring_request_kind == RING_WRITE && ring_request_node == NODE_TOP && result == RING_DONE)
          ring_view_after(ring_request_address, ring_request_data);
        @(negedge ring_clk);
        ring_outstanding = 1'b0;
        ring_done_result = result;
        ring_done_id = ring_request_id;
      end
    end
  end

  task automatic ring_op(input int kind, input int node, input bit write, input logic [7:0] address, input logic [7:0] data,
                         input int unsigned expected, input string name);
    int unsigned id;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_request_kind = kind;
    ring_request_node = node;
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_expected = expected;
    ring_request_name = name;
    id = ring_request_id + 1;
    ring_request_id = id;
    while (ring_done_id != id)
      @(posedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [7:0] data);
    ring_op(RING_WRITE, node, 1'b1, address, data, 0, "");
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [7:0] value);
    ring_op(RING_READ, node, 1'b0, address, 8'h00, 0, "");
    value = ring_done_data;
  endtask

  task automatic ring_expect(input int node, input logic [7:0] address, input int unsigned expected, input string name);
    ring_op(RING_EXPECT, node, 1'b0, address, 8'h00, expected, name);
  endtask

  task automatic ring_expect_error(input int node, input bit write, input logic [7:0] address, input logic [7:0] data);
    ring_op(RING_EXPECT_ERROR, node, write, address, data, 0, "");
  endtask

  // SEQUENCE HELPERS
  bit side_done;

  task automatic wait_side();
    while (!side_done)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_quiet(input string label);
    int waited;
    wait_cycles(2);
    waited = 0;
    while (quiet_cycles < QUIET_CYCLES && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (quiet_cycles < QUIET_CYCLES) begin
      fail($sformatf("%s: the design did not drain in %0d cycles (%0d esq, %0d icm entries outstanding)", label,
                     DRAIN_LIMIT, esq_expect.size(), icm_expect.size()));
      finish_run();
    end
  endtask

  task automatic wait_quiet_receive();
    int waited;
    waited = 0;
    while ((rx_commands.size() != 0 || frx_queue.size() != 0 || frx_valid || esq_expect.size() != 0 ||
            icm_expect.size() != 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(60);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(60);
    ring_rst_n = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    model_reset_due = 1'b1;
    checking = 1'b1;
    ring_checking = 1'b1;
    wait_ring_cycles(RESET_END_RING);
  endtask

  function automatic logic [7:0] present_byte(input int n);
    logic [7:0] value;
    value = '0;
    for (int b = 0; b < 8; b++)
      if (8 * n + b < PEERS)
        value[b] = present[8 * n + b];
    return value;
  endfunction

  task automatic write_present(input logic [PEERS-1:0] mask);
    logic [7:0] byte_value;
    for (int n = 0; n < 16; n++) begin
      byte_value = '0;
      for (int b = 0; b < 8; b++)
        if (8 * n + b < PEERS)
          byte_value[b] = mask[8 * n + b];
      if (byte_value != '0)
        ring_write(NODE_TOP, REG_PRESENT + 8'(n), byte_value | present_byte(n));
    end
  endtask

  task automatic wait_banks_ready();
    logic [7:0] value;
    for (int bank = 1; bank <= 4; bank++) begin
      value = '0;
      for (int tries = 0; tries < 8 && !value[0]; tries++)
        ring_read(bank, REG_BANK_STATUS, value);
      if (!value[0])
        fail($sformatf("BANK_STATUS of node %0d never shows the SRAM clear done", bank));
    end
  endtask

  task automatic configure(input logic [PEERS-1:0] mask, input logic [6:0] id, input int refresh, input bit enable);
    ring_write(NODE_TOP, REG_DEVICE_ID, 8'(id));
    write_present(mask);
    if (refresh != 64)
      ring_write(NODE_TOP, REG_REFRESH, 8'(refresh));
    wait_banks_ready();
    if (enable)
      ring_write(NODE_TOP, REG_CONTROL, 8'h01);
  endtask

  function automatic void set_load_peers(input logic [PEERS-1:0] mask);
    for (int b = 0; b < 4; b++)
      load_peers[b].delete();
    for (int p = 0; p < PEERS; p++)
      if (mask[p])
        load_peers[bank_of(p)].push_back(p);
  endfunction

  function automatic void set_rx_sources(input logic [PEERS-1:0] mask);
    rx_sources.delete();
    for (int p = 0; p < PEERS; p++)
      if (mask[p])
        rx_sources.push_back(p);
  endfunction

  function automatic logic [PEERS-1:0] spread_peers(input int count, input int first, input int stride);
    logic [PEERS-1:0] mask;
    mask = '0;
    for (int i = 0; i < count; i++)
      mask[(first + stride * i) % PEERS] = 1'b1;
    return mask;
  endfunction

  function automatic void push_grant(input int peer, input int flow, input int gap);
    event_item_t item;
    item.gap = 8'(gap);
    item.peer = 7'(peer);
    item.flow = 10'(flow);
    item.status = 1'b0;
    gnt_queue.push_back(item);
  endfunction

  function automatic void push_status(input int peer, input int flow, input logic value, input int gap);
    event_item_t item;
    item.gap = 8'(gap);
    item.peer = 7'(peer);
    item.flow = 10'(flow);
    item.status = value;
    fst_queue.push_back(item);
  endfunction

  // The value a flow will have once the status events already queued are applied.
  function automatic logic status_after_queue(input int peer, input int flow);
    logic value;
    value = m_status[peer][flow / 64][flow % 64];
    if (fst_valid && int'(fst_peer) == peer && int'(fst_flow) == flow)
      value = fst_status;
    foreach (fst_queue[k])
      if (int'(fst_queue[k].peer) == peer && int'(fst_queue[k].flow) == flow)
        value = fst_queue[k].status;
    return value;
  endfunction

  function automatic void toggle_status(input int peer, input int flow, input int gap);
    push_status(peer, flow, !status_after_queue(peer, flow), gap);
  endfunction

  function automatic int count_requests(input int peer, input int from);
    int count;
    count = 0;
    for (int k = from; k < tx_log.size(); k++)
      if (tx_log[k].dest == peer && tx_log[k].request)
        count++;
    return count;
  endfunction

  function automatic int find_cell(input int peer, input int from, input bit need_request, input bit need_start);
    for (int k = from; k < tx_log.size(); k++)
      if (tx_log[k].dest == peer && (!need_request || tx_log[k].request) && (!need_start || tx_log[k].start))
        return k;
    return -1;
  endfunction

  // The log index of the first cell to a peer with a resync request, from a given index on.
  int found_request;

  task automatic wait_request(input int peer, input int from, input int limit);
    int waited;
    waited = 0;
    found_request = find_cell(peer, from, 1'b1, 1'b0);
    while (found_request < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      found_request = find_cell(peer, from, 1'b1, 1'b0);
    end
    if (found_request < 0)
      fail($sformatf("no resync request to peer %0d within %0d cycles", peer, limit));
  endtask

  // DRAIN CHECK
  // After a drain every present peer's state has left: dirty words, flags, the full state a resync asked for.
  string drain_label;
  bit drain_read_receive;
  int unsigned drain_request_id;
  int unsigned drain_done_id;

  task automatic check_drained(input string label, input bit read_receive);
    int unsigned id;
    drain_label = label;
    drain_read_receive = read_receive;
    id = drain_request_id + 1;
    drain_request_id = id;
    while (drain_done_id != id)
      @(posedge clk);
  endtask

  initial begin : drain_checker
    int unsigned expected_saturated [4];
    int unsigned total_saturated;
    int bank;
    logic [7:0] value;
    drain_request_id = 0;
    drain_done_id = 0;
    forever begin
      @(posedge clk);
      if (drain_request_id != drain_done_id) begin
        load_on = 1'b0;
        rx_stream_on = 1'b0;
        ftx_mode = READY_HIGH;
        out_mode = READY_HIGH;
        wait_quiet(drain_label);
        for (int b = 0; b < 4; b++)
          expected_saturated[b] = 0;
        for (int p = 0; p < PEERS; p++) begin
          bank = bank_of(p);
          if (present[p]) begin
            if (m_dirty[p] != '0)
              fail($sformatf("%s: peer %0d words %h changed and were never sent", drain_label, p, m_dirty[p]));
            if (m_req_pending[p])
              fail($sformatf("%s: peer %0d never got the resync request it is owed", drain_label, p));
            if (m_start_pending[p])
              fail($sformatf("%s: peer %0d never got the resync start it is owed", drain_label, p));
            if (m_resync_words[p] != '0)
              fail($sformatf("%s: peer %0d status words %h not sent after its resync", drain_label, p,
                             m_resync_words[p]));
            for (int w = 0; w < 16; w++)
              if (!m_sent_once[p][w] || m_last_sent[p][w] != m_status[p][w])
                fail($sformatf("%s: peer %0d status word %0d last sent %h, holds %h", drain_label, p, w,
                               m_last_sent[p][w], m_status[p][w]));
            for (int f = 0; f < FLOWS; f++)
              expected_saturated[bank] += m_owed[p][f];
            for (int w = 0; w < 32; w++)
              m_grant[p][w] = '0;
          end else begin
            for (int f = 0; f < FLOWS; f++)
              if (m_owed[p][f] > 3)
                expected_saturated[bank] += m_owed[p][f] - 3;
          end
        end
        total_saturated = 0;
        for (int b = 0; b < 4; b++) begin
          ring_read(1 + b, REG_SATURATED, value);
          total_saturated += value;
          if (value != ((expected_saturated[b] > 255) ? 8'd255 : 8'(expected_saturated[b])))
            fail($sformatf("%s: bank %0d SATURATED %0d, the grants given less those delivered are %0d", drain_label, b,
                           value, expected_saturated[b]));
        end
        saturated_seen = total_saturated;
        $display("%s: drained, %0d grants saturated", drain_label, total_saturated);
        if (drain_read_receive) begin
          ring_expect(NODE_RX, REG_CRC_DROPS, r_crc_drops, "CRC_DROPS");
          ring_expect(NODE_RX, REG_FORMAT_DROPS, r_format_drops, "FORMAT_DROPS");
          ring_expect(NODE_RX, REG_GAPS, r_gaps, "GAPS");
          ring_expect(NODE_RX, REG_BUFFER_LEVEL, 0, "BUFFER_LEVEL");
          ring_expect(NODE_TOP, REG_GNT_DROPS, gnt_drops_expected, "GNT_DROPS");
          ring_expect(NODE_TOP, REG_FST_DROPS, fst_drops_expected, "FST_DROPS");
        end
        drain_done_id = drain_request_id;
      end
    end
  end

  int unsigned saturated_seen;

  // RUN CONTROL
  bit run_ready;
  int run_count;
  string test_list;

  task automatic wait_run(input string name);
    while (!run_ready || test_name != name)
      @(posedge clk);
  endtask

  // Sustained load with peers spread over the banks, then a drained idle window.
  initial begin : test_workload
    logic [PEERS-1:0] peers;
    int unsigned start_cycle;
    int unsigned start_gnt;
    int unsigned start_fst;
    int first_cell;
    int cells;
    real gnt_interval;
    real fst_interval;
    real cell_interval;
    real rx_interval;
    int first_rx;

    wait_run("workload");
    power_on();
    peers = spread_peers(24, 5, 29);
    configure(peers, 7'h2A, 64, 1'b1);
    set_load_peers(peers);
    set_rx_sources(peers);
    load_flows = 32;
    load_pct = 100;
    load_on = 1'b1;
    rx_stream_full = 1'b0;
    rx_stream_on = 1'b1;
    wait_cycles(800);

    $display("FIGURE load_start_ns %0.3f", $realtime);
    start_cycle = cycle;
    start_gnt = gnt_accepted;
    start_fst = fst_accepted;
    first_cell = tx_log.size();
    wait_cycles(3000);
    gnt_interval = real'(cycle - start_cycle) / real'(gnt_accepted - start_gnt);
    fst_interval = real'(cycle - start_cycle) / real'(fst_accepted - start_fst);
    cells = tx_log.size() - first_cell;
    cell_interval = 0.0;
    if (cells < 2)
      fail("no cells under load");
    else
      cell_interval = real'(tx_log[tx_log.size() - 1].beat0 - tx_log[first_cell].beat0) / real'(cells - 1);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    $display("FIGURE event_interval_cycles %0.3f", (gnt_interval > fst_interval) ? gnt_interval : fst_interval);
    $display("FIGURE cell_interval_cycles %0.3f", cell_interval);
    $display("workload: %0d grants, %0d status events, %0d cells in %0d cycles", gnt_accepted - start_gnt,
             fst_accepted - start_fst, cells, cycle - start_cycle);
    if (gnt_interval > 2.0 || fst_interval > 2.0)
      fail($sformatf("events taken every %0.2f and %0.2f cycles under load, the specification allows 2", gnt_interval,
                     fst_interval));
    if (cell_interval < 6.0 - 0.05)
      fail($sformatf("cells every %0.3f cycles, faster than the token bucket", cell_interval));
    check_drained("workload", 1'b1);
    $display("FIGURE saturated_grants %0d", saturated_seen);

    // receive at full offered load
    rx_stream_full = 1'b1;
    rx_stream_on = 1'b1;
    first_rx = rx_sop_times.size();
    while (rx_sop_times.size() < first_rx + 450)
      @(posedge clk);
    rx_stream_on = 1'b0;
    rx_interval = real'(rx_sop_times[first_rx + 449] - rx_sop_times[first_rx + 300]) / 149.0;
    $display("FIGURE rx_cell_interval_cycles %0.3f", rx_interval);
    if (rx_interval > 6.0)
      fail($sformatf("received cells taken every %0.2f cycles at full offered load, the buffer drains one every six",
                     rx_interval));
    wait_quiet("receive load");

    $display("FIGURE idle_start_ns %0.3f", $realtime);
    first_cell = tx_log.size();
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (tx_log.size() != first_cell)
      fail("a cell left in the idle window");
    finish_run();
  end

  // Core reset alone in mid-traffic, with an event, a cell and a ring access as it ends, then a second reset after which
  // peers are made present and the transmit enable set as fast as the ring allows.
  initial begin : test_core_reset
    logic [PEERS-1:0] peers;
    int unsigned rise_cycle;
    int unsigned gnt_at_rise;
    int unsigned fst_at_rise;
    int id_result;
    int present_result;
    int source;
    int first_cell;
    int found;

    wait_run("core_reset");
    power_on();
    peers = spread_peers(8, 3, 17);
    configure(peers, 7'h21, 64, 1'b1);
    set_load_peers(peers);
    set_rx_sources(peers);
    load_pct = 60;
    load_on = 1'b1;
    rx_stream_on = 1'b1;
    ftx_mode = READY_RANDOM;
    ftx_pct = 80;
    out_mode = READY_RANDOM;
    out_pct = 70;
    wait_cycles(700 + $urandom_range(40));

    // reset in mid-traffic
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    holdoff_reported = 1'b0;
    wait_cycles(RESET_ACT_CYCLES + 2);
    load_on = 1'b0;
    rx_stream_on = 1'b0;
    rx_commands.delete();
    frx_queue.delete();
    frx_valid = 1'b0;
    gnt_valid = 1'b0;
    fst_valid = 1'b0;
    load_bank_next[0] = 0;
    load_bank_next[1] = 0;
    ring_expect_error(NODE_TOP, 1'b0, REG_DEVICE_ID, 8'h00);
    ring_expect_error(NODE_RX, 1'b0, REG_GAPS, 8'h00);

    // stimulus waiting at every port
    source = rx_sources[1];
    rx_cell(rx_sources[2], 1'b0, 1'b0, 0, 0, 0, -1, 1'b0, 2, 3);
    rx_cell(source, 1'b0, 1'b1, 0, 700, 0, -1, 1'b0, 2, 3);
    ftx_mode = READY_HIGH;
    out_mode = READY_HIGH;
    side_done = 1'b0;
    fork
      begin
        wait_ring_cycles(1);
        ring_op(RING_RAW, NODE_TOP, 1'b1, REG_DEVICE_ID, 8'h5A, 0, "");
        id_result = ring_done_result;
        side_done = 1'b1;
      end
    join_none
    wait_ring_cycles(2);
    rst_n = 1'b1;
    model_reset_due = 1'b1;
    rise_cycle = cycle;
    gnt_at_rise = gnt_accepted;
    fst_at_rise = fst_accepted;
    load_pct = 100;
    load_on = 1'b1;

    // events held during the SRAM clear
    wait_cycles(200);
    load_on = 1'b0;
    if (gnt_accepted - gnt_at_rise != 17 || fst_accepted - fst_at_rise != 17)
      fail($sformatf("%0d grants and %0d status events taken during the SRAM clear, four queues and the input register hold 17",
                     gnt_accepted - gnt_at_rise, fst_accepted - fst_at_rise));
    wait_side();
    if (id_result == RING_DONE)
      device_id = 7'h5A;
    else if (id_result != RING_ERROR)
      fail("the ring access at the end of the core reset got no answer");
    $display("core reset: the write as the reset ended was answered %0s", (id_result == RING_DONE) ? "done" : "error");
    ring_expect(NODE_TOP, REG_DEVICE_ID, device_id, "DEVICE_ID after the reset");
    ring_expect(NODE_TOP, REG_CONTROL, 0, "CONTROL after the reset");
    ring_expect(NODE_TOP, REG_TOKEN_DEPTH, 4, "TOKEN_DEPTH after the reset");
    ring_expect(NODE_TOP, REG_REFRESH, 64, "REFRESH_INTERVAL after the reset");
    ring_expect(NODE_TOP, REG_PRESENT, 0, "PRESENT after the reset");

    // all peers present, all grant words dirty
    ring_write(NODE_TOP, REG_DEVICE_ID, 8'h33);
    write_present('1);
    ring_write(NODE_TOP, REG_REFRESH, 8'h00);
    for (int n = 0; n < 16; n++)
      ring_expect(NODE_TOP, REG_PRESENT + 8'(n), present_byte(n), "PRESENT");
    wait_banks_ready();
    for (int word = 0; word < 32; word++)
      for (int p = 0; p < PEERS; p++)
        push_grant(p, 32 * word + $urandom_range(31), 0);
    for (int word = 0; word < 16; word++)
      for (int p = 0; p < PEERS; p++)
        push_status(p, 64 * word + $urandom_range(63), 1'b1, 0);
    wait_quiet("core reset, before the enable");
    if (tx_log.size() != 0 && tx_log[tx_log.size() - 1].beat0 > int'(rise_cycle))
      fail("a cell left before TX_ENABLE was written again");
    exact = 1'b1;
    check_rr = 1'b1;
    first_cell = tx_log.size();
    ring_write(NODE_TOP, REG_CONTROL, 8'h01);
    wait_quiet("core reset, full state");
    exact = 1'b0;
    check_rr = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      if (present[p]) begin
        found = find_cell(p, first_cell, 1'b0, 1'b0);
        if (found < 0)
          fail($sformatf("no cell to peer %0d after the reset", p));
        else if (!tx_log[found].request || !tx_log[found].start || tx_log[found].words[15:0] == '0)
          fail($sformatf("first cell to peer %0d after the reset lacks its resync entries or state", p));
      end
    end
    check_drained("core reset", 1'b1);

    // second reset, PRESENT written as it ends and TX_ENABLE right after
    load_pct = 60;
    load_on = 1'b1;
    wait_cycles(300);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    holdoff_reported = 1'b0;
    wait_cycles(RESET_ACT_CYCLES + 2);
    load_on = 1'b0;
    gnt_valid = 1'b0;
    fst_valid = 1'b0;
    side_done = 1'b0;
    fork
      begin
        wait_ring_cycles(1);
        ring_op(RING_RAW, NODE_TOP, 1'b1, REG_PRESENT, 8'hFF, 0, "");
        present_result = ring_done_result;
        side_done = 1'b1;
      end
    join_none
    wait_ring_cycles(2);
    rst_n = 1'b1;
    model_reset_due = 1'b1;
    wait_side();
    exact = 1'b1;
    if (present_result == RING_DONE) begin
      for (int p = 0; p < 8; p++)
        present[p] = 1'b1;
    end else begin
      if (present_result != RING_ERROR)
        fail("the PRESENT write at the end of the second core reset got no answer");
      ring_write(NODE_TOP, REG_PRESENT, 8'hFF);
    end
    first_cell = tx_log.size();
    ring_write(NODE_TOP, REG_CONTROL, 8'h01);
    wait_quiet("core reset, enabled at once");
    exact = 1'b0;
    for (int p = 0; p < 8; p++) begin
      found = find_cell(p, first_cell, 1'b0, 1'b0);
      if (found < 0 || !tx_log[found].request || !tx_log[found].start || tx_log[found].words[15:0] == '0)
        fail($sformatf("first cell to peer %0d after the second reset lacks its resync entries or state", p));
    end
    $display("core reset: PRESENT written as the second reset ended was answered %0s", (present_result == RING_DONE) ? "done" :
             "error");
    check_drained("second core reset", 1'b1);
    finish_run();
  end

  // Ring reset alone at many points of an access, each followed at once by another access.
  int ring_reset_offsets [12] = '{1, 2, 3, 4, 5, 6, 8, 12, 16, 20, 26, 34};

  initial begin : test_ring_reset
    logic [PEERS-1:0] peers;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] value;
    int result;

    wait_run("ring_reset");
    power_on();
    peers = spread_peers(6, 2, 23);
    configure(peers, 7'h44, 64, 1'b1);
    set_load_peers(peers);
    set_rx_sources(peers);
    load_pct = 30;
    load_on = 1'b1;
    rx_stream_on = 1'b1;
    old_value = 8'd64;

    for (int trial = 0; trial < 12; trial++) begin
      new_value = 8'h80 + 8'(trial);
      result = -1;
      side_done = 1'b0;
      fork
        begin
          ring_op(RING_RAW, NODE_TOP, 1'b1, REG_REFRESH, new_value, 0, "");
          result = ring_done_result;
          side_done = 1'b1;
        end
      join_none
      wait_ring_cycles(ring_reset_offsets[trial]);
      ring_reset_fall_time = $realtime;
      ring_rst_n = 1'b0;
      wait_ring_cycles(8);
      ring_rst_n = 1'b1;
      wait_side();
      wait_ring_cycles(RESET_END_RING);
      ring_read(NODE_TOP, REG_REFRESH, value);
      if (result == RING_DONE && value != new_value)
        fail($sformatf("trial %0d: a write answered done reads back %h", trial, value));
      if (value != old_value && value != new_value)
        fail($sformatf("trial %0d: REFRESH_INTERVAL reads %h, neither %h nor %h", trial, value, old_value, new_value));
      $display("ring reset trial %0d: access %0d, register %0s", trial, result, (value == new_value) ? "written" : "kept");
      ring_expect(NODE_TOP, REG_DEVICE_ID, 8'h44, "DEVICE_ID after a ring reset");
      ring_expect(NODE_TOP, REG_CONTROL, 1, "CONTROL after a ring reset");
      old_value = 8'h40 + 8'(trial);
      ring_write(NODE_TOP, REG_REFRESH, old_value);
      wait_ring_cycles(20);
      ring_expect(NODE_TOP, REG_REFRESH, old_value, "REFRESH_INTERVAL some time after the write");
    end
    check_drained("ring reset", 1'b1);
    finish_run();
  end

  // Backpressure on every link, then the receive buffer filled.
  initial begin : test_backpressure
    logic [PEERS-1:0] peers;
    int accepted_before;
    int accepted;
    int first_sop;
    logic [7:0] level;

    wait_run("backpressure");
    power_on();
    peers = spread_peers(12, 1, 11);
    configure(peers, 7'h0C, 0, 1'b1);
    set_load_peers(peers);
    set_rx_sources(peers);
    load_pct = 100;
    load_on = 1'b1;
    rx_stream_on = 1'b1;
    ftx_mode = READY_RANDOM;
    ftx_pct = 50;
    ftx_stall_per_mille = 4;
    ftx_stall_length = 150;
    out_mode = READY_RANDOM;
    out_pct = 60;
    out_stall_per_mille = 3;
    out_stall_length = 80;
    wait_cycles(3500);
    check_drained("backpressure", 1'b0);

    // burst until the buffer is full
    out_mode = READY_LOW;
    accepted_before = rx_cells_accepted;
    first_sop = rx_sop_times.size();
    for (int k = 0; k < 140; k++)
      rx_cell(rx_sources[k % rx_sources.size()], 1'b0, !remote_started[rx_sources[k % rx_sources.size()]], 0, -1, 0, -1,
              1'b0, 2, 4);
    wait_cycles(600);
    accepted = rx_cells_accepted - accepted_before;
    if (frx_ready !== 1'b0)
      fail("frx_ready still high with the outputs stalled for 600 cycles");
    if (accepted < 128 || accepted > 132)
      fail($sformatf("%0d cells taken before the buffer filled, 128 fit", accepted));
    else if (rx_sop_times[first_sop + 119] - rx_sop_times[first_sop] != 2 * 119)
      fail($sformatf("the burst took %0d cycles for 120 cells, one every two expected",
                     rx_sop_times[first_sop + 119] - rx_sop_times[first_sop]));
    ring_read(NODE_RX, REG_BUFFER_LEVEL, level);
    $display("backpressure: %0d cells taken with the outputs stalled, BUFFER_LEVEL %0d", accepted, level);
    if (level != 128)
      fail($sformatf("BUFFER_LEVEL %0d with the buffer full", level));
    if (rx_cells_accepted - accepted_before != accepted)
      fail("cells taken while the buffer was full");
    check_drained("buffer burst", 1'b1);
    finish_run();
  end

  // Receive errors, lost resync traffic and out-of-range fields.
  initial begin : test_errors
    logic [PEERS-1:0] peers;
    int a;
    int b;
    int c;
    int d;
    int high_source;
    int first_cell;
    int first_request;
    int second_request;
    logic [77:0] odd_entries [6];
    logic [511:0] odd_cell;

    wait_run("errors");
    power_on();
    a = 5;
    b = 38 % PEERS;
    c = 71 % PEERS;
    d = PEERS - 2;
    high_source = PEERS - 1;
    peers = '0;
    peers[a] = 1'b1;
    peers[b] = 1'b1;
    peers[c] = 1'b1;
    peers[d] = 1'b1;
    configure(peers, 7'h11, 1, 1'b1);
    set_load_peers(peers);
    load_pct = 20;
    load_on = 1'b1;

    // ring errors on every node
    ring_expect_error(NODE_TOP, 1'b1, REG_GNT_DROPS, 8'h05);
    ring_expect_error(NODE_TOP, 1'b1, REG_FST_DROPS, 8'h05);
    ring_expect_error(NODE_TOP, 1'b0, 8'h7F, 8'h00);
    for (int node = 1; node <= 4; node++) begin
      ring_expect_error(node, 1'b1, (node % 2) ? REG_SATURATED : REG_BANK_STATUS, 8'h05);
      ring_expect_error(node, 1'b0, 8'h7F, 8'h00);
    end
    ring_expect_error(NODE_RX, 1'b1, REG_CRC_DROPS, 8'h05);
    ring_expect_error(NODE_RX, 1'b1, REG_BUFFER_LEVEL, 8'h05);
    ring_expect_error(NODE_RX, 1'b0, 8'h40, 8'h00);
    ring_expect(NODE_TOP, REG_TOKEN_DEPTH, 4, "TOKEN_DEPTH");

    // resync starts for a, b and c
    rx_cell(a, 1'b0, 1'b1, 2, 100);
    rx_cell(b, 1'b0, 1'b1, 2);
    rx_cell(c, 1'b0, 1'b1, 2);
    for (int k = 0; k < 6; k++)
      rx_cell((k % 2) ? a : b, 1'b0, 1'b0, 3);
    wait_quiet_receive();

    // bad CRC, then a gap
    first_cell = tx_log.size();
    rx_cell(a, 1'b0, 1'b0, 2, -1, 0, 100);
    rx_cell(a, 1'b0, 1'b0, 4);
    wait_quiet_receive();
    wait_request(a, first_cell, 600);
    first_request = found_request;
    second_request = -1;
    if (first_request >= 0) begin
      wait_request(a, first_request + 1, 1300);
      second_request = found_request;
    end
    if (second_request >= 0)
      $display("errors: requests to peer %0d at cycles %0d and %0d", a, tx_log[first_request].beat0,
               tx_log[second_request].beat0);

    // lost resync start
    rx_cell(a, 1'b0, 1'b1, 2, 0, 0, 40);
    wait_quiet_receive();
    if (second_request >= 0)
      wait_request(a, second_request + 1, 1300);
    rx_cell(a, 1'b0, 1'b1, 2, 10);
    rx_cell(a, 1'b0, 1'b0, 2);
    wait_quiet_receive();

    // framing errors
    rx_beat(1'b0, {8{$urandom}}, 3);
    rx_beat(1'b1, {8{$urandom}}, 2);
    rx_cell(b, 1'b0, 1'b0, 0);
    wait_quiet_receive();

    // word index out of range
    rx_cell(c, 1'b0, 1'b0, 2, -1, 0, -1, 1'b1);
    rx_cell(c, 1'b0, 1'b0, 2);
    rx_cell(c, 1'b0, 1'b0, 2);
    rx_cell(c, 1'b0, 1'b1, 2);
    wait_quiet_receive();

    // control entries in any position
    for (int i = 0; i < 6; i++)
      odd_entries[i] = make_entry(WORD_EMPTY, 7'(c), '0);
    odd_entries[0] = make_entry(7'd9, 7'(c), random64());
    odd_entries[1] = make_entry(7'd30, 7'(c), random64());
    odd_entries[4] = make_entry(WORD_START, 7'(c), '0);
    odd_cell = seal_cell(12'd2000, odd_entries);
    rx_cell(c, 1'b0, 1'b0, 2, -1, 3);
    rx_beat(1'b1, odd_cell[511:256], 2);
    rx_beat(1'b0, odd_cell[255:0], 0);
    rx_cell(c, 1'b0, 1'b0, 2, 2001);
    wait_quiet_receive();

    // highest source IDs
    rx_cell(high_source, 1'b0, 1'b1, 2);
    rx_cell(high_source, 1'b0, 1'b0, 2);
    rx_cell(d, 1'b0, 1'b0, 2);
    if (PEERS < 128)
      rx_cell(127, 1'b0, 1'b1, 2);
    push_grant(127, 4, 0);
    push_status(127, 4, 1'b1, 0);
    wait_quiet_receive();

    // every source in turn
    for (int source = 0; source < PEERS; source++) begin
      rx_cell(source, 1'b0, 1'b0, 0, -1, 5);
      rx_cell(source, 1'b0, 1'b1, 0);
      rx_cell(source, 1'b0, 1'b0, 0);
      rx_cell(source, 1'b0, 1'b0, 0, -1, 2);
    end
    wait_quiet_receive();

    // counter saturation
    for (int k = 0; k < 260; k++) begin
      rx_cell(high_source, 1'b0, 1'b0, 0, -1, 0, 200 + k);
      rx_beat(1'b0, {8{$urandom}}, 0);
    end
    wait_quiet_receive();

    // d asked at every tick
    if (count_requests(d, 0) < 2)
      fail($sformatf("peer %0d, dropping since the reset, was asked %0d times over several refresh intervals", d,
                     count_requests(d, 0)));
    check_drained("errors", 1'b1);
    finish_run();
  end

  // Remote device restarts its sequence mid-traffic with a resync start at number 0.
  initial begin : test_restart
    logic [PEERS-1:0] peers;
    int remote;
    int first_cell;
    int found;
    logic [7:0] gaps_before;
    logic [7:0] crc_before;

    wait_run("restart");
    power_on();
    peers = spread_peers(4, 9, 31);
    remote = 9;
    configure(peers, 7'h4D, 0, 1'b1);
    set_load_peers(peers);
    set_rx_sources(peers);
    load_pct = 40;
    load_on = 1'b1;
    rx_cell(remote, 1'b0, 1'b1, 0, 4093);
    rx_stream_on = 1'b1;
    wait_cycles(1500);
    rx_stream_on = 1'b0;
    wait_quiet_receive();
    ring_read(NODE_RX, REG_GAPS, gaps_before);

    // remote restart at number 0
    first_cell = tx_log.size();
    rx_cell(remote, 1'b1, 1'b1, 0, 0);
    for (int k = 0; k < 10; k++)
      rx_cell(remote, 1'b0, 1'b0, $urandom_range(6));
    rx_stream_on = 1'b1;
    wait_cycles(1200);
    rx_stream_on = 1'b0;
    wait_quiet_receive();
    ring_expect(NODE_RX, REG_GAPS, gaps_before, "GAPS after the remote's restart");
    if (find_cell(remote, first_cell, 1'b0, 1'b1) < 0)
      fail("the restarted remote's request got no resync start");

    // remote reset twice, its first cell after the second reset lost
    ring_read(NODE_RX, REG_GAPS, gaps_before);
    ring_read(NODE_RX, REG_CRC_DROPS, crc_before);
    record_outputs = 1'b1;
    esq_seen.delete();
    for (int w = 0; w < 16; w++)
      remote_words[w] = '0;
    remote_state_cell(remote, 1'b1, 1'b1, 1'b0);
    wait_quiet_receive();
    first_cell = tx_log.size();
    remote_state_cell(remote, 1'b1, 1'b1, 1'b1);
    for (int w = 0; w < 16; w++)
      remote_words[w] = random64();
    remote_state_cell(remote, 1'b0, 1'b0, 1'b0);
    wait_quiet_receive();
    ring_expect(NODE_RX, REG_CRC_DROPS, crc_before + 1, "CRC_DROPS after the remote's lost start");
    ring_expect(NODE_RX, REG_GAPS, gaps_before + 1, "GAPS after the remote's lost start");
    wait_request(remote, first_cell, 400);

    // resync answered with the remote's whole state
    remote_state_cell(remote, 1'b0, 1'b1, 1'b0);
    for (int k = 1; k < 8; k++)
      remote_state_cell(remote, 1'b0, 1'b0, 1'b0);
    wait_quiet_receive();
    record_outputs = 1'b0;
    for (int w = 0; w < 16; w++) begin
      found = -1;
      foreach (esq_seen[k])
        if (int'(esq_seen[k][70:64]) == remote && int'(esq_seen[k][77:71]) == w)
          found = k;
      if (found < 0)
        fail($sformatf("status word %0d of the reset remote never reached esq after its resync", w));
      else if (esq_seen[found][63:0] != remote_words[w])
        fail($sformatf("status word %0d of the reset remote ends at %h on esq, the remote holds %h", w,
                       esq_seen[found][63:0], remote_words[w]));
    end
    check_drained("restart", 1'b1);
    finish_run();
  end

  // EVERY PEER IN TURN
  // Each group of peers gets a gap and then the remote's own request while TX_ENABLE is 0, so every cell that
  // follows is checked exactly. Peers of one bank are served in different groups, so their sequence numbers part.
  task automatic set_enable(input bit enable);
    ring_write(NODE_TOP, REG_CONTROL, 8'(enable));
    wait_quiet(enable ? "every peer, enabled" : "every peer, disabled");
  endtask

  task automatic resync_each_peer(input int group_size);
    int group_first;
    int peer;
    int found;

    exact = 1'b1;
    write_present('1);
    for (int p = 0; p < PEERS; p++)
      if (!remote_started[p])
        rx_cell(p, 1'b0, 1'b1, 2);
    wait_quiet("every peer, reset state");

    for (int first = 0; first < PEERS; first += group_size) begin
      // gap, with status and grant words waiting
      set_enable(1'b0);
      for (int i = 0; i < group_size; i++) begin
        peer = first + i;
        if (i % 2 == 0)
          toggle_status(peer, 64 * ((i / 2) % 8) + peer % 64, 0);
        if (i % 4 == 0)
          toggle_status(peer, 512 + 64 * ((peer / 4) % 8) + i, 0);
        for (int sram = 2; sram < 6; sram++)
          push_grant(peer, 32 * (8 * (sram - 2) + (peer + sram) % 8) + peer % 32, 0);
        rx_cell(peer, 1'b0, 1'b0, 2, -1, 1);
      end
      wait_quiet("every peer, gaps");
      group_first = tx_log.size();
      set_enable(1'b1);
      for (int i = 0; i < group_size; i++) begin
        peer = first + i;
        found = find_cell(peer, group_first, 1'b0, 1'b0);
        if (found < 0 || !tx_log[found].request || tx_log[found].start)
          fail($sformatf("peer %0d: the first cell after its gap lacks the resync request, or carries a start", peer));
      end

      // the remote's resync start and request
      set_enable(1'b0);
      for (int i = 0; i < group_size; i++) begin
        peer = first + i;
        for (int sram = 2; sram < 6; sram++)
          push_grant(peer, 32 * (8 * (sram - 2) + (peer + sram + 4) % 8) + (peer + 7) % 32, 0);
        rx_cell(peer, 1'b1, 1'b1, 2);
      end
      wait_quiet("every peer, requests");
      group_first = tx_log.size();
      set_enable(1'b1);
      for (int i = 0; i < group_size; i++) begin
        peer = first + i;
        found = find_cell(peer, group_first, 1'b0, 1'b0);
        if (found < 0 || tx_log[found].request || !tx_log[found].start || tx_log[found].words[15:0] == '0)
          fail($sformatf("peer %0d: the first cell after its remote's request lacks the start or status words, or asks back",
                         peer));
      end
    end
    exact = 1'b0;
  endtask

  // A resync request under full grant load: the cell that answers it carries the start. Then every peer in turn.
  initial begin : test_resync_load
    logic [PEERS-1:0] peers;
    int remote;
    int unsigned sent_cycle;
    int unsigned start_gnt;
    int unsigned start_fst;
    int first_cell;
    int answer;

    wait_run("resync_load");
    power_on();
    remote = 6;
    peers = '0;
    peers[remote] = 1'b1;
    peers[remote + 1] = 1'b1;
    configure(peers, 7'h52, 0, 1'b1);
    rx_cell(remote, 1'b0, 1'b1, 0, 40);
    wait_quiet("resync load, reset state");

    // load on the remote's own peer
    for (int b = 0; b < 4; b++)
      load_peers[b].delete();
    load_peers[bank_of(remote)].push_back(remote);
    load_pct = 100;
    load_on = 1'b1;
    start_gnt = gnt_accepted;
    start_fst = fst_accepted;
    wait_cycles(600);
    $display("resync load: %0d grants and %0d status events for one bank in 600 cycles", gnt_accepted - start_gnt,
             fst_accepted - start_fst);
    if (gnt_accepted - start_gnt > 300 + 5 || fst_accepted - start_fst > 300 + 5)
      fail("one bank took events faster than one every two cycles");
    for (int round = 0; round < 4; round++) begin
      first_cell = tx_log.size();
      sent_cycle = cycle;
      rx_cell(remote, 1'b1, 1'b0, 0, -1, (round % 2) ? 3 : 0);
      wait_cycles(ANSWER_CYCLES + 60);
      answer = find_cell(remote, first_cell, 1'b0, 1'b1);
      if (answer < 0 || tx_log[answer].beat0 > int'(sent_cycle) + ANSWER_CYCLES + 12)
        fail($sformatf("round %0d: no resync start to peer %0d within %0d cycles of its request under grant load", round,
                       remote, ANSWER_CYCLES + 12));
      else
        $display("resync load: round %0d answered after %0d cycles, %0s", round, tx_log[answer].beat0 - int'(sent_cycle),
                 tx_log[answer].request ? "with a request too" : "the start alone");
      if (round % 2) begin
        rx_cell(remote, 1'b0, 1'b1, 0);
        wait_cycles(100);
      end
    end
    check_drained("resync load", 1'b1);
    resync_each_peer(16);
    check_drained("every peer", 1'b1);
    finish_run();
  end

  // RESYNC REQUEST AGAINST THE PICKS
  // Status events keep one peer dirty, so a cell to it is chosen every six cycles. A request from that peer then
  // arrives at each phase of the pick cycle in turn. The events stop before it, so no later event can send a status
  // word again in place of the request's mark.
  localparam int SWEEP_TRIALS = 18;
  localparam int SWEEP_EVENTS = 80;
  localparam int SWEEP_SETTLE = EVENT_TO_BEAT_LIMIT - 10;   // an event's dirty bit is set within this

  initial begin : test_resync_sweep
    logic [PEERS-1:0] peers;
    logic [15:0] before_start;
    logic [15:0] after_start;
    logic [15:0] lost;
    int peer;
    int cells;
    int first_cell;
    int start_cell;
    int last_before;
    int next_cell;
    int phase;
    int phase_trials [1:6];
    int unsigned request_cycle;

    wait_run("resync_sweep");
    power_on();
    peer = 77 % PEERS;
    peers = '0;
    peers[peer] = 1'b1;
    configure(peers, 7'h2E, 0, 1'b1);
    rx_cell(peer, 1'b0, 1'b1, 0, -1, 0, -1, 1'b0, 0, 0);
    wait_quiet("resync sweep, reset state");
    foreach (phase_trials[d])
      phase_trials[d] = 0;

    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      // status words kept dirty
      for (int k = 0; k < SWEEP_EVENTS; k++)
        toggle_status(peer, 64 * (k % 16) + $urandom_range(63), 0);
      while (fst_queue.size() != 0 || fst_valid)
        @(posedge clk);
      wait_cycles(SWEEP_SETTLE);

      // request at the next phase
      cells = tx_log.size();
      while (tx_log.size() == cells)
        @(posedge clk);
      wait_cycles(trial % 6);
      first_cell = tx_log.size();
      cells = rx_cells_accepted;
      rx_cell(peer, 1'b1, 1'b0, 0, -1, 0, -1, 1'b0, 0, 0);
      while (rx_cells_accepted == cells)
        @(posedge clk);
      request_cycle = cycle;
      wait_quiet("resync sweep, one request");

      // every status word in the start cell or after it
      start_cell = find_cell(peer, first_cell, 1'b0, 1'b1);
      if (start_cell < 0) begin
        fail($sformatf("trial %0d: no resync start after the request", trial));
        continue;
      end
      before_start = '0;
      last_before = -1;
      next_cell = -1;
      for (int k = first_cell; k < start_cell; k++) begin
        if (tx_log[k].dest == peer) begin
          before_start = before_start | tx_log[k].words[15:0];
          last_before = k;
        end
      end
      after_start = '0;
      for (int k = start_cell; k < tx_log.size(); k++)
        if (tx_log[k].dest == peer)
          after_start = after_start | tx_log[k].words[15:0];
      for (int k = first_cell; k < tx_log.size() && next_cell < 0; k++)
        if (tx_log[k].dest == peer && tx_log[k].beat0 > int'(request_cycle))
          next_cell = k;
      phase = (next_cell < 0) ? 0 : tx_log[next_cell].beat0 - int'(request_cycle);
      if (phase >= 1 && phase <= 6)
        phase_trials[phase]++;
      lost = ~after_start;
      if (lost != '0)
        fail($sformatf("trial %0d, request %0d cycles before a beat 0: status words %h not sent from the start on (%h before it)",
                       trial, phase, lost, lost & before_start));
      if (m_resync_words[peer] != '0)
        fail($sformatf("trial %0d: the model still owes status words %h after the start", trial, m_resync_words[peer]));
      if (last_before < 0 || tx_log[last_before].words[15:0] == '0)
        fail($sformatf("trial %0d: the cell before the start carries no status word, so the request met no pick of one",
                       trial));
      $display("resync sweep: trial %0d, request %0d cycles before a beat 0, start at +%0d, status words %h before it",
               trial, phase, tx_log[start_cell].beat0 - int'(request_cycle), before_start);
    end

    // every phase twice
    foreach (phase_trials[d])
      if (phase_trials[d] < 2)
        fail($sformatf("the request came %0d cycles before a beat 0 in %0d trials, two needed", d, phase_trials[d]));
    check_drained("resync sweep", 1'b1);
    finish_run();
  end

  // Two hot words in one SRAM: both are sent, the rotation rule decides which goes first.
  initial begin : test_hot_words
    logic [PEERS-1:0] peers;
    int hot;
    int q1;
    int q2;
    int unsigned sends [4];

    wait_run("hot_words");
    power_on();
    q1 = 1;
    q2 = 2;
    hot = 4;
    peers = '0;
    peers[q1] = 1'b1;
    peers[q2] = 1'b1;
    peers[hot] = 1'b1;
    configure(peers, 7'h07, 0, 1'b1);
    wait_quiet("hot words, reset state");

    // exact rounds with both slots held
    exact = 1'b1;
    for (int round = 0; round < 10; round++) begin
      check_rr = (round != 0);
      ftx_mode = READY_LOW;
      toggle_status(q1, 7 * round, 0);
      toggle_status(q2, 9 * round, 0);
      wait_cycles(60);
      push_grant(hot, 0, 0);
      push_grant(hot, 32, 0);
      if (round % 3 == 0)
        push_grant(hot, 32, 0);
      toggle_status(hot, 0, 0);
      toggle_status(hot, 2, 0);
      toggle_status(hot, 64, 0);
      push_status(hot, 200 + round, status_after_queue(hot, 200 + round), 0);
      push_status(q1, 300 + round, status_after_queue(q1, 300 + round), 0);
      wait_cycles(40);
      ftx_mode = READY_HIGH;
      wait_quiet("hot words round");
    end
    exact = 1'b0;
    check_rr = 1'b0;

    // free-running hot words
    sends[0] = word_sends[hot][16];
    sends[1] = word_sends[hot][17];
    sends[2] = word_sends[hot][0];
    sends[3] = word_sends[hot][1];
    for (int k = 0; k < 400; k++) begin
      push_grant(hot, (k % 2) ? 32 : 0, (k < 200) ? 2 : 0);
      if (k % 4 == 0 || k >= 200)
        toggle_status(hot, (k % 8 < 4) ? 64 + k % 3 : k % 5, (k < 200) ? 4 : 0);
    end
    wait_quiet("hot words, free-running");
    $display("hot words: word 16 sent %0d times, word 17 %0d, word 0 %0d, word 1 %0d", word_sends[hot][16] - sends[0],
             word_sends[hot][17] - sends[1], word_sends[hot][0] - sends[2], word_sends[hot][1] - sends[3]);
    if (word_sends[hot][16] - sends[0] < 3 || word_sends[hot][17] - sends[1] < 3)
      fail("one of two hot grant words in one SRAM starves");
    if (word_sends[hot][0] - sends[2] < 3 || word_sends[hot][1] - sends[3] < 3)
      fail("one of two hot status words in one SRAM starves");
    check_drained("hot words", 1'b1);
    finish_run();
  end

  // Destinations, saturation, latency from an event and from a freed slot, and the bucket depth.
  initial begin : test_latency
    logic [PEERS-1:0] peers;
    int list [$];
    int peer;
    int found;
    int worst;
    int first_cell;
    int span;
    int latency;

    wait_run("latency");
    power_on();
    peers = spread_peers(8, 12, 13);
    for (int p = 0; p < PEERS; p++)
      if (peers[p])
        list.push_back(p);
    configure(peers, 7'h3C, 0, 1'b0);

    // saturation before the enable
    for (int k = 0; k < 7; k++)
      push_grant(list[0], 33, 0);
    push_grant(list[0], 34, 0);
    push_grant(list[0], 34, 0);
    push_grant(list[1], 1000, 0);
    toggle_status(list[2], 500, 0);
    wait_cycles(80);
    exact = 1'b1;
    check_rr = 1'b1;
    ring_write(NODE_TOP, REG_CONTROL, 8'h01);
    wait_quiet("latency, first cells");
    ring_expect(1 + bank_of(list[0]), REG_SATURATED, 4, "SATURATED after seven grants to one flow");

    // event to beat 0
    worst = 0;
    foreach (list[i]) begin
      peer = list[i];
      first_cell = tx_log.size();
      toggle_status(peer, 64 * i + 5, 0);
      wait_quiet("latency, one event");
      found = find_cell(peer, first_cell, 1'b0, 1'b0);
      if (found < 0) begin
        fail($sformatf("no cell after one event to peer %0d", peer));
      end else begin
        latency = tx_log[found].beat0 - int'(last_fst_accept_cycle);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE event_to_beat_cycles %0d", worst);
    if (worst > EVENT_TO_BEAT_LIMIT)
      fail($sformatf("%0d cycles from an event to its beat 0", worst));

    // freed slot to beat 0
    check_rr = 1'b0;
    ftx_mode = READY_LOW;
    foreach (list[i])
      toggle_status(list[i], 64 * i + 9, 0);
    wait_cycles(100);
    first_cell = tx_log.size();
    ftx_mode = READY_HIGH;
    wait_quiet("latency, freed slot");
    if (tx_log.size() < first_cell + 3) begin
      fail("fewer than three cells after the stall");
    end else begin
      span = tx_log[first_cell + 2].beat0 - tx_log[first_cell].beat1;
      $display("FIGURE release_to_beat_cycles %0d", span);
      if (span > RELEASE_TO_BEAT_LIMIT)
        fail($sformatf("%0d cycles from a freed slot to the next beat 0", span));
    end
    exact = 1'b0;

    // bucket depths 1 and 0
    for (int depth = 1; depth >= 0; depth--) begin
      ring_write(NODE_TOP, REG_TOKEN_DEPTH, 8'(depth));
      ring_expect(NODE_TOP, REG_TOKEN_DEPTH, depth, "TOKEN_DEPTH");
      depth_max = 1;
      tx_times.delete();
      wait_cycles(30);
      first_cell = tx_log.size();
      foreach (list[i])
        toggle_status(list[i], 64 * i + 20 + depth, 0);
      wait_quiet("latency, bucket depth");
      if (tx_log.size() != first_cell + list.size()) begin
        fail($sformatf("%0d cells for %0d changed peers", tx_log.size() - first_cell, list.size()));
      end else begin
        span = tx_log[tx_log.size() - 1].beat0 - tx_log[first_cell].beat0;
        $display("bucket depth %0d: %0d cells in %0d cycles", depth, list.size(), span);
        if (span < 6 * (list.size() - 2) - 1 || span > 6 * (list.size() - 1) + 12)
          fail($sformatf("depth %0d: %0d cells over %0d cycles, one every six expected", depth, list.size(), span));
      end
    end
    ring_write(NODE_TOP, REG_TOKEN_DEPTH, 8'd4);
    depth_max = 4;

    // enable cleared under load
    set_load_peers(peers);
    load_pct = 50;
    load_on = 1'b1;
    wait_cycles(300);
    ring_write(NODE_TOP, REG_CONTROL, 8'h00);
    wait_cycles(300);
    first_cell = tx_log.size();
    wait_cycles(200);
    if (tx_log.size() != first_cell)
      fail("cells left with TX_ENABLE cleared");
    ring_write(NODE_TOP, REG_CONTROL, 8'h01);
    check_drained("latency", 1'b1);
    finish_run();
  end

  // Absent peers get no cell whatever they hold; the refresh tick marks status word 0 of the present ones.
  initial begin : test_absent_refresh
    logic [PEERS-1:0] peers;
    logic [PEERS-1:0] absent;
    logic [PEERS-1:0] both;
    int first_cell;
    int cells;
    int last_seen [PEERS];
    int count [PEERS];
    int dest;
    real interval;

    wait_run("absent_refresh");
    power_on();
    peers = spread_peers(8, 0, 9);
    absent = spread_peers(8, 4, 9) & ~peers;
    both = peers | absent;
    configure(peers, 7'h19, 0, 1'b1);
    set_load_peers(both);
    set_rx_sources(both);
    load_pct = 100;
    load_on = 1'b1;
    rx_stream_on = 1'b1;
    wait_cycles(600);
    first_cell = tx_log.size();
    wait_cycles(1800);
    cells = tx_log.size() - first_cell;
    interval = 0.0;
    if (cells > 1)
      interval = real'(tx_log[tx_log.size() - 1].beat0 - tx_log[first_cell].beat0) / real'(cells - 1);
    $display("absent peers: a cell every %0.3f cycles to the present ones", interval);
    if (cells < 2 || interval > 6.3)
      fail($sformatf("cells every %0.2f cycles with absent peers pending, the bucket allows 6", interval));

    // flags and saturation for absent peers
    rx_stream_on = 1'b0;
    wait_quiet_receive();
    for (int p = PEERS - 1; p >= 0; p--)
      if (absent[p]) begin
        for (int k = 0; k < 262; k++)
          push_grant(p, 777, 0);
        break;
      end
    for (int p = 0; p < PEERS; p++)
      if (absent[p]) begin
        rx_cell(p, 1'b1, !remote_started[p], 1);
        rx_cell(p, 1'b0, 1'b0, 1, -1, 2);
      end
    check_drained("absent peers", 1'b1);

    // refresh in an idle device
    first_cell = tx_log.size();
    ring_write(NODE_TOP, REG_REFRESH, 8'd1);
    wait_cycles(2600);
    for (int p = 0; p < PEERS; p++) begin
      last_seen[p] = -1;
      count[p] = 0;
    end
    for (int k = first_cell; k < tx_log.size(); k++) begin
      dest = tx_log[k].dest;
      if (tx_log[k].words != 48'd1)
        fail($sformatf("refresh cell to peer %0d holds words %h, status word 0 alone expected", dest, tx_log[k].words));
      if (last_seen[dest] >= 0 && (tx_log[k].beat0 - last_seen[dest] < 1024 - 80 || tx_log[k].beat0 - last_seen[dest] > 1024 + 80))
        fail($sformatf("refresh cells to peer %0d %0d cycles apart", dest, tx_log[k].beat0 - last_seen[dest]));
      last_seen[dest] = tx_log[k].beat0;
      count[dest]++;
    end
    for (int p = 0; p < PEERS; p++)
      if (peers[p] && (count[p] < 2 || count[p] > 3))
        fail($sformatf("%0d refresh cells to present peer %0d in 2600 cycles", count[p], p));
    ring_write(NODE_TOP, REG_REFRESH, 8'd0);

    // absent peer made present
    for (int p = 0; p < PEERS; p++)
      if (absent[p]) begin
        both = peers;
        both[p] = 1'b1;
        write_present(both);
        break;
      end
    check_drained("absent peer made present", 1'b1);
    finish_run();
  end

  // REFRESH RESTART
  // REFRESH_INTERVAL is written 0 and then 1 at points spread over the 1024-cycle grid that starts at the core reset.
  // The bench sees the write only as a ring frame, so the write is performed between the frame's last byte and the
  // first byte of its answer. The tick's cell must leave 1024 cycles after that span, at most TICK_TO_BEAT_LIMIT
  // cycles after its end, and at the same distance from the frame in every trial.
  localparam int RESTART_TRIALS = 8;
  localparam int TICK_TO_BEAT_LIMIT = 12;  // tick to choice, then at most 10 cycles to beat 0
  localparam int RESTART_SPREAD = 1;       // where the ring edge falls between core edges

  initial begin : test_refresh_restart
    logic [PEERS-1:0] peers;
    int peer;
    int target;
    int delay;
    int first_cell;
    int found;
    int distance;
    int nearest;
    int farthest;
    int unsigned sent;
    int unsigned answered;

    wait_run("refresh_restart");
    power_on();
    peer = 40 % PEERS;
    peers = '0;
    peers[peer] = 1'b1;
    configure(peers, 7'h3A, 64, 1'b1);
    wait_quiet("refresh restart, reset state");
    nearest = 1 << 30;
    farthest = 0;

    for (int trial = 0; trial < RESTART_TRIALS; trial++) begin
      // stopped, then started at a new point of the grid
      ring_write(NODE_TOP, REG_REFRESH, 8'd0);
      target = 96 + 120 * trial;
      delay = 300 + (target - int'(cycle + 300 - reset_rise_cycle) % 1024 + 1024) % 1024;
      if (delay > 1300)
        delay = 1300;
      wait_cycles(delay);
      first_cell = tx_log.size();
      ring_write(NODE_TOP, REG_REFRESH, 8'd1);
      sent = ring_sent_cycle;
      answered = ring_answer_cycle;
      wait_cycles(1024 + TICK_TO_BEAT_LIMIT + 20 - int'(cycle - answered));

      // first cell with status word 0
      found = -1;
      for (int k = first_cell; k < tx_log.size() && found < 0; k++)
        if (tx_log[k].dest == peer && tx_log[k].words[0])
          found = k;
      if (found < 0) begin
        fail($sformatf("trial %0d: no cell with status word 0 within %0d cycles of the write of 1", trial,
                       int'(cycle - sent)));
        continue;
      end
      distance = tx_log[found].beat0 - int'(sent);
      $display("refresh restart: trial %0d, write at grid phase %0d, first tick's beat 0 %0d cycles after the frame",
               trial, int'(sent - reset_rise_cycle) % 1024, distance);
      if (distance <= 1024 || distance > int'(answered - sent) + 1024 + TICK_TO_BEAT_LIMIT)
        fail($sformatf("trial %0d: the first tick's cell left %0d cycles after the write's frame, %0d to %0d expected",
                       trial, distance, 1025, int'(answered - sent) + 1024 + TICK_TO_BEAT_LIMIT));
      if (distance < nearest)
        nearest = distance;
      if (distance > farthest)
        farthest = distance;
    end

    // one distance whatever the grid
    if (farthest > nearest + RESTART_SPREAD)
      fail($sformatf("the first tick's cell left %0d to %0d cycles after the write's frame, so the old grid still counts",
                     nearest, farthest));
    ring_write(NODE_TOP, REG_REFRESH, 8'd0);
    check_drained("refresh restart", 1'b1);
    finish_run();
  end

  // PACKER READ EDGES
  // Two filler cells hold both cell slots while ftx_ready is low, so the target peer is chosen a fixed number of
  // cycles after ftx_ready rises. A grant offered at each cycle around that rise meets the bank's read at each cycle
  // of its timing, and a release one cycle later moves the read into the other slot phase.
  localparam int EDGE_CLEAN = 0;            // one grant to a clean word of the target
  localparam int EDGE_AGAIN = 1;            // a second grant to the grant word that the read takes
  localparam int EDGE_FIRST = -6;
  localparam int EDGE_LAST = 7;
  localparam int EDGE_STEPS = EDGE_LAST - EDGE_FIRST + 1;
  localparam int EDGE_BURST = 10;

  string edge_kind_name [2] = '{"grant to a clean word", "second grant to the word read"};
  int edge_fillers [2];
  int edge_target;
  int edge_others [$];

  // Grants of one flow in a cell, or -1 when the cell does not hold its word.
  function automatic int flow_count(input logic [511:0] cell_data, input int flow);
    logic [77:0] entry;
    for (int i = 0; i < 6; i++) begin
      entry = cell_entry(cell_data, i);
      if (int'(entry[77:71]) == 16 + flow / 32)
        return int'(entry[2 * (flow % 32) +: 2]);
    end
    return -1;
  endfunction

  task automatic hold_slots();
    ftx_mode = READY_LOW;
    foreach (edge_fillers[i])
      toggle_status(edge_fillers[i], $urandom_range(FLOWS - 1), 0);
    wait_cycles(40);
  endtask

  task automatic align_release(input int phase);
    while (int'(cycle % 2) != phase)
      @(posedge clk);
  endtask

  task automatic edge_trial(input int kind, input int phase, input int offset, input int flow, output int count,
                            output int latency);
    int release_cycle;
    int first_cell;
    int found;

    // target waiting behind the filler cells
    hold_slots();
    if (kind == EDGE_AGAIN)
      push_grant(edge_target, flow, 0);
    else
      toggle_status(edge_target, $urandom_range(511), 0);
    wait_cycles(40);
    first_cell = tx_log.size();

    // slot freed, grant at the chosen offset
    align_release(phase);
    release_cycle = 0;
    for (int step = EDGE_FIRST; step <= EDGE_LAST; step++) begin
      if (step == 0) begin
        ftx_mode = READY_HIGH;
        release_cycle = int'(cycle);
      end
      if (step == offset)
        push_grant(edge_target, flow, 0);
      @(posedge clk);
    end
    wait_quiet("pipeline edges, one grant");

    count = -1;
    latency = -1;
    found = find_cell(edge_target, first_cell, 1'b0, 1'b0);
    if (found < 0) begin
      fail($sformatf("no cell to peer %0d after its slot was freed", edge_target));
    end else begin
      count = flow_count(tx_log[found].data, flow);
      latency = tx_log[found].beat0 - release_cycle;
    end
    if (m_owed[edge_target][flow] != 0)
      fail($sformatf("a grant to flow %0d of peer %0d offered %0d cycles from the release never arrived in a cell",
                     flow, edge_target, offset));
  endtask

  // The target holds a word in every SRAM, and the other peers of its bank take every slot after its read.
  task automatic halves_trial(input int phase, input int burst_offset);
    int others;

    exact = 1'b1;
    hold_slots();
    toggle_status(edge_target, $urandom_range(511), 0);
    toggle_status(edge_target, 512 + $urandom_range(511), 0);
    for (int sram = 2; sram < 6; sram++)
      push_grant(edge_target, 256 * (sram - 2) + $urandom_range(255), 0);
    wait_cycles(40);

    align_release(phase);
    others = 0;
    for (int step = EDGE_FIRST; step <= EDGE_LAST + EDGE_BURST; step++) begin
      if (step == 0)
        ftx_mode = READY_HIGH;
      if (step >= burst_offset && others < EDGE_BURST) begin
        push_grant(edge_others[others], 256 * ((others + burst_offset) & 3) + $urandom_range(255), 0);
        toggle_status(edge_others[EDGE_BURST + others], 512 * ((others + burst_offset) & 1) + $urandom_range(511), 0);
        others++;
      end
      @(posedge clk);
    end
    wait_quiet("pipeline edges, halves");
    exact = 1'b0;
  endtask

  initial begin : test_pipeline_edges
    logic [PEERS-1:0] peers;
    int count [2][2][EDGE_STEPS];
    int latency [2][2][EDGE_STEPS];
    int first_after [2][2];
    int carried;
    int first_cell;

    wait_run("pipeline_edges");
    power_on();
    edge_fillers[0] = 1;
    edge_fillers[1] = 2;
    edge_target = 4;
    peers = '0;
    peers[1] = 1'b1;
    peers[2] = 1'b1;
    peers[4] = 1'b1;
    for (int p = 8; p < PEERS; p += 4) begin
      peers[p] = 1'b1;
      edge_others.push_back(p);
    end
    configure(peers, 7'h15, 0, 1'b1);
    wait_quiet("pipeline edges, reset state");

    // one grant at every cycle around the read, both slot phases
    for (int kind = EDGE_CLEAN; kind <= EDGE_AGAIN; kind++)
      for (int phase = 0; phase < 2; phase++)
        for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++)
          edge_trial(kind, phase, offset, $urandom_range(255), count[kind][phase][offset - EDGE_FIRST],
                     latency[kind][phase][offset - EDGE_FIRST]);

    // grants up to one offset ride in the read's cell, later ones in the next, and the sweep holds both
    for (int kind = EDGE_CLEAN; kind <= EDGE_AGAIN; kind++) begin
      carried = (kind == EDGE_CLEAN) ? 1 : 2;
      for (int phase = 0; phase < 2; phase++) begin
        first_after[kind][phase] = EDGE_LAST + 1;
        for (int offset = EDGE_LAST; offset >= EDGE_FIRST; offset--)
          if (count[kind][phase][offset - EDGE_FIRST] != carried)
            first_after[kind][phase] = offset;
        for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++)
          if ((offset < first_after[kind][phase]) != (count[kind][phase][offset - EDGE_FIRST] == carried))
            fail($sformatf("%s, phase %0d: offered at %0d, it rode in the read's cell, and one offered earlier did not",
                           edge_kind_name[kind], phase, offset));
        if (first_after[kind][phase] <= EDGE_FIRST || first_after[kind][phase] > EDGE_LAST)
          fail($sformatf("%s, phase %0d: offsets %0d to %0d do not straddle the read", edge_kind_name[kind], phase,
                         EDGE_FIRST, EDGE_LAST));
        foreach (latency[kind][phase][k])
          if (latency[kind][phase][k] != latency[EDGE_CLEAN][0][0])
            fail($sformatf("%s, phase %0d, offset %0d: beat 0 %0d cycles after the release, %0d in the first trial",
                           edge_kind_name[kind], phase, EDGE_FIRST + k, latency[kind][phase][k],
                           latency[EDGE_CLEAN][0][0]));
        $display("pipeline edges: %s, phase %0d, offered from %0d on it misses the read", edge_kind_name[kind], phase,
                 first_after[kind][phase]);
      end
    end
    if (first_after[EDGE_CLEAN][0] == first_after[EDGE_CLEAN][1])
      fail("both releases put the read in the same slot phase");

    // other words of the same SRAMs in the slots after the read
    first_cell = tx_log.size();
    for (int phase = 0; phase < 2; phase++)
      for (int burst = -3; burst <= 2; burst++)
        halves_trial(phase, first_after[EDGE_CLEAN][phase] + burst);
    $display("pipeline edges: %0d cells with the pipes busy after the read", tx_log.size() - first_cell);
    check_drained("pipeline edges", 1'b1);
    finish_run();
  end

  // Replay of a received stream from the reference model, with its exact outputs and counters.
  logic [271:0] replay_beats [0:4095];
  logic [77:0] replay_esq [0:4095];
  logic [77:0] replay_icm [0:4095];
  logic [127:0] replay_summary [0:8];

  initial begin : test_replay
    logic [PEERS-1:0] peers;
    logic [PEERS-1:0] requested;
    logic [PEERS-1:0] marked;
    logic [PEERS-1:0] seen_request;
    logic [PEERS-1:0] seen_start;
    int beats;
    int first_cell;

    wait_run("replay");
    for (int i = 0; i < 9; i++)
      replay_summary[i] = '0;
    $readmemh("tests/cases/rx_replay_summary.hex", replay_summary);
    $readmemh("tests/cases/rx_replay_beats.hex", replay_beats);
    $readmemh("tests/cases/rx_replay_esq.hex", replay_esq);
    $readmemh("tests/cases/rx_replay_icm.hex", replay_icm);
    if (replay_summary[0] == 0 || replay_summary[0] > 4096 || replay_summary[1] > 4096 || replay_summary[2] > 4096) begin
      fail("the replay case in tests/cases could not be read");
      finish_run();
    end
    beats = int'(replay_summary[0]);
    peers = PEERS'(replay_summary[6]);
    requested = PEERS'(replay_summary[7]);
    marked = PEERS'(replay_summary[8]);

    power_on();
    configure(peers, 7'h6E, 0, 1'b1);
    wait_quiet("replay, reset state");
    first_cell = tx_log.size();
    record_outputs = 1'b1;
    esq_seen.delete();
    icm_seen.delete();
    out_mode = READY_RANDOM;
    out_pct = 70;
    for (int i = 0; i < beats; i++)
      rx_beat(replay_beats[i][256], replay_beats[i][255:0], int'(replay_beats[i][271:264]));
    wait_quiet_receive();
    out_mode = READY_HIGH;
    wait_quiet("replay");
    record_outputs = 1'b0;

    if (esq_seen.size() != int'(replay_summary[1]))
      fail($sformatf("replay: %0d esq entries, the model gives %0d", esq_seen.size(), replay_summary[1]));
    if (icm_seen.size() != int'(replay_summary[2]))
      fail($sformatf("replay: %0d icm entries, the model gives %0d", icm_seen.size(), replay_summary[2]));
    foreach (esq_seen[k])
      if (k < int'(replay_summary[1]) && esq_seen[k] !== replay_esq[k])
        fail($sformatf("replay: esq entry %0d is %h, the model gives %h", k, esq_seen[k], replay_esq[k]));
    foreach (icm_seen[k])
      if (k < int'(replay_summary[2]) && icm_seen[k] !== replay_icm[k])
        fail($sformatf("replay: icm entry %0d is %h, the model gives %h", k, icm_seen[k], replay_icm[k]));
    ring_expect(NODE_RX, REG_CRC_DROPS, int'(replay_summary[3]), "CRC_DROPS after the replay");
    ring_expect(NODE_RX, REG_FORMAT_DROPS, int'(replay_summary[4]), "FORMAT_DROPS after the replay");
    ring_expect(NODE_RX, REG_GAPS, int'(replay_summary[5]), "GAPS after the replay");

    seen_request = '0;
    seen_start = '0;
    for (int k = first_cell; k < tx_log.size(); k++) begin
      if (tx_log[k].request)
        seen_request[tx_log[k].dest] = 1'b1;
      if (tx_log[k].start)
        seen_start[tx_log[k].dest] = 1'b1;
    end
    if (seen_request != requested)
      fail($sformatf("replay: resync requests went to %h, the model asks %h", seen_request, requested));
    if (seen_start != marked)
      fail($sformatf("replay: resync starts went to %h, the model asks %h", seen_start, marked));
    check_drained("replay", 1'b1);
    finish_run();
  end

  // RUN
  initial begin
    run_ready = 1'b0;
    errors = 0;
    exact_cells = 0;
    esq_checked = 0;
    icm_checked = 0;
    cycle = 0;
    checking = 1'b0;
    ring_checking = 1'b0;
    reset_fall_cycle = 0;
    holdoff_reported = 1'b0;
    ring_reset_fall_time = 0.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    gnt_valid = 1'b0;
    gnt_peer = '0;
    gnt_flow = '0;
    fst_valid = 1'b0;
    fst_peer = '0;
    fst_flow = '0;
    fst_status = 1'b0;
    ftx_ready = 1'b0;
    frx_valid = 1'b0;
    frx_sop = 1'b0;
    frx_data = '0;
    icm_ready = 1'b0;
    esq_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    gnt_fire = 1'b0;
    fst_fire = 1'b0;
    frx_fire = 1'b0;
    gnt_idle = 0;
    fst_idle = 0;
    frx_idle = 0;
    load_on = 1'b0;
    load_pct = 0;
    load_bank_next[0] = 0;
    load_bank_next[1] = 0;
    load_flows = FLOWS;
    gnt_accepted = 0;
    fst_accepted = 0;
    last_fst_accept_cycle = 0;
    rx_cells_accepted = 0;
    rx_stream_on = 1'b0;
    rx_stream_full = 1'b0;
    ftx_mode = READY_HIGH;
    ftx_pct = 100;
    ftx_stall_per_mille = 0;
    ftx_stall_length = 0;
    ftx_stall_left = 0;
    out_mode = READY_HIGH;
    out_pct = 100;
    out_stall_per_mille = 0;
    out_stall_length = 0;
    out_stall_left = 0;
    tx_cells = 0;
    quiet_cycles = 0;
    ring_busy = 1'b0;
    ring_outstanding = 1'b0;
    exact = 1'b0;
    check_rr = 1'b0;
    record_outputs = 1'b0;
    side_done = 1'b0;
    saturated_seen = 0;
    found_request = -1;
    for (int p = 0; p < PEERS; p++) begin
      remote_seq[p] = 12'(p * 37);
      remote_started[p] = 1'b0;
    end
    model_reset_due = 1'b1;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    next_tests.delete();
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == ",") begin
          next_tests.push_back(test_list.substr(from, i - 1));
          from = i + 1;
        end
    end
    run_count = next_tests.size();
    foreach (next_tests[i]) begin
      $display("test %0s, %0d peers", next_tests[i], PEERS);
      if (next_tests[i] != "workload" && next_tests[i] != "core_reset" && next_tests[i] != "ring_reset" &&
          next_tests[i] != "backpressure" && next_tests[i] != "errors" && next_tests[i] != "restart" &&
          next_tests[i] != "resync_load" && next_tests[i] != "hot_words" && next_tests[i] != "latency" &&
          next_tests[i] != "absent_refresh" && next_tests[i] != "replay" && next_tests[i] != "pipeline_edges" &&
          next_tests[i] != "resync_sweep" && next_tests[i] != "refresh_restart") begin
        test_name = next_tests[i];
        next_tests.delete();
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    end
    test_name = next_tests.pop_front();
    run_ready = 1'b1;
  end

  // WATCHDOG
  initial begin
    wait (run_ready);
    #(WATCHDOG_NS * run_count);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
