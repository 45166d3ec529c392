// Partition scan clock gate
// test_mode changes only while every clock is stopped, so an AND with it
// gives no glitch.
module eab_scan_gate (
    input  wire clk_in,
    input  wire test_mode,
    output wire clk_out
);

    AND2x4_ASAP7_75t_R u_and (
        .A (clk_in),
        .B (test_mode),
        .Y (clk_out)
    );

endmodule
