// Slot schedule
module eab_schedule (
    // ungated core clock and core reset
    input  wire        clk,
    input  wire        rst_n,

    // merge read, from release
    input  wire        schedule_read,
    input  wire [7:0]  schedule_slot,

    // merge write-back
    input  wire        writeback_valid,
    input  wire [31:0] writeback_data,
    input  wire        writeback_resync,

    // registered schedule entry to the merge
    output wire [31:0] schedule_data,
    output wire        schedule_resync,

    // configuration access, four-phase handshake
    input  wire        cfg_request,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_slot,
    input  wire [31:0] cfg_write_data,
    input  wire [3:0]  cfg_write_strobe,
    output wire        cfg_acknowledge,
    output wire [31:0] cfg_read_data
);

    reg         merge_read;
    reg  [7:0]  merge_slot;
    reg         read_delay;
    reg  [7:0]  pending_slot;
    reg  [3:0]  pending_strobe;
    reg  [31:0] pending_bytes;
    reg  [31:0] entry_register;
    reg         entry_resync;
    reg  [255:0] base_taken;

    reg         acknowledge;
    reg         access_busy;
    reg         access_merge;
    reg  [31:0] access_register;
    wire        full_write;
    wire        merge_busy_now;
    wire        access_start;
    wire        partial_write;
    wire        write_lands;
    wire        cfg_pending;
    wire        absorb_writeback;
    wire [31:0] writeback_word;
    wire [31:0] old_data;
    wire [31:0] merged_data;

    reg         sram_enable;
    reg         sram_write;
    reg  [7:0]  sram_address;
    reg  [31:0] sram_write_data;
    wire [31:0] sram_read_data;

    // Register the merge read beside the macro
    always @(posedge clk) begin
        if (schedule_read)
            merge_slot <= schedule_slot;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_read <= 1'b0;
            read_delay <= 1'b0;
        end else begin
            merge_read <= schedule_read;
            read_delay <= merge_read;
        end
    end

    // Find free cycles for a configuration access. A partial write reads
    // and writes in any two free cycles.
    // No access starts in a reset cycle, because its acknowledge would be
    // lost and the slave would answer SLVERR for a write that landed.
    assign full_write     = cfg_write && cfg_write_strobe == 4'b1111;
    assign merge_busy_now = merge_read || writeback_valid;
    assign access_start   = rst_n
                         && cfg_request
                         && !acknowledge
                         && !access_busy
                         && !access_merge
                         && !merge_busy_now;
    assign partial_write  = rst_n && access_merge && !merge_busy_now;
    assign write_lands    = (access_start && full_write) || partial_write;
    assign cfg_pending    = cfg_slot == pending_slot;

    // Track the slot between the merge read and its write-back
    always @(posedge clk) begin
        if (merge_read)
            pending_slot <= merge_slot;
    end

    // Keep the bytes that AXI writes to the pending slot after the merge's
    // read. The macro has no write mask and the write-back carries the
    // whole word that the merge read, so these bytes replace the read ones
    // to keep them from being undone.
    always @(posedge clk) begin
        if (!rst_n || merge_read)
            pending_strobe <= 4'b0000;
        else if (write_lands && cfg_pending)
            pending_strobe <= pending_strobe | cfg_write_strobe;
    end

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_pending
            always @(posedge clk) begin
                if (write_lands && cfg_pending && cfg_write_strobe[byte_index])
                    pending_bytes[8*byte_index+7:8*byte_index] <= cfg_write_data[8*byte_index+7:8*byte_index];
            end

            assign writeback_word[8*byte_index+7:8*byte_index] = pending_strobe[byte_index]
                                                                ? pending_bytes[8*byte_index+7:8*byte_index]
                                                                : writeback_data[8*byte_index+7:8*byte_index];
        end
    endgenerate

    // Merge the strobed bytes over the word read, straight from the macro
    // in the cycle after the read or from its copy later
    assign old_data = access_busy ? sram_read_data : access_register;

    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_byte
            assign merged_data[8*byte_index+7:8*byte_index] = cfg_write_strobe[byte_index]
                                                             ? cfg_write_data[8*byte_index+7:8*byte_index]
                                                             : old_data[8*byte_index+7:8*byte_index];
        end
    endgenerate

    // Step the configuration access
    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge  <= 1'b0;
            access_busy  <= 1'b0;
            access_merge <= 1'b0;
        end else if (access_start && full_write) begin
            acknowledge <= 1'b1;
        end else if (access_start) begin
            access_busy  <= 1'b1;
            access_merge <= cfg_write;
        end else if (partial_write) begin
            access_busy  <= 1'b0;
            access_merge <= 1'b0;
            acknowledge  <= 1'b1;
        end else if (access_busy) begin
            access_busy <= 1'b0;
            acknowledge <= !access_merge;
        end else if (!cfg_request) begin
            acknowledge <= 1'b0;
        end
    end

    // Take a write-back that lands between the two cycles of a partial
    // write to its slot as the word read, so that the write keeps E+4
    assign absorb_writeback = writeback_valid && access_merge && cfg_pending;

    always @(posedge clk) begin
        if (absorb_writeback)
            access_register <= writeback_word;
        else if (access_busy)
            access_register <= sram_read_data;
    end

    // Drive the macro, merge first
    always @(*) begin
        sram_enable     = 1'b0;
        sram_write      = 1'b0;
        sram_address    = cfg_slot;
        sram_write_data = cfg_write_data;
        if (merge_read) begin
            sram_enable  = 1'b1;
            sram_address = merge_slot;
        end else if (writeback_valid) begin
            sram_enable     = 1'b1;
            sram_write      = 1'b1;
            sram_address    = pending_slot;
            sram_write_data = writeback_word;
        end else if (partial_write) begin
            sram_enable     = 1'b1;
            sram_write      = 1'b1;
            sram_write_data = merged_data;
        end else if (access_start) begin
            sram_enable = 1'b1;
            sram_write  = full_write;
        end
    end

    eab_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Register the merge's entry once on its way east
    always @(posedge clk) begin
        if (read_delay) begin
            entry_register <= sram_read_data;
            entry_resync   <= !base_taken[pending_slot];
        end
    end

    // Note for each slot whether its E has been taken from the cells since
    // the last alignment. Every slot is checked in resync mode in the first
    // frame after an alignment, which rewrites its bit, so the bits need no
    // clear of their own.
    always @(posedge clk) begin
        if (writeback_resync)
            base_taken[pending_slot] <= writeback_valid;
    end

    assign schedule_data   = entry_register;
    assign schedule_resync = entry_resync;
    assign cfg_acknowledge = acknowledge;
    assign cfg_read_data   = access_register;

endmodule
