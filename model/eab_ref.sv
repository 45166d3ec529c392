// Kalamazoo-EAB reference model

package eab_ref_pkg;

  localparam bit [63:0]  MARKER_PATTERN = 64'hC35A_96E1_0F87_2DB4;
  localparam bit [127:0] IDLE_WORD      = {16{8'h07}};
  localparam bit [31:0]  ID_VALUE       = 32'h4541_4201;
  localparam int         CELL_WORDS     = 1024;
  localparam int         SLOTS          = 256;
  localparam int         RING_FRAMES    = 16;
  localparam real        LINK_PERIOD_NS = 1.2047;

  // counter offsets within a plane's block, in words
  localparam int LINK_HEC_ERR = 0;
  localparam int MARKER_ERR   = 1;
  localparam int LOCK_LOSS    = 2;
  localparam int IDLE_WORDS   = 3;
  localparam int OVERFLOW     = 4;
  localparam int HEC_ERR      = 5;
  localparam int SOURCE_ERR   = 6;
  localparam int SEQUENCE_ERR = 7;

  typedef enum int {CELL_OK, CELL_HEC, CELL_SOURCE, CELL_SEQUENCE, CELL_IDLE} cell_fault_t;
  typedef enum int {MARKER_OK, MARKER_CHECK, MARKER_MISSING} marker_fault_t;

  // receiver lock state as the contract gives it
  typedef enum int {RX_HELD, RX_HUNT, RX_VERIFY, RX_LOCKED} rx_state_t;

  // plane membership as the predictor sees it
  typedef enum int {MEMBER, ABSENT, FLEX} member_mode_t;

  function automatic bit [7:0] crc8_step(input bit [7:0] crc, input bit data);
    bit feedback;
    feedback = crc[7] ^ data;
    crc = {crc[6:0], 1'b0};
    if (feedback)
      crc = crc ^ 8'h07;
    return crc;
  endfunction

  function automatic bit [7:0] hec8(input bit [23:0] header);
    bit [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--)
      crc = crc8_step(crc, header[i]);
    return crc;
  endfunction

  function automatic bit [63:0] mix64(input bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [127:0] marker_word(input bit [15:0] number);
    return {MARKER_PATTERN, number, ~number, 32'h0};
  endfunction

  function automatic bit is_marker(input bit [127:0] word);
    return word[127:64] == MARKER_PATTERN;
  endfunction

  function automatic bit marker_checks(input bit [127:0] word);
    return word[47:32] == ~word[63:48];
  endfunction

  // Pattern change confined to one 16-bit part (part 0 is bits [127:112] of the word).
  function automatic bit [63:0] near_mask(input int part, input bit [15:0] flip);
    bit [63:0] mask;
    mask = '0;
    mask[63 - 16 * part -: 16] = flip == 16'h0 ? 16'h0001 : flip;
    return mask;
  endfunction

  // Marker word that matches the pattern in three parts, with good check bits.
  function automatic bit [127:0] near_marker(input int part, input bit [15:0] flip, input bit [15:0] number,
                                             input bit [31:0] tail = 32'h0);
    return {MARKER_PATTERN ^ near_mask(part, flip), number, ~number, tail};
  endfunction

  function automatic bit [3:0] valid_mask(input bit [1:0] count);
    case (count)
      2'd0: return 4'b0001;
      2'd1: return 4'b0011;
      2'd2: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // Self-synchronous x^58 + x^39 + 1; history[0] is the latest line bit.
  class eab_scrambler;
    bit [57:0] history;

    function new(bit [57:0] start = '0);
      history = start;
    endfunction

    function bit [127:0] scramble(bit [127:0] data);
      bit [127:0] line;
      for (int i = 127; i >= 0; i--) begin
        line[i] = data[i] ^ history[38] ^ history[57];
        history = {history[56:0], line[i]};
      end
      return line;
    endfunction

    function bit [127:0] descramble(bit [127:0] line);
      bit [127:0] data;
      for (int i = 127; i >= 0; i--) begin
        data[i] = line[i] ^ history[38] ^ history[57];
        history = {history[56:0], line[i]};
      end
      return data;
    endfunction
  endclass

  // Traffic plan shared by the four planes
  class eab_traffic;
    bit [63:0]     seed;
    bit [5:0]      source [SLOTS];
    bit            scheduled [SLOTS];
    bit [14:0]     base [SLOTS];
    longint        base_frame [SLOTS];
    bit            vary_count;
    cell_fault_t   fault [longint];
    marker_fault_t marker_fault [longint];
    bit [63:0]     marker_mask [longint];
    bit [127:0]    splice_word [longint];
    int            splice_shift [longint];

    function new(bit [63:0] seed_value);
      seed = seed_value;
      vary_count = 0;
      for (int k = 0; k < SLOTS; k++) begin
        bit [63:0] r;
        r = mix64(seed ^ (64'(k) << 8) ^ 64'h5A);
        source[k] = r[5:0];
        scheduled[k] = 1;
        base[k] = {r[20:8], 2'b00};
        base_frame[k] = 0;
      end
      // bring a few slots close to the sequence wrap
      base[1] = 15'h7FF8;
      base[2] = 15'h7FFC;
      base[255] = 15'h7FF0;
    endfunction

    static function longint cell_key(int plane, longint frame, int slot);
      return (frame << 10) | (longint'(slot) << 2) | longint'(plane);
    endfunction

    static function longint frame_key(int plane, longint frame);
      return (frame << 2) | longint'(plane);
    endfunction

    static function longint word_key(int plane, longint frame, int word);
      return (frame << 13) | (longint'(word) << 2) | longint'(plane);
    endfunction

    // Put a raw word on the line at a cell word, starting shift bytes after the word's first byte.
    // The spill goes into the top of the next cell word.
    function void splice(int plane, longint frame, int word, bit [127:0] value, int shift = 0);
      splice_word[word_key(plane, frame, word)] = value;
      splice_shift[word_key(plane, frame, word)] = shift;
    endfunction

    function bit [14:0] expected(int slot, longint frame);
      return 15'(base[slot] + 4 * (frame - base_frame[slot]));
    endfunction

    // Restart a slot's sequence at a frame that no plane has sent yet.
    function void rebase(int slot, longint frame, bit [14:0] value);
      base[slot] = value;
      base_frame[slot] = frame;
    endfunction

    function bit [1:0] position(int plane, longint frame, int slot);
      int order [4];
      bit [63:0] r;
      r = mix64(seed ^ (64'(frame) << 16) ^ 64'(slot) ^ 64'hC0FFEE);
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int t;
        j = int'(r[8*i +: 8]) % (i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      return 2'(order[plane]);
    endfunction

    function bit [1:0] word_count(int plane, longint frame, int slot);
      bit [63:0] r;
      if (!vary_count)
        return 2'd3;
      r = mix64(seed ^ cell_key(plane, frame, slot) ^ 64'h77);
      return r[1:0];
    endfunction

    function bit [127:0] payload(int plane, longint frame, int slot, int index);
      bit [63:0] key;
      key = seed ^ (64'(cell_key(plane, frame, slot)) << 3) ^ 64'(index);
      return {mix64(key), mix64(~key)};
    endfunction

    // Four words of a cell as the ingress builds them, before scrambling.
    function void build_cell(int plane, longint frame, int slot, output bit [127:0] words [4]);
      bit [23:0]   header;
      bit [7:0]    check;
      bit [14:0]   seq;
      bit [5:0]    port;
      bit          valid;
      cell_fault_t kind;
      longint      key;

      key = cell_key(plane, frame, slot);
      kind = fault.exists(key) ? fault[key] : CELL_OK;
      for (int i = 0; i < 4; i++)
        words[i] = payload(plane, frame, slot, i);

      // idle cell for an unscheduled slot
      if (!scheduled[slot] || kind == CELL_IDLE) begin
        header = 24'h0;
        words[0][127:96] = {header, hec8(header)};
        return;
      end

      valid = 1;
      port = source[slot];
      seq = 15'(expected(slot, frame) + position(plane, frame, slot));
      if (kind == CELL_SOURCE)
        port = port ^ 6'(plane + 1);
      if (kind == CELL_SEQUENCE)
        seq = 15'(expected(slot, frame) + 4 + 4 * plane + position(plane, frame, slot));
      header = {valid, word_count(plane, frame, slot), port, seq};
      check = hec8(header);

      // corrupt one header bit after the check is formed; bit 127 stays set
      if (kind == CELL_HEC)
        header[22 - (plane * 5 + int'(frame % 4))] ^= 1'b1;
      words[0][127:96] = {header, check};
    endfunction
  endclass

  // One plane's link: frames at the fabric rate, idle fill, byte offset
  class eab_plane_tx;
    int           plane;
    eab_traffic   traffic;
    eab_scrambler line_scrambler;
    eab_scrambler receive_descrambler;
    real          origin_ns;
    real          skew_ns;
    real          frame_ns;
    int           byte_offset;
    bit [15:0]    number_base;
    longint       frame;
    int           word;
    int           gap;
    int           longest_gap;
    longint       gaps_over_four;
    bit [127:0]   last_word;
    bit [127:0]   cell_words [4];
    bit [127:0]   ring [RING_FRAMES * CELL_WORDS];
    longint       ring_tag [RING_FRAMES];
    real          marker_time [RING_FRAMES];
    real          events [4][$];
    rx_state_t    rx_state;
    int           verify_distance;
    int           missed_run;
    longint       lock_frame;
    longint       lock_count;
    bit           lock_unsure;
    bit [127:0]   spill_word;
    int           spill_bytes;

    function new(int plane_index, eab_traffic plan, real frame_period_ns, bit [15:0] first_number);
      plane = plane_index;
      traffic = plan;
      frame_ns = frame_period_ns;
      number_base = first_number;
      origin_ns = 0.0;
      skew_ns = 0.0;
      byte_offset = 0;
      frame = -1;
      word = CELL_WORDS + 1;
      gap = 0;
      longest_gap = 0;
      gaps_over_four = 0;
      last_word = IDLE_WORD;
      rx_state = RX_HELD;
      verify_distance = 0;
      missed_run = 0;
      lock_frame = -1;
      lock_count = 0;
      lock_unsure = 0;
      spill_bytes = 0;
      line_scrambler = new(58'(mix64(plan.seed ^ 64'(plane_index))));
      receive_descrambler = new(line_scrambler.history);
      foreach (ring_tag[i])
        ring_tag[i] = -1;
    endfunction

    function real frame_start(longint index);
      return origin_ns + skew_ns + real'(index) * frame_ns;
    endfunction

    function bit [15:0] number(longint index);
      return 16'(longint'(number_base) + index);
    endfunction

    function bit holds(longint index);
      return index >= 0 && ring_tag[index % RING_FRAMES] == index;
    endfunction

    // Next frame word, as the partition sees it at its byte offset.
    function bit [127:0] next_frame_word(real now_ns, bit seen);
      bit [127:0] frame_word;
      bit [127:0] data;
      int         slot;
      int         index;
      longint     key;
      bit         marker_slot;

      if (!seen)
        rx_state = RX_HELD;
      else if (rx_state == RX_HELD)
        rx_state = RX_HUNT;
      if (rx_state == RX_VERIFY)
        verify_distance++;

      // wait between frames with idle words
      if (word > CELL_WORDS) begin
        if (now_ns + 0.001 >= frame_start(frame + 1)) begin
          if (frame >= 0 && gap > longest_gap)
            longest_gap = gap;
          if (frame >= 0 && gap > 4)
            gaps_over_four++;
          frame++;
          word = 0;
          gap = 0;
          ring_tag[frame % RING_FRAMES] = frame;
          marker_time[frame % RING_FRAMES] = now_ns;
        end else begin
          gap++;
          if (rx_state == RX_LOCKED)
            events[IDLE_WORDS].push_back(now_ns);
          return IDLE_WORD;
        end
      end

      // marker word
      marker_slot = word == 0;
      if (marker_slot) begin
        key = eab_traffic::frame_key(plane, frame);
        frame_word = marker_word(number(frame));
        if (traffic.marker_fault.exists(key)) begin
          if (traffic.marker_fault[key] == MARKER_CHECK)
            frame_word[47:32] = ~frame_word[47:32] ^ 16'h0100;
          else if (traffic.marker_mask.exists(key))
            frame_word[127:64] = MARKER_PATTERN ^ traffic.marker_mask[key];
          else
            frame_word[127:64] = MARKER_PATTERN ^ 64'h0000_0100_0000_0000;
        end
        lock_step(frame_word, now_ns);
      end else begin
        slot = (word - 1) / 4;
        index = (word - 1) % 4;
        if (index == 0)
          traffic.build_cell(plane, frame, slot, cell_words);
        frame_word = line_word(cell_words[index]);
      end

      // receive model: descramble across marker and idle words
      if (frame_word != IDLE_WORD && !is_marker(frame_word)) begin
        data = receive_descrambler.descramble(frame_word);
        if (word > 0) begin
          ring[(frame % RING_FRAMES) * CELL_WORDS + word - 1] = data;
          if ((word - 1) % 4 == 0 && data[127] && hec8(data[127:104]) != data[103:96] && rx_state == RX_LOCKED)
            events[LINK_HEC_ERR].push_back(now_ns);
        end
      end

      word++;
      return frame_word;
    endfunction

    // Scramble a cell word, or send a spliced raw word in its place. The cell data is then taken
    // from the wanted line word, so the scrambler stays in step with the line.
    function bit [127:0] line_word(bit [127:0] data);
      eab_scrambler trial;
      bit [127:0]   wanted;
      bit [127:0]   keep;
      longint       key;
      int           shift;
      bit           forced;

      trial = new(line_scrambler.history);
      wanted = trial.scramble(data);
      forced = 0;
      if (spill_bytes > 0) begin
        keep = {128{1'b1}} >> (8 * spill_bytes);
        wanted = (wanted & keep) | spill_word;
        spill_bytes = 0;
        forced = 1;
      end
      key = eab_traffic::word_key(plane, frame, word);
      if (traffic.splice_word.exists(key)) begin
        shift = traffic.splice_shift[key];
        keep = shift == 0 ? 128'h0 : ~({128{1'b1}} >> (8 * shift));
        wanted = (wanted & keep) | (traffic.splice_word[key] >> (8 * shift));
        if (shift > 0) begin
          spill_word = traffic.splice_word[key] << (8 * (16 - shift));
          spill_bytes = shift;
        end
        forced = 1;
      end
      if (forced) begin
        trial = new(line_scrambler.history);
        data = trial.descramble(wanted);
      end
      return line_scrambler.scramble(data);
    endfunction

    // Lock rule at the marker place: hunt, verification, four missed markers.
    function void lock_step(bit [127:0] frame_word, real now_ns);
      bit match;
      match = is_marker(frame_word);
      case (rx_state)
        RX_HUNT:
          if (match && marker_checks(frame_word)) begin
            rx_state = RX_VERIFY;
            verify_distance = 0;
          end
        RX_VERIFY:
          if (match) begin
            if (marker_checks(frame_word) && verify_distance >= 1025 && verify_distance <= 1029) begin
              rx_state = RX_LOCKED;
              missed_run = 0;
              lock_frame = frame;
              lock_count++;
            end else begin
              if (verify_distance > 1029)
                lock_unsure = 1;
              verify_distance = 0;
            end
          end
        RX_LOCKED:
          if (match) begin
            missed_run = 0;
            if (!marker_checks(frame_word))
              events[MARKER_ERR].push_back(now_ns);
          end else begin
            missed_run++;
            events[MARKER_ERR].push_back(now_ns);
            if (missed_run == 4) begin
              events[LOCK_LOSS].push_back(now_ns);
              rx_state = RX_HUNT;
            end
          end
        default: ;
      endcase
    endfunction

    function bit [127:0] next_pcs_word(real now_ns, bit seen = 1);
      bit [127:0] frame_word;
      bit [127:0] pcs;
      frame_word = next_frame_word(now_ns, seen);
      if (byte_offset == 0)
        pcs = frame_word;
      else
        pcs = (frame_word >> (8 * byte_offset)) | (last_word << (128 - 8 * byte_offset));
      last_word = frame_word;
      return pcs;
    endfunction

    function void delivered_cell(longint index, int slot, output bit [127:0] words [4]);
      for (int i = 0; i < 4; i++)
        words[i] = ring[(index % RING_FRAMES) * CELL_WORDS + 4 * slot + i];
    endfunction

    function int count_events(int kind, real from_ns, real to_ns);
      int n;
      n = 0;
      foreach (events[kind][i])
        if (events[kind][i] > from_ns && events[kind][i] <= to_ns)
          n++;
      return n;
    endfunction
  endclass

  // Candidate beat of a slot group
  typedef struct {
    int         plane;
    bit [14:0]  seq;
    bit [511:0] data;
    bit [3:0]   valid;
    bit [5:0]   tag;
  } candidate_t;

  // Egress predictor: which cells are good, their order, merge counters
  class eab_predictor;
    eab_plane_tx  tx [4];
    bit [31:0]    schedule [SLOTS];
    member_mode_t mode [4];
    bit           present [4];
    bit           started;
    bit           realign;
    bit           keep_realign;
    longint       frame;
    int           slot;
    candidate_t   group [$];
    int           next_index;
    bit           group_open;
    int           group_fault [4];
    bit [14:0]    group_expected;
    bit           group_keeps;
    bit           frame_noted;
    int           merge_count [4][3];
    bit           merge_unsure [4];
    longint       beats;
    longint       resync_frames;
    longint       resync_frame;
    longint       lost_groups;
    string        message;
    real          frame_first_beat [longint];
    longint       frame_beat_index [longint];
    bit           either_set [SLOTS];
    longint       either_frame [SLOTS];
    bit [31:0]    either_value [SLOTS];
    bit [3:0]     either_strobe [SLOTS];
    int           either_outcome [SLOTS];
    bit           taken [SLOTS];
    bit           group_either;
    real          span_limit_ns;
    bit           delivered [4];
    longint       delivered_frame [4];
    string        faults [$];

    function new();
      started = 0;
      realign = 1;
      keep_realign = 0;
      frame = 0;
      slot = 0;
      group_open = 0;
      frame_noted = 0;
      beats = 0;
      resync_frames = 0;
      lost_groups = 0;
      foreach (mode[p]) begin
        mode[p] = MEMBER;
        present[p] = 1;
        delivered_frame[p] = -1;
      end
      foreach (either_set[k]) begin
        either_set[k] = 0;
        either_strobe[k] = 4'hF;
        either_outcome[k] = 0;
        taken[k] = 0;
      end
      group_either = 0;
      span_limit_ns = 301.5;
      clear_merge_counts();
    endfunction

    function void clear_merge_counts();
      foreach (merge_count[p, c])
        merge_count[p][c] = 0;
      foreach (merge_unsure[p])
        merge_unsure[p] = 0;
    endfunction

    function void set_mode(int plane, member_mode_t value);
      mode[plane] = value;
      present[plane] = (value != ABSENT);
    endfunction

    function bit counts_plane(int plane);
      return mode[plane] == MEMBER || (mode[plane] == FLEX && present[plane]);
    endfunction

    // Fault of one cell against an expected sequence; CELL_OK when good.
    function cell_fault_t classify(bit [127:0] word0, int slot_index, bit [14:0] expected);
      if (!word0[127])
        return CELL_IDLE;
      if (hec8(word0[127:104]) != word0[103:96])
        return CELL_HEC;
      if (word0[124:119] != schedule[slot_index][21:16])
        return CELL_SOURCE;
      if (15'(word0[118:104] - expected) > 15'd3)
        return CELL_SEQUENCE;
      return CELL_OK;
    endfunction

    function void open_group(bit allow_missing = 0);
      bit [127:0]  words [4];
      bit          candidate [4];
      bit          have_expected;
      bit [14:0]   expected;
      cell_fault_t kind;
      candidate_t  item;

      group.delete();
      next_index = 0;
      delivered = '{default: 0};
      have_expected = 0;
      group_keeps = 1;
      expected = schedule[slot][14:0];

      // members and planes that may join here
      // Loops here avoid continue, which this Verilator release miscompiles in class methods.
      for (int p = 0; p < 4; p++) begin
        group_fault[p] = CELL_IDLE;
        candidate[p] = 0;
        if (mode[p] == MEMBER || (mode[p] == FLEX && (present[p] || slot == 0))) begin
          if (tx[p].holds(frame))
            candidate[p] = 1;
          else if (mode[p] == MEMBER && !allow_missing)
            faults.push_back($sformatf("frame %0d of plane %0d was released before it was sent", frame, p));
        end
        // A slot takes E from its first good cell after an alignment, in whichever frame it comes.
        if (candidate[p]) begin
          tx[p].delivered_cell(frame, slot, words);
          if (!taken[slot] && !have_expected && classify(words[0], slot, words[0][118:104]) == CELL_OK) begin
            expected = {words[0][118:106], 2'b00};
            have_expected = 1;
            group_keeps = 0;
          end
        end
      end

      // checks and the good cells
      for (int p = 0; p < 4; p++) begin
        if (candidate[p]) begin
          tx[p].delivered_cell(frame, slot, words);
          if (words[0][127] && taken[slot])
            group_keeps = 0;
          kind = classify(words[0], slot, expected);
          group_fault[p] = kind;
          if (kind == CELL_OK) begin
            item.plane = p;
            item.seq = words[0][118:104];
            item.data = {words[3], words[2], words[1], words[0]};
            item.valid = valid_mask(words[0][126:125]);
            item.tag = words[0][124:119];
            group.push_back(item);
          end
        end
      end

      // order by sequence
      for (int i = 1; i < group.size(); i++)
        for (int j = i; j > 0 && group[j].seq < group[j - 1].seq; j--) begin
          item = group[j];
          group[j] = group[j - 1];
          group[j - 1] = item;
        end

      group_expected = expected;
      group_either = either_set[slot] && either_frame[slot] == frame && either_outcome[slot] == 0;
      group_open = 1;
    endfunction

    // Marker skew between the planes that deliver in this group.
    function void check_span();
      real earliest;
      real latest;
      bit  any;
      any = 0;
      earliest = 0.0;
      latest = 0.0;
      for (int p = 0; p < 4; p++)
        if ((mode[p] == MEMBER || delivered[p]) && tx[p].holds(frame)) begin
          if (!any || tx[p].marker_time[frame % RING_FRAMES] < earliest)
            earliest = tx[p].marker_time[frame % RING_FRAMES];
          if (!any || tx[p].marker_time[frame % RING_FRAMES] > latest)
            latest = tx[p].marker_time[frame % RING_FRAMES];
          any = 1;
        end
      if (any && latest - earliest > span_limit_ns)
        faults.push_back($sformatf("frame %0d slot %0d: planes that deliver span %0.1f ns of marker skew", frame,
                                   slot, latest - earliest));
    endfunction

    // Counters, membership and write-back of the group.
    function void close_group(bit lost);
      for (int p = 0; p < 4; p++)
        if (!lost && group_fault[p] != CELL_OK && group_fault[p] != CELL_IDLE) begin
          if (mode[p] == MEMBER)
            merge_count[p][group_fault[p] - CELL_HEC]++;
          else if (mode[p] == FLEX)
            merge_unsure[p] = 1;
        end
      for (int i = next_index; i < group.size(); i++)
        present[group[i].plane] = 0;
      if (!lost)
        check_span();
      if (lost)
        lost_groups++;
      else if (!group_keeps) begin
        schedule[slot][14:0] = 15'(group_expected + 4);
        taken[slot] = 1;
      end
      // a write after the merge's read combines with the write-back byte by byte
      if (either_set[slot] && either_frame[slot] == frame) begin
        if (either_outcome[slot] != 1)
          for (int b = 0; b < 4; b++)
            if (either_strobe[slot][b])
              schedule[slot][8 * b +: 8] = either_value[slot][8 * b +: 8];
        either_set[slot] = 0;
      end
      group_open = 0;
    endfunction

    function void advance();
      if (slot == SLOTS - 1) begin
        slot = 0;
        frame++;
        frame_noted = 0;
      end else
        slot++;
    endfunction

    function bit same(candidate_t item, bit [511:0] data, bit [3:0] valid, bit [5:0] tag);
      return item.data == data && item.valid == valid && item.tag == tag;
    endfunction

    // Match in the open group; only FLEX planes may be passed over.
    function bit take(bit [511:0] data, bit [3:0] valid, bit [5:0] tag);
      // An AXI write racing this slot: the old entry if the beat fits it, else the written one.
      if (group_either && next_index == 0) begin
        group_either = 0;
        if (group.size() > 0 && same(group[0], data, valid, tag))
          either_outcome[slot] = 2;
        else begin
          either_outcome[slot] = 1;
          schedule[slot] = either_value[slot];
          open_group();
        end
      end
      for (int i = next_index; i < group.size(); i++) begin
        if (same(group[i], data, valid, tag)) begin
          for (int j = next_index; j < i; j++)
            present[group[j].plane] = 0;
          if (mode[group[i].plane] == FLEX)
            present[group[i].plane] = 1;
          delivered[group[i].plane] = 1;
          delivered_frame[group[i].plane] = frame;
          next_index = i + 1;
          return 1;
        end
        if (mode[group[i].plane] != FLEX)
          return 0;
      end
      return 0;
    endfunction

    // Whether the beat belongs to the open group or the next few groups.
    function bit continues(bit [511:0] data);
      bit [127:0] words [4];
      longint     f;
      int         k;
      for (int i = next_index; i < group.size(); i++)
        if (group[i].data == data)
          return 1;
      // A realignment starts a frame at slot 0, so the groups looked at stay in this frame.
      f = frame;
      k = slot;
      for (int n = 0; n < 8 && k < SLOTS - 1; n++) begin
        k++;
        for (int p = 0; p < 4; p++)
          if (tx[p].holds(f)) begin
            tx[p].delivered_cell(f, k, words);
            if ({words[3], words[2], words[1], words[0]} == data)
              return 1;
          end
      end
      return 0;
    endfunction

    // Groups from the open one to the cell that carries this data, or -1.
    function int find_ahead(bit [511:0] data);
      bit [127:0] words [4];
      longint     f;
      int         k;
      for (int i = next_index; i < group.size(); i++)
        if (group[i].data == data)
          return 0;
      f = frame;
      k = slot;
      for (int g = 1; g < 2 * SLOTS; g++) begin
        k++;
        if (k == SLOTS) begin
          k = 0;
          f++;
        end
        for (int p = 0; p < 4; p++)
          if (tx[p].holds(f)) begin
            tx[p].delivered_cell(f, k, words);
            if ({words[3], words[2], words[1], words[0]} == data)
              return g;
          end
      end
      return -1;
    endfunction

    // Slot 0 of a later frame, read as a resynchronization frame.
    function bit try_jump(bit [511:0] data, bit [3:0] valid, bit [5:0] tag);
      longint from;
      longint saved_frame;
      int     saved_slot;
      bit     saved_present [4];
      bit     saved_taken [SLOTS];
      from = frame + 1;
      // before the first beat, any frame that the latest plane holds
      if (!started) begin
        from = 0;
        for (int p = 0; p < 4; p++)
          if (tx[p].frame - RING_FRAMES + 2 > from)
            from = tx[p].frame - RING_FRAMES + 2;
      end
      saved_frame = frame;
      saved_slot = slot;
      saved_present = present;
      saved_taken = taken;
      foreach (taken[k])
        taken[k] = 0;
      for (longint f = from; f <= from + RING_FRAMES - 2; f++) begin
        frame = f;
        slot = 0;
        present = saved_present;
        open_group(1);
        if (take(data, valid, tag))
          return 1;
      end
      frame = saved_frame;
      slot = saved_slot;
      present = saved_present;
      taken = saved_taken;
      group_open = 0;
      return 0;
    endfunction

    // Name the sent cell that a beat's word 0 comes from.
    function string identify(bit [511:0] data);
      bit [127:0] words [4];
      for (int p = 0; p < 4; p++)
        for (longint f = tx[p].frame; f >= 0 && tx[p].holds(f); f--)
          for (int k = 0; k < SLOTS; k++) begin
            tx[p].delivered_cell(f, k, words);
            if (words[0] == data[127:0]) begin
              string differ;
              differ = "";
              if ({words[3], words[2], words[1], words[0]} != data)
                differ = " (other words differ)";
              return $sformatf("plane %0d frame %0d slot %0d%s, schedule %08h, %s", p, f, k, differ, schedule[k],
                               classify(words[0], k, schedule[k][14:0]).name());
            end
          end
      return "no sent cell";
    endfunction

    function string describe(bit [511:0] data, bit [3:0] valid, bit [5:0] tag);
      return $sformatf("header %08h valid %b tag %0d, word 0 of %s", data[127:96], valid, tag, identify(data));
    endfunction

    function void note_frame(real now_ns);
      if (!frame_noted) begin
        frame_first_beat[frame] = now_ns;
        frame_beat_index[frame] = beats - 1;
      end
      frame_noted = 1;
    endfunction

    // Returns 1 when the beat is the next one expected, else sets message.
    function bit beat(bit [511:0] data, bit [3:0] valid, bit [5:0] tag, real now_ns);
      int    distance;
      string missing;
      beats++;

      // first beat, or a realignment
      if (started && realign && !group_open)
        open_group();
      if (!started || (realign && !continues(data))) begin
        if (started && group_open)
          close_group(1);
        if (!try_jump(data, valid, tag)) begin
          message = $sformatf("beat after alignment is no slot 0 cell of a later frame: %s",
                              describe(data, valid, tag));
          return 0;
        end
        started = 1;
        realign = keep_realign;
        resync_frames++;
        resync_frame = frame;
        frame_noted = 0;
        note_frame(now_ns);
        return 1;
      end

      if (!group_open)
        open_group();
      distance = find_ahead(data);
      if (distance < 0) begin
        message = $sformatf("frame %0d slot %0d: beat is no cell of the next two frames: %s", frame, slot,
                            describe(data, valid, tag));
        return 0;
      end
      missing = "";
      for (int g = 0; g < distance; g++) begin
        // a racing write that landed before the merge's read leaves no good cell here
        if (group_either && next_index == 0) begin
          group_either = 0;
          either_outcome[slot] = 1;
          schedule[slot] = either_value[slot];
          open_group();
        end
        for (int i = next_index; i < group.size(); i++)
          if (mode[group[i].plane] != FLEX && missing == "")
            missing = $sformatf("frame %0d slot %0d: missing plane %0d sequence %0d, next beat %s",
                                frame, slot, group[i].plane, group[i].seq, describe(data, valid, tag));
        close_group(0);
        advance();
        open_group();
      end
      if (!take(data, valid, tag)) begin
        message = $sformatf("frame %0d slot %0d: beat out of order or dropped by the checks: %s", frame, slot,
                            describe(data, valid, tag));
        return 0;
      end
      if (missing != "") begin
        message = missing;
        return 0;
      end
      if (slot == 0)
        note_frame(now_ns);
      return 1;
    endfunction

    // Merge faults of one kind in the groups just ahead of the predictor.
    function int ahead_count(int plane, cell_fault_t kind, int groups);
      bit [127:0] words [4];
      longint     f;
      int         k;
      int         n;
      n = 0;
      f = frame;
      k = slot;
      for (int g = 0; g < groups; g++) begin
        k++;
        if (k == SLOTS) begin
          k = 0;
          f++;
        end
        if (tx[plane].holds(f) && counts_plane(plane)) begin
          tx[plane].delivered_cell(f, k, words);
          if (classify(words[0], k, taken[k] ? schedule[k][14:0] : {words[0][118:106], 2'b00}) == kind)
            n++;
        end
      end
      return n;
    endfunction
  endclass

endpackage
