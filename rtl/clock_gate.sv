// Latch-based clock gate leaf, transparent while test_enable is high.
module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // The gate also opens while reset is asserted. A simulation that holds
    // reset from its start clears a flop only on a clock edge, so a group
    // behind a closed gate would keep its start values.
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable | !rst_n),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
