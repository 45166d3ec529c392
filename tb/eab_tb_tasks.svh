// Kalamazoo-EAB testbench tasks

  // reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    if (errors == 40)
      abort = 1;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  // A beat that misses the predictor inside a named case fails the case once. The predictor is then
  // out of step with the egress, so beats go unchecked until the case ends with end_case.
  function automatic void beat_fail(string text);
    if (case_label == "")
      fail(text);
    else if (!case_lost) begin
      fail({case_label, ": ", text});
      case_lost = 1;
      note($sformatf("%s: beats unchecked until the case ends", case_label));
    end
  endfunction

  // state for a failing run's log
  task automatic diagnose();
    bit [31:0] value;
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    if (sb != null)
      note($sformatf("predictor at frame %0d slot %0d, present %b%b%b%b, %0d resynchronization frames", sb.frame,
                     sb.slot, sb.present[3], sb.present[2], sb.present[1], sb.present[0], sb.resync_frames));
    for (int p = 0; p < 4; p++)
      if (tx[p] != null)
        note($sformatf("plane %0d receiver model %s at frame %0d, offset %0d, locks %0d, last lock at frame %0d", p,
                       tx[p].rx_state.name(), tx[p].frame, tx[p].byte_offset, tx[p].lock_count, tx[p].lock_frame));
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || !rst_core_n || !s_axi_aresetn)
      return;
    axi_read_full(12'h008, 0, value, response, accepted_ns, done_ns);
    note($sformatf("STATUS %08h", value));
    for (int p = 0; p < 4; p++) begin
      string line;
      line = "";
      for (int c = 0; c < 8; c++) begin
        axi_read_full(counter_address(p, c), 0, value, response, accepted_ns, done_ns);
        line = {line, $sformatf(" %0d", value)};
      end
      note($sformatf("plane %0d counters%s", p, line));
    end
  endtask

  task automatic finish_run();
    if (errors > 0)
      diagnose();
    $display("BENCH summary test=%s %s: %0d checks, %0d beats, %0d resynchronization frames, %0d errors",
             test_name, case_name, checks, beats_total, sb == null ? 0 : sb.resync_frames, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // model against the fixed points of the contract
  task automatic self_check();
    eab_scrambler scrambler;
    eab_scrambler descrambler;
    bit [255:0]   vectors [8];
    bit [31:0]    hec_vectors [6];
    bit [127:0]   line;
    bit [71:0]    digits;
    bit [7:0]     crc;
    int           failures;

    failures = 0;

    // check the HEC on the catalogue string and on the stored headers
    digits = "123456789";
    crc = 8'h00;
    for (int i = 71; i >= 0; i--)
      crc = crc8_step(crc, digits[i]);
    if (crc != 8'hF4)
      failures++;
    $readmemh("tests/cases/hec_vectors.hex", hec_vectors);
    foreach (hec_vectors[i])
      if (^hec_vectors[i] === 1'bx || hec8(hec_vectors[i][31:8]) != hec_vectors[i][7:0])
        failures++;

    // scramble an impulse: line bits at 0, 39, 58, 78, 116 and 117
    scrambler = new();
    line = scrambler.scramble(128'h1 << 127);
    for (int t = 0; t < 128; t++) begin
      bit expected;
      expected = (t == 0 || t == 39 || t == 58 || t == 78 || t == 116 || t == 117);
      if (line[127 - t] != expected)
        failures++;
    end

    // replay the stored vector, holding the state over idle words
    $readmemh("tests/cases/scrambler_vectors.hex", vectors);
    scrambler = new();
    descrambler = new();
    foreach (vectors[i]) begin
      bit [127:0] data;
      bit [127:0] expected;
      data = vectors[i][255:128];
      expected = vectors[i][127:0];
      if (^vectors[i] === 1'bx)
        failures++;
      else if (data == IDLE_WORD) begin
        if (expected != IDLE_WORD)
          failures++;
      end else begin
        line = scrambler.scramble(data);
        if (line != expected || descrambler.descramble(line) != data)
          failures++;
      end
    end

    // marker word layout
    if (marker_word(16'h1234) != {64'hC35A_96E1_0F87_2DB4, 16'h1234, 16'hEDCB, 32'h0})
      failures++;

    checks++;
    if (failures != 0)
      fail($sformatf("reference model self-check: %0d mismatches against the fixed points", failures));
    else
      note("reference model self-check passed (HEC, scrambler with an idle word, marker)");
  endtask

  // plane set-up before bring-up
  task automatic make_planes(real frame_ppm, bit [15:0] first_number);
    real frame_ns;
    int  forced_offset;
    fabric_ppm = frame_ppm;
    frame_ns = 1025.0 * LINK_PERIOD_NS / (1.0 - fabric_ppm * 1.0e-6);
    traffic = new(seed * 64'h1000_0001 + 64'h2545_F491);
    sb = new();
    for (int p = 0; p < 4; p++) begin
      tx[p] = new(p, traffic, frame_ns, first_number);
      tx[p].origin_ns = 120.0;
      tx[p].byte_offset = int'(mix64(seed + 64'(p)) % 16);
      if ($value$plusargs("offset=%d", forced_offset))
        tx[p].byte_offset = forced_offset;
      sb.tx[p] = tx[p];
      rx_period_ns[p] = LINK_PERIOD_NS;
      rx_phase_ns[p] = 0.13 * p;
    end
  endtask

  function automatic void set_link_ppm(int plane, real ppm);
    rx_period_ns[plane] = LINK_PERIOD_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  // credit state of the packet buffer, cleared with the core reset
  function automatic void credit_reset();
    beats_since_reset = 0;
    credits_returned = 0;
    credit_due.delete();
    for (int i = 0; i < 3; i++)
      returned_before[i] = 0;
    credit_cap = 64'h7FFF_FFFF_FFFF;
    credit_hold = 0;
    if (credit_delay == 0)
      credit_delay = 12;
  endfunction

  function automatic void take_beat();
    bit ok;
    beats_total++;
    beats_since_reset++;
    last_beat_cycle = core_cycle;
    // eg_valid must be 0000 from the third clk_core edge after rst_core_n falls
    if (core_in_reset && core_reset_edges >= 3)
      fail($sformatf("beat launched by clk_core edge %0d of a core reset", core_reset_edges));
    if (beats_since_reset > 32 + returned_before[1])
      fail($sformatf("beat %0d without credit (%0d credits returned)", beats_since_reset, returned_before[1]));
    if (credit_random)
      credit_due.push_back(core_cycle + 1 + longint'($urandom % 38));
    else
      credit_due.push_back(core_cycle + credit_delay);
    if (credit_random && credit_due.size() > 1 && credit_due[$] < credit_due[$ - 1])
      credit_due[$] = credit_due[$ - 1];
    if (sb == null || case_lost)
      return;
    ok = sb.beat(eg_data, eg_valid, eg_tag, $realtime);
    checks++;
    if (!ok)
      beat_fail(sb.message);
    while (sb.faults.size() > 0)
      beat_fail({"predictor: ", sb.faults.pop_front()});
  endfunction

  // AXI master on clk_cfg_out: drive after the falling edge, sample before the rising one
  function automatic void axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
  endfunction

  task automatic cfg_step();
    @(negedge clk_cfg_out);
    #0.1;
  endtask

  task automatic axi_write_full(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                input int order, input int lag, input int response_delay,
                                output bit [1:0] response, output real accepted_ns, output real done_ns);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int cycle;

    address_done = 0;
    data_done = 0;
    cycle = 0;
    response = 2'b11;
    accepted_ns = 0.0;
    done_ns = 0.0;
    cfg_step();
    while (!(address_done && data_done)) begin
      s_axi_awvalid = !address_done && (order != 2 || cycle >= lag);
      s_axi_awaddr = address;
      s_axi_wvalid = !data_done && (order != 1 || cycle >= lag);
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      #0.1;
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1)
        fail("BVALID before the write's address and data were both taken");
      cfg_step();
      if (address_fire)
        address_done = 1;
      if (data_fire)
        data_done = 1;
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("write to %03h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    accepted_ns = $realtime;
    cycle = 0;
    forever begin
      s_axi_bready = cycle >= response_delay;
      #0.1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        cfg_step();
        s_axi_bready = 1'b0;
        done_ns = $realtime;
        return;
      end
      cfg_step();
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("no write response for %03h", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read_full(input bit [11:0] address, input int response_delay,
                               output bit [31:0] data, output bit [1:0] response,
                               output real accepted_ns, output real done_ns);
    int        cycle;
    bit        fire;
    bit        offered;
    bit [31:0] offered_data;
    bit [1:0]  offered_response;
    cycle = 0;
    response = 2'b11;
    data = '0;
    accepted_ns = 0.0;
    done_ns = 0.0;
    cfg_step();
    forever begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      #0.1;
      fire = s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1)
        fail("RVALID before the read address was taken");
      cfg_step();
      if (fire)
        break;
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("read of %03h not accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    accepted_ns = $realtime;
    cycle = 0;
    offered = 0;
    forever begin
      s_axi_rready = cycle >= response_delay;
      #0.1;
      // RDATA and RRESP must hold from RVALID until the handshake
      if (s_axi_rvalid === 1'b1) begin
        if (!offered) begin
          offered = 1;
          offered_data = s_axi_rdata;
          offered_response = s_axi_rresp;
        end else if (s_axi_rdata !== offered_data || s_axi_rresp !== offered_response) begin
          fail($sformatf("read of %03h changed RDATA %08h to %08h or RRESP %b to %b while RVALID waited", address,
                         offered_data, s_axi_rdata, offered_response, s_axi_rresp));
          offered_data = s_axi_rdata;
          offered_response = s_axi_rresp;
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        cfg_step();
        s_axi_rready = 1'b0;
        done_ns = $realtime;
        return;
      end
      cfg_step();
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("no read data for %03h", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    real      accepted_ns;
    real      done_ns;
    axi_write_full(address, data, strobe, 0, 0, 0, response, accepted_ns, done_ns);
    check(response == 2'b00, $sformatf("write to %03h answered %b", address, response));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    real      accepted_ns;
    real      done_ns;
    axi_read_full(address, 0, data, response, accepted_ns, done_ns);
    check(response == 2'b00, $sformatf("read of %03h answered %b", address, response));
    check(^data !== 1'bx, $sformatf("read of %03h returned unknown bits", address));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("%s (%03h) read %08h, expected %08h", name, address, data, expected));
  endtask

  function automatic bit [11:0] counter_address(int plane, int counter);
    return 12'(32'h100 + 32 * plane + 4 * counter);
  endfunction

  function automatic bit [11:0] slot_address(int slot);
    return 12'(32'h400 + 4 * slot);
  endfunction

  // schedule entry through AXI, kept in the predictor
  task automatic schedule_write(int slot, bit [31:0] value, bit [3:0] strobe = 4'hF);
    bit [31:0] merged;
    reg_write(slot_address(slot), value, strobe);
    merged = sb.schedule[slot];
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8 * b +: 8] = value[8 * b +: 8];
    sb.schedule[slot] = merged;
  endtask

  // counters: clear, and compare with the models within the read's window
  task automatic clear_counters(bit [3:0] planes = 4'hF);
    bit [1:0] response;
    real      accepted_ns;
    real      done_ns;
    for (int p = 0; p < 4; p++)
      if (planes[p]) begin
        for (int c = 0; c < 8; c++) begin
          if (c >= HEC_ERR) begin
            merge_base[p][c - HEC_ERR] = sb.merge_count[p][c - HEC_ERR];
            merge_slack[p][c - HEC_ERR] = 0;
          end
          axi_write_full(counter_address(p, c), $urandom, 4'hF, 0, 0, 0, response, accepted_ns, done_ns);
          check(response == 2'b00, "counter clear answered an error");
          clear_from_ns[p][c] = accepted_ns - 2.0;
          clear_to_ns[p][c] = done_ns;
          counter_unsure[p][c] = 0;
        end
        sb.merge_unsure[p] = 0;
        expected_overflow[p] = 0;
        lock_loss_extra[p] = 0;
      end
  endtask

  // Clear one counter. For a merge counter, the groups that the merge may have checked ahead of
  // the predictor widen the range below.
  task automatic clear_counter(int plane, int counter);
    bit [1:0] response;
    real      accepted_ns;
    real      done_ns;
    int       ahead;
    if (counter >= HEC_ERR) begin
      merge_base[plane][counter - HEC_ERR] = sb.merge_count[plane][counter - HEC_ERR];
      ahead = sb.ahead_count(plane, cell_fault_t'(CELL_HEC + counter - HEC_ERR), 24);
    end
    axi_write_full(counter_address(plane, counter), $urandom, 4'hF, 0, 0, 0, response, accepted_ns, done_ns);
    check(response == 2'b00, "counter clear answered an error");
    if (counter >= HEC_ERR) begin
      merge_slack[plane][counter - HEC_ERR] = ahead + (sb.merge_count[plane][counter - HEC_ERR] -
                                                       merge_base[plane][counter - HEC_ERR]);
    end
    clear_from_ns[plane][counter] = accepted_ns - 2.0;
    clear_to_ns[plane][counter] = done_ns;
    counter_unsure[plane][counter] = 0;
  endtask

  function automatic void counter_range(int plane, int counter, real read_from, real read_to,
                                        output int low, output int high);
    if (counter == OVERFLOW) begin
      low = expected_overflow[plane];
      high = low;
    end else if (counter < OVERFLOW) begin
      low = tx[plane].count_events(counter, clear_to_ns[plane][counter], read_from - EVENT_LATENCY_NS);
      high = tx[plane].count_events(counter, clear_from_ns[plane][counter] - EVENT_LATENCY_NS, read_to);
      // an rx reset in lock may or may not count as a lock loss
      if (counter == LOCK_LOSS)
        high += lock_loss_extra[plane];
    end else begin
      low = sb.merge_count[plane][counter - HEC_ERR] - merge_base[plane][counter - HEC_ERR];
      high = low + sb.ahead_count(plane, cell_fault_t'(CELL_HEC + counter - HEC_ERR), 24);
      low -= merge_slack[plane][counter - HEC_ERR];
      if (low < 0)
        low = 0;
    end
    if (low > 16'hFFFF)
      low = 16'hFFFF;
    if (high > 16'hFFFF)
      high = 16'hFFFF;
  endfunction

  task automatic check_counters(string label, bit [3:0] planes = 4'hF);
    string names [8] = '{"LINK_HEC_ERR", "MARKER_ERR", "LOCK_LOSS", "IDLE_WORDS", "OVERFLOW",
                         "HEC_ERR", "SOURCE_ERR", "SEQUENCE_ERR"};
    bit [31:0] value;
    bit [1:0]  response;
    real       accepted_ns;
    real       done_ns;
    int        low;
    int        high;
    string     line;
    for (int p = 0; p < 4; p++)
      if (planes[p]) begin
        line = "";
        for (int c = 0; c < 8; c++) begin
          axi_read_full(counter_address(p, c), 0, value, response, accepted_ns, done_ns);
          check(response == 2'b00, "counter read answered an error");
          check(value[31:16] == 16'h0, $sformatf("%s of plane %0d has bits above 15 set", names[c], p));
          line = {line, $sformatf(" %0d", value[15:0])};
          if (!counter_unsure[p][c] && !(c >= HEC_ERR && sb.merge_unsure[p])) begin
            counter_range(p, c, accepted_ns, done_ns, low, high);
            check(value[15:0] >= low && value[15:0] <= high,
                  $sformatf("%s: %s of plane %0d read %0d, expected %0d to %0d", label, names[c], p,
                            value[15:0], low, high));
          end
        end
        note($sformatf("%s: plane %0d counters%s", label, p, line));
      end
  endtask

  // waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Wait for a predictor position, failing when traffic stops short of it. Once a case has lost the
  // predictor, wait until plane 0's transmitter is a frame past the position instead.
  task automatic wait_position(longint frame, int slot, string what);
    longint seen;
    longint idle_cycles;
    seen = beats_total;
    idle_cycles = 0;
    while (!case_lost && (sb.frame < frame || (sb.frame == frame && sb.slot < slot) || !sb.started)) begin
      wait_core(8);
      if (beats_total == seen)
        idle_cycles += 8;
      else
        idle_cycles = 0;
      seen = beats_total;
      if (idle_cycles > 6000) begin
        fail($sformatf("traffic stopped at frame %0d slot %0d while waiting for %s", sb.frame, sb.slot, what));
        return;
      end
    end
    if (case_lost)
      while (tx[0].frame < frame + 1 || (tx[0].frame == frame + 1 && tx[0].word < 4 * slot))
        wait_core(8);
  endtask

  task automatic wait_frames(int frames, int slot, string what);
    wait_position(sb.frame + frames, slot, what);
  endtask

  // Wait until a FLEX plane is seen in the stream, then hold it as a member.
  task automatic wait_join(int plane, int frames, output longint join_frame, input longint due = -1);
    longint last;
    last = sb.frame + frames;
    join_frame = -1;
    while (!(sb.present[plane] && sb.slot > 2) && sb.frame <= last && !case_lost)
      wait_position(sb.frame, sb.slot + 1, "a plane to join");
    if (case_lost)
      return;
    if (sb.present[plane]) begin
      join_frame = sb.frame;
      sb.set_mode(plane, MEMBER);
      note($sformatf("plane %0d joined by frame %0d", plane, join_frame));
    end
    check(join_frame >= 0, $sformatf("plane %0d did not join within %0d frames", plane, frames));
    if (due >= 0 && join_frame >= 0)
      check(join_frame <= due, $sformatf("plane %0d joined at frame %0d, due at the boundary of frame %0d", plane,
                                         join_frame, due));
  endtask

  // status with exact fields
  task automatic expect_status(bit [3:0] locked, bit [3:0] member, bit running, bit aligning, string when);
    expect_reg(12'h008, {22'h0, aligning, running, member, locked}, $sformatf("STATUS %s", when));
  endtask

  task automatic wait_locked(bit [3:0] planes, real limit_ns);
    bit [31:0] status;
    real       deadline;
    deadline = $realtime + limit_ns;
    do begin
      reg_read(12'h008, status);
      if ((status[3:0] & planes) == planes)
        break;
      #50.0;
    end while ($realtime < deadline);
    check((status[3:0] & planes) == planes, $sformatf("planes %b not locked after %0.0f ns (STATUS %08h)",
                                                      planes, limit_ns, status));
  endtask

  // Wait until the credit stall is complete: every credit used.
  task automatic wait_credit_stall(int limit_cycles);
    int n;
    n = 0;
    while (beats_since_reset < 32 + credits_returned && n < limit_cycles) begin
      wait_core(1);
      n++;
    end
    check(beats_since_reset == 32 + credits_returned,
          $sformatf("egress did not use its credits: %0d beats, %0d returned", beats_since_reset, credits_returned));
  endtask

  // resets
  task automatic core_reset(int cycles);
    core_reset_edges = 0;
    core_in_reset = 1;
    reset_asserted_ns = $realtime;
    rst_core_n = 1'b0;
    sb.realign = 1;
    wait_core(cycles);
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    reset_seen = 1;
    credit_reset();
    // no beat may leave until the synchronizer has passed the release
    wait_core(2);
    core_in_reset = 0;
  endtask

  // Assert in mid-frame, so that no event is in flight and the hunt starts well clear of a marker.
  task automatic rx_reset(int plane, int cycles);
    if (tx[plane] != null && tx[plane].frame >= 0 && rx_rst_n[plane])
      while (tx[plane].word < 150 || tx[plane].word > 600)
        @(posedge link_clk[plane]);
    rx_assert(plane);
    repeat (cycles) @(posedge link_clk[plane]);
    #0.3;
    rx_rst_n[plane] = 1'b1;
  endtask

  function automatic void rx_assert(int plane);
    if (tx[plane] != null && tx[plane].rx_state == RX_LOCKED && rx_rst_n[plane])
      lock_loss_extra[plane]++;
    rx_rst_n[plane] = 1'b0;
  endfunction

  // Link counters count again from the last CTRL write, as after a clear.
  function automatic void link_counts_from_enable(bit [3:0] planes);
    for (int p = 0; p < 4; p++)
      if (planes[p])
        for (int c = 0; c < OVERFLOW; c++) begin
          clear_from_ns[p][c] = enable_from_ns - 2.0;
          clear_to_ns[p][c] = enable_to_ns + 20.0;
          counter_unsure[p][c] = 0;
        end
  endfunction

  // bring-up: resets, schedule, lock, enable, first beats
  task automatic bring_up(bit [3:0] enable, bit [3:0] hold_rx = 4'b0000, bit write_all = 1);
    bit [31:0] value;
    note("bring-up: resets at their minimum length");
    #40.0;
    fork
      begin
        repeat (16) @(posedge link_clk[0]);
      end
      begin
        repeat (32) @(posedge clk_core);
      end
    join
    for (int p = 0; p < 4; p++)
      if (!hold_rx[p])
        rx_reset(p, 16);
    core_reset(32);
    repeat (8) cfg_step();
    s_axi_aresetn = 1'b1;
    repeat (4) cfg_step();

    note("bring-up: reset values");
    expect_reg(12'h000, ID_VALUE, "ID");
    expect_reg(12'h004, 32'h0, "CTRL");
    expect_reg(12'h00C, 32'h20, "CREDITS");
    for (int c = 0; c < 8; c++)
      expect_reg(counter_address(0, c), 32'h0, "plane 0 counter after reset");

    note("bring-up: schedule");
    for (int k = 0; k < SLOTS; k++) begin
      value = {10'(mix64(seed ^ 64'(k) ^ 64'hABC)), traffic.source[k], 1'(k), 15'(traffic.base[k] - 15'd8)};
      if (write_all || k < 16)
        schedule_write(k, value);
    end

    note("bring-up: source-byte write with the merge idle");
    begin
      bit [1:0] response;
      real      accepted_ns;
      real      done_ns;
      axi_write_full(slot_address(0), {8'h00, 2'b00, traffic.source[0], 16'h0}, 4'b0100, 0, 0, 0, response,
                     accepted_ns, done_ns);
      check(response == 2'b00, "idle source-byte write answered an error");
      idle_partial_ns = done_ns - accepted_ns;
      sb.schedule[0][23:16] = {2'b00, traffic.source[0]};
    end

    note("bring-up: waiting for lock");
    wait_locked(4'hF & ~hold_rx, 8000.0);
    enable_planes(enable, "bring-up", enable & ~hold_rx);
  endtask

  // Enable planes and wait until each has joined the release set.
  // A plane shows unlocked from its enable until its first marker, so the first release set can hold
  // any of them. Joiners are tried from the frame after the first one released, and that frame is not
  // held, so a plane within the window is due by the later of that frame plus two and its first
  // marker plus one.
  task automatic enable_planes(bit [3:0] enable, string what, bit [3:0] expect_join = 4'hF);
    bit [31:0] value;
    longint    join_frame;
    longint    resyncs;
    longint    first_marker [4];
    longint    released;
    longint    due;
    real       deadline;
    resyncs = sb.resync_frames;
    for (int p = 0; p < 4; p++) begin
      sb.set_mode(p, enable[p] ? FLEX : ABSENT);
      sb.present[p] = 0;
    end
    sb.realign = 1;
    begin
      bit [1:0] response;
      axi_write_full(12'h004, {28'h0, enable}, 4'hF, 0, 0, 0, response, enable_from_ns, enable_to_ns);
      check(response == 2'b00, $sformatf("CTRL write answered %b", response));
    end
    for (int p = 0; p < 4; p++)
      first_marker[p] = tx[p].frame + 1;
    note($sformatf("%s: planes %b enabled", what, enable));
    deadline = $realtime + 4.0 * tx[0].frame_ns;
    while (sb.resync_frames == resyncs && $realtime < deadline)
      wait_core(16);
    check(sb.resync_frames > resyncs, $sformatf("%s: no beat within four frames of the enable", what));
    released = sb.frame;
    reg_read(12'h008, value);
    note($sformatf("%s: first beat from frame %0d, STATUS %08h", what, sb.frame, value));
    for (int p = 0; p < 4; p++)
      if (enable[p] && expect_join[p]) begin
        due = first_marker[p] + 1 > released + 2 ? first_marker[p] + 1 : released + 2;
        wait_join(p, int'(due - sb.frame) + 2, join_frame, due);
      end
  endtask

  // a quiet point in the frame for counter access
  task automatic wait_quiet();
    if (sb.slot > 120)
      wait_position(sb.frame + 1, 120, "a quiet point");
    else
      wait_position(sb.frame, 120, "a quiet point");
  endtask

  // Name the case whose beats the predictor checks next.
  function automatic void start_case(string label);
    case_label = label;
    case_lost = 0;
    note($sformatf("case: %s", label));
  endfunction

  // End a case. When it lost the predictor, disable every plane and align afresh with the given
  // planes, so that later parts start from a known state.
  task automatic end_case(bit [3:0] enable);
    if (!case_lost) begin
      case_label = "";
      return;
    end
    note($sformatf("%s: planes disabled to bring the predictor back in step", case_label));
    credit_hold = 0;
    credit_random = 0;
    reg_write(12'h004, 32'h0);
    wait_core(600);
    sb.started = 0;
    sb.realign = 1;
    sb.keep_realign = 0;
    sb.group_open = 0;
    for (int p = 0; p < 4; p++)
      sb.set_mode(p, ABSENT);
    case_label = "";
    case_lost = 0;
    enable_planes(enable, "after the failed case");
  endtask
