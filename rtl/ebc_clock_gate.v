// Integrated clock gate

module ebc_clock_gate (
    input  wire clk_in,
    input  wire enable,
    output wire clk_out
);

    sg13g2_lgcp_1 u_gate (
        .CLK(clk_in),
        .GATE(enable),
        .GCLK(clk_out)
    );

endmodule
