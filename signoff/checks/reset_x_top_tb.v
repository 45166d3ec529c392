// Reset check bench for eab_top
`timescale 1ps/1ps
module reset_x_top_tb;

    localparam CORE_HALF = 444;
    localparam RX_HALF = 602;

    // Reset lengths in clk_core cycles
    // rst_core_n falls at cycle 4, while clk_core runs, because the clk_cfg
    // divider takes its phase only from such a reset. It needs 32 cycles,
    // rxN_rst_n 16 rx_clk cycles (22) and s_axi_aresetn 8 clk_cfg cycles
    // (16), so every reset has acted by cycle 37 and is still asserted until
    // cycle 48.
    localparam ASSERT_AT = 4;
    localparam CHECK_FROM = 37;
    localparam RELEASE_AT = 48;
    localparam CHECK_CYCLES = 400;

    reg clk_core = 1'b0;
    reg rx_clk = 1'b0;
    reg rst_core_n = 1'b1;
    reg rx_rst_n = 1'b0;
    reg s_axi_aresetn = 1'b0;

    wire [511:0] eg_data;
    wire [3:0]   eg_valid;
    wire [5:0]   eg_tag;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire         clk_cfg_out;
    wire [15:0]  scan_out;

    // Run the four planes on one recovered clock
    eab_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .rx_clk0       (rx_clk),
        .rx_clk1       (rx_clk),
        .rx_clk2       (rx_clk),
        .rx_clk3       (rx_clk),
        .rx0_rst_n     (rx_rst_n),
        .rx1_rst_n     (rx_rst_n),
        .rx2_rst_n     (rx_rst_n),
        .rx3_rst_n     (rx_rst_n),
        .rx0_data      (128'd0),
        .rx1_data      (128'd0),
        .rx2_data      (128'd0),
        .rx3_data      (128'd0),
        .eg_data       (eg_data),
        .eg_valid      (eg_valid),
        .eg_tag        (eg_tag),
        .eg_credit     (1'b0),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_aresetn (s_axi_aresetn),
        .clk_cfg_out   (clk_cfg_out),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #CORE_HALF clk_core = ~clk_core;
    always #RX_HALF rx_clk = ~rx_clk;

    integer cycle = 0;
    integer unknown = 0;
    integer samples = 0;

    // Release the resets and sample the control outputs
    always @(negedge clk_core) begin
        cycle = cycle + 1;
        if (cycle == ASSERT_AT)
            rst_core_n = 1'b0;
        if (cycle == RELEASE_AT) begin
            rst_core_n = 1'b1;
            rx_rst_n = 1'b1;
            s_axi_aresetn = 1'b1;
            $display("reset_x: resets released at cycle %0d", cycle);
        end
        if (cycle >= CHECK_FROM) begin
            samples = samples + 1;
            check("eg_valid", ^eg_valid);
            check("eg_tag", ^eg_tag);
            check("s_axi_awready", ^s_axi_awready);
            check("s_axi_wready", ^s_axi_wready);
            check("s_axi_bvalid", ^s_axi_bvalid);
            check("s_axi_bresp", ^s_axi_bresp);
            check("s_axi_arready", ^s_axi_arready);
            check("s_axi_rvalid", ^s_axi_rvalid);
            check("s_axi_rresp", ^s_axi_rresp);
            check("clk_cfg_out", ^clk_cfg_out);
            check("scan_out", ^scan_out);
        end
        if (cycle == RELEASE_AT + CHECK_CYCLES)
            finish_check;
    end

    `include "reset_x_check.vh"

endmodule
