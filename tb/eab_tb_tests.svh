// Kalamazoo-EAB testbench runs

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ppm":      test_ppm();
      "skew":     test_skew();
      "errors":   test_errors();
      "credits":  test_credits();
      "axi":      test_axi();
      "planes":   test_planes();
      "resets":   test_resets();
      "phase":    test_phase();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic void set_skews(real s0, real s1, real s2, real s3);
    tx[0].skew_ns = s0;
    tx[1].skew_ns = s1;
    tx[2].skew_ns = s2;
    tx[3].skew_ns = s3;
  endfunction

  task automatic expect_running(string when);
    expect_status(4'hF, 4'hF, 1'b1, 1'b0, when);
  endtask

  function automatic void check_gaps();
    for (int p = 0; p < 4; p++)
      check(tx[p].gaps_over_four == 0, $sformatf("plane %0d sent more than four idle words between frames", p));
  endfunction

  // Fault a run of cells that a plane has not sent yet, starting a number of cells ahead.
  function automatic void fault_ahead(int plane, int ahead, int count, cell_fault_t kind);
    longint frame;
    int     slot;
    frame = tx[plane].frame;
    slot = tx[plane].word / 4 + ahead;
    for (int i = 0; i < count; i++) begin
      if (slot >= SLOTS) begin
        frame++;
        slot -= SLOTS;
      end
      traffic.fault[eab_traffic::cell_key(plane, frame, slot)] = kind;
      slot++;
    end
  endfunction

  // First frame index that no plane has started yet.
  function automatic longint unsent_frame();
    longint latest;
    latest = 0;
    for (int p = 0; p < 4; p++)
      if (tx[p].frame > latest)
        latest = tx[p].frame;
    return latest + 1;
  endfunction

  // sustained full load and the throughput figure
  task automatic test_workload();
    longint first;
    longint last;
    real    span_ns;
    real    gbps;
    longint delivered;

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'hFFFD);
    set_skews(0.0, 37.3, 81.9, 12.5);
    bring_up(4'hF);

    first = sb.frame + 1;
    wait_position(first, 130, "the counter clear");
    clear_counters();

    note("workload: measuring six whole frames");
    last = first + 7;
    wait_position(last, 2, "the measured frames");
    span_ns = sb.frame_first_beat[last] - sb.frame_first_beat[first + 1];
    delivered = sb.frame_beat_index[last] - sb.frame_beat_index[first + 1];
    gbps = real'(delivered) * 512.0 / span_ns;
    check(delivered == 6 * 1024, $sformatf("%0d beats in six frames, expected %0d", delivered, 6 * 1024));
    $display("FIGURE egress_gbps %0.2f", gbps);
    note($sformatf("workload: %0d beats in %0.1f ns between frame boundaries %0d and %0d", delivered, span_ns,
                   first + 1, last));
    check(gbps >= 424.0, $sformatf("egress_gbps %0.2f is below 424.0", gbps));

    wait_quiet();
    check_counters("workload");
    expect_running("under full load");
    check_gaps();
  endtask

  // enlarged clock offsets with the idle rate to match
  task automatic test_ppm();
    longint first;
    real    span_ns;
    real    widest;

    watchdog_ns = 80000.0;
    make_planes(1750.0, 16'h0100);
    set_link_ppm(0, 1500.0);
    set_link_ppm(1, -1500.0);
    set_link_ppm(2, 700.0);
    set_link_ppm(3, -700.0);
    set_skews(0.0, 290.0, 120.0, 200.0);
    note("ppm: planes at +1500, -1500, +700 and -700 ppm, frames 1750 ppm below the link rate");
    bring_up(4'hF);

    first = sb.frame + 1;
    wait_position(first, 130, "the counter clear");
    clear_counters();
    wait_position(first + 8, 2, "eight frames");

    // equal frame spacing at the egress shows that no buffer fills
    widest = 0.0;
    for (longint f = first + 1; f < first + 8; f++) begin
      span_ns = sb.frame_first_beat[f + 1] - sb.frame_first_beat[f];
      if ((span_ns > tx[0].frame_ns ? span_ns - tx[0].frame_ns : tx[0].frame_ns - span_ns) > widest)
        widest = span_ns > tx[0].frame_ns ? span_ns - tx[0].frame_ns : tx[0].frame_ns - span_ns;
    end
    note($sformatf("ppm: egress frame spacing within %0.1f ns of the fabric period %0.1f ns", widest,
                   tx[0].frame_ns));
    check(widest < 10.0, $sformatf("egress frame spacing strays %0.1f ns from the fabric period", widest));

    wait_quiet();
    check_counters("ppm");
    for (int p = 0; p < 4; p++)
      note($sformatf("ppm: plane %0d longest idle gap %0d words", p, tx[p].longest_gap));
    expect_running("with clock offsets");
    check_gaps();
  endtask

  // Stall egress for lack of credit for a number of cycles.
  task automatic credit_pause(int cycles);
    credit_hold = 1;
    wait_credit_stall(400);
    if (cycles > 2)
      wait_core(cycles - 2);
    credit_hold = 0;
  endtask

  // maximum skew, the tolerated credit pause and an overflow
  task automatic test_skew();
    longint first;
    longint resyncs;
    longint join_frame;
    int     pause_slots [4] = '{30, 100, 200, 250};

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'h7FF0);
    watchdog_ns = 120000.0;
    // The 300 ns window is timed as 337 clk_core cycles (299.6 ns), and markers fall on word edges,
    // so the latest plane is placed 296 ns after the earliest.
    set_skews(0.0, 100.0, 200.0, 296.0);
    note("skew: planes 0 to 3 at 0, 100, 200 and 296 ns");
    bring_up(4'hF);

    first = sb.frame + 1;
    wait_position(first, 130, "the counter clear");
    clear_counters();

    for (int i = 0; i < 4; i++) begin
      int slot;
      slot = pause_slots[i];
      wait_position(first + 1, slot, "a credit pause");
      note($sformatf("skew: egress stalled eight cycles at slot %0d", slot));
      credit_pause(8);
    end
    wait_position(first + 2, 130, "the end of the pauses");
    check_counters("skew, tolerated pauses");
    expect_running("after the tolerated pauses");

    note("skew: egress stalled 80 cycles, plane 0 must overflow");
    resyncs = sb.resync_frames;
    // planes that passed the candidate frame before the realignment join at later frames
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, FLEX);
    sb.realign = 1;
    credit_pause(80);
    expected_overflow[0] = 1;
    wait_core(3000);
    check(sb.resync_frames == resyncs + 1, "no realignment after the overflow");
    for (int p = 0; p < 4; p++)
      wait_join(p, 5, join_frame, sb.resync_frame + 2);
    wait_frames(1, 130, "traffic after the realignment");
    check_counters("skew, after the overflow");
    expect_running("after the realignment");

    leading_enable();
    missed_by_limit();
  endtask

  // Plane 0 records every frame 303.5 ns after plane 1, just past the limit, and must never run
  // beside plane 1. Credit stalls end at stepped times after its marker, meant to delay the first
  // read of the frame past its record, and any overflow or realignment they cause is allowed.
  task automatic missed_by_limit();
    longint    frame;
    real       release_ns;
    bit [3:0]  seen;
    bit [31:0] value;
    string     line;

    note("skew: plane 0 moved to 403.5 ns, 303.5 ns after plane 1");
    reg_write(12'h004, 32'b0110);
    wait_core(300);
    sb.set_mode(0, ABSENT);
    sb.set_mode(3, ABSENT);
    tx[0].skew_ns = 403.5;
    tx[0].number_base -= 16'd1;
    #(2.0 * tx[0].frame_ns);
    expect_realign(4'b0111);
    sb.present[0] = 0;
    reg_write(12'h004, 32'b0111);
    wait_frames(2, 130, "plane 0 refused");

    frame = sb.frame + 1;
    for (int i = 0; i < 8; i++) begin
      wait_position(frame - 1, 246, "a credit stall");
      credit_hold = 1;
      while (tx[1].frame < frame)
        wait_core(1);
      release_ns = tx[1].marker_time[frame % RING_FRAMES] + 310.0 + 5.0 * real'(i);
      if (release_ns > $realtime)
        #(release_ns - $realtime);
      credit_hold = 0;
      note($sformatf("skew: credits withheld until %0.0f ns after the marker of plane 1 at frame %0d",
                     310.0 + 5.0 * real'(i), frame));
      frame++;
    end

    // any set that keeps planes 0 and 1 apart may result
    wait_frames(3, 130, "the end of the credit stalls");
    for (longint f = frame - 8; f < frame; f++)
      note($sformatf("skew: frame %0d first beat %0.1f ns after the marker of plane 1", f, boundary_delay(f)));
    for (int p = 0; p < 4; p++)
      seen[p] = sb.delivered_frame[p] == sb.frame;
    check(seen == 4'b0110 || seen == 4'b0101, $sformatf("planes %b deliver after the stalls", seen));
    line = "";
    for (int p = 0; p < 4; p++) begin
      reg_read(counter_address(p, OVERFLOW), value);
      line = {line, $sformatf(" %0d", value[15:0])};
    end
    note($sformatf("skew: OVERFLOW after the stalls%s", line));
    wait_settle(seen, 0, "after the credit stalls");
  endtask

  // Time from the marker of plane 1 to the first beat of a frame.
  function automatic real boundary_delay(longint frame);
    if (!sb.frame_first_beat.exists(frame) || !tx[1].holds(frame))
      return 1.0e9;
    return sb.frame_first_beat[frame] - tx[1].marker_time[frame % RING_FRAMES];
  endfunction

  // Plane 3 late by 400 ns holds every boundary to the limit. Plane 0, numbered one frame ahead, is
  // enabled during such a hold, and its marker of the next frame must not extend it.
  task automatic leading_enable();
    longint frame;
    real    previous;
    real    held;

    note("skew: plane 3 moved to 500 ns, plane 0 numbered one frame ahead at 385 ns");
    sb.set_mode(0, FLEX);
    sb.set_mode(3, FLEX);
    reg_write(12'h004, 32'b0110);
    wait_core(300);
    sb.set_mode(0, ABSENT);
    sb.set_mode(3, ABSENT);
    tx[3].skew_ns = 500.0;
    tx[0].skew_ns = 385.0;
    tx[0].number_base += 16'd1;
    #(2.0 * tx[0].frame_ns);
    reg_write(12'h004, 32'b1110);
    wait_frames(2, 130, "plane 3 refused");
    clear_counters();

    // pause the credits late in the frame, then enable plane 0 during the hold
    frame = tx[1].frame + 1;
    wait_position(frame - 1, 240, "the credit pause");
    credit_pause(8);
    while (tx[1].frame < frame)
      wait_core(1);
    #100.0;
    reg_write(12'h004, 32'hF);
    note($sformatf("skew: plane 0 enabled during the hold at frame %0d", frame));
    wait_position(frame + 2, 130, "frames after the enable");

    previous = boundary_delay(frame - 1);
    held = boundary_delay(frame);
    note($sformatf("skew: first beat %0.1f ns after the marker of plane 1 at frame %0d, %0.1f ns at frame %0d",
                   previous, frame - 1, held, frame));
    check(held < previous + 20.0, $sformatf("hold at frame %0d lasted %0.1f ns, %0.1f ns at the frame before", frame,
                                            held, previous));
    check(previous < 337.0 * core_period_ns + 120.0, $sformatf("hold at frame %0d lasted %0.1f ns", frame - 1, previous));
    counter_unsure[0] = '{default: 1};
    counter_unsure[3] = '{default: 1};
    counter_unsure[0][OVERFLOW] = 0;
    counter_unsure[3][OVERFLOW] = 0;
    check_counters("skew, plane enabled during a hold");
    expect_status(4'hF, 4'b0110, 1'b1, 1'b0, "with planes 0 and 3 refused");
  endtask

  // header, source, sequence and marker faults on every plane
  task automatic test_errors();
    longint target;
    int     idle_slots [4] = '{3, 77, 200, 201};

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'h1234);
    traffic.vary_count = 1;
    foreach (idle_slots[i])
      traffic.scheduled[idle_slots[i]] = 0;
    set_skews(0.0, 20.0, 45.0, 10.0);
    bring_up(4'hF);

    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();

    target = unsent_frame() + 1;
    note($sformatf("errors: faults in frames %0d to %0d", target, target + 5));
    for (int p = 0; p < 4; p++) begin
      traffic.fault[eab_traffic::cell_key(p, target, 10 + p)] = CELL_HEC;
      traffic.fault[eab_traffic::cell_key(p, target, 40 + 2 * p)] = CELL_HEC;
      traffic.fault[eab_traffic::cell_key(p, target, 20 + p)] = CELL_SOURCE;
      traffic.fault[eab_traffic::cell_key(p, target, 30 + p)] = CELL_SEQUENCE;
      traffic.fault[eab_traffic::cell_key(p, target, 50 + p)] = CELL_IDLE;
      traffic.fault[eab_traffic::cell_key(p, target + 1, 60)] = CELL_HEC;
      traffic.fault[eab_traffic::cell_key(p, target + 1, 70 + p)] = CELL_SEQUENCE;
      traffic.fault[eab_traffic::cell_key(p, target + 1, 71 + p)] = CELL_SOURCE;
      traffic.fault[eab_traffic::cell_key(p, target + 2, 255)] = CELL_HEC;
      traffic.marker_fault[eab_traffic::frame_key(p, target + 1 + p % 2)] = MARKER_CHECK;
      traffic.marker_fault[eab_traffic::frame_key(p, target + 3 + p / 2)] = MARKER_MISSING;
    end
    wait_position(target + 5, 130, "the faulty frames");
    check_counters("errors");
    expect_running("after the faults");

    near_markers_in_lock();
    missed_marker_runs();
    check_gaps();
  endtask

  // Near markers as cell words in lock, aligned and straddling two words at a shift. They are
  // ordinary scrambled data, so every cell must arrive exact and no marker error may count.
  task automatic near_markers_in_lock();
    int        shifts [4] = '{11, 4, 15, 9};
    longint    frame;
    bit [15:0] flip;
    int        slot;

    frame = unsent_frame() + 1;
    note($sformatf("errors: near markers in cell words of frame %0d on every plane", frame));
    for (int p = 0; p < 4; p++)
      for (int part = 0; part < 4; part++) begin
        flip = 16'h1 << (3 * part + p);
        slot = 90 + 4 * part + p;
        traffic.splice(p, frame, 1 + 4 * slot + 1 + part % 3, near_marker(part, flip, tx[p].number(frame),
                                                                          32'(part)));
        slot = 140 + 4 * part + p;
        traffic.splice(p, frame, 1 + 4 * slot + 1, near_marker(part, ~flip, tx[p].number(frame)),
                       shifts[(part + p) % 4]);
        slot = 180 + 4 * part + p;
        traffic.splice(p, frame, 1 + 4 * slot + 2, near_marker(part, 16'hFFFF, tx[p].number(frame) + 16'd1),
                       16 - shifts[(part + p) % 4]);
      end
    wait_position(frame + 1, 130, "the near-marker frame");
    check_counters("errors, near markers in lock");
    expect_running("after near markers in lock");
  endtask

  // Missed markers on every plane: three in a row, a good marker, three more, a good marker, then
  // four in a row, which lose lock. Planes 1 and 3 run five frames behind 0 and 2, so that half
  // the planes stay in the release set. The missed markers are near markers, each part in turn.
  task automatic missed_marker_runs();
    int        missed [10] = '{0, 1, 2, 4, 5, 6, 8, 9, 10, 11};
    longint    start;
    longint    join_frame;
    bit [3:0]  first_pair;
    bit [31:0] status;

    wait_quiet();
    clear_counters();
    start = unsent_frame() + 1;
    first_pair = 4'b0101;
    note($sformatf("errors: missed-marker runs from frame %0d", start));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 10; i++) begin
        longint key;
        key = eab_traffic::frame_key(p, start + 5 * (p % 2) + missed[i]);
        traffic.marker_fault[key] = MARKER_MISSING;
        traffic.marker_mask[key] = near_mask((i + p) % 4, 16'h1 << ((5 * i + p) % 16));
      end

    // three in a row keep lock, and a good marker starts the count again
    wait_position(start + 8, 130, "seven missed markers on planes 0 and 2");
    check_counters("errors, runs of three missed markers, lock kept");
    expect_running("after three missed markers in a row");

    // the fourth in a row loses lock on planes 0 and 2
    wait_position(start + 10, 200, "the lock loss on planes 0 and 2");
    sb.set_mode(0, FLEX);
    sb.set_mode(2, FLEX);
    wait_position(start + 12, 120, "planes 0 and 2 hunting");
    reg_read(12'h008, status);
    check(status[3:0] == ~first_pair && status[7:4] == ~first_pair,
          $sformatf("STATUS %08h after four missed markers on planes 0 and 2", status));
    wait_join(0, 4, join_frame, start + 14);
    wait_join(2, 4, join_frame, start + 14);
    wait_position(start + 15, 130, "planes 0 and 2 back");
    check_counters("errors, planes 0 and 2 relocked, 1 and 3 still locked");
    expect_running("after planes 0 and 2 relocked");

    // and on planes 1 and 3
    wait_position(start + 15, 200, "the lock loss on planes 1 and 3");
    sb.set_mode(1, FLEX);
    sb.set_mode(3, FLEX);
    wait_position(start + 17, 120, "planes 1 and 3 hunting");
    reg_read(12'h008, status);
    check(status[3:0] == first_pair && status[7:4] == first_pair,
          $sformatf("STATUS %08h after four missed markers on planes 1 and 3", status));
    wait_join(1, 4, join_frame, start + 19);
    wait_join(3, 4, join_frame, start + 19);
    wait_position(start + 20, 130, "planes 1 and 3 back");
    for (int p = 0; p < 4; p++)
      check(tx[p].lock_count == 2, $sformatf("receiver model of plane %0d locked %0d times", p, tx[p].lock_count));
    check_counters("errors, every plane relocked after four missed markers");
    expect_running("after every plane relocked");
  endtask

  // withheld and returned credits
  task automatic test_credits();
    longint earlier;
    bit [31:0] value;

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'h4000);
    set_skews(5.0, 0.0, 30.0, 18.0);
    bring_up(4'hF);
    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();

    note("credits: withheld");
    wait_position(sb.frame + 1, 20, "the credit test");
    credit_hold = 1;
    wait_credit_stall(400);
    earlier = beats_total;
    wait_core(60);
    check(beats_total == earlier, "beats left with no credit");
    expect_reg(12'h00C, 32'h0, "CREDITS with every credit used");

    note("credits: five returned");
    credit_cap = credits_returned + 5;
    credit_hold = 0;
    wait_core(60);
    check(beats_total == earlier + 5, $sformatf("%0d beats for five credits", beats_total - earlier));
    expect_reg(12'h00C, 32'h0, "CREDITS after five beats");
    wait_core(120);
    credit_cap = 64'h7FFF_FFFF_FFFF;
    note("credits: released after about 250 cycles");

    note("credits: random credit loop up to 38 cycles");
    credit_random = 1;
    wait_frames(1, 20, "a frame with random credit delays");
    credit_random = 0;

    note("credits: all planes disabled");
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, FLEX);
    credit_hold = 1;
    reg_write(12'h004, 32'h0);
    // header errors while the planes are off must not be counted after the enable
    for (int p = 0; p < 4; p++)
      fault_ahead(p, 8, 5, CELL_HEC);
    wait_core(400);
    earlier = beats_total;
    credit_cap = beats_since_reset - 7;
    credit_hold = 0;

    // Cells that the merge read before the disable may still leave, and the predictor checks them.
    // After them the egress must stay quiet, with the count at 32 less every unreturned beat.
    wait_core(100);
    note($sformatf("credits: %0d beats left the merge after the disable", beats_total - earlier));
    earlier = beats_total;
    wait_core(200);
    check(beats_total == earlier, "beats 100 cycles after every plane was disabled");
    expect_reg(12'h00C, 32'(32 - (beats_since_reset - credits_returned)), "CREDITS with seven credits held back");
    expect_status(4'hF, 4'h0, 1'b0, 1'b0, "with every plane disabled");
    credit_cap = 64'h7FFF_FFFF_FFFF;
    wait_core(40);
    expect_reg(12'h00C, 32'd32, "CREDITS with every credit returned");

    clear_counters();
    enable_planes(4'hF, "credits");
    link_counts_from_enable(4'hF);
    wait_frames(1, 130, "traffic after the enable");
    reg_read(12'h00C, value);
    check(value[31:6] == 0, "CREDITS has bits above 5 set");
    check_counters("credits");
    expect_running("after the credit tests");

    overflow_in_pause();
  endtask

  // Plane 1 240 ns ahead of the other three, and credit pauses long enough to overflow it while the
  // merge holds a slot. After the overflow the block aligns again, and the clean stream must then
  // be delivered in order, with no merge error and every plane in the release set.
  task automatic overflow_in_pause();
    int        pauses [3] = '{2500, 3200, 4000};
    string     names [3] = '{"HEC_ERR", "SOURCE_ERR", "SEQUENCE_ERR"};
    string     label;
    string     line;
    bit [3:0]  seen;
    bit [31:0] value;

    note("credits: plane 1 moved 240 ns ahead of planes 0, 2 and 3");
    disable_all();
    tx[0].skew_ns = 240.0;
    tx[2].skew_ns = 244.0;
    tx[3].skew_ns = 236.0;
    #(2.0 * tx[0].frame_ns);
    sb.keep_realign = 0;
    enable_planes(4'hF, "credits, plane 1 ahead");

    foreach (pauses[i]) begin
      label = $sformatf("overflow during a %0d-cycle credit pause", pauses[i]);
      wait_position(sb.frame + 1, 120, "the counter clear");
      clear_counters();
      start_case(label);
      wait_position(sb.frame, 200, "the credit pause");
      for (int p = 0; p < 4; p++)
        sb.set_mode(p, FLEX);
      sb.keep_realign = 1;
      sb.realign = 1;
      note($sformatf("credits: egress stalled %0d cycles with plane 1 240 ns ahead", pauses[i]));
      credit_pause(pauses[i]);
      wait_frames(4, 130, "traffic after the pause");

      // every plane back, no merge error, plane 1 overflowed
      if (!case_lost) begin
        for (int p = 0; p < 4; p++)
          seen[p] = sb.delivered_frame[p] == sb.frame;
        check(seen == 4'hF, $sformatf("%s: planes %b deliver four frames after it", label, seen));
      end
      line = "";
      for (int p = 0; p < 4; p++) begin
        reg_read(counter_address(p, OVERFLOW), value);
        line = {line, $sformatf(" %0d", value[15:0])};
        if (p == 1)
          check(value[15:0] >= 1, $sformatf("%s: OVERFLOW of plane 1 read %0d, the pause must overflow it", label,
                                            value[15:0]));
        for (int c = HEC_ERR; c <= SEQUENCE_ERR; c++) begin
          reg_read(counter_address(p, c), value);
          check(value[15:0] == 0, $sformatf("%s: %s of plane %0d read %0d on a clean stream", label,
                                            names[c - HEC_ERR], p, value[15:0]));
        end
      end
      note($sformatf("credits: OVERFLOW after the %0d-cycle pause%s", pauses[i], line));
      sb.keep_realign = 0;
      sb.realign = 0;
      if (!case_lost && seen == 4'hF) begin
        for (int p = 0; p < 4; p++)
          sb.set_mode(p, MEMBER);
        wait_frames(1, 130, "a frame after the pause");
        expect_status(4'hF, 4'hF, 1'b1, 1'b0, label);
      end
      end_case(4'hF);
    end
  endtask

  // register map, strobes, orders and schedule races
  task automatic test_axi();
    bit [31:0] value;
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    bit [31:0] entry;
    int        slot;
    bit [11:0] unmapped [7] = '{12'h010, 12'h0F0, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h3FC};

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'h2222);
    set_skews(0.0, 12.0, 24.0, 36.0);
    bring_up(4'hF);
    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();

    note("axi: CTRL strobes and read-only registers");
    reg_write(12'h004, 32'h0000_0000, 4'b1110);
    expect_reg(12'h004, 32'hF, "CTRL after a write with byte 0 masked");
    reg_write(12'h004, 32'hFFFF_FF0F, 4'b0001);
    expect_reg(12'h004, 32'hF, "CTRL reads 0 above bit 3");
    reg_write(12'h000, 32'h0);
    reg_write(12'h008, 32'h0);
    reg_write(12'h00C, 32'h0);
    expect_reg(12'h000, ID_VALUE, "ID after a write");
    expect_running("after a write to STATUS");

    note("axi: unmapped addresses");
    foreach (unmapped[i]) begin
      bit [11:0] address;
      address = unmapped[i];
      reg_write(address, 32'hFFFF_FFFF);
      expect_reg(address, 32'h0, "unmapped address");
    end

    note("axi: address and data orders");
    for (int order = 0; order < 3; order++)
      for (int lag = 0; lag < 4; lag++) begin
        slot = (sb.slot + 128 + 8 * order + lag) % SLOTS;
        entry = sb.schedule[slot];
        entry[31:22] = 10'($urandom);
        axi_write_full(slot_address(slot), entry, 4'b1000, order, lag, lag, response, accepted_ns, done_ns);
        check(response == 2'b00, "schedule write answered an error");
        sb.schedule[slot][31:24] = entry[31:24];
        axi_read_full(slot_address(slot), 3 - lag, value, response, accepted_ns, done_ns);
        check(response == 2'b00 && value[31:15] == sb.schedule[slot][31:15],
              $sformatf("slot %0d read %08h, expected %08h in bits 31 to 15", slot, value, sb.schedule[slot]));
      end

    // RREADY comes long after RVALID, so the slave must hold RDATA through several cycles
    note("axi: RREADY held back after RVALID");
    for (int i = 0; i < 4; i++) begin
      slot = (sb.slot + 140 + 5 * i) % SLOTS;
      axi_read_full(i == 0 ? 12'h000 : slot_address(slot), 24 + 3 * i, value, response, accepted_ns, done_ns);
      check(response == 2'b00 && (i == 0 ? value == ID_VALUE : value[31:15] == sb.schedule[slot][31:15]),
            $sformatf("read with RREADY held back returned %08h, answered %b", value, response));
    end

    note("axi: read and write pending in one cycle");
    slot = (sb.slot + 128) % SLOTS;
    entry = sb.schedule[slot] ^ 32'hA5C0_0000;
    fork
      axi_write_full(slot_address(slot), entry, 4'b1000, 0, 0, 0, response, accepted_ns, done_ns);
      begin
        bit [1:0] read_response;
        real      read_accepted;
        real      read_done;
        axi_read_full(slot_address(slot), 0, value, read_response, read_accepted, read_done);
      end
    join
    sb.schedule[slot][31:24] = entry[31:24];
    check(value[31:24] == entry[31:24], $sformatf("read beside a write returned %08h, the write must go first", value));

    note("axi: schedule bits 31 to 16 on every slot");
    for (int k = 0; k < SLOTS; k++) begin
      // A write to the slot that the merge holds drops its write-back, so keep clear of it.
      while ((k - sb.slot + SLOTS) % SLOTS < 24 || (sb.slot - k + SLOTS) % SLOTS < 8)
        wait_core(8);
      entry = sb.schedule[k];
      entry[31:22] = 10'(mix64(seed ^ 64'(k) ^ 64'h31));
      axi_write_full(slot_address(k), entry, 4'b1100, k % 3, k % 2, 0, response, accepted_ns, done_ns);
      check(response == 2'b00, "schedule write answered an error");
      sb.schedule[k][31:16] = entry[31:16];
    end

    schedule_race();
    strobe_race(4'b0100);
    strobe_race(4'b1000);
    strobe_race(4'b0000);
    partial_latency();
    counter_race();

    note("axi: schedule read-back");
    wait_quiet();
    for (int k = 0; k < SLOTS; k += 1) begin
      bit [31:0] earlier;
      earlier = sb.schedule[k];
      axi_read_full(slot_address(k), 0, value, response, accepted_ns, done_ns);
      check(value[31:15] == earlier[31:15], $sformatf("slot %0d read %08h, expected %08h above bit 14", k, value, earlier));
      check(value[14:0] == earlier[14:0] || value[14:0] == sb.schedule[k][14:0] || value[14:0] == 15'(earlier[14:0] + 4),
            $sformatf("slot %0d read %08h, expected sequence %04h", k, value, earlier[14:0]));
    end
    check_counters("axi");
    expect_running("after the AXI tests");
  endtask

  // Writes that race the merge on a slot; both outcomes are allowed, the write must win.
  task automatic schedule_race();
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    longint    frame;
    int        slots [16];
    bit [31:0] values [16];

    note("axi: schedule writes racing the merge's read and write-back");
    frame = sb.frame + 1;
    for (int i = 0; i < 16; i++) begin
      slots[i] = 20 + 14 * i;
      values[i] = sb.schedule[slots[i]];
      values[i][21:16] = traffic.source[slots[i]] ^ 6'h15;
      values[i][14:0] = 15'(mix64(seed ^ 64'(i)) & 15'h7FFC);
      sb.either_set[slots[i]] = 1;
      sb.either_frame[slots[i]] = frame;
      sb.either_value[slots[i]] = values[i];
      sb.either_strobe[slots[i]] = 4'hF;
    end
    wait_position(frame, 0, "the race frame");
    for (int i = 0; i < 16; i++) begin
      wait_position(frame, slots[i] - 6, "a racing write");
      wait_core(2 * i);
      axi_write_full(slot_address(slots[i]), values[i], 4'hF, 0, 0, 0, response, accepted_ns, done_ns);
      check(response == 2'b00, "racing schedule write answered an error");
    end
    wait_position(frame + 1, 0, "the end of the race frame");
    for (int i = 0; i < 16; i++) begin
      check(sb.either_outcome[slots[i]] != 0, $sformatf("race on slot %0d was not resolved", slots[i]));
      check(tx[0].frame <= frame + 1 && (tx[0].frame < frame + 1 || tx[0].word < 4 * slots[i]),
            "ingress passed a racing slot before its rebase");
      traffic.rebase(slots[i], frame + 1, sb.schedule[slots[i]][14:0]);
      traffic.source[slots[i]] = values[i][21:16];
    end
    wait_position(frame + 2, 0, "the frame after the race");
    for (int i = 0; i < 16; i++)
      if (sb.either_outcome[slots[i]] == 1)
        note($sformatf("axi: slot %0d write landed before the merge's read", slots[i]));
      else
        note($sformatf("axi: slot %0d write landed after the merge's read", slots[i]));
  endtask

  // Schedule writes racing the merge with strobes that leave bits [14:0] alone. Every outcome must
  // keep the written bytes and the merge's E+4. The slots carry idle cells in the next frame, so the
  // stored word can be read back before the traffic follows it.
  task automatic strobe_race(bit [3:0] strobe);
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    longint    frame;
    int        slots [16];
    bit [31:0] data [16];
    bit [31:0] written [16];
    bit [31:0] before_write [16];
    bit [31:0] value;
    int        dropped;
    string     label;

    label = $sformatf("write with strobes %b racing the merge", strobe);
    note($sformatf("axi: 16 schedule writes with strobes %b racing the merge's read and write-back", strobe));
    frame = unsent_frame() + 1;
    for (int i = 0; i < 16; i++) begin
      slots[i] = 27 + 14 * i;
      for (int p = 0; p < 4; p++)
        traffic.fault[eab_traffic::cell_key(p, frame + 1, slots[i])] = CELL_IDLE;
    end
    wait_position(frame, 0, "the race frame");
    for (int i = 0; i < 16; i++) begin
      before_write[i] = sb.schedule[slots[i]];
      case (strobe)
        4'b0100: data[i] = {8'hFF, 2'(i), traffic.source[slots[i]] ^ 6'h2A, 16'hFFFF};
        4'b1000: data[i] = {8'(37 * i + 5), 24'hFF_FFFF};
        default: data[i] = 32'hFFFF_FFFF ^ 32'(i);
      endcase
      written[i] = before_write[i];
      sb.either_outcome[slots[i]] = 0;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          written[i][8 * b +: 8] = data[i][8 * b +: 8];
      if (written[i][21:16] != before_write[i][21:16]) begin
        sb.either_set[slots[i]] = 1;
        sb.either_frame[slots[i]] = frame;
        sb.either_value[slots[i]] = written[i];
        sb.either_strobe[slots[i]] = strobe;
      end
    end
    for (int i = 0; i < 16; i++) begin
      wait_position(frame, slots[i] - 6, "a racing write");
      wait_core(i);
      axi_write_full(slot_address(slots[i]), data[i], strobe, 0, 0, 0, response, accepted_ns, done_ns);
      check(response == 2'b00, $sformatf("%s answered %b", label, response));
    end

    // read back each word, then let the traffic follow it two frames on
    wait_position(frame + 1, 0, "the end of the race frame");
    dropped = 0;
    for (int i = 0; i < 16; i++) begin
      bit [14:0] sequence_due;
      sequence_due = 15'(before_write[i][14:0] + 4);
      reg_read(slot_address(slots[i]), value);
      check(value[31:15] == written[i][31:15],
            $sformatf("%s: slot %0d read %08h after writing %08h over %08h", label, slots[i], value, data[i],
                      before_write[i]));
      check(value[14:0] == sequence_due,
            $sformatf("%s dropped the merge's write-back: slot %0d read %08h, sequence %04h expected", label,
                      slots[i], value, sequence_due));
      if (sb.either_outcome[slots[i]] == 1)
        dropped++;
      sb.schedule[slots[i]] = value;
      traffic.rebase(slots[i], frame + 2, value[14:0]);
    end
    if (strobe[2])
      note($sformatf("axi: %0d of 16 source-byte writes landed before the merge's read", dropped));
    check(tx[0].frame <= frame + 1, "ingress reached the frame after the idle slots before the read-back");
    for (int i = 0; i < 16; i++)
      traffic.source[slots[i]] = written[i][21:16];
    wait_position(frame + 2, 130, "the frame after the race");
  endtask

  // A source-byte write answers no later under full load than when the merge is idle, by more than
  // the four clk_core cycles it may wait for a free schedule cycle.
  task automatic partial_latency();
    bit [1:0] response;
    real      accepted_ns;
    real      done_ns;
    real      longest;
    int       slot;
    note($sformatf("axi: 32 source-byte writes under full load, idle latency %0.2f ns", idle_partial_ns));
    longest = 0.0;
    for (int i = 0; i < 32; i++) begin
      // keep clear of the slots the merge holds, so its write-backs stand
      slot = (sb.slot + 100 + 3 * i) % SLOTS;
      axi_write_full(slot_address(slot), {8'h00, 2'(i), sb.schedule[slot][21:16], 16'h0}, 4'b0100, 0, 0, 0,
                     response, accepted_ns, done_ns);
      sb.schedule[slot][23:22] = 2'(i);
      check(response == 2'b00, "source-byte write answered an error");
      if (done_ns - accepted_ns > longest)
        longest = done_ns - accepted_ns;
      wait_core(i % 5);
    end
    note($sformatf("axi: longest source-byte write under load %0.2f ns", longest));
    check(longest <= idle_partial_ns + 4.0 * core_period_ns + 0.01,
          $sformatf("source-byte write took %0.2f ns under load, %0.2f ns idle", longest, idle_partial_ns));
  endtask

  // Counter reads and clears while a counter runs.
  task automatic counter_race();
    bit [31:0] value;
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    longint    target;
    int        previous;
    int        low;
    int        high;
    int        counter;

    // Clears are swept across the event cycles, so that some land in the cycle of an event, where
    // the write must win.
    note("axi: reads and clears of running counters");
    target = unsent_frame() + 1;
    for (longint f = target; f < target + 3; f++)
      for (int k = 4; k < SLOTS; k++)
        traffic.fault[eab_traffic::cell_key(2, f, k)] = CELL_HEC;
    wait_position(target, 0, "the counting frames");
    previous = 0;
    for (int i = 0; i < 64; i++) begin
      axi_read_full(counter_address(2, LINK_HEC_ERR), 0, value, response, accepted_ns, done_ns);
      counter_range(2, LINK_HEC_ERR, accepted_ns, done_ns, low, high);
      check(value[15:0] >= low && value[15:0] <= high && value[15:0] >= previous,
            $sformatf("LINK_HEC_ERR read %0d while counting, expected %0d to %0d", value[15:0], low, high));
      previous = value[15:0];
      axi_read_full(counter_address(2, HEC_ERR), 0, value, response, accepted_ns, done_ns);
      counter_range(2, HEC_ERR, accepted_ns, done_ns, low, high);
      check(value[15:0] >= low && value[15:0] <= high,
            $sformatf("HEC_ERR read %0d while counting, expected %0d to %0d", value[15:0], low, high));
      if (i % 4 == 3) begin
        counter = (i % 8 == 3) ? LINK_HEC_ERR : HEC_ERR;
        wait_core(i % 7);
        clear_counter(2, counter);
        if (counter == LINK_HEC_ERR)
          previous = 0;
      end
    end
    note($sformatf("axi: LINK_HEC_ERR of plane 2 passed %0d while read", previous));
  endtask

  // enable, lock and clock events on single planes
  task automatic test_planes();
    longint join_frame;
    longint marker_frame;
    longint flap;

    watchdog_ns = 200000.0;
    make_planes(250.0, 16'h0FF0);
    set_skews(0.0, 0.0, 0.0, 25.0);

    note("planes: plane 3 locks late at bring-up");
    bring_up(4'hF, 4'b1000);
    expect_status(4'b0111, 4'b0111, 1'b1, 1'b0, "before plane 3 locks");
    sb.set_mode(3, FLEX);
    sb.present[3] = 0;
    rx_reset(3, 16);
    // lock takes the second good marker, and the plane is due at the marker after that
    wait_join(3, 6, join_frame, tx[3].frame + 4);
    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();
    expect_running("after the late lock");

    note("planes: plane 1 disabled in mid-traffic");
    wait_position(sb.frame, 90, "the disable");
    sb.set_mode(1, FLEX);
    reg_write(12'h004, 32'b1101);
    wait_frames(1, 10, "traffic without plane 1");
    check(!sb.present[1], "plane 1 delivered after its disable");
    sb.set_mode(1, ABSENT);
    expect_status(4'hF, 4'b1101, 1'b1, 1'b0, "with plane 1 disabled");

    // STATUS must show the present lock state of a disabled plane.
    note("planes: plane 1 loses and regains lock while disabled");
    rx_reset(1, 16);
    wait_core(8);
    expect_status(4'b1101, 4'b1101, 1'b1, 1'b0, "after the rx reset of disabled plane 1");
    wait_locked(4'b0010, 3000.0);
    expect_status(4'hF, 4'b1101, 1'b1, 1'b0, "with disabled plane 1 locked again");

    note("planes: plane 1 enabled just after its marker");
    marker_frame = tx[1].frame + 1;
    while (!(tx[1].frame == marker_frame && tx[1].word >= 2))
      wait_core(1);
    sb.set_mode(1, FLEX);
    sb.present[1] = 0;
    reg_write(12'h004, 32'hF);
    wait_join(1, 4, join_frame, marker_frame + 2);
    check(join_frame > marker_frame, $sformatf("plane 1 joined at frame %0d, before its next marker", join_frame));
    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();
    expect_running("after the enable");

    note("planes: plane 2 misses four markers and relocks");
    flap = unsent_frame() + 1;
    for (int i = 0; i < 4; i++)
      traffic.marker_fault[eab_traffic::frame_key(2, flap + i)] = MARKER_MISSING;
    wait_position(flap - 1, 200, "the lock flap");
    sb.set_mode(2, FLEX);
    wait_position(flap + 4, 0, "the lost lock");
    wait_join(2, 5, join_frame, flap + 6);
    wait_quiet();
    check_counters("planes, lock flap");
    clear_counters();

    hunt_near_markers();
    wait_quiet();
    clear_counters();

    note("planes: recovered clock of plane 0 stopped");
    sb.set_mode(0, FLEX);
    @(negedge link_clk[0]);
    rx_run[0] = 1'b0;
    wait_core(200);
    expect_status(4'b1110, 4'b1110, 1'b1, 1'b0, "with the clock of plane 0 stopped");
    wait_core(200);
    check(!sb.present[0], "plane 0 delivered with its clock stopped");

    // Reset before the clock runs again, so the partition never resumes its stale frame count.
    rx_assert(0);
    @(negedge link_clk[0]);
    rx_run[0] = 1'b1;
    rx_reset(0, 20);
    wait_join(0, 6, join_frame, tx[0].frame + 4);
    wait_quiet();
    clear_counters();

    note("planes: plane 1 locked 400 ns late");
    sb.set_mode(1, FLEX);
    rx_rst_n[1] = 1'b0;
    tx[1].skew_ns += 400.0;
    #600.0;
    rx_reset(1, 16);
    wait_frames(3, 0, "the late plane's lock");
    check(!sb.present[1], "plane 1 delivered while 400 ns late");
    sb.set_mode(1, ABSENT);
    wait_frames(2, 130, "traffic beside the late plane");
    expect_status(4'hF, 4'b1101, 1'b1, 1'b0, "with plane 1 late");
    counter_unsure[1] = '{default: 1};
    check_counters("planes, late plane", 4'b1101);

    skewed_first();
    three_lags();
    handover_in_frame();
    far_ahead_plane();
    overflow_before_late_marker();
  endtask

  // Plane 2 alone and plane 0 200 ns behind it. One CTRL write at the first beat of a frame hands
  // over to plane 0, whose marker of that frame comes after the write. The new release must start
  // on a frame after the one plane 2 was reading.
  task automatic handover_in_frame();
    longint frame;
    string  label;

    note("planes: plane 2 alone, plane 0 moved 200 ns behind it");
    disable_all();
    tx[0].skew_ns += 50.0;
    #(2.0 * tx[0].frame_ns);
    sb.keep_realign = 0;
    enable_planes(4'b0100, "planes, plane 2 alone");
    wait_frames(1, 130, "plane 2 alone");

    label = "alignment took the frame being read";
    start_case(label);
    frame = sb.frame + 1;
    sb.set_mode(0, FLEX);
    sb.present[0] = 0;
    sb.set_mode(2, FLEX);
    while (!(sb.frame == frame && sb.started) && !case_lost)
      wait_core(1);
    sb.realign = 1;
    reg_write(12'h004, 32'b0001);
    note($sformatf("planes: handed over from plane 2 to plane 0 at the first beat of frame %0d, now at slot %0d",
                   frame, sb.slot));
    wait_frames(3, 130, "plane 0 after the handover");
    if (!case_lost)
      check(sb.delivered_frame[0] == sb.frame && sb.delivered_frame[2] < frame + 1,
            $sformatf("%s: plane 0 delivers from frame %0d, plane 2 until frame %0d", label, sb.delivered_frame[0],
                      sb.delivered_frame[2]));
    sb.set_mode(0, MEMBER);
    sb.set_mode(2, ABSENT);
    end_case(4'b0001);
  endtask

  // Planes 0 to 2 within 15 ns and plane 3 475 ns ahead of them. Plane 3 must be refused at every
  // frame without keeping out plane 1, which leaves and is enabled again 1.5 frames later, or any
  // good plane at a bring-up of all four.
  task automatic far_ahead_plane();
    string  label;
    longint frame;

    note("planes: planes 0 to 2 at 940, 950 and 935 ns, plane 3 at 465 ns");
    disable_all();
    tx[0].skew_ns = 940.0;
    tx[1].skew_ns = 950.0;
    tx[2].skew_ns = 935.0;
    tx[3].skew_ns = 465.0;
    #(2.0 * tx[0].frame_ns);
    sb.keep_realign = 0;
    enable_planes(4'b0111, "planes, plane 3 475 ns ahead and disabled");
    wait_frames(1, 130, "planes 0 to 2");
    reg_write(12'h004, 32'hF);
    wait_frames(2, 130, "plane 3 refused");
    expect_status(4'hF, 4'b0111, 1'b1, 1'b0, "with plane 3 475 ns ahead");

    label = "far-ahead plane keeps a healthy plane out";
    start_case(label);
    note("planes: plane 1 disabled, enabled again 1.5 frames later");
    sb.set_mode(1, FLEX);
    reg_write(12'h004, 32'b1101);
    wait_core(300);
    sb.set_mode(1, ABSENT);
    #(1.5 * tx[0].frame_ns - 300.0 * core_period_ns);
    sb.set_mode(1, FLEX);
    sb.present[1] = 0;
    reg_write(12'h004, 32'hF);
    frame = sb.frame;
    while (!(sb.present[1] && sb.slot > 2) && sb.frame <= frame + 4 && !case_lost)
      wait_position(sb.frame, sb.slot + 1, "plane 1 to join");
    check(sb.present[1] && !case_lost, $sformatf("%s: plane 1, 15 ns from the members, did not join within four frames",
                                                 label));
    if (sb.present[1])
      sb.set_mode(1, MEMBER);
    else
      sb.set_mode(1, ABSENT);
    wait_frames(1, 130, "a frame after the enable");
    expect_status(4'hF, 4'b0111, 1'b1, 1'b0, $sformatf("%s, plane 1 enabled again", label));
    end_case(4'b0111);

    note("planes: every plane enabled at once with plane 3 475 ns ahead");
    label = "far-ahead plane keeps a healthy plane out at bring-up";
    start_case(label);
    disable_all();
    enable_at(4'hF, 3, 50.0);
    wait_settle(4'b0111, 6, label);
    end_case(4'b0111);
  endtask

  // Planes 0, 1 and 3 within 10 ns and plane 2 660 ns behind them, refused. Credit pauses that
  // start while release reads a frame overflow a good plane before plane 2 has written that
  // frame's marker. The alignment that follows must start on a later frame.
  task automatic overflow_before_late_marker();
    int    pauses [2] = '{400, 550};
    string label;

    note("planes: planes 0, 1 and 3 at 960, 950 and 960 ns, plane 2 at 1610 ns");
    disable_all();
    tx[0].skew_ns = 960.0;
    tx[1].skew_ns = 950.0;
    tx[2].skew_ns = 1610.0;
    tx[3].skew_ns = 960.0;
    #(2.0 * tx[0].frame_ns);
    sb.keep_realign = 0;
    enable_planes(4'b1011, "planes, plane 2 660 ns behind and disabled");
    wait_frames(1, 130, "planes 0, 1 and 3");
    reg_write(12'h004, 32'hF);
    wait_frames(2, 130, "plane 2 refused");
    expect_status(4'hF, 4'b1011, 1'b1, 1'b0, "with plane 2 660 ns behind");

    foreach (pauses[i]) begin
      label = $sformatf("alignment after an overflow in a %0d-cycle pause took the frame being read", pauses[i]);
      start_case(label);
      expect_realign(4'hF);
      wait_position(sb.frame + 1, 30, "the credit pause");
      note($sformatf("planes: egress stalled %0d cycles from slot 30 of frame %0d", pauses[i], sb.frame));
      credit_pause(pauses[i]);
      wait_settle(4'b1011, 5, label);
      end_case(4'b1011);
    end
  endtask

  // Near markers before and between the real ones while a plane hunts. Each plane is held in
  // reset and given a new byte offset, then sees a near marker in place of its first marker, a
  // pair of near markers 1,027 words apart at another offset, and aligned near markers during
  // verification. Lock must come from the second real marker and no earlier.
  task automatic hunt_near_markers();
    int        offsets [4] = '{11, 14, 3, 8};
    int        shifts [4] = '{5, 13, 8, 7};
    bit [15:0] flips [4] = '{16'h8000, 16'h0001, 16'hFFFF, 16'h0400};
    longint    first;
    longint    lock_at;
    longint    join_frame;
    real       deadline;
    bit [31:0] status;

    for (int p = 0; p < 4; p++) begin
      note($sformatf("planes: plane %0d hunts past near markers (part %0d) at offset %0d, pair at offset %0d", p, p,
                     offsets[p], (offsets[p] + shifts[p]) % 16));
      sb.set_mode(p, FLEX);
      while (tx[p].word < 150 || tx[p].word > 600)
        @(posedge link_clk[p]);
      rx_assert(p);
      tx[p].byte_offset = offsets[p];
      first = tx[p].frame;

      // plant the near markers
      traffic.marker_fault[eab_traffic::frame_key(p, first + 1)] = MARKER_MISSING;
      traffic.marker_mask[eab_traffic::frame_key(p, first + 1)] = near_mask(p, flips[p]);
      traffic.splice(p, first, 801, near_marker(p, flips[p], tx[p].number(first)), shifts[p]);
      traffic.splice(p, first + 1, 803, near_marker(p, flips[p], tx[p].number(first + 1)), shifts[p]);
      traffic.splice(p, first, 900, near_marker(p, flips[(p + 1) % 4], tx[p].number(first + 1)));
      for (int i = 0; i < 3; i++)
        traffic.splice(p, first + 2, 202 + 411 * i, near_marker(p, flips[(p + i) % 4], tx[p].number(first + 2)));

      // Pair near markers of every part at every offset, 1,027 words apart. A compare that always
      // matches one part at one offset would lock on its pair.
      for (int combo = 0; combo < 64; combo++) begin
        int        shift;
        bit [15:0] flip;
        shift = (combo / 4 - offsets[p] + 16) % 16;
        flip = 16'h1 << ((5 * combo + p) % 16);
        traffic.splice(p, first, 640 + 2 * combo, near_marker(combo % 4, flip, tx[p].number(first)), shift);
        traffic.splice(p, first + 1, 642 + 2 * combo, near_marker(combo % 4, flip, tx[p].number(first)), shift);
      end

      repeat (16) @(posedge link_clk[p]);
      #0.3;
      rx_rst_n[p] = 1'b1;

      // unlocked until the second real marker
      lock_at = first + 3;
      deadline = tx[p].frame_start(lock_at) - 100.0;
      while ($realtime < deadline) begin
        reg_read(12'h008, status);
        check(!status[p], $sformatf("plane %0d locked %0.0f ns before the marker of frame %0d, its second real one",
                                    p, tx[p].frame_start(lock_at) - $realtime, lock_at));
        if (status[p])
          break;
        #150.0;
      end
      #(tx[p].frame_start(lock_at) + 400.0 - $realtime);
      reg_read(12'h008, status);
      check(status[p], $sformatf("plane %0d not locked 400 ns after the marker of frame %0d (STATUS %08h)", p,
                                 lock_at, status));
      check(tx[p].lock_frame == lock_at, $sformatf("receiver model of plane %0d locked at frame %0d, not %0d", p,
                                                   tx[p].lock_frame, lock_at));
      wait_join(p, 4, join_frame, lock_at + 1);
    end
    wait_quiet();
    check_counters("planes, hunts past near markers");
    expect_running("after the hunts");
  endtask

  // Enable planes a given time after a plane's next marker leaves the transmitter.
  task automatic enable_at(bit [3:0] enable, int reference, real offset_ns);
    longint next;
    next = tx[reference].frame + 1;
    while (tx[reference].frame < next)
      wait_core(1);
    #(offset_ns);
    for (int p = 0; p < 4; p++)
      if (enable[p]) begin
        sb.set_mode(p, FLEX);
        sb.present[p] = 0;
      end
    sb.realign = 1;
    reg_write(12'h004, {28'h0, enable});
    note($sformatf("planes %b enabled %0.0f ns after the marker of plane %0d", enable, offset_ns, reference));
  endtask

  // Let the predictor follow realignments while the given planes may join or leave.
  function automatic void expect_realign(bit [3:0] planes);
    for (int p = 0; p < 4; p++)
      if (planes[p])
        sb.set_mode(p, sb.mode[p] == ABSENT ? FLEX : sb.mode[p]);
    for (int p = 0; p < 4; p++)
      if (planes[p] && sb.mode[p] == MEMBER)
        sb.set_mode(p, FLEX);
    sb.keep_realign = 1;
    sb.realign = 1;
  endfunction

  // Disable every plane; the release set empties and the block aligns again.
  task automatic disable_all();
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, FLEX);
    sb.keep_realign = 1;
    sb.realign = 1;
    reg_write(12'h004, 32'h0);
    wait_core(300);
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, ABSENT);
  endtask

  // Let release settle through any realignments, then require the given set to stay.
  task automatic wait_settle(bit [3:0] want, int frames, string what);
    longint resyncs;
    bit [3:0] seen;
    sb.keep_realign = 1;
    wait_frames(frames, 130, what);
    if (case_lost)
      return;
    for (int p = 0; p < 4; p++)
      seen[p] = sb.delivered_frame[p] == sb.frame;
    check(seen == want, $sformatf("%s: planes %b deliver, expected %b", what, seen, want));
    if (seen != want)
      return;
    sb.keep_realign = 0;
    sb.realign = 0;
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, want[p] ? MEMBER : ABSENT);
    resyncs = sb.resync_frames;
    wait_frames(2, 130, what);
    check(sb.resync_frames == resyncs, $sformatf("%s: release aligned again after settling", what));
    expect_status(4'hF, want, 1'b1, 1'b0, what);
  endtask

  // A plane 303.5 ns ahead of two good planes: its record of the candidate frame, made before the
  // candidate write, must not count, and a lone member gives way once it is under half.
  task automatic skewed_first();
    note("planes: plane 3 303.5 ns ahead of planes 0 and 2");
    disable_all();
    tx[0].skew_ns += 328.5;
    tx[2].skew_ns += 328.5;
    #(2.0 * tx[0].frame_ns);

    // enable so that the marker of plane 3 comes first
    enable_at(4'b1001, 0, 50.0);
    wait_settle(4'b1000, 4, "plane 3 alone, plane 0 refused");

    note("planes: plane 2 enabled beside them");
    expect_realign(4'b1101);
    sb.present[2] = 0;
    reg_write(12'h004, 32'b1101);
    wait_settle(4'b0101, 6, "planes 0 and 2 after the realignment");
  endtask

  // Planes at lags of 150, 0 and 600 ns, aligned from each marker in turn.
  task automatic three_lags();
    real offsets [3] = '{60.0, 300.0, 800.0};
    note("planes: planes 0, 2 and 1 at lags of 150, 0 and 600 ns");
    disable_all();
    tx[0].skew_ns += 150.0;
    tx[1].skew_ns += 528.5;
    #(2.0 * tx[0].frame_ns);
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        disable_all();
      enable_at(4'b0111, 2, offsets[i]);
      wait_settle(4'b0101, 6, $sformatf("three lags, enable %0.0f ns after the marker of plane 2", offsets[i]));
    end
  endtask

  function automatic void check_reset_parities();
    note($sformatf("clk_cfg_out phase checked after %0d core resets, %0d begun with it high and %0d low", cfg_resets,
                   cfg_reset_parity[1], cfg_reset_parity[0]));
    check(cfg_reset_parity[0] > 0 && cfg_reset_parity[1] > 0, "core resets did not begin at both levels of clk_cfg_out");
  endfunction

  // resets alone, together, from a random state and swept across transfers
  task automatic test_resets();
    case (case_name)
      "alone":    resets_alone();
      "together": resets_together();
      "random":   resets_random();
      "sweep":    resets_sweep();
      default:    fail($sformatf("unknown reset case %s", case_name));
    endcase
  endtask

  // Core reset, then enable and a resynchronization frame.
  task automatic realign_after_core_reset(string what);
    enable_planes(4'hF, $sformatf("after %s", what));
  endtask

  task automatic resets_alone();
    bit [31:0] value;
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    longint    join_frame;
    longint    target;

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'h3000);
    set_skews(0.0, 15.0, 30.0, 45.0);
    bring_up(4'hF);
    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();

    note("resets: s_axi_aresetn alone during a read");
    fork
      axi_read_full(12'h000, 200, value, response, accepted_ns, done_ns);
      begin
        repeat (4) @(negedge clk_cfg_out);
        s_axi_aresetn = 1'b0;
        repeat (8) @(posedge clk_cfg_out);
        #0.2;
        s_axi_aresetn = 1'b1;
      end
    join_any
    disable fork;
    axi_idle();
    expect_reg(12'h004, 32'hF, "CTRL in the first request after the AXI reset");
    expect_running("after the AXI reset");

    note("resets: rx2_rst_n alone, header errors on every plane around it");
    sb.set_mode(2, FLEX);
    target = unsent_frame();
    for (longint f = target; f < target + 4; f++)
      for (int p = 0; p < 4; p++)
        traffic.fault[eab_traffic::cell_key(p, f, 200 + p)] = CELL_HEC;
    rx_reset(2, 16);
    wait_join(2, 6, join_frame, tx[2].frame + 4);
    wait_position(target + 4, 130, "frames after the rx reset");
    check_counters("resets, after rx2_rst_n");

    idle_burst_reset(0);

    note("resets: rst_core_n alone, with credits outstanding and a write in flight");
    credit_hold = 1;
    wait_credit_stall(400);
    target = unsent_frame() + 1;
    for (longint f = target; f < target + 4; f++)
      traffic.fault[eab_traffic::cell_key(0, f, 5)] = CELL_SEQUENCE;
    fork
      begin
        axi_write_full(slot_address(9), sb.schedule[9], 4'hF, 0, 0, 0, response, accepted_ns, done_ns);
        check(response == 2'b10, $sformatf("write accepted before the core reset answered %b", response));
      end
      begin
        while (!(s_axi_awvalid && s_axi_awready === 1'b1))
          @(s_axi_awready or s_axi_awvalid);
        @(posedge clk_cfg_out);
        #0.2;
        core_reset(32);
      end
    join
    expect_reg(12'h00C, 32'h20, "CREDITS in the first request after the core reset");
    expect_reg(12'h004, 32'h0, "CTRL after the core reset");
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 8; c++)
        expect_reg(counter_address(p, c), 32'h0, $sformatf("plane %0d counter %0d after the core reset", p, c));
    lock_loss_extra = '{default: 0};
    sb.clear_merge_counts();
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        merge_base[p][c] = 0;
    merge_slack = '{default: '{default: 0}};
    realign_after_core_reset("the core reset");
    wait_position(target + 4, 130, "frames after the core reset");
    counter_unsure[0] = '{default: 1};
    counter_unsure[1] = '{default: 1};
    counter_unsure[2] = '{default: 1};
    counter_unsure[3] = '{default: 1};
    for (int p = 1; p < 4; p++) begin
      counter_unsure[p][SEQUENCE_ERR] = 0;
      counter_unsure[p][HEC_ERR] = 0;
      counter_unsure[p][SOURCE_ERR] = 0;
    end
    counter_unsure[0][SEQUENCE_ERR] = 0;
    link_counts_from_enable(4'hF);
    for (int p = 0; p < 4; p++)
      counter_unsure[p][OVERFLOW] = 0;
    check_counters("resets, after the core reset");
    expect_running("after the core reset");

    idle_after_alignment();
  endtask

  // Every plane disabled for two frames while the ingress goes on, and 32 slots idle in the first
  // two frames after the enable. Each of them must take its sequence from its first good cell
  // after the alignment and deliver again.
  task automatic idle_after_alignment();
    string     names [3] = '{"HEC_ERR", "SOURCE_ERR", "SEQUENCE_ERR"};
    string     label;
    longint    frame;
    bit [31:0] value;

    label = "slot idle in the first frame after an alignment";
    note("resets: every plane disabled for two frames, 32 slots idle in the first two frames after the enable");
    while (!(tx[0].word >= 300 && tx[0].word <= 600))
      wait_core(1);
    frame = tx[0].frame + 3;
    for (int i = 0; i < 32; i++) begin
      int slot;
      slot = 16 + 7 * i;
      for (int p = 0; p < 4; p++) begin
        traffic.fault[eab_traffic::cell_key(p, frame, slot)] = CELL_IDLE;
        traffic.fault[eab_traffic::cell_key(p, frame + 1, slot)] = CELL_IDLE;
      end
      // the ingress holds E over idle frames
      traffic.rebase(slot, frame + 2, traffic.expected(slot, frame));
    end
    disable_all();
    sb.keep_realign = 0;
    while (!(tx[0].frame == frame - 1 && tx[0].word >= 300))
      wait_core(1);
    start_case(label);
    enable_planes(4'hF, $sformatf("resets, idle slots in frames %0d and %0d", frame, frame + 1));
    wait_position(frame + 1, 120, "the counter clear");
    clear_counters();
    wait_position(frame + 3, 120, "frames after the idle slots");
    for (int p = 0; p < 4; p++)
      for (int c = HEC_ERR; c <= SEQUENCE_ERR; c++) begin
        reg_read(counter_address(p, c), value);
        check(value[15:0] == 0, $sformatf("%s: %s of plane %0d read %0d on a clean stream", label,
                                          names[c - HEC_ERR], p, value[15:0]));
      end
    if (!case_lost)
      expect_running(label);
    end_case(4'hF);
  endtask

  // Twenty idle words in a row, then an rx reset 12 words into the next frame. The read side sends
  // one idle pulse every four clk_core cycles at most, and holds from four rx cycles plus five
  // clk_core cycles after the pin falls, so the pulses still pending then must be dropped.
  task automatic idle_burst_reset(int plane);
    longint    frame;
    longint    join_frame;
    int        seen_idle;
    int        earlier;
    int        bound;
    real       first_idle_ns;
    real       reset_ns;
    real       hold_ns;
    bit [31:0] value;

    note($sformatf("resets: rx%0d_rst_n just after 20 idle words in a row", plane));
    wait_quiet();
    clear_counter(plane, IDLE_WORDS);
    frame = tx[plane].frame;
    seen_idle = tx[plane].events[IDLE_WORDS].size();
    sb.set_mode(plane, FLEX);
    tx[plane].skew_ns += 19.5 * LINK_PERIOD_NS;
    while (!(tx[plane].frame == frame + 1 && tx[plane].word >= 12))
      @(posedge link_clk[plane]);
    reset_ns = $realtime;
    rx_assert(plane);
    check(tx[plane].events[IDLE_WORDS].size() - seen_idle >= 20,
          $sformatf("plane %0d sent %0d idle words before its marker, 20 wanted", plane,
                    tx[plane].events[IDLE_WORDS].size() - seen_idle));
    first_idle_ns = tx[plane].events[IDLE_WORDS][seen_idle];
    repeat (16) @(posedge link_clk[plane]);
    #0.3;
    rx_rst_n[plane] = 1'b1;
    wait_core(200);

    hold_ns = reset_ns + 4.0 * rx_period_ns[plane] + 5.0 * core_period_ns;
    earlier = tx[plane].count_events(IDLE_WORDS, clear_from_ns[plane][IDLE_WORDS] - EVENT_LATENCY_NS,
                                     first_idle_ns - 0.001);
    bound = earlier + int'($floor((hold_ns - first_idle_ns) / (4.0 * core_period_ns))) + 1;
    reg_read(counter_address(plane, IDLE_WORDS), value);
    note($sformatf("resets: IDLE_WORDS of plane %0d read %0d after the burst and the rx reset, at most %0d allowed",
                   plane, value[15:0], bound));
    check(value[15:0] <= bound, $sformatf("IDLE_WORDS of plane %0d read %0d, the rx reset allows at most %0d",
                                          plane, value[15:0], bound));
    counter_unsure[plane][IDLE_WORDS] = 1;
    wait_join(plane, 6, join_frame, tx[plane].frame + 4);
  endtask

  task automatic rx_release(int plane, int cycles);
    repeat (cycles) @(posedge link_clk[plane]);
    #0.3;
    rx_rst_n[plane] = 1'b1;
  endtask

  task automatic resets_together();
    bit [31:0] value;

    watchdog_ns = 120000.0;
    make_planes(250.0, 16'h5000);
    // planes 0 to 2 see the same clock, byte offset and frames, so their links run in lockstep
    for (int p = 1; p < 3; p++) begin
      rx_phase_ns[p] = rx_phase_ns[0];
      tx[p].byte_offset = tx[0].byte_offset;
    end
    set_skews(0.0, 0.0, 0.0, 21.0);
    bring_up(4'hF);
    wait_position(sb.frame + 1, 60, "mid-traffic");

    note("resets: every reset together at its minimum length");
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, FLEX);
    s_axi_aresetn = 1'b0;
    rx_rst_n = 4'b0000;
    fork
      core_reset(32);
      begin
        repeat (8) @(posedge clk_cfg_out);
        #0.2;
        s_axi_aresetn = 1'b1;
      end
      rx_release(0, 16);
      rx_release(1, 16);
      rx_release(2, 16);
      rx_release(3, 16);
    join
    expect_reg(12'h004, 32'h0, "CTRL after every reset");
    expect_reg(12'h00C, 32'h20, "CREDITS after every reset");
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 8; c++)
        expect_reg(counter_address(p, c), 32'h0, $sformatf("plane %0d counter %0d after every reset", p, c));
    for (int k = 0; k < 8; k++) begin
      reg_read(slot_address(32 * k + 7), value);
      check(value == sb.schedule[32 * k + 7], $sformatf("slot %0d read %08h after the resets, expected %08h kept",
                                                        32 * k + 7, value, sb.schedule[32 * k + 7]));
    end
    wait_locked(4'hF, 6000.0);
    realign_after_core_reset("every reset");
    wait_frames(1, 130, "traffic after every reset");
    clear_counters();
    wait_frames(1, 130, "a clean frame");
    check_counters("resets together");
    expect_running("after every reset");

    lockstep_toggles();
    stopped_enables();
    lockstep_unlock();
  endtask

  // Disable and enable planes 0 and 1 eight times while every cell of theirs has a bad header.
  // Each enable clears the elastic buffers, and the lockstep links must count alike.
  task automatic lockstep_toggles();
    string     names [4] = '{"LINK_HEC_ERR", "MARKER_ERR", "LOCK_LOSS", "IDLE_WORDS"};
    longint    frame;
    longint    join_frame;
    bit [31:0] counts [2];
    int        header_errors;

    frame = unsent_frame() + 1;
    note($sformatf("resets: planes 0 and 1 in lockstep, disabled and enabled eight times in frame %0d", frame));
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < SLOTS; k++)
        traffic.fault[eab_traffic::cell_key(p, frame, k)] = CELL_HEC;
    while (!(tx[0].frame == frame - 1 && tx[0].word >= 480))
      wait_core(1);
    clear_counters(4'b0011);
    while (!(tx[0].frame == frame && tx[0].word >= 40))
      wait_core(1);
    sb.set_mode(0, FLEX);
    sb.set_mode(1, FLEX);
    for (int i = 0; i < 8; i++) begin
      reg_write(12'h004, 32'b1100);
      wait_core(20 + 7 * i);
      reg_write(12'h004, 32'hF);
      wait_core(30 + 5 * i);
    end
    while (!(tx[0].frame == frame + 1 && tx[0].word >= 480))
      wait_core(1);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++)
        reg_read(counter_address(p, c), counts[p]);
      note($sformatf("resets: %s of planes 0 and 1 read %0d and %0d after the toggles", names[c], counts[0][15:0],
                     counts[1][15:0]));
      check(counts[0] == counts[1], $sformatf("%s of lockstep planes 0 and 1 read %0d and %0d", names[c],
                                              counts[0][15:0], counts[1][15:0]));
      if (c == LINK_HEC_ERR)
        header_errors = counts[1][15:0];
    end
    check(header_errors > 0, "no header error was counted between the toggles");
    wait_join(0, 4, join_frame);
    wait_join(1, 4, join_frame);
    wait_frames(1, 130, "traffic after the toggles");
    clear_counters();
    wait_frames(1, 130, "a clean frame after the toggles");
    check_counters("resets together, after the toggles");
    expect_running("after the lockstep toggles");
  endtask

  // Stop the recovered clocks of planes 0 and 1 together for exactly one frame, and disable and
  // enable both planes while they are stopped. Their write sides can only answer the hold once the
  // clocks run again, a few words before a marker, so each read side must wait for its parked
  // pointer, and the lockstep planes must both catch that marker or both miss it. Skipping a whole
  // frame keeps the lock stages at the right distance from the next marker.
  task automatic stopped_enables();
    longint    frame;
    int        lead;
    int        outcome [2];
    longint    join_frame;
    bit [31:0] status;

    note("resets: planes 0 and 1 stopped for a frame and enabled while stopped, restarted before a marker");
    outcome = '{0, 0};
    for (int trial = 0; trial < 12; trial++) begin
      lead = trial % 6;
      sb.set_mode(0, FLEX);
      sb.set_mode(1, FLEX);
      frame = tx[0].word < CELL_WORDS - 40 ? tx[0].frame : tx[0].frame + 1;
      stop_point(frame, CELL_WORDS + 1 - lead);
      rx_run[1:0] = 2'b00;
      reg_write(12'h004, 32'b1100);
      wait_core(20);
      reg_write(12'h004, 32'hF);
      stop_point(frame + 1, CELL_WORDS + 1 - lead);
      rx_run[1:0] = 2'b11;

      // judge well after the marker, when a plane that missed it shows unlocked
      while (!(tx[0].frame == frame + 2 && tx[0].word >= 300))
        wait_core(1);
      reg_read(12'h008, status);
      note($sformatf("resets: planes 0 and 1 stopped for frame %0d, restarted %0d words before its end, STATUS %03h",
                     frame + 1, lead, status[11:0]));
      check(status[0] == status[1], $sformatf("lockstep planes 0 and 1 read locked %b and %b, restarted %0d words early",
                                              status[0], status[1], lead));
      outcome[status[0]]++;
    end
    check(outcome[0] > 0 && outcome[1] > 0,
          "the restarts did not straddle the point at which the stopped pair catches the marker");
    note($sformatf("resets: the stopped pair caught the marker after %0d restarts and missed it after %0d", outcome[1],
                   outcome[0]));

    // the skipped frames leave the receiver models hunting
    counter_unsure[0] = '{default: 1};
    counter_unsure[1] = '{default: 1};
    wait_join(0, 4, join_frame);
    wait_join(1, 4, join_frame);
  endtask

  // Wait for the falling edge at which plane 0's transmitter sends the given word.
  task automatic stop_point(longint frame, int word);
    while (!(tx[0].frame == frame && tx[0].word == word))
      @(posedge link_clk[0]);
    @(negedge link_clk[0]);
  endtask

  // Enable planes 0 to 2 with one CTRL write in mid-frame, and read STATUS across the point 128
  // cycles after the enable where a plane that has delivered nothing shows unlocked. The three
  // sequences start on the same edge, so the three bits must fall in the same read. Reads come
  // seven clk_cfg cycles apart, and each trial starts one clk_cfg cycle later than the one before,
  // so the seven trials together sample every other clk_core cycle around that point.
  task automatic lockstep_unlock();
    bit [31:0] status;
    bit        seen [2];
    longint    join_frame;

    note("resets: planes 0 to 2 enabled together, STATUS read across the loss of their effective lock");
    for (int trial = 0; trial < 7; trial++) begin
      while (!(tx[0].word >= 100 && tx[0].word <= 500))
        wait_core(1);
      for (int p = 0; p < 3; p++)
        sb.set_mode(p, FLEX);
      reg_write(12'h004, 32'b1000);
      wait_core(30);
      reg_write(12'h004, 32'hF);

      // the point comes about 120 ns after the write response
      #60.0;
      repeat (trial) cfg_step();
      seen = '{0, 0};
      for (int i = 0; i < 6; i++) begin
        reg_read(12'h008, status);
        check(status[2:0] == 3'b000 || status[2:0] == 3'b111,
              $sformatf("STATUS %03h in read %0d after planes 0 to 2 were enabled together (trial %0d)", status[11:0],
                        i, trial));
        seen[status[0]] = 1;
      end
      check(seen[0] && seen[1], $sformatf("STATUS reads of trial %0d did not straddle the loss of lock", trial));
    end
    for (int p = 0; p < 3; p++)
      wait_join(p, 4, join_frame);
    wait_frames(1, 130, "traffic after the lockstep enables");
    clear_counters();
    wait_frames(1, 130, "a clean frame after the lockstep enables");
    check_counters("resets together, after the lockstep enables");
    expect_running("after the lockstep enables");
  endtask

  task automatic resets_random();
    watchdog_ns = 80000.0;
    random_start = 1;
    make_planes(250.0, 16'h9000 + 16'(seed));
    set_skews(real'($urandom % 100), real'($urandom % 100), real'($urandom % 100), real'($urandom % 100));
    note("resets: random start state and inputs");
    for (int p = 0; p < 4; p++)
      tx[p].origin_ns = 400.0;
    bring_up(4'hF, 4'b0000, 1);
    wait_position(sb.frame + 1, 130, "the counter clear");
    clear_counters();

    note("resets: core reset with every credit spent");
    credit_hold = 1;
    wait_credit_stall(400);
    core_reset(32);
    expect_reg(12'h00C, 32'h20, "CREDITS after a core reset with credits outstanding");
    realign_after_core_reset("a core reset with credits outstanding");
    wait_frames(1, 130, "traffic after the core reset");
    clear_counters();
    wait_frames(1, 130, "a clean frame");
    check_counters("random start");
    expect_running("after the random start");
  endtask

  task automatic resets_sweep();
    bit [31:0] value;
    bit [31:0] stored;
    bit [31:0] written;
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    int        first_okay [3];
    string     kinds [3] = '{"CTRL write", "ID read", "schedule write"};

    watchdog_ns = 80000.0;
    make_planes(250.0, 16'h6000);
    set_skews(0.0, 10.0, 20.0, 30.0);
    bring_up(4'hF);

    // A request whose access completed in the core before the slave saw the reset may be answered
    // OKAY, so the answer may turn from SLVERR to OKAY once along the sweep but never back, and it
    // must agree with the data and with the schedule entry that the reset keeps.
    note("resets: core reset swept across a write, a read and a schedule write");
    first_okay = '{-1, -1, -1};
    for (int phase = 0; phase < 8; phase++)
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 2) begin
          reg_read(slot_address(9), stored);
          sb.schedule[9] = stored;
        end
        written = sb.schedule[9] ^ 32'h0015_0000 ^ (32'(phase) << 24);
        fork
          begin
            case (kind)
              0: axi_write_full(12'h004, 32'hF, 4'hF, 0, 0, 0, response, accepted_ns, done_ns);
              1: axi_read_full(12'h000, 0, value, response, accepted_ns, done_ns);
              default: axi_write_full(slot_address(9), written, 4'hF, 0, 0, 0, response, accepted_ns, done_ns);
            endcase
          end
          begin
            if (kind == 1)
              while (!(s_axi_arvalid && s_axi_arready === 1'b1))
                @(negedge clk_core);
            else
              while (!(s_axi_awvalid && s_axi_awready === 1'b1))
                @(negedge clk_core);
            @(posedge clk_cfg_out);
            repeat (phase) @(posedge clk_core);
            #0.2;
            core_reset(32);
          end
        join
        check(response == 2'b00 || response == 2'b10, $sformatf("%s answered %b", kinds[kind], response));
        if (kind == 1)
          check(value == (response == 2'b00 ? ID_VALUE : 32'h0),
                $sformatf("ID read answered %b returned %08h", response, value));
        if (kind == 2) begin
          reg_read(slot_address(9), stored);
          check(stored == (response == 2'b00 ? written : sb.schedule[9]),
                $sformatf("schedule write answered %b left %08h (written %08h, before %08h)", response, stored,
                          written, sb.schedule[9]));
          sb.schedule[9] = stored;
        end
        if (response == 2'b00 && first_okay[kind] < 0)
          first_okay[kind] = phase;
        if (kind < 2)
          check(response == 2'b00 || first_okay[kind] < 0,
                $sformatf("%s with the core reset %0d cycles after acceptance answered SLVERR, OKAY from %0d cycles",
                          kinds[kind], phase, first_okay[kind]));
        note($sformatf("resets: %s with the core reset %0d cycles after acceptance answered %b",
                       kinds[kind], phase, response));
        expect_reg(12'h000, ID_VALUE, "ID in the first request after the core reset");
        expect_reg(12'h00C, 32'h20, "CREDITS after the core reset");
      end
    for (int kind = 0; kind < 3; kind++)
      note($sformatf("resets: %s answered OKAY from a core reset %0d cycles after acceptance", kinds[kind],
                     first_okay[kind]));
    realign_after_core_reset("the swept core resets");
    check_reset_parities();

    note("resets: rx resets released at eight phases of clk_core");
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        sb.set_mode(p, FLEX);
      sb.realign = 1;
      rx_rst_n = 4'b0000;
      wait_core(30);
      for (int p = 0; p < 4; p++) begin
        @(negedge clk_core);
        #(core_period_ns * real'(4 * round + p) / 8.0);
        rx_rst_n[p] = 1'b1;
      end
      wait_locked(4'hF, 6000.0);
      wait_core(3200);
      for (int p = 0; p < 4; p++)
        sb.set_mode(p, MEMBER);
      wait_frames(1, 130, "traffic after the rx resets");
      expect_running($sformatf("after rx reset round %0d", round));
    end
  endtask

  // release started at every phase of the last plane's words
  task automatic test_phase();
    watchdog_ns = 150000.0;
    make_planes(250.0, 16'hA000);
    set_skews(0.0, 0.0, 0.0, 40.0);
    bring_up(4'hF);
    // sixteen steps of an eighth of a link word cover the two words of the first entry
    for (int step = 0; step < 16; step++) begin
      tx[3].skew_ns = 40.0 + 0.1506 * real'(step);
      wait_core(1400);
      note($sformatf("phase: release with plane 3 at %0.2f ns", tx[3].skew_ns));

      // alternate the level of clk_cfg_out at which the reset pin falls
      do
        @(negedge clk_core);
      while (clk_cfg_out !== 1'(step % 2));
      core_reset(32);
      realign_after_core_reset($sformatf("the core reset at step %0d", step));
      wait_position(sb.frame, 80, "the first slots of the frame");
    end
    wait_frames(1, 130, "a whole frame");
    clear_counters();
    wait_frames(1, 130, "a clean frame");
    check_counters("phase");
    expect_running("after the phase sweep");
    check_reset_parities();
  endtask
