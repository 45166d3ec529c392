// Reset check bench for eab_link
`timescale 1ps/1ps
module reset_x_link_tb;

    localparam CORE_HALF = 444;
    localparam RX_HALF = 602;

    // Reset lengths in clk_core cycles
    // core_rst_n needs 32 cycles and rx_rst_n 16 rx_clk cycles (22), so
    // both have acted by cycle 33 and are still asserted until cycle 48.
    localparam CHECK_FROM = 33;
    localparam RELEASE_AT = 48;
    localparam CHECK_CYCLES = 400;

    reg clk_core = 1'b0;
    reg rx_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg rx_rst_n = 1'b0;

    wire [127:0] lnk_data;
    wire         lnk_valid;
    wire         lnk_marker;
    wire         lnk_first;
    wire         lnk_locked;
    wire [3:0]   lnk_event;
    wire [1:0]   scan_out;

    eab_link dut (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_rst_n),
        .rx_data    (128'd0),
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .lnk_data   (lnk_data),
        .lnk_valid  (lnk_valid),
        .lnk_marker (lnk_marker),
        .lnk_first  (lnk_first),
        .lnk_locked (lnk_locked),
        .lnk_event  (lnk_event),
        .scan_clk   (1'b0),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .test_mode  (1'b0),
        .scan_out   (scan_out)
    );

    always #CORE_HALF clk_core = ~clk_core;
    always #RX_HALF rx_clk = ~rx_clk;

    integer cycle = 0;
    integer unknown = 0;
    integer samples = 0;

    // Release the resets and sample the control outputs
    always @(negedge clk_core) begin
        cycle = cycle + 1;
        if (cycle == RELEASE_AT) begin
            core_rst_n = 1'b1;
            rx_rst_n = 1'b1;
            $display("reset_x: resets released at cycle %0d", cycle);
        end
        if (cycle >= CHECK_FROM) begin
            samples = samples + 1;
            check("lnk_valid", ^lnk_valid);
            check("lnk_marker", ^lnk_marker);
            check("lnk_first", ^lnk_first);
            check("lnk_locked", ^lnk_locked);
            check("lnk_event", ^lnk_event);
            check("scan_out", ^scan_out);
        end
        if (cycle == RELEASE_AT + CHECK_CYCLES)
            finish_check;
    end

    `include "reset_x_check.vh"

endmodule
