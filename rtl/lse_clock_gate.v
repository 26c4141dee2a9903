module lse_clock_gate (
    input  clk,
    input  enable,
    input  rst_n,
    input  scan_en,
    output gclk
);

    // open while reset is asserted, so that synchronous resets reach the gated flops
    wire gate_open = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (gate_open),
        .SE  (scan_en),
        .GCLK(gclk)
    );

endmodule
