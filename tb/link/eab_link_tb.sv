// Link partition testbench
`timescale 1fs/1fs

module eab_link_tb;
  import eab_ref_pkg::*;
  import eab_link_tb_pkg::*;

  logic         clk_core;
  logic         rx_clk;
  logic         rx_rst_n;
  logic         core_rst_n;
  logic [127:0] rx_data;
  wire  [127:0] lnk_data;
  wire          lnk_valid;
  wire          lnk_marker;
  wire          lnk_first;
  wire          lnk_locked;
  wire  [3:0]   lnk_event;
  wire  [1:0]   scan_out;

  eab_link dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .lnk_data   (lnk_data),
    .lnk_valid  (lnk_valid),
    .lnk_marker (lnk_marker),
    .lnk_first  (lnk_first),
    .lnk_locked (lnk_locked),
    .lnk_event  (lnk_event),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .test_mode  (1'b0),
    .scan_out   (scan_out)
  );

  localparam longint NS = 1000000;

  // run state
  string  test_name;
  string  case_name;
  int     errors;
  int     checks;
  longint watchdog_fs = 0;
  bit [63:0] seed;
  bit [63:0] run_random;
  link_tx tx;
  link_rx rx;
  bit     feed = 0;
  bit     verbose;

  // Place clk_core edges on even femtoseconds and rx_clk edges on odd ones. No two edges of the
  // two clocks then meet, so every crossing resolves one way and its cycle count is exact.
  longint core_half_fs;
  longint rx_half_fs;
  bit     core_run = 0;
  bit     rx_run = 0;
  longint core_start_fs;
  longint rx_start_fs;
  longint core_edge_fs;
  longint rx_edge_fs;
  longint core_edges;
  longint rx_edges;

  initial begin
    clk_core = 1'b0;
    forever begin
      wait (core_run);
      if (core_start_fs > $time)
        #(core_start_fs - $time);
      while (core_run) begin
        clk_core = 1'b1;
        #(core_half_fs);
        clk_core = 1'b0;
        #(core_half_fs);
      end
    end
  end

  initial begin
    rx_clk = 1'b0;
    forever begin
      wait (rx_run);
      if (rx_start_fs > $time)
        #(rx_start_fs - $time);
      while (rx_run) begin
        rx_clk = 1'b1;
        #(rx_half_fs);
        rx_clk = 1'b0;
        #(rx_half_fs);
      end
    end
  end

  function automatic longint even_half(real period_ns);
    longint period_fs;
    period_fs = longint'(period_ns * 1.0e6);
    return ((period_fs + 2) / 4) * 2;
  endfunction

  // predict edge times while a clock keeps running
  function automatic longint rx_time(longint n);
    return rx_edge_fs + (n - rx_edges) * 2 * rx_half_fs;
  endfunction

  function automatic longint core_time(longint n);
    return core_edge_fs + (n - core_edges) * 2 * core_half_fs;
  endfunction

  function automatic longint rx_after(longint t);
    if (t < rx_edge_fs)
      return rx_edges;
    return rx_edges + (t - rx_edge_fs) / (2 * rx_half_fs) + 1;
  endfunction

  function automatic longint core_after(longint t);
    if (t < core_edge_fs)
      return core_edges;
    return core_edges + (t - core_edge_fs) / (2 * core_half_fs) + 1;
  endfunction

  function automatic string ns(longint t);
    return $sformatf("%0.3f ns", real'(t) / 1.0e6);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %s)", test_name, message, ns($time));
    if (errors >= 12)
      finish_run();
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic finish_run();
    $display("BENCH run %s%s: %0d checks, %0d errors, %0d rx and %0d clk_core edges, %s simulated",
             test_name, case_name == "" ? "" : {" ", case_name}, checks, errors, rx_edges, core_edges, ns($time));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // expected pins and clear model (Kalamazoo-EAB link partition, section Clear timing)

  // write side, on rx_clk
  bit     m_rst_1, m_rst_2;
  bit     m_hold_1, m_hold_2;
  bit     m_rx_stop, m_rx_park, m_rx_cleared;
  bit     m_wait_marker;

  // read side, on clk_core
  bit     m_stop_1, m_stop_2, m_park_1, m_park_2;
  bit     m_core_hold;

  // words and events on their way to the read side
  typedef struct {
    longint     written_fs;
    int         edges;
    bit [127:0] word;
    bit         marker;
    bit         first;
    longint     first_edge;
  } flight_t;

  typedef struct {
    longint stepped_fs;
    int     edges;
  } event_flight_t;

  flight_t       words_in_flight [$];
  event_flight_t events_in_flight [4][$];
  int         event_pending [4];
  int         event_spacing [4];

  bit [127:0] pcs_ring [16];
  bit         reset_ring [16];
  rx_item_t   item_ring [16];
  tx_word_t   sent_ring [16];

  bit         judge_rx = 0;
  bit         judge_core = 0;
  bit         data_known;
  bit         exp_locked;
  bit         exp_valid;
  bit [127:0] exp_data;
  bit         exp_marker;
  bit         exp_first;
  bit [3:0]   exp_event;
  longint     exp_first_edge;

  // run bookkeeping
  longint     words_delivered;
  longint     markers_delivered;
  bit [15:0]  last_marker_number;
  longint     last_marker_first_edge;
  longint     events_seen [4];
  longint     valid_low_cycles;
  longint     resume_edge;
  bit         resume_armed = 0;
  longint     model_mismatches;
  longint     words_since_marker;
  longint     markers_sent;

  // tx stream, for the gapless check
  typedef struct {
    bit [127:0] word;
    bit         marker;
  } stream_t;

  stream_t    stream_log [$];
  bit         stream_on = 0;
  bit         stream_synced;
  longint     stream_words;

  function automatic void model_init();
    m_rst_1 = 0;
    m_rst_2 = 0;
    m_hold_1 = 1;
    m_hold_2 = 1;
    m_rx_stop = 1;
    m_rx_park = 0;
    m_rx_cleared = 1;
    m_wait_marker = 1;
    m_stop_1 = 1;
    m_stop_2 = 1;
    m_park_1 = 0;
    m_park_2 = 0;
    m_core_hold = 1;
    words_in_flight.delete();
    foreach (events_in_flight[b])
      events_in_flight[b].delete();
    event_pending = '{default: 0};
    event_spacing = '{default: 0};
    foreach (item_ring[i])
      item_ring[i].valid = 0;
    foreach (reset_ring[i])
      reset_ring[i] = 1;
    exp_locked = 0;
    exp_valid = 0;
    exp_marker = 0;
    exp_first = 0;
    exp_event = 0;
  endfunction

  function automatic void bookkeeping_init();
    words_delivered = 0;
    markers_delivered = 0;
    last_marker_number = 0;
    last_marker_first_edge = -1;
    events_seen = '{default: 0};
    valid_low_cycles = 0;
    resume_edge = -1;
    words_since_marker = 0;
    markers_sent = 0;
    stream_words = 0;
    stream_synced = 0;
    stream_log.delete();
    core_edge_fs = 0;
    rx_edge_fs = 0;
    core_start_fs = 0;
    rx_start_fs = 0;
    rx_half_fs = even_half(1.2047);
    exp_data = '0;
    exp_first_edge = -1;
    foreach (pcs_ring[i])
      pcs_ring[i] = '0;
    foreach (sent_ring[i])
      sent_ring[i] = '{line: IDLE_WORD, data: IDLE_WORD, kind: WORD_IDLE, due_edge: -1, paced: 0};
  endfunction

  // model the rx side: lock stage at F + 4, write at F + 7
  always @(posedge rx_clk) begin
    longint   e;
    bit       reset_active;
    bit       rx_clear;
    bit       next_stop;
    bit       next_park;
    bit       next_cleared;
    rx_item_t item;
    rx_item_t arriving;
    lock_state_t previous_state;

    rx_edges++;
    rx_edge_fs = $time;
    e = rx_edges;
    pcs_ring[e % 16] = rx_data;
    if (sent_ring[e % 16].kind == WORD_MARKER) begin
      words_since_marker = 0;
      markers_sent++;
    end else
      words_since_marker++;
    reset_active = !m_rst_2;
    reset_ring[e % 16] = reset_active;
    rx_clear = m_rx_stop && m_hold_2;

    // write the word whose tags reach the write side now
    arriving = item_ring[e % 16];
    item_ring[e % 16].valid = 0;
    if (arriving.valid) begin
      if (arriving.deliver && !m_rx_stop && !m_rx_park && (!m_wait_marker || arriving.marker)) begin
        flight_t f;
        f.written_fs = $time;
        f.edges = 0;
        f.word = arriving.word;
        f.marker = arriving.marker;
        f.first = arriving.first;
        f.first_edge = arriving.first_edge;
        words_in_flight.push_back(f);
        m_wait_marker = 0;
      end
      if (!rx_clear)
        for (int b = 0; b < 4; b++)
          if (arriving.events[b])
            events_in_flight[b].push_back('{$time, 0});
    end
    if (rx_clear)
      m_wait_marker = 1;

    // drop the tags that the reset clears in the descrambler and delineator
    if (reset_active) begin
      item_ring[(e + 1) % 16].valid = 0;
      item_ring[(e + 2) % 16].valid = 0;
    end

    // run the lock stage on the window completed at e - 3
    item = '{default: 0};
    previous_state = rx.state;
    if (reset_active)
      rx.reset();
    else if (e > 4) begin
      item = rx.step({pcs_ring[(e - 4) % 16], pcs_ring[(e - 3) % 16]}, reset_ring[(e - 1) % 16]);
      item.first_edge = e - 4;
      cross_check(item, e - 4);
    end
    item_ring[(e + 3) % 16] = item;
    exp_locked = rx.locked && !reset_active;
    if (rx.state != previous_state && judge_rx && verbose)
      $display("BENCH rx edge %0d: %s at offset %0d", e, rx.state.name(), rx.offset);

    // step the write side of the handshake
    next_stop = m_rx_stop;
    next_park = m_rx_park;
    if (reset_active) begin
      next_stop = 1;
      next_park = 0;
    end else if (m_rx_stop) begin
      if (m_rx_cleared && m_hold_2) begin
        next_stop = 0;
        next_park = 1;
      end
    end else if (m_rx_park) begin
      if (!m_hold_2)
        next_park = 0;
    end else if (m_hold_2)
      next_stop = 1;
    next_cleared = m_rx_stop && (m_rx_cleared || m_hold_2);
    if (m_rx_park && !next_park && resume_armed) begin
      resume_edge = e + 1;
      resume_armed = 0;
    end
    m_rx_stop = next_stop;
    m_rx_park = next_park;
    m_rx_cleared = next_cleared;
    m_rst_2 = m_rst_1;
    m_rst_1 = rx_rst_n;
    m_hold_2 = m_hold_1;
    m_hold_1 = m_core_hold;
  end

  // compare delivered cells with the transmitter's data
  function automatic void cross_check(rx_item_t item, longint first_edge);
    tx_word_t sent;
    sent = sent_ring[first_edge % 16];
    if (item.deliver && !item.marker && sent.kind == WORD_CELL && rx.offset == tx.byte_offset
        && item.word != sent.data) begin
      model_mismatches++;
      if (model_mismatches <= 3)
        $display("BENCH FAIL %s: receiver model delivers %h for cell data %h (first byte at rx edge %0d)",
                 test_name, item.word, sent.data, first_edge);
      errors++;
    end
  endfunction

  // model the read side: words and events due at the third clk_core edge after their write
  always @(posedge clk_core) begin
    bit     reset_edge;
    bit     hold_edge;
    bit     next_hold;
    bit     word_due;
    flight_t due;
    int     arrived [4];

    core_edges++;
    core_edge_fs = $time;
    reset_edge = !core_rst_n;
    hold_edge = reset_edge || m_core_hold;

    word_due = 0;
    foreach (words_in_flight[i])
      if (words_in_flight[i].written_fs < $time)
        words_in_flight[i].edges++;
    while (words_in_flight.size() > 0 && words_in_flight[0].edges >= 3) begin
      if (word_due && !hold_edge)
        fail("two words due at one clk_core edge");
      due = words_in_flight.pop_front();
      word_due = 1;
    end
    for (int b = 0; b < 4; b++) begin
      arrived[b] = 0;
      foreach (events_in_flight[b][i])
        if (events_in_flight[b][i].stepped_fs < $time)
          events_in_flight[b][i].edges++;
      while (events_in_flight[b].size() > 0 && events_in_flight[b][0].edges >= 3) begin
        void'(events_in_flight[b].pop_front());
        arrived[b]++;
      end
    end

    // load lnk_data at the first reset edge too, where the read side still takes the word due
    if (word_due && !m_core_hold) begin
      exp_data = due.word;
      exp_first_edge = due.first_edge;
    end
    exp_valid = word_due && !hold_edge;
    if (reset_edge) begin
      exp_marker = 0;
      exp_first = 0;
    end else if (exp_valid) begin
      exp_marker = due.marker;
      exp_first = due.first;
    end

    if (hold_edge) begin
      exp_event = 0;
      event_pending = '{default: 0};
      event_spacing = '{default: 0};
    end else
      for (int b = 0; b < 4; b++) begin
        event_pending[b] += arrived[b];
        exp_event[b] = event_pending[b] > 0 && event_spacing[b] == 0;
        if (exp_event[b]) begin
          event_pending[b]--;
          event_spacing[b] = 3;
        end else if (event_spacing[b] > 0)
          event_spacing[b]--;
      end

    // step the read side of the handshake
    next_hold = reset_edge || m_stop_2 || (m_core_hold && !m_park_2);
    m_core_hold = next_hold;
    m_stop_2 = m_stop_1;
    m_stop_1 = m_rx_stop;
    m_park_2 = m_park_1;
    m_park_1 = m_rx_park;
  end

  // compare the pins half a cycle after each edge
  always @(negedge clk_core) begin
    if (scan_out !== 2'b00)
      fail($sformatf("scan_out is %b in functional mode", scan_out));
    if (judge_core) begin
      checks++;
      if (lnk_valid !== exp_valid)
        fail($sformatf("lnk_valid is %b at clk_core edge %0d, expected %b%s", lnk_valid, core_edges, exp_valid,
                       exp_valid ? $sformatf(" (word with its first byte at rx edge %0d)", exp_first_edge) : ""));
      else if (lnk_marker !== exp_marker || lnk_first !== exp_first)
        fail($sformatf("lnk_marker and lnk_first are %b%b at clk_core edge %0d, expected %b%b (lnk_valid %b)",
                       lnk_marker, lnk_first, core_edges, exp_marker, exp_first, exp_valid));
      else if ((exp_valid || data_known) && lnk_data !== exp_data)
        fail($sformatf("lnk_data is %h at clk_core edge %0d, expected %h (lnk_valid %b)", lnk_data, core_edges,
                       exp_data, exp_valid));
      if (lnk_event !== exp_event)
        fail($sformatf("lnk_event is %b at clk_core edge %0d, expected %b", lnk_event, core_edges, exp_event));
      if (exp_valid)
        data_known = 1;
    end

    // count what reaches the pins
    if (judge_core) begin
      if (lnk_valid === 1'b1) begin
        words_delivered++;
        if (lnk_marker) begin
          if (verbose)
            $display("BENCH clk_core edge %0d: marker %h delivered", core_edges, lnk_data[63:48]);
          markers_delivered++;
          last_marker_number = lnk_data[63:48];
          last_marker_first_edge = exp_first_edge;
        end
        stream_check();
      end else
        valid_low_cycles++;
      for (int b = 0; b < 4; b++)
        if (lnk_event[b] === 1'b1)
          events_seen[b]++;
    end
  end

  always @(negedge rx_clk) begin
    tx_word_t sent;
    if (judge_rx && lnk_locked !== exp_locked)
      fail($sformatf("lnk_locked is %b after rx edge %0d, expected %b", lnk_locked, rx_edges, exp_locked));

    // drive each PCS word half a cycle ahead of the edge that takes it
    if (feed && tx.queue.size() < 8)
      tx.push_frame();
    rx_data <= tx.next_pcs($time, rx_edges + 1, sent);
    sent_ring[(rx_edges + 1) % 16] = sent;
    if (stream_on && sent.kind != WORD_IDLE) begin
      stream_t s;
      s.word = sent.data;
      s.marker = sent.kind == WORD_MARKER;
      stream_log.push_back(s);
      if (stream_log.size() > 4096)
        void'(stream_log.pop_front());
    end
  end

  // check that each marker and cell word sent since the last clear arrives in order and once,
  // starting with a marker
  task automatic stream_check();
    if (!stream_on)
      return;
    if (!stream_synced) begin
      if (!lnk_marker) begin
        fail($sformatf("delivery resumed with a cell word %h", lnk_data));
        stream_on = 0;
        return;
      end
      while (stream_log.size() > 0 && !(stream_log[0].marker && stream_log[0].word == lnk_data))
        void'(stream_log.pop_front());
      if (stream_log.size() == 0) begin
        fail($sformatf("delivered marker %h was not sent", lnk_data));
        stream_on = 0;
        return;
      end
      stream_synced = 1;
    end
    if (stream_log.size() == 0 || stream_log[0].word != lnk_data || stream_log[0].marker != lnk_marker) begin
      fail($sformatf("stream: word %0d delivered %h (marker %b), the transmitter sent %h next", stream_words,
                     lnk_data, lnk_marker, stream_log.size() > 0 ? stream_log[0].word : 128'h0));
      stream_on = 0;
      return;
    end
    void'(stream_log.pop_front());
    stream_words++;
  endtask

  function automatic void stream_start();
    stream_log.delete();
    stream_words = 0;
    stream_on = 1;
    stream_synced = 0;
  endfunction

  // check that no sent word is left behind the pipeline
  task automatic stream_finish(string where);
    check(stream_on && stream_synced, $sformatf("%s: the stream check stopped or never started", where));
    check(stream_log.size() <= 12, $sformatf("%s: %0d sent words not delivered", where, stream_log.size()));
    $display("BENCH %s: %0d words delivered in order, %0d waiting in the pipeline", where, stream_words,
             stream_log.size());
    stream_on = 0;
  endtask

  `include "eab_link_tb_tasks.svh"
  `include "eab_link_tb_runs.svh"

  // watchdog
  initial begin
    wait (watchdog_fs > 0);
    #(watchdog_fs);
    fail($sformatf("watchdog at %s", ns($time)));
    finish_run();
  end

  initial begin
    real period_ns;
    errors = 0;
    checks = 0;
    watchdog_fs = 0;
    core_run = 0;
    rx_run = 0;
    core_edges = 0;
    rx_edges = 0;
    judge_rx = 0;
    judge_core = 0;
    data_known = 0;
    feed = 0;
    stream_on = 0;
    resume_armed = 0;
    model_mismatches = 0;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    rx_data = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    run_random = mix64(seed ^ 64'hA5A5);
    core_half_fs = even_half(period_ns);
    rx = new();
    tx = new(seed, 0);
    model_init();
    bookkeeping_init();
    $display("BENCH run test=%s %s seed %0d clk_core %0.4f ns", test_name, case_name, seed, period_ns);
    self_check();
    run_test();
    finish_run();
  end

endmodule
