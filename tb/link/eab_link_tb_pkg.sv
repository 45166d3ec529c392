// Link partition testbench model

package eab_link_tb_pkg;
  import eab_ref_pkg::*;

  localparam int FRAME_CELL_WORDS = 1024;

  typedef enum int {WORD_MARKER, WORD_CELL, WORD_IDLE, WORD_RAW} word_kind_t;
  typedef enum int {RX_HUNT, RX_VERIFY, RX_LOCKED} lock_state_t;

  // One frame word on the line
  typedef struct {
    bit [127:0] line;
    bit [127:0] data;
    word_kind_t kind;
    longint     due_edge;
    bit         paced;
  } tx_word_t;

  // One frame word after the lock stage, with its tags and events
  typedef struct {
    bit         valid;
    bit         deliver;
    bit         marker;
    bit         first;
    bit [127:0] word;
    bit [3:0]   events;
    longint     first_edge;
  } rx_item_t;

  function automatic bit [63:0] next_random(inout bit [63:0] state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(state);
  endfunction

  // transmitter, packing frame words into PCS words at a byte offset
  class link_tx;
    eab_scrambler scrambler;
    bit [63:0]    random_state;
    int           byte_offset;
    bit [127:0]   last_word;
    tx_word_t     queue [$];
    bit [15:0]    number;
    int           cell_position;
    longint       frame_fs;
    longint       next_marker_fs;
    int           hec_fault_per_mille;
    int           idle_cell_per_mille;
    int           idle_word_per_mille;
    int           idle_budget;

    function new(bit [63:0] seed, int offset);
      random_state = seed;
      scrambler = new(58'(mix64(seed ^ 64'h51)));
      byte_offset = offset;
      last_word = IDLE_WORD;
      number = 16'(mix64(seed ^ 64'h77));
      cell_position = 0;
      frame_fs = 0;
      next_marker_fs = 0;
      hec_fault_per_mille = 0;
      idle_cell_per_mille = 0;
      idle_word_per_mille = 0;
      idle_budget = 0;
    endfunction

    function bit [63:0] draw();
      return next_random(random_state);
    endfunction

    function void push_word(bit [127:0] line, bit [127:0] data, word_kind_t kind, longint due_edge = -1,
                            bit paced = 0);
      tx_word_t w;
      w.line = line;
      w.data = data;
      w.kind = kind;
      w.due_edge = due_edge;
      w.paced = paced;
      queue.push_back(w);
    endfunction

    // queue a marker, paced by the fabric frame rate or placed at an rx_clk edge
    function void push_marker(bit [15:0] value, bit good = 1, longint due_edge = -1, bit paced = 1);
      bit [127:0] word;
      word = marker_word(value);
      if (!good)
        word[47:32] = word[47:32] ^ 16'h0400;
      push_word(word, word, WORD_MARKER, due_edge, paced && due_edge < 0);
      cell_position = 0;
    endfunction

    function void push_idle(int count);
      for (int i = 0; i < count; i++)
        push_word(IDLE_WORD, IDLE_WORD, WORD_IDLE);
    endfunction

    // draw cell data, with a header in word 0 of each cell
    function bit [127:0] cell_data(bit hec_fault, bit idle_cell);
      bit [127:0] data;
      bit [23:0]  header;
      bit [7:0]   check;
      data = {draw(), draw()};
      if (cell_position % 4 == 0) begin
        header = idle_cell ? 24'h0 : {1'b1, data[126:104]};
        check = hec8(header);
        if (hec_fault) begin
          int flip;
          flip = 5 + int'(draw() % 18);
          header[flip] = !header[flip];
        end
        data[127:96] = {header, check};
      end
      return data;
    endfunction

    function void push_cell(bit hec_fault = 0, bit idle_cell = 0);
      bit [127:0] data;
      data = cell_data(hec_fault, idle_cell);
      push_word(scrambler.scramble(data), data, WORD_CELL);
      cell_position++;
    endfunction

    // queue a raw line word in a cell place, descrambled like any other
    function void push_raw(bit [127:0] line);
      eab_scrambler trial;
      trial = new(scrambler.history);
      push_word(line, trial.descramble(line), WORD_RAW);
      if (line != IDLE_WORD && line[127:64] != MARKER_PATTERN)
        void'(scrambler.descramble(line));
      cell_position++;
    endfunction

    // queue cell words with the run's faults, idle words within the frame's budget
    function void push_cells(int count);
      for (int i = 0; i < count; i++) begin
        if (idle_budget > 0 && int'(draw() % 1000) < idle_word_per_mille) begin
          push_idle(1);
          idle_budget--;
        end
        push_cell(int'(draw() % 1000) < hec_fault_per_mille, int'(draw() % 1000) < idle_cell_per_mille);
      end
    endfunction

    function void push_frame();
      idle_budget = 2;
      push_marker(number);
      number++;
      push_cells(FRAME_CELL_WORDS);
    endfunction

    function bit ready(longint now_fs, longint rx_edge);
      if (queue.size() == 0)
        return 0;
      if (queue[0].due_edge >= 0)
        return rx_edge >= queue[0].due_edge;
      return !queue[0].paced || now_fs >= next_marker_fs;
    endfunction

    // form the PCS word for the next edge; a late marker moves the frame schedule
    function bit [127:0] next_pcs(longint now_fs, longint rx_edge, output tx_word_t sent);
      bit [127:0] pcs;
      if (ready(now_fs, rx_edge)) begin
        sent = queue.pop_front();
        if (sent.kind == WORD_MARKER) begin
          if (sent.due_edge >= 0 || now_fs > next_marker_fs + frame_fs / 2)
            next_marker_fs = now_fs + frame_fs;
          else
            next_marker_fs = next_marker_fs + frame_fs;
        end
      end else begin
        sent.line = IDLE_WORD;
        sent.data = IDLE_WORD;
        sent.kind = WORD_IDLE;
        sent.due_edge = -1;
        sent.paced = 0;
      end
      if (byte_offset == 0)
        pcs = sent.line;
      else
        pcs = (sent.line >> (8 * byte_offset)) | (last_word << (128 - 8 * byte_offset));
      last_word = sent.line;
      return pcs;
    endfunction
  endclass

  // receiver of the link partition document, one frame word at a time
  class link_rx;
    lock_state_t  state;
    bit           locked;
    int           offset;
    int           distance;
    int           missed;
    bit [15:0]    frame_number;
    eab_scrambler descrambler;

    function new();
      descrambler = new();
      reset();
    endfunction

    function void reset();
      state = RX_HUNT;
      locked = 0;
      offset = 0;
      distance = 0;
      missed = 0;
    endfunction

    // take one window; match_held clears the marker search, as a reset does
    function rx_item_t step(bit [255:0] window, bit match_held);
      rx_item_t   item;
      bit         found;
      int         lowest;
      bit         at_offset;
      bit [127:0] word;
      bit [127:0] data;
      bit [57:0]  history;
      bit         idle;
      bit         check_good;

      item = '{default: 0};
      item.valid = 1;

      // find the lowest offset that holds the marker pattern
      found = 0;
      lowest = 0;
      if (!match_held)
        for (int o = 15; o >= 0; o--)
          if (window[255 - 8 * o -: 64] == MARKER_PATTERN) begin
            found = 1;
            lowest = o;
          end
      at_offset = found && lowest == offset;

      // classify and descramble the word at the offset
      word = window[255 - 8 * offset -: 128];
      idle = word == IDLE_WORD;
      check_good = word[47:32] == ~word[63:48];
      history = descrambler.history;
      data = descrambler.descramble(word);
      if (idle || at_offset)
        descrambler.history = history;

      case (state)
        RX_HUNT:
          if (found) begin
            state = RX_VERIFY;
            offset = lowest;
            distance = 1;
          end

        RX_VERIFY:
          if (at_offset && distance >= 1025 && distance <= 1029 && check_good) begin
            state = RX_LOCKED;
            locked = 1;
            distance = 0;
            missed = 0;
            frame_number = word[63:48];
            item.deliver = 1;
            item.marker = 1;
            item.word = word;
          end else if (at_offset)
            distance = 1;
          else if (distance == 1029)
            state = RX_HUNT;
          else
            distance++;

        default:
          if (idle)
            item.events[3] = 1;
          else if (distance < FRAME_CELL_WORDS) begin
            item.deliver = 1;
            item.first = distance % 4 == 0;
            item.word = data;
            item.events[0] = item.first && data[127] && hec8(data[127:104]) != data[103:96];
            distance++;
          end else if (at_offset) begin
            distance = 0;
            missed = 0;
            if (!check_good)
              frame_number++;
            else
              frame_number = word[63:48];
            item.deliver = 1;
            item.marker = 1;
            item.word = {word[127:64], frame_number, word[47:0]};
            item.events[1] = !check_good;
          end else if (missed == 3) begin
            state = RX_HUNT;
            locked = 0;
            item.events[1] = 1;
            item.events[2] = 1;
          end else begin
            distance = 0;
            missed++;
            frame_number++;
            item.deliver = 1;
            item.marker = 1;
            item.word = {word[127:64], frame_number, word[47:0]};
            item.events[1] = 1;
          end
      endcase
      return item;
    endfunction
  endclass

endpackage
