// Behavioral kit cells for testbench builds

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    // latch open while the clock is low
    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;

endmodule
