// Frame release
module eab_release (
    // ungated core clock and core reset
    input  wire        clk,
    input  wire        rst_n,

    // effective plane state
    input  wire [3:0]  plane_enable,
    input  wire [3:0]  plane_locked,

    // deskew marker records and fill, plane p in bit p or [16p+15:16p]
    input  wire [3:0]  marker_write,
    input  wire [3:0]  marker_written,
    input  wire [63:0] frame_number,
    input  wire [3:0]  entry_ready,
    input  wire [3:0]  overflow_event,

    // deskew commands
    output wire [3:0]  read_strobe,
    output wire [3:0]  deskew_clear,

    // schedule read of the slot being started
    output wire        schedule_read,
    output wire [7:0]  schedule_slot,

    // read tag, in the cycle the deskew read data is valid
    output wire        tag_valid,
    output wire        tag_entry,
    output wire        tag_resync,
    output wire [3:0]  tag_member,

    // merge room
    input  wire [2:0]  merge_beats,
    input  wire        slot_waiting,
    input  wire [5:0]  credit_count,

    // status
    output wire [3:0]  member,
    output wire        running,
    output wire        aligning,
    output wire        read_pending
);

    localparam [8:0] TIMER_LIMIT = 9'd337;

    // release state
    reg         run;
    reg  [3:0]  members;
    reg  [8:0]  entry_index;
    reg         resync;
    reg         boundary;

    // marker writes, seen one cycle after the macro write
    reg  [3:0]  marker_seen;
    reg  [3:0]  marker_since;

    // alignment
    reg         candidate_valid;
    reg  [15:0] candidate_frame;
    reg  [8:0]  align_timer;
    reg  [3:0]  counted;
    reg  [3:0]  excluded;
    reg  [15:0] unread_frame;
    reg         unread_valid;
    reg  [3:0]  behind;

    // join frame and its timer
    reg  [15:0] join_frame;
    reg         join_loaded;
    reg         join_active;
    reg  [8:0]  join_timer;
    reg  [3:0]  join_recorded;
    reg  [3:0]  join_in_window;
    reg  [3:0]  join_early;

    // boundary verdict, registered from the previous cycle
    reg         verdict_tried;
    reg         verdict_hold;
    reg         verdict_realign;
    reg  [3:0]  verdict_join;

    // read pipeline, stage k valid in cycle k after the decision
    reg  [3:0]  stage_valid;
    reg  [3:0]  stage_entry;
    reg  [3:0]  stage_resync;
    reg  [3:0]  stage1_member;
    reg  [3:0]  stage2_member;
    reg  [3:0]  stage3_member;
    reg  [3:0]  stage4_member;
    reg         slot_read;
    reg  [7:0]  slot_number;
    reg  [3:0]  clear_register;

    wire [3:0]  eligible;
    wire [3:0]  members_now;
    wire [3:0]  leaving;
    wire        member_overflow;
    wire        set_empty;
    wire [3:0]  is_candidate;
    wire [3:0]  is_join;
    wire [3:0]  is_armed;
    wire [3:0]  may_arm;
    wire [3:0]  arm_set;
    wire [3:0]  arm_first;
    wire [15:0] arm_frame;
    wire        arm;
    wire        align_expired;
    wire [3:0]  align_set;
    wire        start;
    wire        abandon;
    wire        join_known;
    wire        join_start;
    wire        join_open;
    wire        join_expired;
    wire [3:0]  early_write;
    wire [3:0]  lead_expired;
    wire [3:0]  early_late;
    wire        lead_closed;
    wire        window_closed;
    wire [3:0]  tried;
    wire [3:0]  waited;
    wire [3:0]  held;
    wire        members_recorded;
    wire        members_in_window;
    wire [3:0]  admitted;
    wire [3:0]  after_join;
    wire        few_members;
    wire        many_eligible;
    wire        at_join;
    wire        hold;
    wire        realign;
    wire        restart;
    wire [3:0]  joiners;
    wire [3:0]  read_members;
    wire        ready_all;
    wire        odd_entry;
    wire        slot_ahead;
    wire        room;
    wire        issue;
    wire        join_read;

    assign eligible        = plane_enable & plane_locked;
    assign members_now     = members & eligible;
    assign leaving         = members & ~eligible;
    assign member_overflow = run && (overflow_event & members) != 4'b0000;
    assign set_empty       = run && members_now == 4'b0000;

    // Register the marker writes. The frame number stays put until the
    // plane's next marker word, so it is still valid a cycle later.
    always @(posedge clk) begin
        if (!rst_n || restart)
            marker_seen <= 4'b0000;
        else
            marker_seen <= marker_write;
    end

    // Note which planes have written a marker while eligible. A plane that
    // is not read drops its record once 128 entries follow it, long before
    // the next frame, so the record alone cannot say whom to try.
    always @(posedge clk) begin
        if (!rst_n || restart)
            marker_since <= 4'b0000;
        else
            marker_since <= (marker_since | marker_seen) & eligible;
    end

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : g_plane
            wire [15:0] unread_distance;
            reg  [8:0]  lead_timer;

            assign is_candidate[plane] = frame_number[16*plane+15:16*plane] == candidate_frame;
            assign is_join[plane]      = frame_number[16*plane+15:16*plane] == join_frame;
            assign is_armed[plane]     = frame_number[16*plane+15:16*plane] == arm_frame;

            // Mark a frame among the 32 before the first unread frame. The
            // frame number is steady for some cycles before the marker
            // write, so the registered test is valid with marker_seen.
            assign unread_distance = frame_number[16*plane+15:16*plane] - unread_frame;

            always @(posedge clk) begin
                if (!rst_n)
                    behind[plane] <= 1'b0;
                else
                    behind[plane] <= unread_valid && unread_distance[15:5] == 11'h7FF;
            end

            // Time a marker write of the join frame made ahead of every member
            always @(posedge clk) begin
                if (!rst_n || restart || join_read || !join_known)
                    lead_timer <= 9'd0;
                else if (early_write[plane])
                    lead_timer <= 9'd1;
                else if (lead_timer != 9'd0 && lead_timer != TIMER_LIMIT)
                    lead_timer <= lead_timer + 9'd1;
            end

            assign lead_expired[plane] = lead_timer == TIMER_LIMIT;
        end
    endgenerate

    // Keep the first frame that the old set has not read. A new alignment
    // never takes a frame before it, so no frame leaves twice.
    always @(posedge clk) begin
        if (!rst_n || start) begin
            unread_valid <= 1'b0;
        end else if (restart && run) begin
            unread_valid <= 1'b1;
            unread_frame <= join_frame;
        end
    end

    // Arm the candidate at the first marker write by an eligible plane of a
    // frame not yet read, only from outside the old set after a realignment
    // for a larger set
    assign may_arm = ~excluded | {4{(eligible & ~excluded) == 4'b0000}};
    assign arm_set = marker_seen & eligible & may_arm & ~behind;
    assign arm     = !run && !candidate_valid && arm_set != 4'b0000;

    assign arm_first[0] = arm_set[0];
    assign arm_first[1] = arm_set[1] && !arm_set[0];
    assign arm_first[2] = arm_set[2] && arm_set[1:0] == 2'b00;
    assign arm_first[3] = arm_set[3] && arm_set[2:0] == 3'b000;

    assign arm_frame = ({16{arm_first[0]}} & frame_number[15:0])
                     | ({16{arm_first[1]}} & frame_number[31:16])
                     | ({16{arm_first[2]}} & frame_number[47:32])
                     | ({16{arm_first[3]}} & frame_number[63:48]);

    assign align_expired = align_timer == TIMER_LIMIT;

    // Only records made at or after the candidate write count
    always @(posedge clk) begin
        if (!rst_n || restart || run)
            counted <= 4'b0000;
        else if (arm)
            counted <= marker_seen & is_armed;
        else if (candidate_valid)
            counted <= (counted & ~marker_seen) | (marker_seen & is_candidate);
    end

    always @(posedge clk) begin
        if (!rst_n || restart || run)
            align_timer <= 9'd0;
        else if (arm)
            align_timer <= 9'd1;
        else if (candidate_valid && !align_expired)
            align_timer <= align_timer + 9'd1;
    end

    // Start on every non-empty alignment
    assign align_set = counted & eligible & marker_written;
    assign start     = !run
                    && candidate_valid
                    && align_set != 4'b0000
                    && ((eligible & ~align_set) == 4'b0000 || align_expired);
    assign abandon   = !run && candidate_valid && align_expired && align_set == 4'b0000;

    // Time the join frame from its first marker write by a member. Writes
    // of other frames never touch the timer.
    assign join_known   = run || join_loaded;
    assign join_start   = join_known && !join_active
                       && (marker_seen & members_now & is_join) != 4'b0000;
    assign join_expired = join_timer == TIMER_LIMIT;
    assign join_read    = issue && boundary;

    // A write ahead of every member stays in window only while every member
    // writes within the limit after it. Once the members are all in, the
    // earliest such write also closes the window for later writes.
    assign early_write   = marker_seen & is_join & {4{join_known && !join_active && !join_start}};
    assign early_late    = join_early & lead_expired & {4{!members_recorded}};
    assign lead_closed   = (join_early & lead_expired) != 4'b0000 && members_recorded;
    assign window_closed = join_expired || lead_closed;
    assign join_open     = (join_start || join_active) && !window_closed;

    always @(posedge clk) begin
        if (!rst_n || restart || join_read || !join_known) begin
            join_active <= 1'b0;
            join_timer  <= 9'd0;
        end else if (join_start) begin
            join_active <= 1'b1;
            join_timer  <= 9'd1;
        end else if (join_active && !join_expired) begin
            join_timer <= join_timer + 9'd1;
        end
    end

    // Keep each plane's latest record against the join frame
    always @(posedge clk) begin
        if (!rst_n || restart || join_read || !join_known) begin
            join_recorded  <= 4'b0000;
            join_in_window <= 4'b0000;
            join_early     <= 4'b0000;
        end else begin
            join_recorded  <= (join_recorded & ~marker_seen) | (marker_seen & is_join);
            join_in_window <= (join_in_window & ~marker_seen & ~early_late)
                            | (marker_seen & is_join & {4{join_open}}) | early_write;
            join_early     <= (join_early & ~marker_seen & ~early_late) | early_write;
        end
    end

    // Judge the next join frame a cycle ahead of its read. Wait only for a
    // tried plane that has not written the join frame yet.
    assign tried             = eligible & ~members & marker_since;
    assign waited            = tried & ~join_recorded;
    assign held              = tried & join_in_window & marker_written;
    assign members_recorded  = (members_now & ~join_recorded) == 4'b0000;
    assign members_in_window = (members_now & ~join_in_window) == 4'b0000;
    assign admitted          = members_in_window ? held : 4'b0000;
    assign after_join        = members_now | admitted;

    assign few_members   = (after_join & (after_join - 4'd1)) == 4'b0000;
    assign many_eligible = (eligible[0] && eligible[1] && (eligible[2] || eligible[3]))
                        || (eligible[2] && eligible[3] && (eligible[0] || eligible[1]));

    always @(posedge clk) begin
        if (!rst_n) begin
            verdict_tried   <= 1'b0;
            verdict_hold    <= 1'b0;
            verdict_realign <= 1'b0;
            verdict_join    <= 4'b0000;
        end else begin
            verdict_tried   <= tried != 4'b0000;
            verdict_hold    <= !members_recorded || (waited != 4'b0000 && !window_closed);
            verdict_realign <= (tried & ~admitted) != 4'b0000 && few_members && many_eligible;
            verdict_join    <= admitted;
        end
    end

    assign at_join = run && boundary && verdict_tried;
    assign hold    = at_join && verdict_hold;
    assign realign = at_join && !verdict_hold && verdict_realign;
    assign restart = member_overflow || set_empty || realign || abandon;
    assign joiners = at_join ? (verdict_join & eligible & marker_written) : 4'b0000;

    // Decide the next read
    assign read_members = members_now | joiners;
    assign ready_all    = (read_members & ~entry_ready) == 4'b0000;
    assign odd_entry    = entry_index[0];

    // An entry 0 read reaches the deskew registers four cycles later, over
    // the previous slot's entry 1, which the merge must have moved into its
    // slot buffer by then.
    // That needs the slot in the buffer sent within four cycles, so its
    // beats must already be covered by credits.
    assign slot_ahead = (stage_valid & ~stage_entry) != 4'b0000 || slot_waiting;
    assign room       = !slot_ahead || credit_count >= {3'b000, merge_beats};

    assign issue = run
                && !stage_valid[0]
                && !hold
                && !restart
                && ready_all
                && (odd_entry || room);

    // Step the release state
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            run             <= 1'b0;
            members         <= 4'b0000;
            candidate_valid <= 1'b0;
            boundary        <= 1'b0;
        end else if (run) begin
            members <= issue ? read_members : members_now;
            if (issue) begin
                entry_index <= entry_index + 9'd1;
                boundary    <= entry_index == 9'd511;
                if (entry_index == 9'd511)
                    resync <= 1'b0;
            end
        end else if (start) begin
            run         <= 1'b1;
            members     <= align_set;
            entry_index <= 9'd0;
            resync      <= 1'b1;
            boundary    <= 1'b0;
        end else if (arm) begin
            candidate_valid <= 1'b1;
            candidate_frame <= arm_frame;
        end
    end

    // Step the join frame at each read of its first entry. While release
    // aligns, load it from the registered candidate, a cycle after the arm,
    // to keep the incrementer off the arm path.
    always @(posedge clk) begin
        if (!run)
            join_frame <= candidate_frame + 16'd1;
        else if (join_read)
            join_frame <= join_frame + 16'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || restart)
            join_loaded <= 1'b0;
        else
            join_loaded <= candidate_valid;
    end

    // Remember the set that gave way to a larger one until the next start
    always @(posedge clk) begin
        if (!rst_n || start)
            excluded <= 4'b0000;
        else if (restart)
            excluded <= realign ? after_join : 4'b0000;
    end

    // Register the read, and drop planes that leave while it is in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid   <= 4'b0000;
            stage1_member <= 4'b0000;
            stage2_member <= 4'b0000;
            stage3_member <= 4'b0000;
            stage4_member <= 4'b0000;
            slot_read     <= 1'b0;
        end else begin
            stage_valid   <= {stage_valid[2:0], issue};
            stage1_member <= issue ? read_members : 4'b0000;
            stage2_member <= stage1_member & eligible & {4{!member_overflow}};
            stage3_member <= stage2_member & eligible & {4{!member_overflow}};
            stage4_member <= stage3_member & eligible & {4{!member_overflow}};
            slot_read     <= issue && !odd_entry;
        end
    end

    always @(posedge clk) begin
        stage_entry  <= {stage_entry[2:0], odd_entry};
        stage_resync <= {stage_resync[2:0], resync};
        if (issue && !odd_entry)
            slot_number <= entry_index[8:1];
    end

    // Clear the buffer of a plane that leaves, and every plane's buffer as
    // alignment starts
    always @(posedge clk) begin
        if (!rst_n || restart)
            clear_register <= 4'b1111;
        else
            clear_register <= leaving;
    end

    assign read_strobe   = stage1_member;
    assign deskew_clear  = clear_register;
    assign schedule_read = slot_read;
    assign schedule_slot = slot_number;
    assign tag_valid     = stage_valid[3];
    assign tag_entry     = stage_entry[3];
    assign tag_resync    = stage_resync[3];
    assign tag_member    = stage4_member;
    assign member        = members;
    assign running       = run;
    assign aligning      = !run && eligible != 4'b0000;
    assign read_pending  = stage_valid != 4'b0000;

endmodule
