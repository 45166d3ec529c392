// Link partition testbench tasks

  localparam real LINK_NS   = 1.2047;
  localparam real FABRIC_PPM = 250.0;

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

    // replay the stored scrambler vector, holding the state over idle words
    $readmemh("tests/cases/scrambler_vectors.hex", vectors);
    scrambler = new();
    descrambler = new();
    foreach (vectors[i]) begin
      if (^vectors[i] === 1'bx)
        failures++;
      else if (vectors[i][255:128] == IDLE_WORD) begin
        if (vectors[i][127:0] != IDLE_WORD)
          failures++;
      end else begin
        line = scrambler.scramble(vectors[i][255:128]);
        if (line != vectors[i][127:0] || descrambler.descramble(line) != vectors[i][255:128])
          failures++;
      end
    end

    // check the marker layout
    if (marker_word(16'h1234) != {64'hC35A_96E1_0F87_2DB4, 16'h1234, 16'hEDCB, 32'h0})
      failures++;

    check(failures == 0, $sformatf("model self-check: %0d mismatches against tests/cases", failures));
    $display("BENCH model checked against the HEC and scrambler vectors");
  endtask

  // delay to an even time, on which no rx_clk edge falls
  task automatic to_even(longint delay_fs);
    if ((($time + delay_fs) % 2) != 0)
      delay_fs++;
    #(delay_fs);
  endtask

  function automatic longint draw_range(longint low, longint high);
    return low + longint'(next_random(run_random) % 64'(high - low + 1));
  endfunction

  // set rx_clk off its nominal rate by ppm
  task automatic set_rx_ppm(real ppm);
    rx_half_fs = even_half(LINK_NS / (1.0 + ppm * 1.0e-6));
    tx.frame_fs = longint'(1025.0 * LINK_NS * 1.0e6 / (1.0 - FABRIC_PPM * 1.0e-6));
  endtask

  // start both clocks with both resets low, then release them
  task automatic power_up(real ppm, int offset);
    tx.byte_offset = offset;
    set_rx_ppm(ppm);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_start_fs = 2 * draw_range(100000, 400000);
    rx_start_fs = 2 * draw_range(100000, 400000) + 1;
    core_run = 1;
    rx_run = 1;
    repeat (40) @(posedge clk_core);
    check(rx_edges >= 24, "power-up: rx_clk does not run");
    judge_rx = 1;
    judge_core = 1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (3) @(posedge rx_clk);
    to_even(draw_range(0, 2 * rx_half_fs));
    rx_rst_n = 1'b1;
    wait_rx(4);
    $display("BENCH power-up: clk_core %0d fs, rx_clk %0d fs (%0.0f ppm), byte offset %0d", 2 * core_half_fs,
             2 * rx_half_fs, ppm, offset);
  endtask

  // hold core_rst_n low for a number of clk_core edges
  task automatic core_reset(int edges);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  // assert rx_rst_n between edges for a number of rx_clk periods
  task automatic rx_reset(int cycles);
    to_even(draw_range(0, 2 * rx_half_fs));
    rx_rst_n = 1'b0;
    to_even(longint'(cycles) * 2 * rx_half_fs + draw_range(0, 2 * rx_half_fs));
    rx_rst_n = 1'b1;
  endtask

  task automatic stop_rx();
    @(negedge rx_clk);
    rx_run = 0;
  endtask

  task automatic start_rx(longint at_fs);
    if (at_fs % 2 == 0)
      at_fs++;
    rx_start_fs = at_fs;
    rx_run = 1;
    wait (rx_clk === 1'b1);
  endtask

  task automatic stop_core();
    @(negedge clk_core);
    core_run = 0;
  endtask

  task automatic start_core(longint at_fs);
    if (at_fs % 2 != 0)
      at_fs++;
    core_start_fs = at_fs;
    core_run = 1;
    wait (clk_core === 1'b1);
  endtask

  task automatic wait_locked(string where);
    longint limit;
    limit = $time + 4 * tx.frame_fs;
    while (!(exp_locked && lnk_locked === 1'b1) && $time < limit)
      @(negedge rx_clk);
    check(exp_locked && lnk_locked === 1'b1, $sformatf("%s: no lock within four frames", where));
  endtask

  // wait for markers at the pins
  task automatic wait_markers(int count, string where);
    longint target;
    longint limit;
    target = markers_delivered + count;
    limit = $time + (count + 2) * tx.frame_fs;
    while (markers_delivered < target && $time < limit)
      @(negedge clk_core);
    check(markers_delivered >= target, $sformatf("%s: %0d of %0d markers delivered", where,
                                                 count - (target - markers_delivered), count));
  endtask

  // wait for a word of the frame to go out
  task automatic wait_frame_word(int word);
    longint limit;
    limit = $time + 2 * tx.frame_fs;
    while (words_since_marker != word && $time < limit)
      @(negedge rx_clk);
    check(words_since_marker == word, $sformatf("word %0d of a frame never sent", word));
  endtask

  // wait for the queue to drain
  task automatic wait_sent();
    longint limit;
    limit = $time + (tx.queue.size() + 2000) * 4 * rx_half_fs;
    while (tx.queue.size() > 0 && $time < limit)
      @(negedge rx_clk);
    check(tx.queue.size() == 0, "the transmitter did not drain its queue");
  endtask

  task automatic wait_rx(int edges);
    repeat (edges) @(posedge rx_clk);
  endtask

  task automatic wait_core(int edges);
    repeat (edges) @(posedge clk_core);
  endtask

  // check the pins' reset values during a reset
  task automatic check_reset_pins(string where, bit core_side, bit rx_side);
    @(negedge clk_core);
    if (core_side)
      check(lnk_valid === 1'b0 && lnk_marker === 1'b0 && lnk_first === 1'b0 && lnk_event === 4'b0000,
            $sformatf("%s: lnk_valid, lnk_marker, lnk_first, lnk_event are %b %b %b %b during the core reset", where,
                      lnk_valid, lnk_marker, lnk_first, lnk_event));
    else
      check(lnk_valid === 1'b0 && lnk_event === 4'b0000,
            $sformatf("%s: lnk_valid, lnk_event are %b %b during the rx reset", where, lnk_valid, lnk_event));
    if (rx_side)
      check(lnk_locked === 1'b0, $sformatf("%s: lnk_locked is %b during the rx reset", where, lnk_locked));
    check(scan_out === 2'b00, $sformatf("%s: scan_out is %b", where, scan_out));
  endtask

  // wait for a given marker to go out
  task automatic wait_markers_sent(longint count);
    longint limit;
    limit = $time + (tx.queue.size() + 2000) * 4 * rx_half_fs;
    while (markers_sent < count && $time < limit)
      @(negedge rx_clk);
    check(markers_sent >= count, $sformatf("marker %0d never sent", count));
  endtask

  // check the first marker delivered after a clear
  task automatic expect_marker(bit [15:0] number, string where);
    wait_markers(1, where);
    check(last_marker_number == number, $sformatf("%s: first marker delivered is frame %h, expected %h", where,
                                                  last_marker_number, number));
  endtask
