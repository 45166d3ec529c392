// Link partition testbench runs

  task automatic run_test();
    real ppm;
    int  first;
    if (!$value$plusargs("ppm=%f", ppm))
      ppm = 0.0;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    watchdog_fs = 200 * 1000 * NS;
    case (test_name)
      "workload": run_workload();
      "offsets":  run_offsets(ppm, first);
      "hunt":     run_hunt();
      "markers":  run_markers();
      "clear":    run_clear();
      "stopped":  run_stopped();
      "resets":   run_resets();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // run full traffic at the nominal rates, with header faults, idle cells and idle words
  task automatic run_workload();
    bit [15:0] first_number;
    power_up(0.0, 5);
    tx.number = 16'hFFFC;
    first_number = tx.number + 16'd1;
    tx.hec_fault_per_mille = 20;
    tx.idle_cell_per_mille = 100;
    tx.idle_word_per_mille = 3;
    stream_start();
    feed = 1;
    wait_locked("workload");
    expect_marker(first_number, "workload, lock");
    wait_markers(6, "workload");
    stream_finish("workload");
    check(events_seen[0] > 0 && events_seen[3] > 0, $sformatf("workload: %0d header errors and %0d idle words",
                                                               events_seen[0], events_seen[3]));
    check(events_seen[1] == 0 && events_seen[2] == 0, "workload: marker errors or lock losses on a clean line");
    $display("BENCH workload: %0d words, %0d markers, %0d header errors, %0d idle words, lnk_valid low in %0d cycles",
             words_delivered, markers_delivered, events_seen[0], events_seen[3], valid_low_cycles);
  endtask

  // lock at eight byte offsets with rx_clk off its nominal rate, an rx reset between them
  task automatic run_offsets(real ppm, int first);
    power_up(ppm, first);
    tx.hec_fault_per_mille = 10;
    tx.idle_word_per_mille = 2;
    feed = 1;
    for (int offset = first; offset < first + 8; offset++) begin
      string where;
      where = $sformatf("offset %0d at %0.0f ppm", offset, ppm);
      if (offset != first) begin
        wait_frame_word(990);
        fork
          rx_reset(16 + offset % 5);
          begin
            wait_rx(12);
            check_reset_pins(where, 0, 1);
          end
        join
        tx.byte_offset = offset;
      end
      stream_start();
      wait_locked(where);
      check(rx.offset == offset, $sformatf("%s: locked at offset %0d", where, rx.offset));
      wait_markers(2, where);
      stream_finish(where);
    end
    $display("BENCH offsets: %0d words, lnk_valid low in %0d of %0d cycles, %0d idle words", words_delivered,
             valid_low_cycles, core_edges, events_seen[3]);
  endtask

  // queue a marker at a chosen distance
  task automatic push_spaced_marker(bit [15:0] number, int distance, bit good = 1);
    tx.push_cells(distance - 1);
    tx.push_marker(number, good, -1, 0);
  endtask

  // check the lock state a little after a given marker has gone out
  task automatic hunt_check(string where, longint target, bit expect_locked, bit [15:0] lock_number);
    wait_markers_sent(target);
    wait_rx(12);
    check(lnk_locked === expect_locked, $sformatf("%s: lnk_locked %b, expected %b", where, lnk_locked,
                                                  expect_locked));
    if (expect_locked) begin
      wait_core(8);
      check(last_marker_number == lock_number, $sformatf("%s: last marker delivered is frame %h, expected %h", where,
                                                         last_marker_number, lock_number));
    end
    $display("BENCH %s: lnk_locked %b", where, lnk_locked);
  endtask

  task automatic rehunt(string where);
    wait_sent();
    tx.push_cells(40);
    fork
      rx_reset(16);
      wait_sent();
    join
    tx.push_idle(30);
    wait_sent();
    $display("BENCH %s: rx reset, hunting", where);
  endtask

  // exercise the hunt and verify rows of the lock table
  task automatic run_hunt();
    bit [127:0] fake;
    longint     base;
    power_up(0.0, 12);
    tx.hec_fault_per_mille = 30;
    tx.push_idle(40);
    wait_sent();

    // an early match restarts the count, and lock comes at the window's last distance
    base = markers_sent;
    tx.push_marker(16'h0100, 1, -1, 0);
    push_spaced_marker(16'h0101, 1024);
    push_spaced_marker(16'h0102, 1029);
    tx.push_cells(1024);
    push_spaced_marker(16'h0103, 1);
    tx.push_cells(100);
    hunt_check("match 1,024 words after the first", base + 2, 0, 0);
    hunt_check("match 1,029 words after the early one", base + 3, 1, 16'h0102);
    hunt_check("the frame after lock", base + 4, 1, 16'h0103);
    rehunt("after the first lock");

    // no match by 1,029 words returns to the hunt, which takes the marker after it
    base = markers_sent;
    tx.push_marker(16'h0200, 1, -1, 0);
    push_spaced_marker(16'h0201, 1030);
    push_spaced_marker(16'h0202, 1025);
    tx.push_cells(100);
    hunt_check("match 1,030 words after the first", base + 2, 0, 0);
    hunt_check("match 1,025 words after the one the hunt took", base + 3, 1, 16'h0202);
    rehunt("after the second lock");

    // bad check bits in verification restart it
    base = markers_sent;
    tx.push_marker(16'h0300, 1, -1, 0);
    push_spaced_marker(16'h0301, 1027, 0);
    push_spaced_marker(16'h0302, 1026);
    tx.push_cells(100);
    hunt_check("bad check bits 1,027 words after the first", base + 2, 0, 0);
    hunt_check("good check bits 1,026 words after the bad ones", base + 3, 1, 16'h0302);
    rehunt("after the third lock");

    // a marker with bad check bits starts a verification in the hunt
    base = markers_sent;
    tx.push_marker(16'h0400, 0, -1, 0);
    push_spaced_marker(16'h0401, 1028);
    tx.push_cells(100);
    hunt_check("good marker 1,028 words after a bad one", base + 2, 1, 16'h0401);
    rehunt("after the fourth lock");

    // idle words count in the verification distance
    base = markers_sent;
    tx.push_marker(16'h0500, 1, -1, 0);
    tx.push_cells(600);
    tx.push_idle(4);
    tx.push_cells(300);
    tx.push_idle(3);
    push_spaced_marker(16'h0501, 118);
    tx.push_cells(100);
    hunt_check("1,017 cell words and seven idle words after the first", base + 2, 1, 16'h0501);
    rehunt("after the fifth lock");

    // the lowest of two offsets in one window wins, and its verification times out; then a
    // match at another offset is ignored during verification
    base = markers_sent;
    fake = {draw_words(), 64'hC35A_96E1_0F87_2DB4};
    tx.push_raw(fake);
    tx.push_marker(16'h0600, 1, -1, 0);
    push_spaced_marker(16'h0601, 1025);
    push_spaced_marker(16'h0602, 1025);
    tx.push_cells(500);
    tx.push_raw(fake);
    push_spaced_marker(16'h0603, 524);
    tx.push_cells(1024);
    push_spaced_marker(16'h0604, 1);
    tx.push_cells(20);
    hunt_check("pattern at offset 4 in the window of a marker at offset 12", base + 2, 0, 0);
    check(rx.offset == 4, $sformatf("model verifying at offset %0d, expected 4", rx.offset));
    hunt_check("marker at offset 12 after the timeout", base + 3, 0, 0);
    check(rx.offset == 12, $sformatf("model verifying at offset %0d, expected 12", rx.offset));
    hunt_check("pattern at offset 4 during verification at 12", base + 4, 1, 16'h0603);
    hunt_check("the frame after lock", base + 5, 1, 16'h0604);
    check(events_seen[1] == 0 && events_seen[2] == 0, "marker errors counted outside lock");
  endtask

  function automatic bit [63:0] draw_words();
    return next_random(run_random);
  endfunction

  // exercise the locked rows: bad check bits, missed markers, pattern words, idle words, loss
  task automatic run_markers();
    bit [127:0] pattern_cell;
    longint     marker_errors;
    longint     losses;
    power_up(0.0, 3);
    tx.hec_fault_per_mille = 60;
    tx.idle_cell_per_mille = 150;
    tx.push_idle(20);

    // lock near the frame number wrap
    tx.push_marker(16'hFFFD, 1, -1, 0);
    push_spaced_marker(16'hFFFE, 1025);
    tx.push_cells(20);
    hunt_check("lock at frame fffe", 2, 1, 16'hFFFE);
    marker_errors = events_seen[1];

    // bad check bits over the wrap take the previous number plus one
    push_spaced_marker(16'hFFFF, 1005, 0);
    tx.push_cells(1024);
    push_spaced_marker(16'h1234, 1, 0);
    tx.push_cells(30);
    wait_sent();
    wait_rx(12);
    check(last_marker_number == 16'h0000, $sformatf("bad marker after ffff delivered as %h", last_marker_number));
    check(events_seen[1] - marker_errors == 2, $sformatf("%0d marker errors for two bad markers",
                                                         events_seen[1] - marker_errors));

    // one, two and three missed markers, each run ended by a good one
    for (int run = 1; run <= 3; run++) begin
      tx.push_cells(994);
      for (int i = 0; i < run; i++) begin
        tx.push_cell();
        tx.push_cells(1024);
      end
      tx.push_marker(16'h0100 * run, 1, -1, 0);
      tx.push_cells(30);
      wait_sent();
      wait_rx(12);
      check(lnk_locked === 1'b1, $sformatf("lock lost after %0d missed markers", run));
      check(last_marker_number == 16'h0100 * run, $sformatf("marker after %0d missed delivered as %h", run,
                                                            last_marker_number));
      $display("BENCH %0d missed markers in a row: lock kept", run);
    end

    // a marker pattern in a cell place is a cell word; idle words anywhere are deleted
    pattern_cell = marker_word(16'h5555);
    tx.push_cells(500);
    tx.push_raw(pattern_cell);
    tx.push_idle(20);
    tx.push_cells(200);
    tx.push_idle(1);
    tx.push_cells(293);
    tx.push_idle(3);
    tx.push_marker(16'h0301, 1, -1, 0);
    tx.push_cells(1024);
    tx.push_idle(4);
    tx.push_marker(16'h0302, 1, -1, 0);
    tx.push_cells(10);
    wait_sent();
    wait_rx(12);
    check(last_marker_number == 16'h0302, "frame with a pattern cell and idle bursts not delivered");
    $display("BENCH pattern cell, idle bursts of 20, 1, 3 and 4: delivered");

    // four missed markers lose lock, and the fourth is not delivered
    marker_errors = events_seen[1];
    losses = events_seen[2];
    tx.push_cells(1014);
    for (int i = 0; i < 4; i++) begin
      tx.push_cell();
      if (i < 3)
        tx.push_cells(1024);
    end
    tx.push_cells(30);
    wait_sent();
    wait_rx(12);
    check(lnk_locked === 1'b0, "lock kept after four missed markers");
    wait_core(40);
    check(events_seen[1] - marker_errors == 4 && events_seen[2] - losses == 1,
          $sformatf("four missed markers gave %0d marker errors and %0d lock losses", events_seen[1] - marker_errors,
                    events_seen[2] - losses));
    check(last_marker_number == 16'h0305, $sformatf("third missed marker delivered as %h", last_marker_number));
    $display("BENCH four missed markers: lock lost");

    // lock again
    tx.push_marker(16'h0400, 1, -1, 0);
    push_spaced_marker(16'h0401, 1025);
    tx.push_cells(1024);
    push_spaced_marker(16'h0402, 1);
    tx.push_cells(10);
    hunt_check("lock after the loss", markers_sent + 3, 1, 16'h0402);
  endtask

  // Clear with a core reset and place the next marker against the rx_clk edge at which writing
  // resumes (Kalamazoo-EAB link partition, section Clear timing)
  task automatic boundary_trial(int reset_edges, int late, bit good, string where);
    longint    c0;
    longint    release_edge;
    longint    r1;
    longint    park_seen;
    longint    h;
    longint    q;
    longint    f;
    bit [15:0] number;

    // let the frame's cells go out, then plan the clear ahead of time
    feed = 0;
    wait_sent();
    number = tx.number;
    @(negedge clk_core);
    c0 = core_edges + 12;
    release_edge = c0 + reset_edges;
    r1 = rx_after(core_time(c0));
    park_seen = core_after(rx_time(r1 + 4)) + 2;
    h = park_seen > release_edge ? park_seen : release_edge;
    q = rx_after(core_time(h));
    f = q - 4 - late;
    check(f > rx_edges + 2, $sformatf("%s: trial planned too late", where));

    // queue the marker at F and the rest of its frame
    tx.push_marker(number, good, f);
    tx.number++;
    tx.push_cells(FRAME_CELL_WORDS);
    feed = 1;
    resume_armed = 1;

    // drive core_rst_n low from C0 to the release edge
    while (core_edges < c0 - 1)
      @(negedge clk_core);
    core_rst_n = 1'b0;
    while (core_edges < release_edge - 1)
      @(negedge clk_core);
    core_rst_n = 1'b1;

    expect_marker(number + 16'(late), where);
    check(resume_edge == q + 3, $sformatf("%s: model resumed at rx edge %0d, counted %0d", where, resume_edge, q + 3));
    if (late == 0)
      check(last_marker_first_edge == f, $sformatf("%s: delivered marker sampled at rx edge %0d, placed at %0d", where,
                                                   last_marker_first_edge, f));
    $display("BENCH %s: core reset of %0d edges, released by the %s, marker at F = Q - %0d, frame %h delivered first",
             where, reset_edges, h == release_edge ? "pin" : "park", 4 + late, last_marker_number);
  endtask

  // start a core reset on the edge at which a word is due
  task automatic core_reset_on_word(int edges, string where);
    longint limit;
    limit = $time + tx.frame_fs;
    do
      @(negedge clk_core);
    while (!(words_in_flight.size() > 0 && words_in_flight[0].edges == 2) && $time < limit);
    check($time < limit, $sformatf("%s: no word in flight", where));
    core_rst_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    check_reset_pins(where, 1, 0);
    core_rst_n = 1'b1;
  endtask

  // clear from the core side while rx_clk runs
  task automatic run_clear();
    power_up(0.0, 10);
    tx.hec_fault_per_mille = 100;
    tx.idle_word_per_mille = 2;
    stream_start();
    feed = 1;
    wait_locked("clear");
    wait_markers(2, "clear");
    stream_finish("clear, lock");

    // long and short core resets in mid-frame, each on a word at the pins
    for (int i = 0; i < 4; i++) begin
      int    lengths [4] = '{40, 1, 2, 5};
      string where;
      where = $sformatf("core reset of %0d edges", lengths[i]);
      wait_frame_word(int'(draw_range(100, 900)));
      core_reset_on_word(lengths[i], where);
      stream_start();
      wait_markers(2, where);
      stream_finish(where);
    end

    // the top's disable and enable: reset, clock stopped, clock started, reset held four more edges
    begin
      string where = "disable and enable";
      wait_frame_word(int'(draw_range(100, 900)));
      @(negedge clk_core);
      core_rst_n = 1'b0;
      wait_core(2);
      stop_core();
      to_even(300 * NS);
      start_core($time + 1);
      wait_core(4);
      check_reset_pins(where, 1, 0);
      core_rst_n = 1'b1;
      stream_start();
      wait_markers(2, where);
      stream_finish(where);
    end

    // place markers against the resume edge, released by the park after a short reset and by the
    // pin after a long one. Give every marker but the last bad check bits, so that each clear
    // meets a marker error count of one.
    for (int trial = 0; trial < 6; trial++)
      boundary_trial(trial < 4 ? 1 + trial % 2 : 24, trial % 3 == 2 ? 0 : 1, 0,
                     $sformatf("clear trial %0d", trial));
    boundary_trial(24, 0, 1, "clear trial 6");
  endtask

  // clear from the core side while rx_clk is stopped
  task automatic stopped_trial(int reset_edges, int late, int phase, string where);
    longint    restart_fs;
    longint    r1;
    longint    park_fs;
    longint    park_seen;
    longint    h_fs;
    longint    q;
    longint    f;
    bit [15:0] number;

    // stop rx_clk at the end of a frame's cells and clear from the core side
    feed = 0;
    wait_sent();
    number = tx.number;
    stop_rx();
    core_reset(reset_edges);
    wait_core(6);
    @(negedge clk_core);

    // plan the restart at one of eight phases of clk_core
    restart_fs = core_time(core_edges + 3) + phase * (2 * core_half_fs) / 8 + 1;
    if (restart_fs % 2 == 0)
      restart_fs++;
    r1 = rx_edges + 1;
    park_fs = restart_fs + 4 * 2 * rx_half_fs;
    park_seen = core_after(park_fs) + 2;
    h_fs = core_time(park_seen);
    q = r1 + (h_fs - restart_fs) / (2 * rx_half_fs) + 1;
    f = q - 4 - late;
    check(f > r1, $sformatf("%s: trial planned too late", where));

    // queue the marker at F and the rest of its frame, then restart
    tx.push_marker(number, 0, f);
    tx.number++;
    tx.push_cells(FRAME_CELL_WORDS);
    feed = 1;
    resume_armed = 1;
    start_rx(restart_fs);

    expect_marker(number + 16'(late), where);
    check(resume_edge == q + 3, $sformatf("%s: model resumed at rx edge %0d, counted %0d", where, resume_edge, q + 3));
    $display("BENCH %s: rx_clk restarted at phase %0d/8, marker at F = Q - %0d, frame %h delivered first", where,
             phase, 4 + late, last_marker_number);
  endtask

  task automatic run_stopped();
    power_up(0.0, 14);
    tx.hec_fault_per_mille = 50;
    stream_start();
    feed = 1;
    wait_locked("stopped");
    wait_markers(2, "stopped");
    stream_finish("stopped, lock");

    // rx_clk stopped in mid-frame while the core side clears
    begin
      string where = "rx_clk stopped in mid-frame";
      wait_frame_word(500);
      stop_rx();
      core_reset(8);
      to_even(200 * NS);
      start_rx($time + 1);
      stream_start();
      wait_markers(2, where);
      stream_finish(where);
    end

    // both clocks stopped, as a disabled plane with a stopped link, started in either order
    for (int order = 0; order < 2; order++) begin
      string where;
      where = order == 0 ? "clk_core started first" : "rx_clk started first";
      wait_frame_word(300);
      stop_rx();
      @(negedge clk_core);
      core_rst_n = 1'b0;
      wait_core(2);
      stop_core();
      to_even(150 * NS);
      if (order == 0) begin
        start_core($time + 1);
        wait_core(4);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        wait_core(20);
        start_rx($time + 1);
      end else begin
        start_rx($time + 1);
        wait_rx(20);
        start_core($time + 1);
        wait_core(4);
        @(negedge clk_core);
        core_rst_n = 1'b1;
      end
      stream_start();
      wait_markers(2, where);
      stream_finish(where);
    end

    // the marker against the resume edge at eight phases
    for (int phase = 0; phase < 8; phase++)
      stopped_trial(phase % 3 + 1, 1, phase, $sformatf("stopped trial %0d", phase));
    for (int phase = 1; phase < 8; phase += 3)
      stopped_trial(4, 0, phase, $sformatf("stopped trial %0d on time", phase));
  endtask

  // apply resets in each domain, alone and together
  task automatic run_resets();
    power_up(0.0, 7);
    tx.hec_fault_per_mille = 250;
    tx.idle_word_per_mille = 2;
    stream_start();
    feed = 1;
    wait_locked(case_name);
    wait_markers(2, case_name);
    if (case_name == "random") begin
      wait_markers(2, case_name);
      stream_finish(case_name);
      return;
    end
    stream_finish({case_name, ", lock"});

    if (case_name == "alone") begin
      int lengths [6] = '{1, 2, 3, 4, 12, 32};
      foreach (lengths[i]) begin
        string where;
        where = $sformatf("core reset of %0d edges", lengths[i]);
        wait_frame_word(int'(draw_range(100, 900)));
        core_reset_on_word(lengths[i], where);
        stream_start();
        wait_markers(2, where);
        stream_finish(where);
      end
      for (int i = 0; i < 3; i++) begin
        string where;
        where = $sformatf("rx reset %0d", i);
        wait_frame_word(int'(draw_range(150, 600)));
        fork
          rx_reset(16 + 11 * i);
          begin
            wait_rx(10);
            check_reset_pins(where, 0, 1);
          end
        join
        stream_start();
        wait_locked(where);
        wait_markers(2, where);
        stream_finish(where);
      end

      // reset rx in a run of idle words, where the hold must drop the pulses still owed
      begin
        longint idle_before;
        string  where = "rx reset 12 words into an idle gap";
        feed = 0;
        wait_sent();
        idle_before = events_seen[3];
        wait_rx(12);
        fork
          rx_reset(16);
          begin
            wait_rx(10);
            check_reset_pins(where, 0, 1);
          end
        join
        check(events_seen[3] - idle_before < 12, $sformatf("%s: %0d idle words counted", where,
                                                           events_seen[3] - idle_before));
        $display("BENCH %s: %0d idle words counted", where, events_seen[3] - idle_before);
        feed = 1;
        stream_start();
        wait_locked(where);
        wait_markers(2, where);
        stream_finish(where);
      end
    end else if (case_name == "together") begin
      for (int i = 0; i < 3; i++) begin
        string where;
        where = $sformatf("resets together %0d", i);
        wait_frame_word(int'(draw_range(150, 600)));
        @(negedge clk_core);
        core_rst_n = 1'b0;
        if (i == 1)
          wait_core(5);
        to_even(draw_range(0, 2 * rx_half_fs));
        rx_rst_n = 1'b0;
        wait_rx(8);
        check_reset_pins(where, 1, 1);
        if (i == 2) begin
          wait_rx(10);
          to_even(draw_range(0, 2 * rx_half_fs));
          rx_rst_n = 1'b1;
          wait_core(30);
          @(negedge clk_core);
          core_rst_n = 1'b1;
        end else begin
          wait_core(32);
          @(negedge clk_core);
          core_rst_n = 1'b1;
          wait_rx(i == 0 ? 3 : 16);
          to_even(draw_range(0, 2 * rx_half_fs));
          rx_rst_n = 1'b1;
        end
        stream_start();
        wait_locked(where);
        wait_markers(2, where);
        stream_finish(where);
      end
    end else
      fail($sformatf("unknown case %s", case_name));
  endtask
