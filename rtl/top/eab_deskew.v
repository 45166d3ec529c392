// Plane deskew buffer
module eab_deskew (
    // gated plane clock and core reset
    input  wire         clk,
    input  wire         rst_n,

    // plane being disabled or re-enabled
    input  wire         hold,

    // link words, registered at the partition pins
    input  wire [127:0] lnk_data,
    input  wire         lnk_valid,
    input  wire         lnk_marker,
    input  wire         lnk_first,

    // commands and release set membership from release
    input  wire         read_strobe,
    input  wire         clear,
    input  wire         member,

    // marker record and fill state to release
    output wire         marker_write,
    output wire         marker_written,
    output wire [15:0]  frame_number,
    output wire         entry_ready,

    // dropped entry, to release and the OVERFLOW counter
    output wire         overflow_event,

    // registered read data to the merge
    output wire [255:0] read_data
);

    wire         flush;

    reg  [127:0] in_data;
    reg          in_valid;
    reg          in_marker;
    reg          in_first;

    reg  [1:0]   word_index;
    reg  [127:0] half_data;
    reg          half_valid;
    reg          marker_pending;
    wire         cell_word;
    wire [1:0]   word_index_next;
    wire         entry_done;

    reg  [255:0] stage0_data;
    reg  [255:0] stage1_data;
    reg  [1:0]   stage_valid;
    reg  [1:0]   stage_marker;
    reg          stage_head;
    reg          stage_tail;
    wire         head_valid;
    wire         head_marker;
    wire [255:0] head_data;

    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg          reading;
    wire         read_started;
    reg          record_valid;
    reg  [15:0]  frame;
    wire         wrapped;
    wire         full;
    wire         drop;
    wire         write_now;
    reg          overflow;

    reg          read_command;
    reg  [6:0]   read_address;
    reg          read_returning;
    reg  [255:0] read_register;
    wire [255:0] bank_data;
    wire         bank_enable;
    wire [6:0]   bank_address;

    assign flush = !rst_n || hold;

    // Register the link words at the channel
    always @(posedge clk) begin
        in_data <= lnk_data;
        if (flush) begin
            in_valid  <= 1'b0;
            in_marker <= 1'b0;
            in_first  <= 1'b0;
        end else begin
            in_valid  <= lnk_valid;
            in_marker <= lnk_marker;
            in_first  <= lnk_first;
        end
    end

    // Pair words 0 and 1, 2 and 3 of each cell
    assign cell_word       = in_valid && !in_marker;
    assign word_index_next = in_first ? 2'd0 : word_index + 2'd1;
    assign entry_done      = cell_word && word_index_next[0] && half_valid;

    always @(posedge clk) begin
        if (cell_word && !word_index_next[0])
            half_data <= in_data;
    end

    // Drop a half entry at a marker and flag the next entry
    always @(posedge clk) begin
        if (flush) begin
            word_index     <= 2'd0;
            half_valid     <= 1'b0;
            marker_pending <= 1'b0;
        end else if (in_valid && in_marker) begin
            half_valid     <= 1'b0;
            marker_pending <= 1'b1;
        end else if (cell_word) begin
            word_index <= word_index_next;
            half_valid <= !word_index_next[0];
            if (entry_done)
                marker_pending <= 1'b0;
        end
    end

    // Stage completed entries
    assign head_valid  = stage_head ? stage_valid[1] : stage_valid[0];
    assign head_marker = stage_head ? stage_marker[1] : stage_marker[0];
    assign head_data   = stage_head ? stage1_data : stage0_data;

    always @(posedge clk) begin
        if (entry_done && !stage_tail)
            stage0_data <= {in_data, half_data};
        if (entry_done && stage_tail)
            stage1_data <= {in_data, half_data};
    end

    always @(posedge clk) begin
        if (flush) begin
            stage_valid  <= 2'b00;
            stage_marker <= 2'b00;
            stage_head   <= 1'b0;
            stage_tail   <= 1'b0;
        end else begin
            if (head_valid && (write_now || drop)) begin
                stage_valid[stage_head] <= 1'b0;
                stage_head              <= !stage_head;
            end
            if (entry_done) begin
                stage_valid[stage_tail]  <= 1'b1;
                stage_marker[stage_tail] <= marker_pending;
                stage_tail               <= !stage_tail;
            end
        end
    end

    // Write the head entry unless a read holds the port. A member counts as
    // read from the start of release, so it overflows rather than drop its
    // record while release holds its first read.
    assign read_started = reading || member;

    assign wrapped   = write_pointer[6:0] == read_pointer[6:0]
                    && write_pointer[7] != read_pointer[7];
    assign full      = read_started && wrapped;
    assign drop      = head_valid && full;
    assign write_now = head_valid && !full && !read_command;

    assign marker_write = write_now && head_marker;

    always @(posedge clk) begin
        if (flush)
            write_pointer <= 8'd0;
        else if (write_now)
            write_pointer <= write_pointer + 8'd1;
    end

    // Keep the frame number and the marker record
    always @(posedge clk) begin
        if (in_valid && in_marker)
            frame <= in_data[63:48];
    end

    always @(posedge clk) begin
        if (flush)
            record_valid <= 1'b0;
        else if (marker_write)
            record_valid <= 1'b1;
        else if (clear || (wrapped && !read_started))
            record_valid <= 1'b0;
    end

    // Advance the read pointer, or hold it at the record until the first read
    always @(posedge clk) begin
        if (flush) begin
            read_pointer <= 8'd0;
            reading      <= 1'b0;
        end else if (clear) begin
            read_pointer <= write_pointer;
            reading      <= 1'b0;
        end else if (read_strobe) begin
            read_pointer <= read_pointer + 8'd1;
            reading      <= 1'b1;
        end else if (marker_write && !read_started) begin
            read_pointer <= write_pointer;
        end
    end

    always @(posedge clk) begin
        if (flush)
            overflow <= 1'b0;
        else
            overflow <= drop;
    end

    // A plane outside the release set loses its record once 128 entries
    // follow it, because the next write overwrites the frame's first entry.
    assign marker_written = record_valid && !(wrapped && !read_started);
    assign frame_number   = frame;
    assign entry_ready    = (read_pointer != write_pointer) || write_now;
    assign overflow_event = overflow;

    // Register the read command beside the macros
    always @(posedge clk) begin
        if (read_strobe)
            read_address <= read_pointer[6:0];
    end

    always @(posedge clk) begin
        if (flush) begin
            read_command   <= 1'b0;
            read_returning <= 1'b0;
        end else begin
            read_command   <= read_strobe;
            read_returning <= read_command;
        end
    end

    // Drive the four banks
    assign bank_enable  = read_command || write_now;
    assign bank_address = read_command ? read_address : write_pointer[6:0];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            eab_sram_128x64 u_sram (
                .clk        (clk),
                .enable     (bank_enable),
                .write      (write_now),
                .address    (bank_address),
                .write_data (head_data[64*bank+63:64*bank]),
                .read_data  (bank_data[64*bank+63:64*bank])
            );
        end
    endgenerate

    // Hold the read data until the next read returns
    always @(posedge clk) begin
        if (read_returning)
            read_register <= bank_data;
    end

    assign read_data = read_register;

endmodule
