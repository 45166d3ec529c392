// Kalamazoo-EAB top level
module eab_top (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         rx_clk0,
    input  wire         rx_clk1,
    input  wire         rx_clk2,
    input  wire         rx_clk3,
    input  wire         rx0_rst_n,
    input  wire         rx1_rst_n,
    input  wire         rx2_rst_n,
    input  wire         rx3_rst_n,
    input  wire [127:0] rx0_data,
    input  wire [127:0] rx1_data,
    input  wire [127:0] rx2_data,
    input  wire [127:0] rx3_data,
    output wire [511:0] eg_data,
    output wire [3:0]   eg_valid,
    output wire [5:0]   eg_tag,
    input  wire         eg_credit,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    input  wire         s_axi_aresetn,
    output wire         clk_cfg_out,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    // The top's own chains (scan_in[15:8]) are connected when the flow stitches them
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    wire         clk_free;
    wire         clk_cfg;
    wire [3:0]   clk_link;
    wire [3:0]   clk_deskew;
    wire         clk_merge;
    wire         core_rst_n;
    wire         cfg_rst_n;

    wire [3:0]   plane_clock_on;
    wire [3:0]   plane_request;
    wire [3:0]   plane_enable;
    wire [3:0]   plane_hold;
    wire [3:0]   plane_locked;
    wire [3:0]   plane_eligible;
    wire [3:0]   link_rst_n;

    wire [3:0]   rx_clk;
    wire [3:0]   rx_rst_n;
    wire [511:0] rx_data;
    wire [511:0] lnk_data;
    wire [3:0]   lnk_valid;
    wire [3:0]   lnk_marker;
    wire [3:0]   lnk_first;
    wire [3:0]   lnk_locked;
    wire [15:0]  lnk_event;

    wire [3:0]   marker_write;
    wire [3:0]   marker_written;
    wire [63:0]  frame_number;
    wire [3:0]   entry_ready;
    wire [3:0]   overflow_event;
    wire [3:0]   read_strobe;
    wire [3:0]   deskew_clear;
    wire [1023:0] read_data;

    wire         schedule_read;
    wire [7:0]   schedule_slot;
    wire [31:0]  schedule_data;
    wire         schedule_resync;
    wire         writeback_valid;
    wire [31:0]  writeback_data;
    wire         writeback_resync;
    wire         tag_valid;
    wire         tag_entry;
    wire         tag_resync;
    wire [3:0]   tag_member;
    wire [2:0]   merge_beats;
    wire         slot_waiting;
    wire         merge_busy;
    wire         read_pending;
    wire [3:0]   member;
    wire         running;
    wire         aligning;
    wire [5:0]   credit_count;

    wire         beat_valid;
    wire [511:0] beat_data;
    wire [3:0]   beat_words;
    wire [5:0]   beat_tag;
    wire [3:0]   hec_error_event;
    wire [3:0]   source_error_event;
    wire [3:0]   sequence_error_event;

    wire         core_ready;
    wire         access_request;
    wire         access_write;
    wire [9:0]   access_address;
    wire [31:0]  access_write_data;
    wire [3:0]   access_write_strobe;
    wire         access_acknowledge;
    wire [31:0]  access_read_data;

    wire         cfg_request;
    wire         cfg_write;
    wire [7:0]   cfg_slot;
    wire [31:0]  cfg_write_data;
    wire [3:0]   cfg_write_strobe;
    wire         cfg_acknowledge;
    wire [31:0]  cfg_read_data;

    // Gather the plane ports
    assign rx_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
    assign rx_data  = {rx3_data, rx2_data, rx1_data, rx0_data};

    // Make the clocks and resets
    eab_clocks u_clocks (
        .clk_core       (clk_core),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .rst_core_n     (rst_core_n),
        .s_axi_aresetn  (s_axi_aresetn),
        .plane_clock_on (plane_clock_on),
        .read_pending   (read_pending),
        .merge_busy     (merge_busy),
        .clk_free       (clk_free),
        .clk_cfg        (clk_cfg),
        .clk_cfg_out    (clk_cfg_out),
        .clk_link       (clk_link),
        .clk_deskew     (clk_deskew),
        .clk_merge      (clk_merge),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n)
    );

    // Sequence the planes
    eab_planes u_planes (
        .clk            (clk_free),
        .core_rst_n     (core_rst_n),
        .enable_request (plane_request),
        .lnk_locked     (lnk_locked),
        .lnk_valid      (lnk_valid),
        .plane_clock_on (plane_clock_on),
        .plane_enable   (plane_enable),
        .plane_hold     (plane_hold),
        .plane_locked   (plane_locked),
        .link_rst_n     (link_rst_n)
    );

    // Take the planes that release may read
    assign plane_eligible = plane_enable & plane_locked;

    // Gate the partition scan clocks
    // Each partition takes its scan clock from its own clk_core branch. In
    // shift the root mux puts scan_clk on that branch, so both clock pins of
    // a partition see one arrival. The gate holds the pin low in functional
    // mode.
    wire [3:0] link_scan_clk;

    eab_scan_gate u_scan_gate0 (.clk_in (clk_link[0]), .test_mode (test_mode), .clk_out (link_scan_clk[0]));
    eab_scan_gate u_scan_gate1 (.clk_in (clk_link[1]), .test_mode (test_mode), .clk_out (link_scan_clk[1]));
    eab_scan_gate u_scan_gate2 (.clk_in (clk_link[2]), .test_mode (test_mode), .clk_out (link_scan_clk[2]));
    eab_scan_gate u_scan_gate3 (.clk_in (clk_link[3]), .test_mode (test_mode), .clk_out (link_scan_clk[3]));

    // Receive the plane links
    eab_link u_link0 (
        .rx_clk     (rx_clk[0]),
        .rx_rst_n   (rx_rst_n[0]),
        .rx_data    (rx_data[127:0]),
        .clk_core   (clk_link[0]),
        .core_rst_n (link_rst_n[0]),
        .lnk_data   (lnk_data[127:0]),
        .lnk_valid  (lnk_valid[0]),
        .lnk_marker (lnk_marker[0]),
        .lnk_first  (lnk_first[0]),
        .lnk_locked (lnk_locked[0]),
        .lnk_event  (lnk_event[3:0]),
        .scan_clk   (link_scan_clk[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    eab_link u_link1 (
        .rx_clk     (rx_clk[1]),
        .rx_rst_n   (rx_rst_n[1]),
        .rx_data    (rx_data[255:128]),
        .clk_core   (clk_link[1]),
        .core_rst_n (link_rst_n[1]),
        .lnk_data   (lnk_data[255:128]),
        .lnk_valid  (lnk_valid[1]),
        .lnk_marker (lnk_marker[1]),
        .lnk_first  (lnk_first[1]),
        .lnk_locked (lnk_locked[1]),
        .lnk_event  (lnk_event[7:4]),
        .scan_clk   (link_scan_clk[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    eab_link u_link2 (
        .rx_clk     (rx_clk[2]),
        .rx_rst_n   (rx_rst_n[2]),
        .rx_data    (rx_data[383:256]),
        .clk_core   (clk_link[2]),
        .core_rst_n (link_rst_n[2]),
        .lnk_data   (lnk_data[383:256]),
        .lnk_valid  (lnk_valid[2]),
        .lnk_marker (lnk_marker[2]),
        .lnk_first  (lnk_first[2]),
        .lnk_locked (lnk_locked[2]),
        .lnk_event  (lnk_event[11:8]),
        .scan_clk   (link_scan_clk[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    eab_link u_link3 (
        .rx_clk     (rx_clk[3]),
        .rx_rst_n   (rx_rst_n[3]),
        .rx_data    (rx_data[511:384]),
        .clk_core   (clk_link[3]),
        .core_rst_n (link_rst_n[3]),
        .lnk_data   (lnk_data[511:384]),
        .lnk_valid  (lnk_valid[3]),
        .lnk_marker (lnk_marker[3]),
        .lnk_first  (lnk_first[3]),
        .lnk_locked (lnk_locked[3]),
        .lnk_event  (lnk_event[15:12]),
        .scan_clk   (link_scan_clk[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

    // Leave the top's chain outputs to the scan stitch
    assign scan_out[15:8] = 8'd0;

    // Deskew each plane
    eab_deskew u_deskew0 (
        .clk            (clk_deskew[0]),
        .rst_n          (core_rst_n),
        .hold           (plane_hold[0]),
        .lnk_data       (lnk_data[127:0]),
        .lnk_valid      (lnk_valid[0]),
        .lnk_marker     (lnk_marker[0]),
        .lnk_first      (lnk_first[0]),
        .read_strobe    (read_strobe[0]),
        .clear          (deskew_clear[0]),
        .member         (member[0]),
        .marker_write   (marker_write[0]),
        .marker_written (marker_written[0]),
        .frame_number   (frame_number[15:0]),
        .entry_ready    (entry_ready[0]),
        .overflow_event (overflow_event[0]),
        .read_data      (read_data[255:0])
    );

    eab_deskew u_deskew1 (
        .clk            (clk_deskew[1]),
        .rst_n          (core_rst_n),
        .hold           (plane_hold[1]),
        .lnk_data       (lnk_data[255:128]),
        .lnk_valid      (lnk_valid[1]),
        .lnk_marker     (lnk_marker[1]),
        .lnk_first      (lnk_first[1]),
        .read_strobe    (read_strobe[1]),
        .clear          (deskew_clear[1]),
        .member         (member[1]),
        .marker_write   (marker_write[1]),
        .marker_written (marker_written[1]),
        .frame_number   (frame_number[31:16]),
        .entry_ready    (entry_ready[1]),
        .overflow_event (overflow_event[1]),
        .read_data      (read_data[511:256])
    );

    eab_deskew u_deskew2 (
        .clk            (clk_deskew[2]),
        .rst_n          (core_rst_n),
        .hold           (plane_hold[2]),
        .lnk_data       (lnk_data[383:256]),
        .lnk_valid      (lnk_valid[2]),
        .lnk_marker     (lnk_marker[2]),
        .lnk_first      (lnk_first[2]),
        .read_strobe    (read_strobe[2]),
        .clear          (deskew_clear[2]),
        .member         (member[2]),
        .marker_write   (marker_write[2]),
        .marker_written (marker_written[2]),
        .frame_number   (frame_number[47:32]),
        .entry_ready    (entry_ready[2]),
        .overflow_event (overflow_event[2]),
        .read_data      (read_data[767:512])
    );

    eab_deskew u_deskew3 (
        .clk            (clk_deskew[3]),
        .rst_n          (core_rst_n),
        .hold           (plane_hold[3]),
        .lnk_data       (lnk_data[511:384]),
        .lnk_valid      (lnk_valid[3]),
        .lnk_marker     (lnk_marker[3]),
        .lnk_first      (lnk_first[3]),
        .read_strobe    (read_strobe[3]),
        .clear          (deskew_clear[3]),
        .member         (member[3]),
        .marker_write   (marker_write[3]),
        .marker_written (marker_written[3]),
        .frame_number   (frame_number[63:48]),
        .entry_ready    (entry_ready[3]),
        .overflow_event (overflow_event[3]),
        .read_data      (read_data[1023:768])
    );

    // Release the frames
    eab_release u_release (
        .clk            (clk_free),
        .rst_n          (core_rst_n),
        .plane_enable   (plane_enable),
        .plane_locked   (plane_locked),
        .marker_write   (marker_write),
        .marker_written (marker_written),
        .frame_number   (frame_number),
        .entry_ready    (entry_ready),
        .overflow_event (overflow_event),
        .read_strobe    (read_strobe),
        .deskew_clear   (deskew_clear),
        .schedule_read  (schedule_read),
        .schedule_slot  (schedule_slot),
        .tag_valid      (tag_valid),
        .tag_entry      (tag_entry),
        .tag_resync     (tag_resync),
        .tag_member     (tag_member),
        .merge_beats    (merge_beats),
        .slot_waiting   (slot_waiting),
        .credit_count   (credit_count),
        .member         (member),
        .running        (running),
        .aligning       (aligning),
        .read_pending   (read_pending)
    );

    // Hold the slot schedule
    eab_schedule u_schedule (
        .clk              (clk_free),
        .rst_n            (core_rst_n),
        .schedule_read    (schedule_read),
        .schedule_slot    (schedule_slot),
        .writeback_valid  (writeback_valid),
        .writeback_data   (writeback_data),
        .writeback_resync (writeback_resync),
        .schedule_data    (schedule_data),
        .schedule_resync  (schedule_resync),
        .cfg_request      (cfg_request),
        .cfg_write        (cfg_write),
        .cfg_slot         (cfg_slot),
        .cfg_write_data   (cfg_write_data),
        .cfg_write_strobe (cfg_write_strobe),
        .cfg_acknowledge  (cfg_acknowledge),
        .cfg_read_data    (cfg_read_data)
    );

    // Merge the cells
    eab_merge u_merge (
        .clk                  (clk_merge),
        .rst_n                (core_rst_n),
        .read_data            (read_data),
        .eligible             (plane_eligible),
        .tag_valid            (tag_valid),
        .tag_entry            (tag_entry),
        .tag_resync           (tag_resync),
        .tag_member           (tag_member),
        .schedule_data        (schedule_data),
        .schedule_resync      (schedule_resync),
        .writeback_valid      (writeback_valid),
        .writeback_data       (writeback_data),
        .writeback_resync     (writeback_resync),
        .credit_count         (credit_count),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .beat_words           (beat_words),
        .beat_tag             (beat_tag),
        .merge_beats          (merge_beats),
        .slot_waiting         (slot_waiting),
        .merge_busy           (merge_busy),
        .hec_error_event      (hec_error_event),
        .source_error_event   (source_error_event),
        .sequence_error_event (sequence_error_event)
    );

    // Drive the egress port
    eab_egress u_egress (
        .clk_free     (clk_free),
        .clk_merge    (clk_merge),
        .rst_n        (core_rst_n),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_words   (beat_words),
        .beat_tag     (beat_tag),
        .eg_data      (eg_data),
        .eg_valid     (eg_valid),
        .eg_tag       (eg_tag),
        .eg_credit    (eg_credit),
        .credit_count (credit_count)
    );

    // Serve the AXI4-Lite port
    eab_axi u_axi (
        .clk                 (clk_cfg),
        .cfg_rst_n           (cfg_rst_n),
        .core_ready          (core_ready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .access_request      (access_request),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_write_strobe (access_write_strobe),
        .access_acknowledge  (access_acknowledge),
        .access_read_data    (access_read_data)
    );

    // Keep the registers and counters
    eab_regs u_regs (
        .clk                  (clk_free),
        .core_rst_n           (core_rst_n),
        .core_ready           (core_ready),
        .access_request       (access_request),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_write_strobe  (access_write_strobe),
        .access_acknowledge   (access_acknowledge),
        .access_read_data     (access_read_data),
        .plane_request        (plane_request),
        .plane_locked         (plane_locked),
        .member               (member),
        .running              (running),
        .aligning             (aligning),
        .credit_count         (credit_count),
        .link_event           (lnk_event),
        .overflow_event       (overflow_event),
        .hec_error_event      (hec_error_event),
        .source_error_event   (source_error_event),
        .sequence_error_event (sequence_error_event),
        .cfg_request          (cfg_request),
        .cfg_write            (cfg_write),
        .cfg_slot             (cfg_slot),
        .cfg_write_data       (cfg_write_data),
        .cfg_write_strobe     (cfg_write_strobe),
        .cfg_acknowledge      (cfg_acknowledge),
        .cfg_read_data        (cfg_read_data)
    );

endmodule
