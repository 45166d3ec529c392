// Slot merge
module eab_merge (
    // gated merge clock and core reset
    input  wire          clk,
    input  wire          rst_n,

    // deskew read data, plane p in [256p+255:256p]
    input  wire [1023:0] read_data,

    // planes that are enabled and locked
    input  wire [3:0]    eligible,

    // read tag from release
    input  wire          tag_valid,
    input  wire          tag_entry,
    input  wire          tag_resync,
    input  wire [3:0]    tag_member,

    // schedule entry and write-back
    input  wire [31:0]   schedule_data,
    input  wire          schedule_resync,
    output wire          writeback_valid,
    output wire [31:0]   writeback_data,
    output wire          writeback_resync,

    // credits
    input  wire [5:0]    credit_count,

    // beat to the egress registers
    output wire          beat_valid,
    output wire [511:0]  beat_data,
    output wire [3:0]    beat_words,
    output wire [5:0]    beat_tag,

    // room and activity
    output wire [2:0]    merge_beats,
    output wire          slot_waiting,
    output wire          merge_busy,

    // dropped cells, per plane
    output wire [3:0]    hec_error_event,
    output wire [3:0]    source_error_event,
    output wire [3:0]    sequence_error_event
);

    wire         entry0_arrives;
    wire         entry1_arrives;
    wire         resync;

    // header fields of entry 0, per plane
    wire [3:0]   cell_valid;
    wire [3:0]   hec_ok;
    wire [3:0]   source_ok;
    wire [3:0]   schedule_in_range;
    wire [3:0]   base_ok;
    wire [3:0]   base_first;
    wire [3:0]   resync_in_range;
    wire [3:0]   in_range;
    wire [51:0]  base_next;
    wire [12:0]  resync_next;
    wire [12:0]  schedule_next;
    wire [7:0]   key_now;

    // check stage
    reg          check_valid;
    reg  [3:0]   check_member;
    reg  [3:0]   check_cell_valid;
    reg  [3:0]   check_hec_ok;
    reg  [3:0]   check_source_ok;
    reg  [3:0]   check_in_range;
    reg  [7:0]   key;
    reg          writeback_register;
    reg          writeback_base;
    reg  [31:0]  writeback_word;
    reg  [1023:0] staged_entry0;
    wire [3:0]   check_good;
    reg  [3:0]   hec_error;
    reg  [3:0]   source_error;
    reg  [3:0]   sequence_error;

    // next slot, waiting for its entry 1 and for the slot buffer
    reg          next_valid;
    reg  [3:0]   next_good;
    reg          entry1_live;
    wire         entry1_in_registers;
    wire [3:0]   next_good_now;
    wire         move;

    // slot buffer, one 512-bit cell per plane
    reg  [2047:0] slot_cells;
    reg  [7:0]   slot_key;
    reg  [3:0]   pending;
    wire [3:0]   winner;
    wire [3:0]   pending_left;
    wire         send;
    wire [511:0] winner_cell;

    assign entry0_arrives = tag_valid && !tag_entry;
    assign entry1_arrives = tag_valid && tag_entry;

    // Take E from the cells in the first frame after an alignment, and in
    // any later frame until the slot has had a good cell
    assign resync = tag_resync || schedule_resync;

    // Check each header as entry 0 arrives
    genvar plane;
    genvar other;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : g_check
            wire [31:0] header = read_data[256*plane+127:256*plane+96];
            wire [7:0]  hec;
            wire [3:0]  same_base;

            eab_hec u_hec (
                .header (header[31:8]),
                .hec    (hec)
            );

            assign cell_valid[plane]        = header[31];
            assign hec_ok[plane]            = hec == header[7:0];
            assign source_ok[plane]         = header[28:23] == schedule_data[21:16];
            assign schedule_in_range[plane] = header[22:10] == schedule_data[14:2];
            assign base_next[13*plane+12:13*plane] = header[22:10] + 13'd1;
            assign key_now[2*plane+1:2*plane] = header[9:8];

            // Compare sequence bases pairwise so that the resync check does
            // not wait for the HEC trees.
            for (other = 0; other < 4; other = other + 1) begin : g_pair
                assign same_base[other] = header[22:10]
                                       == read_data[256*other+118:256*other+106];
            end

            assign resync_in_range[plane] = (same_base & base_first) != 4'b0000;
        end
    endgenerate

    // Take the resync base from the lowest member with a good cell
    assign base_ok = tag_member & cell_valid & hec_ok & source_ok;

    assign base_first[0] = base_ok[0];
    assign base_first[1] = base_ok[1] && !base_ok[0];
    assign base_first[2] = base_ok[2] && base_ok[1:0] == 2'b00;
    assign base_first[3] = base_ok[3] && base_ok[2:0] == 3'b000;

    assign resync_next = ({13{base_first[0]}} & base_next[12:0])
                       | ({13{base_first[1]}} & base_next[25:13])
                       | ({13{base_first[2]}} & base_next[38:26])
                       | ({13{base_first[3]}} & base_next[51:39]);

    assign schedule_next = schedule_data[14:2] + 13'd1;
    assign in_range      = resync ? resync_in_range : schedule_in_range;

    // Register the checks and the write-back
    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid        <= 1'b0;
            writeback_register <= 1'b0;
            writeback_base     <= 1'b0;
        end else begin
            check_valid    <= entry0_arrives;
            writeback_base <= entry0_arrives && resync;
            if (!entry0_arrives)
                writeback_register <= 1'b0;
            else if (resync)
                writeback_register <= base_ok != 4'b0000;
            else
                writeback_register <= (tag_member & cell_valid) != 4'b0000;
        end
    end

    always @(posedge clk) begin
        if (entry0_arrives) begin
            check_member     <= tag_member;
            check_cell_valid <= cell_valid;
            check_hec_ok     <= hec_ok;
            check_source_ok  <= source_ok;
            check_in_range   <= in_range;
            key              <= key_now;
            staged_entry0    <= read_data;
            writeback_word   <= resync
                              ? {schedule_data[31:15], resync_next, 2'b00}
                              : {schedule_data[31:15], schedule_next, schedule_data[1:0]};
        end
    end

    assign writeback_valid  = writeback_register;
    assign writeback_data   = writeback_word;
    assign writeback_resync = writeback_base;

    // Sort out good cells and count the others
    assign check_good = check_member & check_cell_valid & check_hec_ok & check_source_ok & check_in_range;

    always @(posedge clk) begin
        if (!rst_n || !check_valid) begin
            hec_error      <= 4'b0000;
            source_error   <= 4'b0000;
            sequence_error <= 4'b0000;
        end else begin
            hec_error      <= check_member & check_cell_valid & ~check_hec_ok;
            source_error   <= check_member & check_cell_valid & check_hec_ok & ~check_source_ok;
            sequence_error <= check_member & check_cell_valid & check_hec_ok & check_source_ok
                            & ~check_in_range;
        end
    end

    // Track the next slot until it moves into the slot buffer
    assign entry1_in_registers = tag_valid ? tag_entry : entry1_live;
    assign next_good_now       = entry1_arrives ? (next_good & tag_member) : next_good;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry1_live <= 1'b0;
            next_valid  <= 1'b0;
        end else begin
            entry1_live <= entry1_in_registers;
            if (entry0_arrives)
                next_valid <= 1'b1;
            else if (move)
                next_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (check_valid)
            next_good <= check_good;
        else
            next_good <= next_good_now;
    end

    // Pick the pending cell with the lowest sequence, then the lowest plane
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : g_order
            wire [3:0] ahead;
            for (other = 0; other < 4; other = other + 1) begin : g_compare
                if (other < plane) begin : g_lower
                    assign ahead[other] = pending[other]
                                       && slot_key[2*other+1:2*other] <= slot_key[2*plane+1:2*plane];
                end else if (other > plane) begin : g_higher
                    assign ahead[other] = pending[other]
                                       && slot_key[2*other+1:2*other] < slot_key[2*plane+1:2*plane];
                end else begin : g_self
                    assign ahead[other] = 1'b0;
                end
            end
            assign winner[plane] = pending[plane] && ahead == 4'b0000;
        end
    endgenerate

    // Send while credits remain
    assign send         = pending != 4'b0000 && credit_count != 6'd0;
    assign pending_left = send ? (pending & ~winner) : pending;

    assign winner_cell = ({512{winner[0]}} & slot_cells[511:0])
                       | ({512{winner[1]}} & slot_cells[1023:512])
                       | ({512{winner[2]}} & slot_cells[1535:1024])
                       | ({512{winner[3]}} & slot_cells[2047:1536]);

    // Move the next slot in as the last cell leaves. Its entry 1 is still
    // in the deskew registers, because release reads the following entry 0
    // only when this move is certain to come first.
    assign move = next_valid && entry1_in_registers && pending_left == 4'b0000;

    always @(posedge clk) begin
        if (move) begin
            slot_cells <= {read_data[1023:768], staged_entry0[1023:768],
                           read_data[767:512],  staged_entry0[767:512],
                           read_data[511:256],  staged_entry0[511:256],
                           read_data[255:0],    staged_entry0[255:0]};
            slot_key   <= key;
        end
    end

    // Drop the cells of a plane as it leaves, even while they wait for credits
    always @(posedge clk) begin
        if (!rst_n)
            pending <= 4'b0000;
        else if (move)
            pending <= next_good_now & eligible;
        else
            pending <= pending_left & eligible;
    end

    assign beat_valid = send;
    assign beat_data  = winner_cell;
    assign beat_tag   = winner_cell[124:119];
    assign beat_words = {winner_cell[126:125] == 2'd3,
                         winner_cell[126:125] >= 2'd2,
                         winner_cell[126:125] >= 2'd1,
                         1'b1};

    assign merge_beats  = {2'b00, pending[0]} + {2'b00, pending[1]}
                        + {2'b00, pending[2]} + {2'b00, pending[3]};
    assign slot_waiting = next_valid;
    assign merge_busy   = check_valid || next_valid || pending != 4'b0000;

    assign hec_error_event      = hec_error;
    assign source_error_event   = source_error;
    assign sequence_error_event = sequence_error;

endmodule
